Power and area recovery (run 20)
================================

Run 19 met every target but carried buffers that bought nothing: trees on the SRAM read nets for a
load limit that was misread, hold buffers at ends that already met hold, long hold chains into the
match-list SRAM, and a ``core_clk`` tree of more than 4 ns at the slow corner. Run 20 removes each at
its cause on the same RTL, outline, pins, macro places and supply straps. It is the layout of commit
948c022, built by a fresh clone with an empty build folder (``make`` of the hand-off LEF and Liberty,
which runs every stage from synthesis); the same layout came out of a trial build from run 19's
floorplan, byte for byte. Run 19's figures come from its own build of commit 53d762b.

Causes and fixes
----------------

SRAM read-data load limit
    The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14, a figure in farads in a
    library whose unit is 1 pF. Placement read it as 64 aF and built buffer trees on 895 read nets.
    ``flow/setup.tcl`` now writes run-time copies with 0.064 pF, as sign-off reads the limit, and every
    layout stage loads them (they were the ECO stage's alone). Buffers on SRAM read nets went from 904
    to 74, of which 42 are repair buffers.

Hold repair that pads met ends
    The layout tool's hold repair also buffers ends that meet the margin by a little. The flow now gives
    it the tool's own option that limits it to ends below the margin (``tools/layout_hooks.tcl``), in
    every stage that repairs hold. With the padding gone, the fast-corner hold slack falls to the margin
    itself, so the margin rose from 0.05 to 0.11 ns to keep run 19's 0.096 ns at sign-off. The route
    finish (antenna rounds, fill, marker count) that ``flow/eco.tcl`` repeated is now one procedure in
    ``flow/reroute.tcl``.

``core_clk`` tree
    The tree builder had a fixed distance of 160 µm between buffers. Across a die of 3.85 by 2.57 mm that
    strung a buffer every few rows: registers sat 23 to 35 cells deep, 468 tree buffers drove a single
    load, and the latest sinks saw 1.50 ns of trunk and 2.77 ns below their gate. Without the distance
    the builder spaces its own buffers, and registers sit 14 to 16 deep. A first build hung the
    line-store branch heads on the line-store clock gate's own output. That small cell then drove seven
    heads beside its tree root, its delay rose from 0.22 to 0.48 ns, and ``core_clk`` skew rose to
    0.649 ns. The heads now start only from tree buffers.

Hold at the SRAM inputs
    The match-list SRAM's ``A_DIN`` needs 1.02 ns of hold at the slow corner by its own Liberty (0.29 to
    0.40 ns at the fast corner). In run 19 its clock came, after the 5% derate on about 4 ns of
    insertion that it did not share with its launching flops, 0.337 ns after theirs. Each input then
    needed about 1.4 ns from the launch edge and carried up to 16 hold buffers. On the shorter tree that
    difference is 0.044 ns, and the SRAM's fan-in holds 314 hold buffers instead of 883. Larger branch
    leads for the line macros were tried and gave nothing (see below).

Port buffers
    With the new tree, setup repair after the tree replaced the buffer of ``vid_in_valid`` with an
    inverter, and sign-off's electrical check failed on that port. The clock tree stage now sets the
    port buffers ``dont_touch`` before it repairs.

The tie cells (3,185, one for each tied SRAM pin) and the fanout trees that the Liberty fanout limit of
8 requires were not changed. Whether the ties could be shared was not tried.

Before and after
----------------

Cells and area come from ``make classes`` (fill and the fifteen SRAMs left out), power from ``make
power`` at the typical corner with the same three testbench runs, the clock tree's part from the same
runs' activity on the tree buffers, branch buffers and clock gates with their nets, clock figures from
a one-corner OpenROAD session on each routed DEF, and slack from sign-off's timing checks. Run 20's
slack and electrical figures come from sign-off's slack and electrical checks, run alone with
``signoff run --only`` on its build; no other sign-off check ended on that build.

