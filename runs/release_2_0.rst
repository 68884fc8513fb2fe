Release 2.0, revision 0x11
==========================

Release 2.0 is the block's first full-layer revision. It carries ``CTRL.KEYSTONE_LOCK`` in the RTL,
model and testbench (commits 01e3ba7 and dd4f8e3) and lays the block out again from them at the frozen
outline, with the floorplan, pins, grid, scan, clock trees and spare plan of release 1.2. The RTL is
revision 0x02's patch made ordinary, with one change of shape: the fit engine's copy of the lock is
loaded in the main sequence at the fit's start and has the reset of the other fit state, where 0x02's
copy was an unreset spare flop. ``ID`` reads 0x53474311.

Run 24 is the first layout of the 0x11 RTL with the release 1.3 layout scripts, in a working build. Run
25 is the layout of commit ffbd537's scripts and the whole ``make signoff`` of it without ``--record``,
in a working build, so that the record check compares it with run 23. Its sources differ from the
release commit only in files that no layout stage reads, and a scratch build of the later scripts gave
the same ``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` byte for byte.

Lock against revision 0x02
--------------------------

Before the revision's patches left the main line, the new lock was compared with 0x02's patched RTL
(commit 8801189's RTL with its RTL patch), in run 24's session. The revision value was set alike by
making 0x02's copy read 0x11, after which only ``sgc_est_fit.v`` differs. The control is 0x02 with the
lock input of the keystone-held decision tied low.

The equivalence tool, from reset, unit by unit, the new netlist against 0x02's RTL:

- register file: equivalent (exit 0), in reset mode with the other registers free.
- estimator: inconclusive (exit 2) after 647 s, no relation found between the registers. The control
  was inconclusive too (644 s). Neither counts as a pass, and the formal comparison of the estimator
  stays open.

The same bench on every side, then (run 24): one copy of the testbench (the 0x11 bench, which expects ID
0x53474311 and runs ``keystone_lock``), each side with ``signoff run --only design,bench`` in its own
copy of the repository::

    new      PASS  bench  17 of 17 items passed
    0x02     PASS  bench  17 of 17 items passed
    control  FAIL  bench  16 of 17 items passed
             fail run/test=keystone_lock: BENCH FAIL
             ERROR read 014 (case keystone_lock, frame 0): expected ffffffe0 (mask ffffffff), got ffffffe8
             ERROR read 020 (case keystone_lock, frame 0): expected 00201e21 (mask ffffffff), got 00201e01

The control fails 23 reads in frames 0 to 2 of ``keystone_lock`` and passes its other eleven runs. That
bench did not yet reset either side with the lock set, so this comparison does not cover the lock across
resets; the reset runs below cover the new RTL alone, since 0x02's patches have left the main line.

Testbench and cases
-------------------

The ``keystone_lock`` case grows from four to seven frames on the 384 × 256 raster (commit b3071a8). A
core reset at input line 40 of frame 3, held for one line, cuts that frame's fit, and the fit of frame 4
is then bit for bit the locked fit of frame 0 (its match list, ``STATUS`` 0x00201e21, and the
parameters). An AHB reset at line 40 of frame 5 restores every register to its reset value, and the
resend sends ``CTRL`` with the lock at 0. ``FRAME_SIZE`` is written again at line 246, after the fit
has started, since that write also carries ``CTRL``; ``CTRL``'s reset value differs from the case's only
in the lock bit. The fit of frame 5 is then the unlocked fit of frame 1 (``FIT_KEYSTONE`` 0x4f14,
``STATUS`` 0x00201e01). The model gains the two resets, and the case writer stops when a reset lands
wrong or the fits after it differ from those of frames 0 and 1.

Changes to existing checks, each with its reason:

- Every case expects ``ID`` 0x53474311, since ``make cases`` writes the revision's value. Revision
  0x02's bench had checked its own ID in place of the case's. That override is gone, so the case's
  expected ID is checked again.
- ``+test=keystone_lock`` takes the place of ``+test=bank_conflict`` among the twelve runs. The
  geometry run replays ``bank_conflict``, so both cases still run.
- ``keystone_lock`` has seven frames in place of four; every earlier item is kept, and the stimulus of
  frames 0 to 3 is the same byte for byte. Frames 3 to 5 add 16 register reads and 68 match-list reads
  each, and the items ``reset_core 3 40``, ``reset_ahb 5 40`` and ``write_line 5 246 008 01000180``.
- The testbench's limit on pairs in a case file doubles to 1 << 19, for the seven-frame case (344,064
  pairs in each file). The size check stays.
- The writes of a line became line events, with the same checks; the check that earlier traffic has
  ended now applies to resets too. The case reader takes ``reset_core`` and ``reset_ahb`` with three
  fields, and an unknown item or a wrong count still fails the run.

Both fault entries of ``signoff/sgc.toml`` now fail the bench (sign-off's faults check, 2 of 2, on
commit b3071a8 and in run 25): the lock input tied low fails 37 reads from frame 0 on, and the resend
that drops bit 2 fails 14 reads of frame 4 (``read 01c (frame 4): expected 00000000, got 000013c5``).

Bench times, sign-off's bench check with each run alone::

                                      before (dd4f8e3)   after (b3071a8)
    bench check                       43 s               47 s
    simulation, all twelve runs       18.9 s             23.6 s
    keystone_lock + geometry          4.8 s              7.1 s

Mutant 22 still survives the bench's mutants check. It holds the test enable of a matcher engine's clock
gate high, so the engine's clock runs where it would stop. No test at the ports can see it, since a
gated clock that runs changes no output, only power; ``make unit-clocks`` sees it on the routed netlist.

Layout
------

Run 24 laid the 0x11 RTL out with the release 1.3 scripts. Its only miss was ``fs_in_valid``, which met
the frame-store unit's clock gate, a flop and a hold buffer with no port buffer between (sign-off's
``port_buffers`` item). The placement stage does buffer the port, but timing-driven global placement
took the buffer out again in its repair passes. The port buffers now carry ``dont_touch`` through global
placement, as they do after the clock trees.

The new placement moved the line store's clock gate amid its flops, so the gated tree below it came out
short and the tree builder clocked the gate late. No tree net was early enough for the line macros'
branches (``cts: no tree net is early enough for u_lstore.g_bank\[3\].u_bank.u_macro, the earliest one
is 0.428 ns late``), their clock leads fell to 0.18 to 0.58 ns, and the read paths from the macros set
the slow corner's setup at 0.77 ns at sign-off, 84% of run 23's. The flops of each tree with line macros
now start behind three small buffers, and the branches, which hang ahead of them, are driven by the
largest buffer. The leads came to 0.57 to 1.19 ns, and the slow corner's worst path became one of the
resampler's. The tree builder does not take the delay off the gate's clock, though: at the clock-tree
stage the line store's flops are clocked at 3.53 ns on average at the slow corner, against 2.76 to 2.91
ns for the other ``core_clk`` trees, so the fix works as skew on purpose, and hold repair pads the paths
into those flops (below).

The shift mode's worst path then became a register crossing, the request type to the core's control set
through a string of nine of the smallest buffers and an inverter, 5.09 ns against its 10 ns bound (4.562 ns of slack,
91% of run 23's). Repair left it alone, since it met the bound with room. The layout's constraints now
time every crossing to 5 ns; sign-off keeps 10 ns.

Hold at the slow corner came to 0.252 ns at sign-off (80% of run 23's) on five ends between the
matcher's gated trees and into a match-strip SRAM's data pins; hold repair works to the fast corner's
margin and leaves them. The ECO stage now pads each end under 0.35 ns of slow-corner hold with one small
buffer. A margin of 0.3 ns gave 0.298 ns in the stage's own extraction but 0.252 ns at sign-off, which
reads the SRAM data pins about 0.05 ns lower.

Spare clocks (finding H5 of the review): the clock-tree stage names the gated trees of each region, and
where a spare flop has no free pin of a tree with a flop within 200 µm, it puts a tap, a buffer on the
tree's nearest net with room, with its output open, beside the flop. Run 25 has five taps. ``make
spare-clocks`` checks the reach after the clock trees and on the final layout, and failed on a copy of
run 25's clocked database with its taps taken out (``FAIL spare_clocks 21 of 318 near pairs farther
than 200.0 um``). The rule binds only the trees with a flop within 200 µm of the spare flop: some trees
have flops in a corner of a region 2.5 mm tall and lie up to 2,984 µm from a group, and reaching every
tree of the region from every group failed 464 of 775 pairs in a measurement on run 24's clocked
database (not kept), each a tap with its own clock wire::

    spare-clocks: final
         region            trees    near um  any tree um  farthest near pair
         channel_a            11      199.9       1964.5  spare_088_flop u_match.u_engine\[2\].u_gate.u_cell
         channel_b            10      177.7       2033.7  spare_027_flop u_clkrst.u_vin_gate.u_cell
         channel_c             2       62.4        948.9  spare_039_flop u_clkrst.u_rsmp_gate.u_cell
         channel_d             6      194.6       1852.2  spare_031_flop u_clkrst.u_lstore_gate.u_cell
         east_strip            2      128.5       1168.0  spare_046_flop u_clkrst.u_lstore_gate.u_cell
         match_list_slot       6      181.3        532.0  spare_066_flop u_match.u_engine\[3\].u_gate.u_cell
         north_band           11      193.2       2956.7  spare_080_flop u_clkrst.u_match_gate.u_cell
         west_strip            9      196.6       1901.3  spare_001_flop u_vin.clockgate$_2
    ok   spare_clocks 92 spare flops, every one of 303 near pairs within 200.0 um of a free pin

The leftovers that releases 1.2 and 1.3 kept so that their layout would rebuild byte for byte:

- The duplicated buffer removal of the reset trees and the scan enable tree is one procedure now
  (``take_out_tree``); the reset trees still stop at inverters, since one reset reaches a single
  inverter. The placed layout is the same byte for byte.
- The duplicated reader of a signal's value and later changes in the SRAM enable and unit clock checks
  is one procedure now (``value_since``). Both checks still pass on run 25 and fail on the workload
  run's dump, where the macros are enabled and the matcher's clock runs.
- The route stage's setup margin of 0.8 ns is kept. Release 1.2 named it a fix at the wrong depth, since
  the estimates read the resampler's bank select short, but a deeper fix would repair many paths on
  estimates to save the few that extraction finds: in run 25 the margin caught four endpoints on the
  extracted routes and mended them by resizing three cells. The slow corner's setup target rests on it.

Sign-off without ``--record``
-----------------------------

Run 25's whole ``make signoff`` (commit ffbd537's layout, ``SIGNOFF_THREADS=10``, in the working build)
passes every project check and fails on the sign-off run alone, which the record check fails::

    signoff: scan-shift-final passed in 76 s
    signoff: power passed in 482 s
    signoff: sram-enables passed in 1 s
    signoff: unit-clocks passed in 1 s
    signoff: gating passed in 2 s
    signoff: four-state passed in 7 s
    signoff: regions passed in 1 s
    signoff: spare-clocks passed in 1 s
    signoff: metal-eco-trial passed in 491 s
    signoff: sign-off of sgc FAILED in 1821 s
    signoff: wells passed in 1815 s
    signoff: FAILED: sign-off

``make wells`` gives 0 markers on the routed GDS and on each SRAM alone, and places every sign-off
marker within 1.8 µm of an SRAM. The sign-off run itself::

    OPEN  drc          3 of 4 items passed, 1706 s
            fail rule/NW.b1: 1792 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    PASS  rebuilt      4 of 4 items passed
    PASS  faults       2 of 2 items passed, 112 s
    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 11995, recorded as 11997 (within 0.02)
            fail setup_slack_ns: 1.1488, recorded as 0.91351 (within 0.222)
            fail wire_length_um: 7.0426e+06, recorded as 6.8158e+06 (within 1.36e+05)
    SIGNOFF FAIL sgc (not signed off): 30 passed; failed: record; open: drc; not applicable: frozen, levels

The record check compares the new layout with run 23's record: the slow-corner setup is 0.235 ns
better, the wire 3.3% longer, and two fewer endpoints stand under an exception. NW.b1 is the tool item of
``signoff/pending``, with the same 1,792 markers as runs 22 and 23.

Release run
-----------

Release 2.0 is commit 454e45f. Run 26 is its whole ``make signoff`` from a fresh clone with ``build/``
a link to an empty folder and an empty ``HOME``, then ``make views`` and the ``--release`` run on the
same build, the two beside the well check::

    git clone REPOSITORY clean && cd clean && ln -s EMPTY_FOLDER build
    HOME=EMPTY_HOME SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff
    HOME=EMPTY_HOME make -j4 THREADS=2 views
    signoff run -j 10 signoff/sgc.toml --release --out build/signoff/release

It rebuilt run 25's ``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` and the committed
abstract and three timing models byte for byte. ``make signoff`` took about 75 minutes::

    signoff: scan-shift-final passed in 91 s
    signoff: power passed in 625 s
    signoff: metal-eco-trial passed in 512 s
    signoff: sign-off of sgc ended in 1782 s with SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc; not applicable: lock, frozen, levels, record
    signoff: wells passed in 1772 s
    signoff: every check passed or is a listed miss

