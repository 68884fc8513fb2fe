#!/usr/bin/env python3
# Testbench case generator

import argparse
import itertools
import os
import random
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sgc_model as model  # noqa: E402
import raster_limits  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"

WIDTH = 192
HEIGHT = 48
LINE_PERIOD = 288

A = model.ADDRESS
EXPECT_LINE = 24
CLEARED_READ_MARGIN = 3000
ALL_BITS = 0xFFFFFFFF


def header(comment):
    return [
        f"{comment} Generated file, do not edit.",
        f"{comment} Written by {COMMAND} from the reference model in model/sgc_model.py.",
    ]


class Case:
    """One testbench case: register traffic, stimulus frames and expected results."""

    def __init__(self, name, title, scene=None, width=WIDTH, height=HEIGHT, line_period=None,
                 vertical_blanking=None, passes=1, shifts=(0,)):
        self.name = name
        self.title = title
        self.scene = scene
        self.width = width
        self.height = height
        if line_period is None:
            minimum_period, _ = model.raster_minimum(width, height, passes, shifts=shifts)
            line_period = max(LINE_PERIOD, -(-minimum_period // 8) * 8)
        self.line_period = line_period
        self.vertical_blanking = model.minimum_vertical_blanking(width, height, line_period, passes, shifts=shifts) \
            if vertical_blanking is None else vertical_blanking
        self.block = model.Block(line_period=line_period, vertical_blanking=self.vertical_blanking)
        self.frames = 0
        self.items = []
        self.notes = []
        self.stimulus_pairs = []
        self.stimulus_luma = []
        self.expected_video = []
        self.requested_reads = None
        self.requested_list = None
        self.cleared_bands = set()
        self.records = []

    def note(self, text):
        self.notes.append(text)

    # register traffic before the next frame
    def write(self, address, data):
        self.items.append(f"write {self.frames} {address:03x} {data & ALL_BITS:08x}")
        self.block.write(address, data)

    def _line_event(self, line, lines, what):
        """Return the frame just run, once sure that an event of `lines` lines from input line `line` meets no
        other traffic."""
        frame = self.frames - 1
        if frame < 0 or line * self.line_period < EXPECT_LINE * self.line_period + CLEARED_READ_MARGIN \
                or line + lines > self.height + self.vertical_blanking:
            raise ValueError(f"{self.name}: a {what} at line {line} of frame {frame} meets other traffic")
        return frame

    def write_line(self, line, address, data):
        """Write issued at the vid_in_sol of input line `line` of the frame just run, ended within that line."""
        frame = self._line_event(line, 1, "write")
        self.items.append(f"write_line {frame} {line} {address:03x} {data & ALL_BITS:08x}")
        self.block.write(address, data, clock=(line * self.line_period, (line + 1) * self.line_period - 1))

    def reset_line(self, domain, line):
        """Reset of the core or the AHB side alone, asserted at the vid_in_sol of input line `line` of the frame
        just run and released at that of the next line. The resend that follows reaches the core within the line
        after the reset."""
        frame = self._line_event(line, 2, f"{domain} reset")
        self.items.append(f"reset_{domain} {frame} {line}")
        if domain == "core":
            self.block.reset_core()
        else:
            self.block.reset_ahb(clock=(line * self.line_period, (line + 2) * self.line_period - 1))

    def write_parameters(self, params):
        for address, value in zip(model.PARAM_ADDRESSES, params):
            self.write(address, value & 0xFFFF)

    # one input frame
    def frame(self, real=(0.0, 0.0, 0.0, 0.0), parallax=0.0, brightness=1.0, check_video=True, expect=(),
              expect_list=(), scene=None):
        scene = self.scene if scene is None else scene
        left, right, chroma = scene.render(self.width, self.height, real, parallax, brightness)
        self.stimulus_pairs.append(model.pack_pairs(right, chroma))
        self.stimulus_luma.append(model.pack_luma_pairs(left))

        self.block.input_frame_start()
        self._read_list_requested()
        output = self.block.generator_frame(right, chroma)
        params = self.block.params
        if check_video:
            self.items.append(f"check_video {self.frames}")
            self.expected_video.append(output)
        self._read_requested()

        search = self.block.end_frame(right, left)
        if search is not None and self.cleared_bands:
            self._check_cleared_reads(search)
        self.requested_reads = (self.frames, list(expect))
        self.requested_list = (self.frames, list(expect_list))
        record = dict(frame=self.frames, real=real, params=params, output=output, right=right, left=left,
                      search=search)
        self.records.append(record)
        self.frames += 1
        return record

    def _read_list_requested(self):
        if self.requested_list is None:
            return
        frame, entries = self.requested_list
        for entry in entries:
            for half in (0, 4):
                address = model.MATCH_BASE + 8 * entry + half
                self.items.append(f"expect_list {frame} {address:03x} {self.block.read(address):08x} {ALL_BITS:08x}")
        self.requested_list = None

    def _check_cleared_reads(self, search):
        """Fail if the matcher may rewrite an entry read from line 24 before the reads can have ended."""
        earliest = 24 * self.line_period + CLEARED_READ_MARGIN
        for band, _, end in search["timing"][0]["schedule"]:
            if band in self.cleared_bands and end < earliest:
                raise ValueError(f"{self.name}: band {band} may be written at clock {end}, before the reads from "
                                 f"line 24 end")
        self.cleared_bands = set()

    def _read_requested(self):
        if self.requested_reads is None:
            return
        frame, reads = self.requested_reads
        for address in reads:
            mask = ALL_BITS
            if address == A["STATUS"]:
                mask &= ~self.block.status_unknown
            value = self.block.read(address) & mask
            if address >= model.MATCH_BASE:
                self.cleared_bands.add(model.entry_band((address - model.MATCH_BASE) // 8, self.block.engines))
            self.items.append(f"expect {frame} {address:03x} {value:08x} {mask:08x}")
        self.requested_reads = None

    # output files
    def save(self, folder):
        for requested in (self.requested_reads, self.requested_list):
            if requested is not None and requested[1]:
                raise ValueError(f"{self.name}: expectations on the last frame cannot be read")
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)

        lines = header("#")
        lines.append(f"# {self.title}")
        lines += [f"# {text}" for text in self.notes]
        lines.append(f"raster {self.width} {self.height} {self.line_period} {self.vertical_blanking} {self.frames}")
        lines += self.items
        self._write_text(os.path.join(path, "case.txt"), lines)

        if self.frames:
            self._write_hex(os.path.join(path, "stim_pair.hex"), self.stimulus_pairs, 10)
            self._write_hex(os.path.join(path, "stim_luma.hex"), self.stimulus_luma, 5)
        if self.expected_video:
            self._write_hex(os.path.join(path, "expect_video.hex"), self.expected_video, 10)

    @staticmethod
    def _write_text(filename, lines):
        with open(filename, "w", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")

    @staticmethod
    def _write_hex(filename, frames, digits):
        lines = header("//")
        for frame in frames:
            lines += [f"{value:0{digits}x}" for value in np.asarray(frame).reshape(-1).tolist()]
        Case._write_text(filename, lines)


def describe(params):
    return f"T {params.t} R {params.r} Z {params.z} K {params.k}"


def parameter_reads():
    return list(model.PARAM_ADDRESSES)


def open_loop(case, params):
    case.write(A["CTRL"], model.ctrl_value(run=0, update=1))
    case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
    case.write_parameters(params)


def note_residual(case, params, real):
    error_x, error_y = model.map_error(params, real, case.width, case.height)
    case.note(f"frame {case.frames}: {describe(params)}, map residual against the true geometry "
              f"{error_x:.4f} pixel, {error_y:.4f} line")
    return error_x, error_y


def note_corners(case, params):
    sx, sy = model.source_positions(params, case.width, case.height)
    corners = [(0, 0), (0, case.width - 1), (case.height - 1, 0), (case.height - 1, case.width - 1)]
    text = ", ".join(f"({line},{column}) from ({sx[line, column] / 64:.4f},{sy[line, column] / 64:.4f})"
                     for line, column in corners)
    case.note(f"frame {case.frames}: {describe(params)}, corners (line,column) from (column,row): {text}")


# video path cases
def case_hold():
    case = Case("hold", "Hold: geometry written by software, matcher and estimator stopped.", model.Scene(2),
                line_period=LINE_PERIOD, vertical_blanking=17)
    real = (3.25, 0.004, -0.006, 1.0e-5)
    params = model.parameters_from_real(*real)
    open_loop(case, params)
    note_residual(case, params, model.parameters_to_real(params))
    reads = parameter_reads() + [A["CTRL"], A["FRAME_COUNT"], A["ID"]]
    for index in range(2):
        case.frame(model.parameters_to_real(params), parallax=2.0, expect=reads if index < 1 else (),
                   expect_list=(0, 8 * model.N_ENGINES - 1) if index < 1 else ())
    return case


def case_keystone():
    case = Case("keystone", "Keystone alone, both signs, open loop against the true geometry.", model.Scene(3),
                height=24, line_period=LINE_PERIOD, vertical_blanking=17)
    open_loop(case, model.IDENTITY)
    for index, keystone in enumerate((3.0e-5, -3.0e-5)):
        real = (0.0, 0.0, 0.0, keystone)
        params = model.parameters_from_real(*real)
        case.write_parameters(params)
        error = note_residual(case, params, real)
        if max(error) >= 1.0 / 32:
            raise ValueError(f"keystone residual {error} reaches 1/32")
        case.frame(real, expect=parameter_reads() if index < 1 else ())
    return case


def case_limits():
    case = Case("limits", "Parameters at their limits, written out of range and saturated on write.", model.Scene(4),
                line_period=LINE_PERIOD, vertical_blanking=17)
    case.write(A["CTRL"], model.ctrl_value(run=0, update=1))
    case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
    settings = [
        (0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF),
        (0x8000, 0x8000, 0x8000, 0x8000),
        (0xEB00, 0x7FFF, 0x8000, 0x7FFF),
        (0x1500, 0x8000, 0x7FFF, 0x8000),
    ]
    for index, written in enumerate(settings):
        for address, value in zip(model.PARAM_ADDRESSES, written):
            case.write(address, value)
        params = model.Parameters(*case.block.shadow)
        note_corners(case, params)
        case.frame(model.parameters_to_real(params), expect=parameter_reads() if index < len(settings) - 1 else ())
    return case


def case_line_zero():
    case = Case("line_zero", "Each frame's output line 0 uses the parameters that became current at its "
                "generator frame start.", model.Scene(5), height=24, line_period=LINE_PERIOD,
                vertical_blanking=17)
    sets = [
        model.parameters_from_real(8.0, 0.0, 0.0, 0.0),
        model.parameters_from_real(-8.0, 0.01, 0.0, 0.0),
        model.parameters_from_real(12.5, -0.01, 0.02, 2.0e-5),
    ]
    open_loop(case, sets[0])
    previous = None
    for index, params in enumerate(sets):
        if index:
            case.write_parameters(params)
        record = case.frame(model.parameters_to_real(params), expect=parameter_reads() if index < len(sets) - 1 else ())
        if previous is not None:
            stale = model.resample(previous, record["right"], model.unpack_pairs(
                case.stimulus_pairs[-1])[1], case.width, case.height)
            differing = int(np.count_nonzero(stale[0] != record["output"][0]))
            case.note(f"frame {index}: {differing} of {case.width // 2} pairs of line 0 differ from the "
                      f"previous frame's parameters")
        previous = params
    return case


def case_bank_conflict():
    case = Case("bank_conflict", "Line-store bank conflicts: the largest roll moves the read window through "
                "every residue of the written word over a tall frame.", model.Scene(6), width=96, height=600,
                line_period=80, vertical_blanking=17)
    params = model.Parameters(256, 32767, 0, 0)
    open_loop(case, params)
    sx, _ = model.source_positions(params, case.width, case.height)
    shift = sx[:, 0::2] - 128 * np.arange(case.width // 2)[None, :]
    case.note(f"frame 0: {describe(params)}, source column minus output column from {shift.min() / 64:.3f} to "
              f"{shift.max() / 64:.3f} pixels, more than the 18-pixel period of the banks")
    case.frame(model.parameters_to_real(params))
    return case


def case_limits_wide():
    case = Case("limits_wide", "Opposite corners of the parameter range on a full-width raster, where the "
                "keystone term reaches its largest values.", model.Scene(7), width=1920, height=18,
                line_period=976, vertical_blanking=17)
    case.write(A["CTRL"], model.ctrl_value(run=0, update=1))
    case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
    sets = [model.Parameters(-5120, -32768, 32767, 32767), model.Parameters(4095, 32767, -32768, -32768)]
    for index, params in enumerate(sets):
        case.write_parameters(params)
        note_corners(case, params)
        error_x, error_y = model.map_error(params, model.parameters_to_real(params), case.width, case.height)
        case.note(f"frame {index}: map error against the exact map {error_x:.4f} pixel, {error_y:.4f} line")
        case.frame(model.parameters_to_real(params), expect=parameter_reads() if index == 0 else ())
    return case


def case_narrow():
    case = Case("narrow", "Raster 8 pixels wide at the shortest line period of W/2 + 16 clocks, four pairs a line, "
                "open loop.", model.Scene(8), width=8, height=24, line_period=8 // 2 + 16, vertical_blanking=17)
    open_loop(case, model.IDENTITY)
    sets = [model.parameters_from_real(3.25, 0.01, 0.0, 0.0), model.parameters_from_real(-6.5, -0.02, 0.03, 3.0e-5)]
    for index, params in enumerate(sets):
        case.write_parameters(params)
        note_corners(case, params)
        case.frame(model.parameters_to_real(params), expect=parameter_reads() if index < len(sets) - 1 else ())
    return case


def case_short_line():
    case = Case("short_line", "Hold at the video path's own shortest line period of W/2 + 13 clocks, where pair 0 "
                "of output line 0 reaches the generator's head in the clock that takes it.", model.Scene(9),
                height=24, line_period=WIDTH // 2 + 13, vertical_blanking=17)
    open_loop(case, model.IDENTITY)
    sets = [model.parameters_from_real(-4.75, 0.012, -0.02, 0.0), model.parameters_from_real(6.5, -0.008, 0.015, 2.0e-5)]
    for index, params in enumerate(sets):
        case.write_parameters(params)
        note_corners(case, params)
        case.frame(model.parameters_to_real(params), expect=parameter_reads() if index < len(sets) - 1 else ())
    return case


# loop cases
def loop_reads():
    return list(model.PARAM_ADDRESSES) + list(model.FIT_ADDRESSES) + [A["STATUS"], A["FRAME_COUNT"]]


def list_entries(extra=False):
    """Match-list entries read before the generator frame start: every entry the matcher writes, and with
    extra the first entry above them and the last entry, which it never writes."""
    count = min(8 * model.N_ENGINES, 64)
    entries = list(range(count))
    if extra:
        entries += [entry for entry in (count, 63) if entry >= count and entry < 64]
    return sorted(set(entries))


def cleared_reads():
    """Entries of bands 6 and 7, read from line 24 after the clear and before the matcher rewrites them."""
    engines = min(model.N_ENGINES, 8)
    return [model.MATCH_BASE + 8 * entry + half for entry in (6 * engines, 8 * engines - 1) for half in (0, 4)]


def loop_expect(frame, frames, extra=False, video_every_frame=False):
    """Reads of every frame but the last, and the video of the last frame only unless asked for every frame."""
    options = dict(check_video=video_every_frame or frame == frames - 1)
    if frame < frames - 1:
        options.update(expect=loop_reads() + cleared_reads(), expect_list=list_entries(extra))
    return options


def closed_loop(case, run=1, update=1, passes=1, alpha_shift=2, start=None, keystone_lock=0):
    case.write(A["CTRL"], model.ctrl_value(run=run, update=update, passes=passes, alpha_shift=alpha_shift,
                                           keystone_lock=keystone_lock))
    case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
    if start is not None:
        case.write_parameters(start)


def note_loop(case, truth=None):
    """Summarize every frame: parameters used, valid matches, fit and reported status."""
    for record in case.records:
        text = f"frame {record['frame']}: {describe(record['params'])}"
        if truth is not None:
            text += f" (true {describe(truth(record['frame']))})"
        search = record["search"]
        if search is None:
            text += ", hold"
        elif search.get("dropped"):
            text += ", searches and fit cut by a core reset"
        else:
            valid = sum(1 for _, word in search["writes"] if word >> 63)
            text += f", {valid} of {len(search['writes'])} matches valid"
            fit = search["fit"]
            if fit is None:
                text += ", searches not finished"
            elif fit["accepted"]:
                text += f", fit {describe(fit['residual'])}"
            else:
                text += f", fit rejected ({fit['reason']})"
            if "status" in search:
                text += f", STATUS {search['status']:08x} from frame {record['frame'] + 1} on"
        case.note(text)


def true_parameters(real):
    return model.parameters_from_real(*real)


def case_workload():
    case = Case("workload", "Workload: six frames through a zoom ramp with estimation running and UPDATE set.",
                model.Scene(21), shifts=(0, 1))
    closed_loop(case)

    def real(frame):
        return (1.25, 0.003, 0.006 * frame, 0.0)

    for frame in range(6):
        case.frame(real(frame), parallax=4.0, **loop_expect(frame, 6, extra=True, video_every_frame=True))
    note_loop(case, lambda frame: true_parameters(real(frame)))
    for record in case.records:
        lead = record["params"].z - true_parameters(real(record["frame"])).z
        if lead > 0:
            case.note(f"frame {record['frame']}: zoom overshoots the ramp by {lead} LSB")
    return case


def case_parallax(passes):
    name = "parallax_one_pass" if passes == 1 else f"parallax_{passes}_passes"
    case = Case(name, f"Parallax of 29 pixels (14.5 half-resolution columns) searched with {passes} "
                f"pass{'es' if passes > 1 else ''}, UPDATE clear.", model.Scene(31), passes=passes)
    closed_loop(case, passes=passes, update=0)
    real = (1.0, 0.0, 0.0, 0.0)
    for frame in range(2):
        case.frame(real, parallax=29.0, **loop_expect(frame, 2, extra=True))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_parallax_one_pass():
    return case_parallax(1)


def case_parallax_3_passes():
    return case_parallax(3)


def case_column_offsets():
    case = Case("column_offsets", "Parallax of +6 and -10 pixels, which puts the true match at column offsets +3 "
                "and -5 of a one-pass search, then at column offset -5 and row offset -4, UPDATE clear.",
                model.Scene(32))
    closed_loop(case, update=0)
    # Use scene 1 for frame 2 because its band 6 makes engine 3 wait for its second strip word, so a lane that
    # runs during the wait corrupts SAD(-4, -5), the minimum there
    frames = ((32, 2.0, 6.0, None, 3), (32, 2.0, -10.0, None, -5), (1, 8.0, -10.0, -4, -5), (32, 2.0, 0.0, None, None))
    for frame, (scene, offset_lines, parallax, row_offset, column_offset) in enumerate(frames):
        real = (offset_lines, 0.0, 0.0, 0.0)
        record = case.frame(real, parallax=parallax, scene=model.Scene(scene),
                            **loop_expect(frame, len(frames), extra=True))
        if column_offset is None:
            continue

        # Make sure most patches find their minimum at the intended offsets
        patches = [patch for entry in record["search"]["bands"] for patch in entry["patches"] if patch.selected]
        hits = sum(1 for patch in patches if patch.column_offset == column_offset
                   and row_offset in (None, patch.row_offset))
        where = f"column offset {column_offset:+d}"
        if row_offset is not None:
            where += f" and row offset {row_offset:+d}"
        if 2 * hits < len(patches):
            raise ValueError(f"column_offsets: frame {frame} has {hits} of {len(patches)} minima at {where}")
        case.note(f"frame {frame}: offset {offset_lines:.0f} lines, parallax {parallax:+.0f} pixels, {hits} of "
                  f"{len(patches)} minima at {where}")
    note_loop(case, lambda frame: true_parameters((frames[frame][1], 0.0, 0.0, 0.0)))
    return case


def case_window_edges():
    passes = 2
    case = Case("window_edges", "Search windows beyond the frame edges: a 64 x 48 raster searched with two passes, "
                "so that every stripe is one word wide and part of every search lies outside the frame.",
                model.Scene(33), width=64, passes=passes, shifts=(0, 1))
    closed_loop(case, passes=passes)
    real = (1.5, 0.0, 0.0, 0.0)
    for frame in range(2):
        case.frame(real, parallax=3.0, **loop_expect(frame, 2, extra=True))

    # Make sure every stripe has patches whose search reaches past an edge of the frame
    words = (case.width // 2) // 8
    span = 8 * passes
    outside = [0] * model.N_ENGINES
    for entry in case.records[0]["search"]["bands"]:
        for patch in entry["patches"]:
            if patch.selected and (patch.centre_column - span < 0 or patch.centre_column + span + 7 > 8 * words - 1):
                outside[patch.stripe] += 1
    if min(outside) == 0:
        raise ValueError(f"window_edges: searches beyond an edge by stripe {outside}")
    case.note(f"frame 0: searches that reach beyond an edge of the frame, by stripe: {outside}")
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_keystone_fitted():
    case = Case("keystone_fitted", "True keystone of 2e-5 per pixel on a 384 x 256 raster, where the fourth pivot "
                "passes its floor, so the keystone is fitted and not held.", model.Scene(35), width=384, height=256,
                shifts=(0, 1))
    closed_loop(case)
    real = (2.0, 0.0, 0.0, 2.0e-5)
    for frame in range(2):
        options = loop_expect(frame, 2, extra=True)
        options["check_video"] = False
        case.frame(real, parallax=4.0, **options)

    # Make sure the fit of frame 0 is accepted with a fitted keystone
    fit = case.records[0]["search"]["fit"]
    if not fit["accepted"] or fit["keystone_held"] or fit["residual"].k == 0:
        raise ValueError(f"keystone_fitted: frame 0 fit accepted {fit['accepted']}, keystone held "
                         f"{fit['keystone_held']}, residual {describe(fit['residual'])}")
    note_loop(case, lambda frame: true_parameters(real))
    return case


# Fit iterations in clocks from the clock after search_done
FIRST_ITERATION_CLOCKS = 3 + 1690 + 4 + 16 + 8 + 384 + 106
ITERATION_CLOCKS = 3 + 1690 + 3 + 16 + 8 + 384 + 106


def case_keystone_lock():
    case = Case("keystone_lock", "The raster of keystone_fitted with CTRL.KEYSTONE_LOCK set, then cleared, then set "
                "by a write that lands while a fit runs, so that this fit is unlocked and the next one locked; then a "
                "core reset with the lock set, after which the next fit is still locked, and an AHB reset, after "
                "which it is unlocked.", model.Scene(35), width=384, height=256, shifts=(0, 1))
    closed_loop(case, keystone_lock=1)
    real = (2.0, 0.0, 0.0, 2.0e-5)
    frames = 7
    clear_line = 40
    reset_line = 40
    for frame in range(frames):
        options = loop_expect(frame, frames, extra=True)
        options["check_video"] = False
        if frame >= 3 and "expect" in options:
            options["expect"] += [A["CTRL"], A["FRAME_SIZE"]]
        record = case.frame(real, parallax=4.0, **options)

        # Clear the lock before the fit of frame 1 and set it again in its second iteration
        if frame == 1:
            start = record["search"]["timing"][1]["done"] + 1
            set_line = (start + FIRST_ITERATION_CLOCKS + ITERATION_CLOCKS // 2) // case.line_period
            case.write_line(clear_line, A["CTRL"], model.ctrl_value(keystone_lock=0))
            case.write_line(set_line, A["CTRL"], model.ctrl_value(keystone_lock=1))

        # Reset the core with the lock set, once the results of frame 2 have been read
        if frame == 3:
            case.reset_line("core", reset_line)

        # Reset the AHB side before the fit of frame 5, and write the frame size again once that fit has started
        if frame == 5:
            size_line = (record["search"]["timing"][1]["done"] + 1) // case.line_period + 1
            case.reset_line("ahb", reset_line)
            case.write_line(size_line, A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))

    # Make sure the set lands after the first iteration of that fit and before the end of its second
    timing = case.records[1]["search"]["timing"]
    first = set_line * case.line_period
    last = first + case.line_period - 1
    if first <= timing[1]["done"] + 1 + FIRST_ITERATION_CLOCKS \
            or last >= timing[0]["done"] + 1 + FIRST_ITERATION_CLOCKS + ITERATION_CLOCKS:
        raise ValueError(f"keystone_lock: the write at line {set_line} misses the second iteration of the fit of "
                         f"frame 1")
    case.note(f"The lock is set before frame 0, cleared at input line {clear_line} of frame 1, before its fit, and "
              f"set at input line {set_line} of frame 1, in the second iteration of its fit (clocks {first} to "
              f"{last} from the vid_in_sof, fit from clock {timing[0]['done'] + 1}).")
    case.note(f"The core is reset at input line {reset_line} of frame 3, after the reads of frame 2, and released a "
              f"line later, with the lock set on both sides. Frame 4 is the first frame after it, so its fit starts "
              f"from identity with the lock that the core kept, as the fit of frame 0 did.")
    case.note(f"The AHB side is reset at input line {reset_line} of frame 5 and released a line later, and its "
              f"resend clears the lock before the fit of frame 5 starts. FRAME_SIZE, which the resend returns to "
              f"1920 x 1080, is written again at input line {size_line}, after that fit has started, since the "
              f"write carries CTRL too. CTRL is not written again, since its reset value differs from the case's "
              f"only in the lock.")

    # Make sure every fit takes the lock of its start, and that the fit alone tells a locked one from an unlocked one
    for frame, lock in ((0, 1), (1, 0), (2, 1), (4, 1), (5, 0)):
        record = case.records[frame]
        search = record["search"]
        fit = search["fit"]
        if search["keystone_lock"] != lock or not fit["accepted"] or fit["keystone_held"] != bool(lock) \
                or (fit["residual"].k == 0) != bool(lock):
            raise ValueError(f"keystone_lock: frame {frame} fit with lock {search['keystone_lock']}, accepted "
                             f"{fit['accepted']}, keystone held {fit['keystone_held']}, {describe(fit['residual'])}")
        other = model.fit_matches(search["used"], record["params"], case.width, case.height, not lock)
        if not other["accepted"] or other["residual"][:3] == fit["residual"][:3]:
            raise ValueError(f"keystone_lock: frame {frame} gives T, R and Z of {describe(fit['residual'])} with "
                             f"the lock and without it")
        case.note(f"frame {frame}: the fit takes KEYSTONE_LOCK = {lock}; with {1 - lock} it would give "
                  f"{describe(other['residual'])}")

    # Make sure the locked fit of frame 2 keeps a K that the unlocked fit of frame 1 moved
    if case.records[2]["params"].k == 0 or case.records[3]["params"].k != case.records[2]["params"].k:
        raise ValueError(f"keystone_lock: K is {case.records[2]['params'].k} in frame 2 and "
                         f"{case.records[3]['params'].k} in frame 3")

    # Make sure the fits after the resets repeat the fits of frames 0 and 1 bit for bit, with their reports
    for later, earlier in ((4, 0), (5, 1)):
        again = case.records[later]
        before = case.records[earlier]
        if again["params"] != before["params"] or again["search"]["used"] != before["search"]["used"] \
                or again["search"]["fit"]["residual"] != before["search"]["fit"]["residual"] \
                or again["search"]["status"] != before["search"]["status"]:
            raise ValueError(f"keystone_lock: the fit of frame {later} differs from the fit of frame {earlier}")
        case.note(f"frame {later}: the fit and STATUS equal those of frame {earlier}")
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_acquire_written_start():
    case = Case("acquire_written_start", "True offset 10 lines, loop started from software-written values "
                "6 lines away from identity.", model.Scene(41), shifts=(3, 4))
    real = (10.0, 0.002, 0.0, 0.0)
    closed_loop(case, alpha_shift=1, start=model.parameters_from_real(6.0, 0.0, 0.0, 0.0))
    for frame in range(3):
        case.frame(real, parallax=3.0, **loop_expect(frame, 3))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_acquire_identity():
    case = Case("acquire_identity", "True offset -5.5 lines, inside the reach of a search centred on identity.",
                model.Scene(42), shifts=(-3, -2, -1, 0))
    real = (-5.5, -0.002, 0.0, 0.0)
    closed_loop(case, alpha_shift=1)
    for frame in range(3):
        case.frame(real, parallax=-3.0, **loop_expect(frame, 3))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_offset_beyond_reach():
    case = Case("offset_beyond_reach", "True offset 10 lines from identity with no written start, so "
                "the true match lies beyond the row reach of the search.", model.Scene(43), shifts=(-2, -1, 0, 1))
    real = (10.0, 0.0, 0.0, 0.0)
    closed_loop(case)
    for frame in range(2):
        case.frame(real, **loop_expect(frame, 2))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_hold_to_run():
    case = Case("hold_to_run", "Hold to run and run to hold, switched in mid-frame.", model.Scene(51),
                shifts=(0, 1))
    real = (2.0, 0.003, 0.004, 0.0)
    closed_loop(case, run=0)
    case.note("The CTRL writes before frames 1 and 3 are meant to land in mid-frame of frames 0 and 2; RUN "
              "takes effect at the next vid_in_sof wherever the write lands in the frame.")
    for frame in range(4):
        if frame == 1:
            case.write(A["CTRL"], model.ctrl_value(run=1))
        if frame == 3:
            case.write(A["CTRL"], model.ctrl_value(run=0))
        case.frame(real, parallax=2.0, **loop_expect(frame, 4, extra=True))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_fade_to_black():
    case = Case("fade_to_black", "Fade to black: no valid match, fit rejected, parameters kept.", model.Scene(61),
                shifts=(0, 1))
    real = (2.5, 0.002, 0.0, 0.0)
    closed_loop(case, alpha_shift=1)
    for frame, brightness in enumerate((1.0, 0.0, 0.0)):
        case.frame(real, brightness=brightness, **loop_expect(frame, 3))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def band_rows_mask(top, bottom):
    def mask(x, y):
        return np.where((y >= top) & (y < bottom), 1.0, 0.0)
    return mask


def cross_mask(top, bottom, left, right):
    def mask(x, y):
        return np.where(((y >= top) & (y < bottom)) | ((x >= left) & (x < right)), 1.0, 0.0)
    return mask


def case_one_band_texture():
    case = Case("one_band_texture", "Texture in one band only, then in one band and one stripe column, then "
                "everywhere.", model.Scene(71))
    closed_loop(case)
    band = model.Scene(71, mask=band_rows_mask(36.0, 40.0))
    cross = model.Scene(71, mask=cross_mask(36.0, 40.0, 80.0, 96.0))
    case.note("Frame 0 has texture in full-resolution lines 36 to 39 only, which only band 7 scores. Frame 1 "
              "adds the column of pixels 80 to 95, so the matches form a cross and the keystone pivot falls "
              "below its floor, so the fit is accepted with the keystone held. Frame 2 is textured everywhere.")
    for frame, scene in enumerate((band, cross, None)):
        case.frame(scene=scene, **loop_expect(frame, 3))
    note_loop(case)
    return case


def case_idle():
    case = Case("idle", "Idle: registers written, no video.")
    case.write(A["CTRL"], model.ctrl_value())
    case.write(A["FRAME_SIZE"], model.frame_size_value(case.width, case.height))
    case.note("No frame is sent, so there is no stimulus, expectation or video file.")
    return case


def case_search_overrun():
    case = Case("search_overrun", "Line period of 200 clocks, too short for the search queue: band 3 overruns, "
                "band 7 cannot end before the next frame, so every fit is skipped as partial.", model.Scene(81),
                line_period=200, vertical_blanking=17)
    closed_loop(case, update=0)
    for frame in range(2):
        case.frame((1.0, 0.002, 0.0, 0.0), **loop_expect(frame, 2))
    for record in case.records:
        case.note(f"frame {record['frame']}: overruns bands {sorted(record['search']['overrun'])} and abandons "
                  f"bands {sorted(record['search']['abandoned'])}")
    return case


def case_selection_bound():
    case = Case("selection_bound", "Selections that queue on a 64 x 26 raster at 61 clocks a line: bands 0 to 3 all "
                "start at line 16, and band 3 is still selecting when row 12 starts to replace its row 4, so it is "
                "missed.", model.Scene(81), width=64, height=26, line_period=61)
    closed_loop(case, update=0)
    for frame in range(3):
        options = loop_expect(frame, 3)
        if "expect_list" in options:
            options["expect_list"] = list(range(8, 20))
        case.frame((0.0, 0.0, 0.0, 0.0), **options)
    for record in case.records:
        search = record["search"]
        if search["missed"] != {3} or search["overrun"] != {3}:
            raise ValueError(f"selection_bound: frame {record['frame']} misses bands {sorted(search['missed'])} and "
                             f"overruns bands {sorted(search['overrun'])}")
    case.note(f"candidate rows {model.candidate_rows(case.height)}; every frame misses the selection of band 3; the "
              "match-list reads cover bands 2 to 4, which is what 16 line periods of 61 clocks allow")
    note_loop(case)
    return case


def case_wide_queue():
    case = Case("wide_queue", "Full width at 1,030 clocks a line: the selections of bands 3 to 7 run while bands 0 "
                "to 2 search, and every match is written with its computed fields.", model.Scene(18), width=1920,
                height=32, line_period=1030, vertical_blanking=20)
    closed_loop(case, update=0, alpha_shift=1)
    for frame in range(2):
        options = loop_expect(frame, 2)
        options["check_video"] = False
        case.frame((0.0, 0.0, 0.0, 0.0), **options)
    first = case.records[0]["search"]
    if first["overrun"] or first["abandoned"]:
        raise ValueError(f"wide_queue: frame 0 overruns bands {sorted(first['overrun'])} and abandons bands "
                         f"{sorted(first['abandoned'])}")
    schedule = ", ".join(f"band {band} {start} to {end}" for band, start, end in first["timing"][0]["schedule"])
    case.note(f"candidate rows {model.candidate_rows(case.height)}; start and last write clocks of frame 0 without "
              f"refused clocks: {schedule}")
    note_loop(case)
    return case


def case_tall_bands():
    case = Case("tall_bands", "Bands far taller than the strip: 64 x 1080 raster, true offset 4 lines, so every band "
                "scores its one candidate row while that row's search window is still in the strip.",
                model.Scene(91), width=64, height=1080, line_period=160, shifts=(0, 1))
    real = (4.0, 0.0, 0.0, 0.0)
    closed_loop(case)
    for frame in range(2):
        options = loop_expect(frame, 2, extra=True)
        options["check_video"] = False
        case.frame(real, parallax=2.0, **options)
    first = case.records[0]["search"]
    valid = sum(1 for _, word in first["writes"] if word >> 63)
    if first["overrun"] or valid < 24 or not first["fit"]["accepted"]:
        raise ValueError(f"tall_bands: frame 0 has overruns {sorted(first['overrun'])}, {valid} valid matches and "
                         f"fit accepted {first['fit']['accepted']}")
    case.note(f"candidate rows {model.candidate_rows(case.height)}; the strip holds 17 half-resolution rows")
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_write_meets_fit():
    case = Case("write_meets_fit", "A software parameter set written in frame 1, after its generator frame start, "
                "meets the fit of frame 1: the written set alone becomes current and that fit is skipped.",
                model.Scene(53), shifts=(0, 1))
    real = (2.5, 0.003, 0.004, 0.0)
    written = model.parameters_from_real(1.0, -0.002, 0.006, 1.0e-5)
    closed_loop(case)
    case.note("The write before frame 2 lands in frame 1 after its generator frame start. Frame 1's fit is accepted "
              "but measured against the earlier parameters, so at frame 2's generator frame start the written set "
              "alone becomes current, STATUS reports FIT_SKIPPED and frame 2 is made with the written set.")
    for frame in range(3):
        if frame == 2:
            case.write_parameters(written)
        case.frame(real, parallax=2.0, **loop_expect(frame, 3))

    # Make sure the case shows the rule: an accepted fit dropped, and a set that differs from the smoothed one
    dropped = case.records[1]["search"]
    params = case.records[1]["params"]
    shift = case.block.alpha_shift()
    smoothed = model.saturate_parameters(p + (r >> shift) for p, r in zip(params, dropped["fit"]["residual"]))
    if not dropped["fit"]["accepted"] or not dropped["status"] & model.STATUS_FIT_SKIPPED:
        raise ValueError("write_meets_fit: the fit of frame 1 is not an accepted fit reported as skipped")
    if case.records[2]["params"] != written or any(a == b for a, b in zip(smoothed, written)):
        raise ValueError("write_meets_fit: frame 2 does not tell the written set from the smoothed one")
    record = case.records[2]
    chroma = model.unpack_pairs(case.stimulus_pairs[2])[1]
    stale = model.resample(smoothed, record["right"], chroma, case.width, case.height)
    differing = int(np.count_nonzero(stale != record["output"]))
    if differing == 0:
        raise ValueError("write_meets_fit: the video of frame 2 does not tell the written set from the smoothed one")
    case.note(f"frame 2 without the write would have used {describe(smoothed)}, and {differing} of "
              f"{stale.size} output pairs of frame 2 would differ")
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_offset_limit():
    case = Case("offset_limit", "True offset -21 lines, loop started from a written offset at the low limit of "
                "-20 lines, so the smoothed offset passes the limit and saturates there.", model.Scene(44),
                width=96, height=96, shifts=(-10,))
    real = (-21.0, 0.0, 0.0, 0.0)
    closed_loop(case, alpha_shift=1, start=model.parameters_from_real(-20.0, 0.0, 0.0, 0.0))
    for frame in range(2):
        case.frame(real, parallax=3.0, **loop_expect(frame, 2))

    # Make sure the update of frame 0 would pass the limit without the saturation
    first = case.records[0]
    fit = first["search"]["fit"]
    low = model.PARAMETER_LIMITS[0][0]
    unsaturated = first["params"].t + (fit["residual"][0] >> case.block.alpha_shift()) if fit["accepted"] else None
    if unsaturated is None or unsaturated >= low or case.records[1]["params"].t != low:
        raise ValueError(f"offset_limit: the update of frame 0 gives offset {unsaturated}, not one beyond {low}")
    case.note(f"frame 0: the smoothed offset would be {unsaturated} without the saturation at {low}")

    # Give the true offset beyond the limit, which a register value cannot hold
    truth = model.Parameters(*(round(value / scale) for value, scale in zip(real, model.PARAMETER_SCALE)))
    note_loop(case, lambda frame: truth)
    return case


def case_negative_products():
    case = Case("negative_products", "Negative roll and zoom written as start values with an offset of one line, "
                "which puts the predicted shift of many patches near a half-row rounding boundary.", model.Scene(45),
                shifts=(0, 1))
    real = (1.0, -0.001, -0.004, 0.0)
    closed_loop(case, alpha_shift=1, start=model.parameters_from_real(*real))
    for frame in range(2):
        case.frame(real, parallax=3.0, **loop_expect(frame, 2, extra=True))

    # Count the patches on each side of the centre whose predicted shift lies within 1/8 line of a rounding step
    t, r, z, k = case.records[0]["params"]
    near = {}
    for entry in case.records[0]["search"]["bands"]:
        for patch in entry["patches"]:
            if not patch.selected:
                continue
            kx = (k * patch.x) >> 11
            dyp = t + ((r * patch.x) >> 12) + ((z * patch.y) >> 12) + ((kx * patch.y) >> 11)
            if abs((dyp + 256 + 256) % 512 - 256) <= 32:
                side = ("x < 0" if patch.x < 0 else "x > 0", "y < 0" if patch.y < 0 else "y > 0")
                near[side] = near.get(side, 0) + 1
    if len(near) < 3:
        raise ValueError(f"negative_products: patches near a rounding step only at {sorted(near)}")
    case.note("frame 0: patches within 1/8 line of a rounding step of the predicted shift: "
              + ", ".join(f"{count} at {x}, {y}" for (x, y), count in sorted(near.items())))
    note_loop(case, lambda frame: true_parameters(real))
    return case


def case_wide_roll():
    # The raster limit of 1920 x 32 for every predicted shift and spread (interface, section Raster limits)
    width, height = 1920, 32
    shifts, spreads = raster_limits.SHIFTS, raster_limits.SPREADS
    period = raster_limits.line_period(width, height, 1, model.N_ENGINES, shifts, spreads)
    blanking = raster_limits.blanking(width, height, period, 1, model.N_ENGINES, shifts, spreads)
    case = Case("wide_roll", "Roll and zoom written as start values on the full-width raster at its raster limit, "
                "UPDATE clear: the zoom moves the predicted column of the patches by up to a word either way, so "
                "many lie near a rounding step of the column shift, where an error in a product of the search "
                "centre's column moves the search.", model.Scene(77), width=width, height=height,
                line_period=period, vertical_blanking=blanking)
    case.note(f"{width} x {height} at {model.N_ENGINES} engines and one pass: raster limit {period} clocks with "
              f"{blanking} blanking lines for every predicted shift and spread (model/raster_limits.py)")
    real = (0.0, 0.01, 0.015, 0.0)
    closed_loop(case, update=0, alpha_shift=1, start=model.parameters_from_real(*real))
    for frame in range(2):
        case.frame(real, parallax=2.0, **loop_expect(frame, 2, extra=True))
    first = case.records[0]["search"]
    if first["overrun"] or first["abandoned"] or first["missed"]:
        raise ValueError(f"wide_roll: frame 0 overruns bands {sorted(first['overrun'])}, misses bands "
                         f"{sorted(first['missed'])} and abandons bands {sorted(first['abandoned'])}")

    # Count the selected patches whose predicted column lies within 1/4 word of a rounding step of the shift,
    # on each side of it, and the spread of the shifts
    below, above, column_shifts, bands = 0, 0, set(), set()
    for entry in first["bands"]:
        for patch in entry["patches"]:
            if not patch.selected:
                continue
            rounded = patch.column_prediction + 2048
            column_shifts.add(rounded >> 12)
            step = rounded % 4096
            if step < 1024:
                above += 1
                bands.add(entry["band"])
            elif step >= 3072:
                below += 1
                bands.add(entry["band"])
    if below < 4 or above < 4 or len(bands) < 6 or len(column_shifts) < 3:
        raise ValueError(f"wide_roll: {below} patches below and {above} above a rounding step in bands "
                         f"{sorted(bands)}, column shifts {sorted(column_shifts)}")
    case.note(f"frame 0: column shifts of the selected patches {min(column_shifts)} to {max(column_shifts)} words; "
              f"within 1/4 word of a rounding step: {below} below it and {above} above it, in bands "
              f"{', '.join(str(band) for band in sorted(bands))}")
    note_loop(case, lambda frame: true_parameters(real))
    return case


VIDEO_CASES = [case_idle, case_hold, case_keystone, case_limits, case_limits_wide, case_line_zero, case_bank_conflict,
               case_narrow, case_short_line]
LOOP_CASES = [
    case_workload,
    case_parallax_one_pass,
    case_parallax_3_passes,
    case_column_offsets,
    case_window_edges,
    case_keystone_fitted,
    case_keystone_lock,
    case_acquire_written_start,
    case_acquire_identity,
    case_offset_beyond_reach,
    case_offset_limit,
    case_negative_products,
    case_hold_to_run,
    case_fade_to_black,
    case_one_band_texture,
    case_search_overrun,
    case_selection_bound,
    case_wide_queue,
    case_tall_bands,
    case_wide_roll,
    case_write_meets_fit,
]


# generation, check and report
def generate(folder, builders):
    names = []
    for case in build_cases(builders):
        case.save(folder)
        names.append(case.name)
    return names


def list_files(root, names=None):
    found = set()
    for folder, _, files in os.walk(root):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), root)
            if names is None or relative.split(os.sep)[0] in names:
                found.add(relative)
    return found


def compare_trees(generated, committed, names=None):
    differences = []
    generated_files = list_files(generated)
    committed_files = list_files(committed, names)
    for name in sorted(generated_files - committed_files):
        differences.append(f"missing from tests/cases: {name}")
    for name in sorted(committed_files - generated_files):
        differences.append(f"not generated by the model: {name}")
    for name in sorted(generated_files & committed_files):
        with open(os.path.join(generated, name), "rb") as first, open(os.path.join(committed, name), "rb") as second:
            if first.read() != second.read():
                differences.append(f"differs: {name}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of tests/cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--report", action="store_true", help="print the map accuracy and loop overshoot figures")
    parser.add_argument("--only", nargs="*", help="case builder names to run")
    arguments = parser.parse_args()

    if arguments.report:
        return report()

    builders = VIDEO_CASES + LOOP_CASES
    if arguments.only:
        builders = [b for b in builders if b.__name__.removeprefix("case_") in arguments.only]

    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            names = generate(folder, builders)
            differences = compare_trees(folder, CASES, names if arguments.only else None)
        for line in differences:
            print(line)
        if differences:
            print(f"FAIL: tests/cases differs from the model in {len(differences)} files")
            return 1
        print("PASS: tests/cases matches the model")
        return 0

    with tempfile.TemporaryDirectory() as folder:
        names = generate(folder, builders)
        if os.path.isdir(CASES) and not arguments.only:
            for name in os.listdir(CASES):
                shutil.rmtree(os.path.join(CASES, name))
        for name in names:
            target = os.path.join(CASES, name)
            if os.path.isdir(target):
                shutil.rmtree(target)
            shutil.copytree(os.path.join(folder, name), target)
    return 0


def map_parameter_sets(random_sets=320):
    """The 81 corners of the parameter range, then random sets over the whole range (seed 1)."""
    limits = model.PARAMETER_LIMITS
    yield from itertools.product(*[(low, 0, high) for low, high in limits])
    generator = random.Random(1)
    for _ in range(random_sets):
        yield tuple(generator.randint(low, high) for low, high in limits)


def map_accuracy(width, height):
    """Worst column, row and overall map error over every pixel, for the corner and random parameter sets."""
    worst = {"column": (0.0, None), "row": (0.0, None), "overall": (0.0, None)}
    count = 0
    for values in map_parameter_sets():
        params = model.Parameters(*values)
        error_x, error_y = model.map_error(params, model.parameters_to_real(params), width, height)
        for axis, error in (("column", error_x), ("row", error_y), ("overall", max(error_x, error_y))):
            if error > worst[axis][0]:
                worst[axis] = (error, params)
        count += 1
    return worst, count


def keystone_bound(width, height, line_step):
    """Largest keystone magnitude whose map error stays below 1/32 pixel with the other parameters at their limits."""
    lines = np.unique(np.concatenate([np.arange(0, height, line_step), [height - 1]]))
    limits = model.PARAMETER_LIMITS

    def worst(magnitude):
        error = 0.0
        for t in (limits.t[0], limits.t[1]):
            for r in (limits.r[0], limits.r[1]):
                for z in (limits.z[0], limits.z[1]):
                    for k in (-magnitude, magnitude):
                        params = model.Parameters(t, r, z, k)
                        error = max(error, *model.map_error(params, model.parameters_to_real(params),
                                                            width, height, lines=lines))
        return error

    low, high = 0, limits.k[1]
    if worst(high) < 1.0 / 32:
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if worst(middle) < 1.0 / 32:
            low = middle
        else:
            high = middle
    return low


def ideal_zoom_ramp(alpha_shift, frames=40, ramp_frames=20, step=1049):
    """First-order loop on a zoom ramp with a perfect residual measurement, largest overshoot in LSB."""
    zoom = 0
    overshoot = 0
    lag = 0
    for frame in range(frames):
        true_zoom = step * min(frame, ramp_frames)
        residual = true_zoom - zoom
        lag = max(lag, residual)
        overshoot = max(overshoot, zoom - true_zoom)
        zoom = model.saturate(zoom + (residual >> alpha_shift), model.PARAMETER_LIMITS.z)
    overshoot = max(overshoot, zoom - step * min(frames, ramp_frames))
    return overshoot, lag, zoom - step * ramp_frames


def report():
    failures = []
    print("Map accuracy against the exact X/W and Y/W (81 corners and 320 random parameter sets, every pixel)",
          flush=True)
    for width, height in ((1920, 1080), (WIDTH, HEIGHT)):
        worst, sets = map_accuracy(width, height)
        for axis in ("column", "row", "overall"):
            error, params = worst[axis]
            verdict = "below" if error < 1.0 / 32 else "ABOVE"
            if error >= 1.0 / 32 and axis == "overall":
                failures.append(f"map error {error:.4f} pixel at {width} x {height}")
            print(f"  {width} x {height}, {sets} parameter sets: worst {axis} error {error:.4f} pixel "
                  f"({verdict} 1/32) at {describe(params)}", flush=True)
    bound = keystone_bound(1920, 1080, 27)
    print(f"  1920 x 1080, every 27th line: every |K| up to {bound} keeps the error below 1/32 pixel "
          f"with T, R and Z at their limits", flush=True)

    print("Zoom ramp with a perfect measurement (Z rises 1049 LSB a frame for 20 frames, then holds)", flush=True)
    for shift in range(1, 5):
        overshoot, lag, final = ideal_zoom_ramp(shift)
        verdict = "no overshoot" if overshoot <= 0 else "OVERSHOOT"
        if overshoot > 0:
            failures.append(f"ideal zoom ramp overshoots at ALPHA_SHIFT {shift}")
        print(f"  ALPHA_SHIFT {shift}: largest lag {lag} LSB, largest overshoot {max(overshoot, 0)} LSB, "
              f"final error {final} LSB, {verdict}", flush=True)

    cases = build_cases(VIDEO_CASES + LOOP_CASES)
    workload = next(case for case in cases if case.name == "workload")
    print("Zoom ramp of the workload case (192 x 48, Z rises 6291 LSB a frame, ALPHA_SHIFT 2)", flush=True)
    leads = []
    for record in workload.records:
        true_zoom = true_parameters(record["real"]).z
        leads.append(record["params"].z - true_zoom)
        print(f"  frame {record['frame']}: Z {record['params'].z:6d}, true {true_zoom:6d}, "
              f"difference {leads[-1]:+6d} LSB", flush=True)
    zooms = [record["params"].z for record in workload.records]
    monotone = all(later >= earlier for earlier, later in zip(zooms, zooms[1:]))
    passed = max(leads) <= 0
    if not passed:
        failures.append("workload zoom passes the true zoom")
    print(f"  largest lead over the true zoom {max(leads):+d} LSB, {'no overshoot' if passed else 'OVERSHOOT'}; "
          f"Z moves one way: {'yes' if monotone else 'NO'}", flush=True)

    print("Zoom ramp through the whole model, continued (Z rises 3146 LSB a frame for 6 frames, then holds for 10)",
          flush=True)
    history = list(closed_loop_zoom_ramp())
    for frame, params, true_zoom in history:
        print(f"  frame {frame:2d}: Z {params.z:6d}, true {true_zoom:6d}, difference {params.z - true_zoom:+6d} LSB",
              flush=True)
    zooms = [params.z for _, params, _ in history]
    monotone = all(later >= earlier for earlier, later in zip(zooms, zooms[1:]))
    settled = zooms[-1]
    peak = max(zooms)
    if peak > settled:
        failures.append("continued zoom ramp: Z falls back from its peak")
    print(f"  peak {peak}, last {settled}, fall from the peak {peak - settled} LSB: "
          f"{'no overshoot of the loop' if peak <= settled else 'OVERSHOOT'}; "
          f"Z moves one way: {'yes' if monotone else 'NO'}", flush=True)
    bias = settled - history[-1][2]
    print(f"  last value against the true zoom {bias:+d} LSB, {bias * 12 / 2.0**20 * 16:+.2f} disparity steps "
          f"(1/16 line) at the outer patch rows (y = +-12), the bias of the measured zoom on this raster",
          flush=True)

    print("Keystone residual against the true geometry", flush=True)
    for keystone in (3.0e-5, -3.0e-5, 1.2e-5, -1.2e-5):
        real = (0.0, 0.0, 0.0, keystone)
        params = model.parameters_from_real(*real)
        for width, height in ((WIDTH, HEIGHT), (1920, 1080)):
            error_x, error_y = model.map_error(params, real, width, height)
            print(f"  k {keystone:+.1e} (K {params.k}), {width} x {height}: {error_x:.4f} pixel, "
                  f"{error_y:.4f} line", flush=True)

    print(f"Features of the workload ({model.N_ENGINES} engines, {min(8 * model.N_ENGINES, 64)} features a frame)",
          flush=True)
    for record in workload.records:
        search = record["search"]
        valid = sum(1 for _, word in search["writes"] if word >> 63)
        status = search.get("status")
        outcome = "reported at the end of the case" if status is None else f"STATUS {status:08x}"
        print(f"  frame {record['frame']}: {len(search['writes'])} features written, {valid} valid, {outcome}",
              flush=True)

    print("Bit-exact checks of each case", flush=True)
    for case in cases:
        for line in case_checks(case):
            print(f"  {line}", flush=True)

    if failures:
        print("FAIL: " + "; ".join(failures))
        return 1
    print("PASS: map error, zoom overshoot and case checks reported")
    return 0


def build_cases(builders):
    cases = []
    for builder in builders:
        case = builder()
        print(f"case {case.name}: {case.frames} frames, {len(case.expected_video)} checked", flush=True)
        cases.append(case)
    return cases


def case_checks(case):
    """What the testbench compares bit for bit in a case."""
    names = {address: name for name, address in A.items()}
    raster = f"{case.width} x {case.height}, {case.line_period} clocks, {case.vertical_blanking} blanking lines"
    video = [item.split()[1] for item in case.items if item.startswith("check_video")]
    lines = [f"{case.name} ({raster}, {case.frames} frames): video of frames "
             f"{', '.join(video) if video else 'none'}"]
    registers = {}
    masked = 0
    words = 0
    list_frames = set()
    for item in case.items:
        fields = item.split()
        if fields[0] not in ("expect", "expect_list"):
            continue
        address = int(fields[2], 16)
        mask = int(fields[4], 16)
        if mask != ALL_BITS:
            masked += 1
        if fields[0] == "expect_list":
            words += 1
            list_frames.add(int(fields[1]))
            continue
        name = names.get(address, "MATCH" if address >= model.MATCH_BASE else f"0x{address:03x}")
        registers.setdefault(name, set()).add(int(fields[1]))
    if registers:
        text = ", ".join(f"{name} (frames {', '.join(str(f) for f in sorted(frames))})"
                         for name, frames in registers.items())
        lines.append(f"    registers from line 24: {text}")
    if words:
        lines.append(f"    match-list words before the generator frame start: {words} of frames "
                     f"{', '.join(str(f) for f in sorted(list_frames))}")
    if masked:
        lines.append(f"    {masked} reads compare only part of the word")
    return lines


def closed_loop_zoom_ramp(frames=16, ramp_frames=6, step=0.003):
    scene = model.Scene(21)
    block = model.Block(line_period=LINE_PERIOD, vertical_blanking=model.minimum_vertical_blanking(
        WIDTH, HEIGHT, LINE_PERIOD, shifts=(0, 1)))
    block.write(A["CTRL"], model.ctrl_value())
    block.write(A["FRAME_SIZE"], model.frame_size_value(WIDTH, HEIGHT))
    for frame in range(frames):
        real = (1.25, 0.003, step * min(frame, ramp_frames), 0.0)
        left, right, chroma = scene.render(WIDTH, HEIGHT, real, 4.0)
        block.begin_frame(right, chroma)
        yield frame, block.params, model.parameters_from_real(*real).z
        block.end_frame(right, left)


if __name__ == "__main__":
    sys.exit(main())