==============================================  =======================  =======================
Figure                                          Run 19                   Run 20
==============================================  =======================  =======================
Standard cells                                  93,437                   86,322
Standard-cell area (µm²)                        1,444,415                1,374,337
Synthesised logic cells                         54,318                   54,144
Clock-tree buffers, gates, branches             2,604, 27, 28            1,852, 27, 28
Clock-tree area (µm², buffers and branches)     55,916                   35,207
Hold buffers (area µm²)                         4,525 (34,978)           1,081 (8,606)
Setup repair buffers and logic                  2,567                    2,318
Design repair buffers and trees                 13,592                   11,097
Buffers on SRAM read nets                       904                      74
Hold buffers in SRAM fan-in                     912                      532
Tie cells                                       3,185                    3,185
Leakage, standard cells (µW, typical)           18.6                     17.2
Full-load power (mW, typical)                   39.256                   35.366
Idle power (mW, share of full load)             4.509 (11.5%)            3.651 (10.3%)
Hold power (mW, share of full load)             15.981 (40.7%)           14.277 (40.4%)
Clock tree's part, full / idle / hold (mW)      13.50 / 2.32 / 5.60      9.84 / 1.45 / 4.05
Signal wire (m)                                 6.81                     6.84
Clock wire (m)                                  0.324                    0.310
Channel B routed (placed)                       60.7% (56.8%)            55.9% (55.7%)
Match-list slot routed (placed)                 61.9% (55.3%)            57.4% (55.0%)
core_clk latency, slow (min, mean, max, ns)     3.955, 4.079, 4.514      2.744, 2.869, 3.159
core_clk skew, slow / fast (ns)                 0.559 / 0.225            0.415 / 0.187
Setup WNS, func, slow / typ / fast (ns)         0.243 / 2.716 / 3.200    0.758 / 2.675 / 3.170
Setup WNS, shift, slow / typ / fast (ns)        4.881 / 7.009 / 8.147    4.836 / 6.962 / 8.119
Hold WNS, slow / typ / fast (ns)                0.288 / 0.173 / 0.096    0.256 / 0.161 / 0.103
Setup WNS, capture, slow (ns)                   0.243                    0.482
TNS, every mode and corner                      0                        0
==============================================  =======================  =======================

Setup at the slow corner gains 0.52 ns in functional mode, since the shorter tree leaves less insertion
for the 5% derate and less skew. The capture mode's worst path now runs from ``core_rst_n`` through the
reset bypass to the match selector (0.482 ns). Every slack lies within 10% of run 19's but the
slow-corner hold, 0.256 ns against 0.288 ns (11% below). Its worst end is ``A_DIN[4]`` of the second
match strip SRAM, whose own hold requirement is about 1.0 ns at the slow corner and 0.37 ns at the fast
one. The repair meets its margin at the fast corner, which binds, so the slow corner keeps less than the
padding used to leave. Sign-off needs only a slack of 0 there.

Tried and left out
------------------

- A branch lead of 1.0 ns in place of 0.6 ns, with the latest early-enough net preferred. On the
  short tree no net is that early: the gate outputs are the earliest points, and every macro came out
  with the same lead as before.
- The match-list SRAM on an early branch of its own. The estimator's gate stands 1.5 mm from it, so the
  earliest branch came 0.07 ns after its capture flops and the branch check stopped the stage. It
  stays on the tree, where the builder balances it with the flops.
- Hold repair limited to missed ends with the old 0.05 ns margin: 87,932 cells, but fast-corner hold
  of 0.051 ns at the route stage, half of run 19's.

Damaged copy
------------

As in `eco_first.rst <eco_first.rst>`_, a copy of the first candidate layout lost a chain of five hold
buffers between ``scan_in[12]`` and the first flop of chain 12 (hold -0.067 ns fast, -0.061 ns slow).
The ECO stage added 7 buffers: five on the damaged path, which came back to 0.147 ns, and one on each of
two port paths that the route stage had left at 0.109 and 0.110 ns, just under the 0.11 ns margin.
Without the hook it added 2,081 buffers and resized 16 cells, on 1,285 pins that met the margin, and
rerouted 3,404 nets. Neither copy was checked for DRC or LVS.

Not run
-------

The whole ``make signoff``, the views' read-back and model checks, the release run, DRC, LVS, IR drop,
the scan shift of the routed netlist and the other project checks did not run on run 20's build. Run 21
rebuilt the same layout from a clean checkout of commit fafe599 and ran all of them
(`release_1_1.rst <release_1_1.rst>`_).