The other project checks passed as in run 25. The record check wrote 14 figures to ``runs/signoff.csv``
(setup slack 1.14884 ns, hold 0.108544 ns, workload power 42.0533 mW, wire 7.04261e6 µm, 73,356
cells); the rows of revision 0x02 (``sgc-eco``) stay as run 23 wrote them. ``make views`` wrote every
view and its checks passed: the abstract matches the DEF, the models are within 0.23% of flat timing on
all 84 figures, and each mode's constraints read sign-off's WNS and TNS back within 2% at every corner.
The ``--release`` run ended::

    FAIL  drc          3 of 4 items passed, 1703 s
            fail rule/NW.b1: 1792 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  faults       2 of 2 items passed, 97 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL sgc (not signed off): 30 passed; failed: drc; not applicable: lock, frozen, levels

A release allows no pending row, so NW.b1, the tool item that ``make wells`` stands in for, fails it.
The steps of the test command that ``make signoff`` does not hold (``make equivalence``, ``early``,
``check-floorplan`` and ``scan-shift``) passed on the same build.

Before and after
----------------

Run 23 is release 1.3 (commit 3751244, revision 0x02 on release 1.2's layout). Run 25 is release 2.0's
layout. Slacks are sign-off's, TNS 0 in every mode and corner of both. Power is ``make power`` at the
typical corner with the same runs, standard cells only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 23
     - Run 25
   * - Synthesis (sign-off's count)
     - 73,089 cells (release 1.2's RTL)
     - 73,356 cells
   * - Standard cells (``make classes``)
     - 87,333, 1,389,640 µm²
     - 90,019, 1,415,428 µm²
   * - Spare cells
     - 1,196, 17 used by 0x02
     - 1,201 with five clock taps, none used
   * - Spare flop to a clock pin of its trees
     - new leaves from spare buffers; east-strip flops 581 to 762 µm from a leaf
     - every near pair within 200 µm (farthest 199.9 µm, channel A)
   * - Signal and clock wire (``make classes``)
     - 6,537,489 µm and 306,445 µm
     - 6,752,641 µm and 316,010 µm
   * - Leakage, standard cells (typical)
     - 17.430 µW
     - 17.906 µW
   * - Full-load power
     - 35.894 mW
     - 36.266 mW (+1.0%)
   * - Idle and hold, of full load
     - 10.28%, 39.68%
     - 10.72%, 40.48%
   * - Setup, slow: func, capture, shift
     - +0.914, +0.914, +4.988 ns
     - +1.149, +1.149, +6.392 ns
   * - Setup, typical: func, capture, shift
     - +2.401, +2.401, +7.043 ns
     - +2.492, +2.492, +7.829 ns
   * - Setup, fast: func, capture, shift
     - +2.987, +2.987, +8.150 ns
     - +3.055, +3.055, +8.614 ns
   * - Hold, slow, typical, fast (func and capture)
     - +0.314, +0.186, +0.097 ns
     - +0.352, +0.201, +0.109 ns
   * - Hold, shift
     - +0.314, +0.186, +0.097 ns
     - +0.353, +0.201, +0.109 ns
   * - Port skew, slow, ``core_clk``
     - 0.114 ns
     - 0.269 ns
   * - IR drop, VDD and VSS
     - 0.538%, 0.537%
     - 0.462%, 0.460%
   * - Sign-off workload power
     - 41.646 mW
     - 42.053 mW
   * - Scan chains
     - 16 on ``core_clk`` of 653 and 654 (five), 225 and 292
     - the same lengths, 10,970 flops

Cells by class, ``make classes`` of run 25 and of a rebuild of run 22's layout (commit c2857d7, not
kept), whose cells run 23 kept:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run 22 and 23
     - Run 25
     - Change
   * - synthesised logic
     - 54,304
     - 54,422
     - +118
   * - scan flops
     - 10,967
     - 10,970
     - +3
   * - other flops and latches
     - 0
     - 0
     - +0
   * - clock gates
     - 27
     - 27
     - +0
   * - clock tree
     - 2,072
     - 2,045
     - -27
   * - line macro clock branches
     - 28
     - 28
     - +0
   * - line macro tree delays
     - 0
     - 9
     - +9
   * - hold buffers
     - 1,258
     - 3,550
     - +2,292
   * - slow-corner hold pads
     - 0
     - 5
     - +5
   * - setup repair buffers
     - 1,716
     - 2,155
     - +439
   * - setup repair logic
     - 571
     - 499
     - -72
   * - design repair buffers
     - 1,026
     - 1,216
     - +190
   * - design repair trees
     - 8,560
     - 8,334
     - -226
   * - input port buffers
     - 254
     - 256
     - +2
   * - output port buffers
     - 188
     - 222
     - +34
   * - scan enable and scan out
     - 1,180
     - 1,107
     - -73
   * - reset trees
     - 748
     - 749
     - +1
   * - antenna diodes
     - 45
     - 30
     - -15
   * - tie cells
     - 3,185
     - 3,186
     - +1
   * - spare cells
     - 1,196
     - 1,201
     - +5
   * - revision tie cells
     - 8
     - 8
     - +0
   * - standard cells
     - 87,333
     - 90,019
     - +2,686

Setup at the slow corner is 126% of run 23's in func and capture and 128% in shift, against 95%. Hold is
112% of run 23's at the slow and at the fast corner, against 90%. The typical corner's setup gained 4%.

Full-load power rose 0.37 mW (1.0%, within the 3% bound). The new layout has 2,686 more standard cells
(25,788 µm², ``make classes`` of run 25 against a rebuild of run 22's layout, whose cells run 23 kept)
and 3.3% more signal wire. Hold buffers account for most of it: 3,550 against 1,258 (+2,292 cells,
+19,242 µm², +0.35 µW of leakage). Trials on scratch builds of the release scripts (not kept) put the
cause at the delay ahead of the line macro trees' flops: the clock-tree stage inserted 2,796 hold
buffers with it, 848 without it, 2,507 with it but without the 5 ns crossing bound, and 2,363 with it on
the line store's tree alone. Setup repair added 439 buffers more and design repair 190, and synthesis
118 cells, the lock's logic among them; the five hold pads, nine delay buffers and five clock taps add
little. Idle and hold rose by 0.4 and 0.8 points, with about the same relay power in each (2.7 mW), and
stay within 15% and 70%. The port skew at ``core_clk`` grew to 0.269
ns, against the 0.5 ns limit: the video input's pair index flops come early on their tree.

What did not help
-----------------

- The largest branch buffer alone, without the delay ahead of the flops: the slow corner's setup at the
  route stage rose from 0.745 to 0.784 ns, still short.
- A slow-corner hold margin of 0.3 ns in the ECO stage: sign-off read 0.252 ns.
- The delay on the line store's tree alone, to spare the hold buffers that it costs on the match
  tree: the clock-tree stage still inserted 2,363 hold buffers, against 2,796. It came after run 25's
  sign-off and was not carried into the release layout. A delay that the tree builder takes off the
  gate's clock, which would leave the flops where the other trees have theirs, is not tried yet.

Not run
-------

- The estimator's formal comparison with revision 0x02 stays undecided (above).
- The scratch copies of the bad-input tests (spare clocks without taps, the enable checks on the workload
  dump) are not kept.
