#!/usr/bin/env python3
"""NWell rule of the kit's SRAMs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

KIT = Path("/opt/pdk/ihp-sg13g2")
DECK = KIT / "libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
MACROS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
RULE = "NW.b1"
REACH = 1.8


def fail(message):
    print(f"wells: {message}")
    print("WELLS FAIL")
    sys.exit(1)


def macro_sizes(lef_dir):
    sizes = {}
    for name in MACROS:
        text = (lef_dir / f"{name}.lef").read_text()
        found = re.search(rf"MACRO {name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not found:
            fail(f"no SIZE for {name} in {lef_dir}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def macro_boxes(def_file, sizes):
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_file} has no UNITS line")
    dbu = float(units.group(1))
    boxes = []
    pattern = r"-\s+(\S+)\s+(" + "|".join(MACROS) + r")\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, x0, y0, x0 + width, y0 + height))
    return boxes


def markers(lyrdb):
    text = Path(lyrdb).read_text()
    found = []
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        category = re.search(r"<category>'?([^<']+)'?</category>", item)
        value = re.search(r"<value>(\w+): \(([^)]*)\)</value>", item)
        if not category or not value:
            fail(f"{lyrdb} has an item that this check cannot read")
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.group(2))]
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((category.group(1), min(xs), min(ys), max(xs), max(ys)))
    return found


def run_deck(gds, top, report):
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top}", "-rd", f"topcell={top}", "-rd", "thr=4", "-rd", "threads=4",
               "-rd", "run_mode=deep", "-rd", "log=/dev/null", "-rd", "no_recommended=false",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
               "-rd", "no_pin=true", "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0 or not Path(report).is_file():
        print(done.stdout[-2000:], done.stderr[-2000:])
        fail(f"the kit's deck did not run on {gds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="routed GDS with the kit's SRAM layouts")
    parser.add_argument("def_file", help="routed DEF that places the macros")
    parser.add_argument("signoff_markers", help="the sign-off run's drc/wells.lyrdb")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/ihp-sg13g2/lef")
    parser.add_argument("--out", default="build/checks/wells")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.gds, args.def_file, args.signoff_markers):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Run the kit's well rules on each SRAM's own layout
    for name in MACROS:
        report = out / f"{name}.lyrdb"
        print(f"wells: running the kit's NWell rules on {name}")
        run_deck(KIT / f"libs.ref/sg13g2_sram/gds/{name}.gds", name, report)
        count = len(markers(report))
        print(f"wells: {name} alone: {count} markers")
        if count:
            fail(f"{name} breaks the kit's NWell rules on its own")

    # Place every sign-off marker of the rule inside a macro
    boxes = macro_boxes(args.def_file, macro_sizes(Path(args.lef_dir)))
    if len(boxes) != 15:
        fail(f"{args.def_file} places {len(boxes)} SRAMs, expected 15")
    found = markers(args.signoff_markers)
    other = sorted({category for category, *_ in found if category != RULE})
    if other:
        fail(f"sign-off's well markers include rules other than {RULE}: {', '.join(other)}")
    outside = []
    inside = {}
    for category, x1, y1, x2, y2 in found:
        owner = next((box[0] for box in boxes if box[1] - REACH <= x1 and box[2] - REACH <= y1
                      and x2 <= box[3] + REACH and y2 <= box[4] + REACH), None)
        if owner is None:
            outside.append((x1, y1, x2, y2))
        else:
            inside[owner] = inside.get(owner, 0) + 1
    print(f"wells: {len(found)} {RULE} markers of sign-off, {len(found) - len(outside)} within {REACH} um of "
          f"the footprints of {len(inside)} SRAMs, {len(outside)} farther out")
    if outside:
        for box in outside[:10]:
            print("wells: away from every SRAM: (%.2f, %.2f) to (%.2f, %.2f)" % box)
        fail(f"{len(outside)} {RULE} markers lie away from the SRAMs")

    # Run the kit's well rules on the whole routed layout, SRAMs included
    # This takes about an hour on the full die, since the SRAMs are checked transistor by transistor.
    report = out / "routed.lyrdb"
    print(f"wells: running the kit's NWell rules on {args.gds}")
    run_deck(Path(args.gds).resolve(), "sgc_top", report)
    count = len(markers(report))
    print(f"wells: routed layout: {count} markers")
    if count:
        fail(f"the routed layout breaks the kit's NWell rules, see {report}")
    print(f"WELLS PASS the routed layout meets the kit's NWell rules, each SRAM alone meets them, and every "
          f"{RULE} marker of sign-off lies within {REACH} um of an SRAM")


if __name__ == "__main__":
    main()
