Release 5.0, revision 0x41
==========================

Release 5.0 mends two faults at the resets of release 4.0 (commit e773cfd, release 3.0's logic) and
lays the block out again from the mended sources at the frozen outline, with release 4.0's floorplan,
fences, pin plan, grid, scan, clock trees and spare plan. ``ID`` reads 0x53474341. Run 30 is the
layout of the release sources in a working build, with the trials named below. Run 31 is the release:
the whole ``make signoff`` of commit 847a98d from a clean checkout with ``--record``, and ``make
views`` of the same build.

Faults and mends
----------------

**A write that the core side loads as its reset asserts.** The core side of the register file loads
the control set, which has no reset, in the clock that carries out a ``CTRL`` or ``FRAME_SIZE`` write.
When its own reset asserted just after that clock, the reset held the acknowledge high and cleared
``control_ready``. The AHB side, which ended a write with OKAY only when the core was still ready at
the end of the handshake, ended the write with ERROR after seeing the core down for four cycles, while
the first ``vid_in_sof`` after the reset took ``RUN``, ``PASSES`` and the input size from the loaded
set. A write that ended with ERROR thus showed in a frame. Each request now carries a one-bit tag, the
inverse of the last tag that the core side returned, and the core side returns the tag of every write
that it carries out, in the clock that loads it, through a two-stage synchronizer
(``u_regs.u_served_tag_sync``). The returned tag (``u_regs.u_core.served_tag``) is reset by the AHB
side's copy of the AHB reset, never by the core reset. The AHB side ends a write with OKAY and commits
it once the returned tag equals the write's own, whether the handshake ends or the AHB side gives up on
the core. A write that ends with ERROR therefore has no effect on any frame, and a write that a frame
shows has ended with OKAY and reads back. Reads keep their rule, since they have no effect.

**The frame-store reset and the output stage's gate.** ``u_fsbus.stage_valid`` is the enable of
``u_fsbus.u_output_gate``, whose latch samples it against ``fs_clk``, and ``fs_out_data``, which has no
reset, loads through that gate. The frame-store reset cleared ``stage_valid`` at once, so a reset
falling in the latch's setup window could give the output stage a partial clock pulse while it loaded.
The relay's reset synchronizer ``u_clkrst.u_fs_reset`` is now of the clocked kind that the register
file's core side uses: its two flops have no reset, the port reaches only the first stage's data pin,
and its output asserts as well as releases just after a rising edge of ``fs_clk``. ``fs_out_valid``
now clears synchronously, so a word that the first stage took before the reset still leaves two cycles
after it was offered, with its data, and ``fs_out_data`` changes only with a word that leaves. The
two-cycle latency and the first cycle after the reset are unchanged.

.. list-table:: Gates of the relay and their enables
   :header-rows: 1
   :widths: 28 30 42

   * - Gate
     - Enable
     - Why the enable changes only just after an ``fs_clk`` edge
   * - ``u_fsbus.u_output_gate``
     - ``u_fsbus.stage_valid``
     - a flop on the free ``fs_clk`` whose asynchronous clear is the output of
       ``u_clkrst.u_fs_reset``, itself a flop on ``fs_clk``; both change just after a rising edge,
       while the gate's latch is closed
   * - ``u_clkrst.u_fsbus_gate``
     - ``fs_in_valid`` or ``u_fsbus.stage_valid``
     - the port is timed against ``fs_clk`` by its input budget, and ``stage_valid`` as above
   * - ``u_fsbus.u_stage_gate``
     - ``fs_in_valid``
     - the port alone, timed by its input budget

``u_fsbus.fs_out_valid`` clears on a clock edge from the same synchronizer, and ``u_fsbus.stage_data``
and ``u_fsbus.fs_out_data`` have no reset. No register of the relay is cleared between edges.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Test
     - Release 4.0's RTL (commit ea1ad9f) with the testbench of commit 1cf24a0
   * - write loaded as the core reset asserts
     - the ``reset_core`` run sweeps a core reset over 0 to 29 core clocks of a ``FRAME_SIZE`` write
       (192 × 48 to 160 × 40) and over 0 to 15 core clocks of a ``CTRL`` write from 0x100 to 0x101, and
       fails a write that ends with ERROR but shows in the next frame, or one that ends with OKAY but
       does not, or a ``CTRL`` that does not read back what the frame shows
     - ``BENCH FAIL``: ``core reset 3 core clocks into a FRAME_SIZE write that ended with ERROR: the
       new size`` at offsets 3 to 11, and ``core reset 4 core clocks into a CTRL write that ended with
       ERROR: the next frame runs`` at offsets 4 to 11
   * - frame-store reset
     - the ``reset_fs`` run drops ``fs_rst_n`` at 16 phases of ``fs_clk``, 0.25 ns to 7.75 ns after a
       rising edge, each after an edge that sampled a word, under dense traffic; the relay check
       follows the synchronized reset and fails a word that leaves other than two cycles after it was
       taken, or ``fs_out_data`` changing with ``fs_out_valid`` low. ``make reset-fanin`` now counts
       the enables of the clock gates in front of a register as its fan-in
     - ``BENCH FAIL`` on the new reset timing (48 relay errors, such as ``word taken two cycles earlier
       missing at the output``). ``RESET FANIN FAIL``, listing ``fs_out_data`` and
       ``u_fsbus.stage_data`` against ``u_clkrst.u_fs_reset``

RTL simulation cannot show a partial clock pulse, so the relay's mend rests on its structure, shown by
the table above, the reset fan-in check and sign-off's crossings check. With the gate enables counted,
the check also found terms that the core reset clears between edges in the enables of the register
file's core side (``frame_start``, ``gen_frame_start``) and of the video input (``activity``). Behind
those gates every register that loads is held open by another term that no reset clears at that
moment (the synchronized request, the acknowledge, the match-list state or ``vid_in_valid``), so a cut
pulse only reaches registers whose data equal their outputs. These pairs are allowed with that reason
in ``tests/resets/allowed.txt``.

Two fault entries put the old behaviour back: ``write_served_at_ready`` (the AHB side's old rule) fails
the bench, and ``relay_reset_at_once`` (the relay's synchronizer asserting at once) fails ``make
reset-fanin``. Each new check was also seen to fail on a bad input of its own in a scratch copy: a relay
that ignores its reset (``fs_out_valid high 5 fs_clk edges into a frame-store reset``), the sweep with no
traffic (``only 0 of 16 frame-store resets found a word in the relay``), and an AHB side that records a
write ending with ERROR (``read 004 after a CTRL write cut by a core reset 0 core clocks in: expected
00000100, got 00000101``).

The twelve runs take about 40 s together on an idle machine, the bench's budget, since the ``CTRL``
sweep adds about 5 s.

Layout
------

The new netlist gave a new placement (trial A below). On it, capture mode's reset paths failed at
sign-off by 0.538 ns
(``core_rst_n`` through the bypass of ``u_clkrst.u_core_reset``, the core reset tree and the logic that
samples the reset as data, into ``u_match.u_select.band_bytes``): 3.7 ns of buffers from the west pin
to the synchronizer, then a ``nand2`` and an ``inv_2`` driving 139 and 250 fF. No layout stage timed
these paths, since the functional constraints hold ``test_mode`` at 0, and release 4.0 met them only by
its placement and larger reset tree buffers. The layout constraints now leave ``test_mode`` free, bound
it as a quasi-static input, and bound each reset port's paths through the bypass multiplexers' ``A1``
pins to the 10 ns that capture mode allows. Repair then took the port wire to 1.6 ns and left capture
mode's reset paths 3.9 ns inside their bound.

Each trial is ``make gds`` in a scratch or working build, ``signoff run --only slack`` and ``make
power``; run 30 also ran ``--only ir`` and ``--only clocks`` on trial B. Trial A is the layout of the
sources of commit 1cf24a0 (the mended RTL with release 4.0's layout scripts) in the working build.
Trial B is the layout of commit bfef189's sources in a scratch build, which run 31 rebuilt byte for
byte from commit 847a98d, so its figures are run 31's. Trial C is B with ``constraints/flow.sdc``
changed in the scratch build alone (``test_mode`` a false path in place of its 8 ns bound), never
committed.

.. list-table:: Trials of run 30; sign-off's slack in ns at the slow corner unless named
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Setup, func
     - Setup, capture
     - Shift setup
     - Hold, fast
     - Full load
     - Idle, hold
   * - Release 4.0 (run 29, commit e773cfd)
     - +1.249
     - +1.249
     - +6.981
     - +0.1312
     - 36.798 mW
     - 11.3%, 40.9%
   * - A: mended RTL, release 4.0's scripts
     - +1.043
     - −0.538
     - +6.937
     - +0.125
     - 37.009 mW
     - 12.1%, 41.2%
   * - B: A with the capture bound (release)
     - +1.234
     - +1.234
     - +6.935
     - +0.1305
     - 37.405 mW
     - 11.7%, 41.4%
   * - C: B with ``test_mode`` as a false path
     - +1.010
     - +1.010
     - +6.806
     - +0.123
     - 36.627 mW
     - 11.5%, 40.9%

Trial A's power was measured with the testbench as it stood during the test work, whose frame-store
traffic differs slightly from the release bench's. The release takes B, the only trial that meets
every setup figure of release 2.0 and comes within 1.3% of release 4.0's. C holds the power of release
4.0 but loses 0.24 ns of setup, below release 2.0's. B's capture bound adds about 3,800 repair buffers
at global and detailed routing against A (1,579 and 2,255, against 0 and 1).

Run 31
------

``HOME=EMPTY SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff`` on a clean clone of commit
847a98d, in a build folder that started empty, took 74 minutes and ended "every check passed or is a
listed miss" (exit 0). It rebuilt the working build's ``final.def``, ``final.v`` and ``final.gds`` byte
for byte. Its sign-off run ended::

    signoff: sign-off of sgc ended in 1947 s with SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc; not applicable: lock, frozen, levels, record

DRC is open on NW.b1 alone (1,792 markers, the pending tool item, tried again with this run), and the
run renewed ``runs/signoff.csv``. Every project check passed: scan shift on the routed netlist, power,
SRAM enables, unit clocks, gating, four-state, regions, spare clocks, the trial metal revision (0x42,
0 router violations) and the NWell rules of ``make wells`` (passed in 1,658 s). The faults check caught
all nine fault entries, the two new ones among them, and the rebuilt check found the committed LEF and Liberty
equal to the built ones. The mutants check caught 27 of 30 and 20 of 20. Its survivors are mutants 2,
22 and 29, the three of the run that the testbench's README describes, where the last is numbered 28
(``s5_valid`` stuck at 0 in ``u_cgen``'s activity term); the check's draw follows the netlist, so the
numbers moved. Coverage is 98.07% of lines and 96.58% of branches. ``make views`` of the same build
then wrote and checked every view (exit 0): the models are within 0.29% of flat timing on 84 figures, every mode's constraints read back sign-off's WNS and TNS within 2%, and the LEF and Liberty
equal the committed ones.

Two earlier attempts at this run are not counted. The first, on commit 9d458b0, failed the four-state
check: the runs judged ``fs_out_valid`` from 1 ns after the resets fell, and the relay's clocked reset
leaves it unknown for three ``fs_clk`` edges (x at 5, 9 and 13 ns, in both the RTL and the netlist).
Commit bd67946 judges it from the falling edge after the third rising edge in reset, which the
interface now states. The second attempt, on bd67946, was started in a new clone at the same path
while the first attempt's sign-off command was still running; that process wrote into the new build
folder, and the second attempt's sign-off run stopped with ``SIGNOFF ERROR: ... holds files that
signoff did not write``. Run 31 used a fresh path with no process of either attempt left.

Before and after
----------------

.. list-table:: Release 2.0 (run 26, commit 454e45f), release 4.0 (run 29, commit e773cfd) and release 5.0 (run 31, commit 847a98d); sign-off's figures, TNS 0 everywhere
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 4.0
     - Release 5.0
   * - Setup, slow: func and capture, shift
     - +1.149, +6.392 ns
     - +1.249, +6.981 ns
     - +1.234, +6.935 ns
   * - Setup, typical and fast (func)
     - +2.492, +3.055 ns
     - +2.558, +3.104 ns
     - +2.541, +3.094 ns
   * - Hold, slow, typical, fast
     - +0.352, +0.201, +0.109 ns
     - +0.383, +0.226, +0.1312 ns
     - +0.372, +0.231, +0.1305 ns
   * - Full-load power (``make power``); idle and hold of it
     - 36.266 mW; 10.72%, 40.48%
     - 36.798 mW; 11.3%, 40.9%
     - 37.405 mW; 11.7%, 41.4%
   * - Relay in idle; rest of idle (release 2.0: the rebuild of 454e45f)
     - 2.670; 1.216 mW
     - 2.848; 1.321 mW
     - 2.996; 1.367 mW
   * - Standard cells (``make classes``); hold buffers
     - 90,019; 3,550
     - 91,747; 2,739
     - 93,902; 3,038
   * - Port skew at ``core_clk``, slow; IR drop
     - 0.269 ns; 0.462%
     - 0.307 ns; 0.350%
     - 0.338 ns; 0.344%

Not met
-------

Every locked limit is met. These figures of run 31 are below release 4.0's, and each is still at least
release 2.0's where release 2.0 gave one: setup at the slow corner (func and capture +1.234 ns against
+1.249 ns, shift +6.935 ns against +6.981 ns), at the typical and fast corners (+2.541 and +3.094 ns
against +2.558 and +3.104 ns), and hold at the slow and fast corners (+0.372 and +0.1305 ns against
+0.383 and +0.1312 ns). The new netlist has a new placement, and no path that sets these figures
changed in the RTL.

Full-load power (37.405 mW, 1.6% above release 4.0's), the idle and hold ratios (11.7% and 41.4%) and
the port skew at ``core_clk`` (0.338 ns at the slow corner) are worse than release 4.0's and release
2.0's, within their limits (15%, 70% and 0.5 ns). Per-cell power of trial B's layout (run 31's)
against release 4.0's layout, rebuilt from commit ea1ad9f in a scratch build, each with ``make
power``'s workload, puts 0.30 mW of the rise in clock buffers (1,940
against 1,909) and 0.21 mW in repair buffers (14,033 against 13,512). Trial A, without the capture
bound, had 2,540 fewer repair buffers. The relay draws 2.996 mW in idle in run 31 against 2.848 mW in
that rebuild, 0.065 mW of
it in its clock tree and 0.114 mW in its repeaters. Trial C met release 4.0's full-load power and hold
ratio but lost 0.24 ns of setup. The port skew's register in run 31 is ``u_vin.frame_start``, an input port
register of the video input, whose gated tree arrives 0.338 ns before the mean of ``core_clk``; the
layout moves chain ends that stand off the mean but has no such step for the other port registers, and
none was tried.

The routed utilization of channels B and C is 61.0% and 62.2% in run 31 (``make regions``), against
release 2.0's 58.5% (run 26, commit 454e45f) and release 4.0's 60.2% and 61.8% (its layout rebuilt
from commit ea1ad9f, byte for byte run 29's). The 60% limit
applies at placement, where they read 56.2% and 56.3%. Where the added cells stand was not read.

Not run: the estimator's formal proof against revision 0x02 (left undecided since release 2.0), the
kit's density and extra DRC rules on this GDS, and a sweep of parameter writes cut by a core reset.
