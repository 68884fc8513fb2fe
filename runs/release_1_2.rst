Release 1.2
===========

Release 1.2 adds spare cell groups and a metal-programmable revision, so that the next change can be a
metal-only ECO on the routed database, and closes the hand-off items that release 1.1 left open. Its
RTL differs from 1.1's only in the revision wrapper. The layout flow adds the spares, a planned tree
for each synchronized reset, a clock-lead check on the line macros that gives back the common path's
derate, and setup repair after routing up to release 1.1's slack.

Spare cells
-----------

The plan, its derivation and the group table stand in the specification, section *Spare cells*. The
placement stage reports the groups as it builds them::

    resets: u_clkrst.u_core_reset reaches 4316 pins through 721 buffers on 4 levels, 956 earlier buffers removed
    resets: u_clkrst.u_ahb_reset reaches 156 pins through 27 buffers on 2 levels, 27 earlier buffers removed
    spares: u_est.* has 1377 flops, 10 groups
    spares: u_regs.* has 409 flops, 3 groups
    spares: u_match.u_queue* has 80 flops, 1 groups
    spares: u_match.u_select* has 662 flops, 5 groups
    spares: 92 groups, 73 for coverage and 19 for control logic, by region west_strip 7 channel_a 19
      channel_b 7 channel_d 7 channel_c 7 east_strip 7 north_band 27 match_list_slot 11
    spares: 1196 cells
    spares: 8 revision tie cells placed at their read multiplexer cells
    place: 1204 spare and revision cells fixed
    place: 92 findings on tied spare pins left out, 0 others

``make classes`` counts 1,196 spare cells in the final layout, the number that the placement stage
made, with 15,023 µm² (1.08% of the standard-cell area) and 0.163 µW of leakage at the typical corner.
The floorplan check gives the farthest placed cell from a group's centre as 157.0 µm in the west strip,
184.1 in channel A, 174.4 in channel B, 188.8 in channel D, 171.5 in channel C, 162.7 in the east strip,
164.9 in the north band and 159.5 in the slot beside the match list, all under the 200 µm aim.

Review findings and their evidence
----------------------------------

The four findings of the plan's review (E1 to E4 in the review table) and the six of the review of the
built design (E5 to E10) were met as below; E7, E9 and E10 changed only the specification's text. The
bad inputs were made by a scratch script on copies of the placed database of commit 80fa747, whose
layout c2857d7 keeps, in a folder outside the repository; none of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - With the spares
     - On a bad copy
   * - E1
     - ``make place`` and ``make check-floorplan`` pass: ``10967 scan flops, 0 plain flops or latches,
       92 held spare flops apart``, every chain covered
     - a plain ``sg13g2_dfrbp_1`` on a functional clock: ``FAIL scan_flops``; an unstitched
       ``sg13g2_sdfrbp_1`` named as a unit's register: ``FAIL scan_enable``, ``scan_data`` and
       ``chain_cover``
   * - E2
     - the placement gate leaves out 92 findings on tied spare clock pins and keeps 0
     - the clock of ``u_est.u_fit.accepted`` cut: the same 92 left out and 4 kept (its clock, ``D`` and
       two scan inputs), and the gate fails
   * - E3
     - 1,196 spare cells made at placement and 1,196 in the final layout; the idle-buffer removal took
       none of them
     -
   * - E4
     - ``check_placement`` passes at placement and after the clock trees, with a spare flop
       ``sg13g2_sdfrbpq_1`` in each of the 14 strip groups
     -
   * - E5, E6
     - the reset and ``scan_en`` trees are planted with at most 7 loads a net (``make place``)
     -
   * - E8
     - every group holds a free ``sg13g2_tiehi``
     -
   * - spare groups
     - every region holds a group
     - the groups of channel B removed: ``FAIL spare_groups no spare group in channel_b``

Reset trees and the route stage's setup margin
----------------------------------------------

With the revision wrapper's netlist (the working build of commit 80c697b's flow, not kept), design
repair left the core reset as buffers strung after the placement, and the route stage's report put its
recovery check first at the slow corner::

    Startpoint: u_clkrst.u_core_reset.stage2$_DFF_PN0_
    Endpoint: u_rsmp.s1_top[1][3]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
    ... 56 buffers ...
               0.62   slack (MET)

A tree planted after stitching, as ``scan_en`` has, was strung back into chains by timing repair after
the clock trees (the level-0 buffer ``core_reset_tree_0_287`` came to hang on ``core_reset_net_0_93``),
and the routed recovery slack was 0.45 ns (a working build between commits 80c697b and 7912849, not
kept). With ``dont_touch`` on the planted buffers and nets, at commit 7912849, it was 2.63 ns, and the
worst functional path, the resampler's bank select, was the slow corner's first at 0.873 ns. Once the
trees kept a free pin on every net (a working build of 80fa747's flow with the old margin, not kept),
the bank select routed at 0.636 ns: its extracted wires are longer than the estimates read, and the
route stage's setup margin of 0.05 ns left it alone. A margin of 0.8 ns, at commit 80fa747, sized it
up to 0.918 ns for 17 µm² of cells, and run 22 rebuilt that layout.

Line macro clock lead
---------------------

The new netlist also moved the line-store trees, and four line macros came out 0.04 ns late by the
clock-tree stage's lead check (the netlist of commit 09a3682 with the flow of 7d89756; the trials below
ran on scratch copies of that build, not kept) (``cts: 4 line macros are clocked after their capture flops``). The check
compared the macro's late arrival with its capture flops' early arrival over the whole tree, so the 5%
derate on the shared trunk counted against the lead, which sign-off's pessimism removal gives back. A
stronger branch buffer left two of them late, and starting the branch from the tree's first net left
three. With the spread at the point where the two clock paths part given back, as sign-off does, every
lead is 0.15 to 0.83 ns on the same tree.

Sign-off of the built layout
----------------------------

Release 1.2 is commit c2857d7. Run 22 is the whole ``make signoff`` of a clean checkout of it with
``--record``, from a fresh clone with ``build/`` a link to an empty folder and an empty ``HOME``; it
rebuilt the layout of the working build byte for byte (``final.def``, ``final.v`` and ``final.gds``
compare equal). ``make views`` and the ``--release`` run followed on the same build::

    git clone REPOSITORY clean && cd clean && ln -s EMPTY_FOLDER build
    HOME=EMPTY_HOME SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff
    HOME=EMPTY_HOME make -j4 THREADS=2 views
    signoff run -j 12 signoff/sgc.toml --release --out build/signoff/release

``make views`` started once ``make signoff`` had ended its sign-off run and every project check but
the last, the well check, and the ``--release`` run started once ``make views`` had ended. Both ran
beside the well check, which reads only the GDS and the sign-off run's markers, to land the release
within the working day; nothing else wrote to the build. In release 1.1 the three ran strictly one
after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``, its sign-off run (12 jobs)
     - ``SIGNOFF OPEN``: 29 passed, DRC open on its pending row (1,792 NW.b1 markers); ``record`` not
       applicable, since the run wrote ``runs/signoff.csv``
     - 3,466 s, after about 37 minutes of synthesis, layout, abstract and timing models
   * - ``make signoff``, project checks
     - every project check passed, ``signoff: every check passed or is a listed miss`` (exit 0)
     - scan shift 196 s, power 1,272 s, the other five under 15 s, beside the sign-off run;
       wells 3,524 s after it
   * - ``make views``
     - every view written and every check passed: read-back of the constraints within 2% (setup within
       0.5 ps, hold within 0.1 ps of sign-off), the abstract 9 of 9, the models' 84 figures within
       1.3% of flat timing, the reset budgets written; exit 0
     - 315 s (4 jobs of 2 threads)
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``: 30 passed, DRC failed on NW.b1 alone (1,792 markers), since a release
       judges without the pending list; ``record`` passed, 16 of 16 items
     - 3,424 s (12 jobs; DRC 3,419 s, LVS 3,355 s)

Sign-off checks of run 22
-------------------------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/NW.b1: 1792 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Project checks of run 22
------------------------

Each check ran on the routed netlist, database or GDS of run 22::

    SCAN SHIFT PASS                 18 chains passed, 0 failed
    ratios: PASS idle/full 10.3% (at most 15%), without the relay 3.8%
    ratios: PASS hold/full 39.7% (at most 70%), without the relay 35.4%
    enables: PASS idle (idle): 15 macros never enabled from 0.105 us to 80.914 us
    enables: PASS hold (hold): 3 macros never enabled from 0.105 us to 424.654 us
    unit-clocks: PASS idle: u_clkrst.u_match_gate.u_cell stands still from 0.105 us to 78.425 us
    unit-clocks: PASS hold: u_clkrst.u_match_gate.u_cell stands still from 210.052 us to 418.069 us
    GATING PASS 98.94% of flip-flops behind a clock gate (10942 of 11059), at least 92% required
    FOUR STATE PASS no control output unknown after reset
    REGIONS PASS every region at or under 60%                     (placement)
    REGIONS REPORT every region at or under 60%                   (routed, reported)
    wells: 5593 NW.b1 markers of sign-off, 5593 within 1.8 um of the footprints of 15 SRAMs, 0 farther out
    wells: routed layout: 0 markers
    WELLS PASS the routed layout meets the kit's NWell rules, each SRAM alone meets them, and every NW.b1
      marker of sign-off lies within 1.8 um of an SRAM

Full-load standard-cell power is 35.89 mW at the typical corner, idle 3.69 mW and hold 14.24 mW, with
the frame-store relay at 2.44, 2.42 and 2.41 mW. The gating share counts the 92 spare flops as ungated
flops under a kind of their own; without them it is 99.77%, as in run 21.

How the checks treat the spares
-------------------------------

Each report of run 22 was read for the spare cells and the revision tie cells. No check names them in
a failure, a note or an item. The structure check (7 of 7) passes with their open outputs and tied
inputs. The equivalence check (equiv, 6 of 6) compares the routed netlist with synthesis at its
outputs and registers, and the spares drive neither. The rtl check proves the routed netlist's 222
outputs equal to the RTL and 10,725 of 10,969 registers' next states, and its random runs find no
difference; the spare flops, which no output reads, are not among its registers. The clocks check (33
of 33) and the crossings check (10 of 10) pass with 92 flops whose clock is a tie cell, and the
electrical check (28 of 28) with each spare tie cell at 7 loads. Gate-level simulation (24 of 24) runs
the bench on the routed netlist with the spares in it, and the power check counts their leakage. The
project's checks treat them as follows: the scan shift passes, since no chain holds a spare; the
gating check counts the 92 spare flops as ungated, under a kind of their own; the four-state check
passes, since no spare drives an output; and the power ratios include their leakage.

.. list-table:: Worst slack by mode and corner (ns), run 21 and run 22; TNS is 0 in every row
   :header-rows: 1

   * - Mode, corner
     - Setup, run 21
     - Setup, run 22
     - Hold, run 21
     - Hold, run 22
   * - ``func``, slow
     - +0.758
     - +0.914
     - +0.256
     - +0.314
   * - ``func``, typical
     - +2.675
     - +2.402
     - +0.161
     - +0.186
   * - ``func``, fast
     - +3.170
     - +2.987
     - +0.103
     - +0.097
   * - ``capture``, slow
     - +0.482
     - +0.914
     - +0.256
     - +0.314
   * - ``capture``, typical
     - +2.675
     - +2.402
     - +0.161
     - +0.186
   * - ``capture``, fast
     - +3.170
     - +2.987
     - +0.103
     - +0.097
   * - ``shift``, slow
     - +4.836
     - +4.991
     - +0.256
     - +0.314
   * - ``shift``, typical
     - +6.962
     - +7.045
     - +0.161
     - +0.186
   * - ``shift``, fast
     - +8.119
     - +8.151
     - +0.103
     - +0.097

Every slack keeps 90% of run 21's or more but one. The typical corner's setup in ``func`` and
``capture`` is 10.2% below run 21's (+2.402 against +2.675 ns, 6 ps past the 10%): its worst path runs
from the port ``fs_in_valid`` to the enable of the frame-store unit's clock gate, a gated-clock check
whose gate stands farther from the west edge in the new placement (run 21's same path gave +2.675 ns).
Neither setup repair corner is the typical one, and the slow corner, where the limit binds, gained
0.156 ns in ``func`` and 0.432 ns in ``capture``. The fast corner's hold is 6% below run 21's, within
the 10%.

.. list-table:: Before and after, run 21 (commit fafe599, release 1.1) and run 22 (commit c2857d7)
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Standard cells (area µm²)
     - 86,322 (1,374,337)
     - 87,333 (1,389,640)
   * - Synthesised logic
     - 54,144 (499,267)
     - 54,304 (499,787)
   * - Scan flops
     - 10,967 (697,013)
     - 10,967 (697,691)
   * - Clock tree buffers
     - 1,852 (34,546)
     - 2,072 (38,373)
   * - Hold buffers
     - 1,081 (8,606)
     - 1,258 (9,789)
   * - Setup repair buffers and logic
     - 1,602 and 716 (10,701 and 6,586)
     - 1,716 and 571 (11,048 and 5,576)
   * - Design repair buffers and trees
     - 1,529 and 9,568 (14,080 and 66,596)
     - 1,026 and 8,560 (8,952 and 59,024)
   * - Scan enable tree and scan out
     - 1,165 (8,834)
     - 1,180 (8,678)
   * - Reset trees
     - none
     - 748 (7,374)
   * - Spare cells
     - none
     - 1,196 (15,023)
   * - Revision tie cells
     - none
     - 8 (58)
   * - Other tie cells, antenna diodes
     - 3,185, 22
     - 3,185, 45
   * - Leakage, standard cells (µW, typical)
     - 17.207
     - 17.429
   * - Full-load power (mW, typical)
     - 35.366
     - 35.891 (+1.5%)
   * - Idle / hold power (mW) and share of full load
     - 3.651 / 14.277, 10.3% / 40.4%
     - 3.685 / 14.243, 10.3% / 39.7%
   * - Clock network's part, full / idle / hold (mW)
     - 9.84 / 1.44 / 4.05
     - 10.4 / 1.42 / 4.17
   * - Regions, most placed / most routed
     - 55.7% / 57.4%
     - 56.2% (channel A) / 58.3% (slot)
   * - Signal / clock wire (m)
     - 6.84 / 0.31
     - 6.53 / 0.31
   * - Port skew at ``core_clk``, slow
     - 0.194 ns
     - 0.114 ns
   * - Static IR drop, VDD / VSS
     - 0.638% / 0.632%
     - 0.538% / 0.537%
   * - Farthest placed cell from a spare group
     - no spares
     - 188.8 µm (channel D)

Cells and area come from ``make classes`` of each layout, power from ``make power`` at the typical
corner with the same three testbench runs, the clock network's part from the same runs' power report
(its clock group), regions from ``make regions`` and slack from sign-off's timing checks. Full-load
power rose 1.5%, within the 2% aim: the clock network took 0.56 mW more, for 220 more tree buffers on
the new placement, and the frame-store relay 0.13 mW more. The reset trees and spares add 1.1% of
cell area, and design repair buffers fell by 500, since the planned trees took over the reset nets.

Hand-off views of run 22
------------------------

The rebuilt abstract and the three timing models equal those committed at c2857d7 byte for byte, and the
sign-off run's ``rebuilt`` check passed on all four. The constraints' read-back, which failed on 7 hold
figures in release 1.1, now passes in every mode and corner::

    mode     corner setup WNS sign-off/SDC  hold WNS sign-off/SDC
    func     slow      0.9135      0.9135     0.3139      0.3139
    func     typ       2.4016      2.4012     0.1856      0.1856
    func     fast      2.9871      2.9866     0.0971      0.0971
    shift    fast      8.1512      8.1512     0.0971      0.0971
    readback: every mode and corner within 2% of sign-off's WNS and TNS

The timing models' hold at ``ahb_hsel`` now meets flat timing: -0.1580 against -0.1580 ns at the slow
corner, -0.0466 against -0.0466 typical, 0.0058 against 0.0057 fast. The cause, traced on run 21, was
one ``sg13g2_a22oi_1`` arc on the path (``_125060_``, B2 rising to Y falling), whose inputs A1 and B2
carry a net and its inverse. The layout tool's timer, which writes the models, took the two as
switching together and read the arc 27.6 ps faster than OpenROAD at the slow corner (17.5 typical,
13.4 fast). The model sessions now take the tool's option to time each input on its own
(``tools/model_hooks.tcl``); on run 21 that put all 84 model figures within 0.7% of flat timing.

``sgc_top_resets.txt`` gives what the block leaves of each reset port's 5 ns bound at the slow corner::

    core_rst_n  u_clkrst.u_core_reset.stage2$_DFF_PN0_/RESET_B   1.707  0.214  5.000  3.079
    ahb_rst_n   u_clkrst.u_ahb_reset.stage2$_DFF_PN0_/RESET_B    0.395  0.246  5.000  4.359
    fs_rst_n    u_clkrst.u_fs_reset.stage1$_DFF_PN0_/RESET_B     2.074  0.217  5.000  2.709

On run 21 the same script gave 3.366, 4.549 and 3.688 ns, equal to sign-off's recovery slacks there,
and it fails on a port without a bound, one that reaches no synchronizer, or one that reaches another
flop (each seen on a copy of the SDC).

Extra DRC rules and density
---------------------------

The kit's extra DRC rules, which a release of over 10,000 cells leaves out, ran on run 22's GDS with a
variant of ``signoff/sgc.toml`` kept out of the repository, equal to it but for its name and
``[decks] extra_rules = true``, on a copy of the final DEF and GDS of the working build, which equal
run 22's byte for byte::

    signoff run -j 3 VARIANT.toml -D layout=../run22b/final --only drc --out build/signoff/drc_extra_rel

    FAIL  drc          3 of 4 items passed, 6619 s
            fail rule/NW.b1: 1792 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...

The deck item reads ``ran 862 KLayout rules``, against 590 without the extra rules, and each of the six
extra-rule logs ends with ``Number of DRC errors for maximum rule set: 0``. Nothing but the NW.b1 tool
item fails, as on run 18. The verdict is FAIL, not OPEN, because the pending row is keyed to the main
configuration's name. A first run of the same variant on the layout of commit 7912849, before the
trees' free pins and each group's tie-high, gave the same (1,793 NW.b1 markers, 0 extra, 7,302 s).

The kit's density rules, which sign-off does not check, ran once on run 22's GDS with the kit's own
script (``run_drc.py --density_only``, 2,727 s). The block carries no metal fill, and eleven rules
fail, every one a minimum density::

    AFil.g   1  Min. global Activ density 35%
    M1.j     1  Min. global Metal1 density 35%         (M2.j, M3.j, M5.j the same, 1 each)
    M2Fil.h  6  Min. Metal2 and filler coverage of any 800 x 800 um window 25%
    M3Fil.h  5, M4Fil.h 4, M5Fil.h 54   the same for Metal3, Metal4 and Metal5
    TM1.c    1  Min. global TopMetal1 density 25%
    TM2.c    1  Min. global TopMetal2 density 25%      (TopMetal2 belongs to the chip)

No maximum-density rule fails. Fill is left to the chip's own fill step, which sees the block's wiring
and the chip's TopMetal2 together, and the integration notes say so; no fill step of the block's own was
tried.

Tried and did not help
----------------------

- A stronger line macro branch (``sg13g2_buf_16`` at both ends) on the revision wrapper's first tree:
  leads rose by about 0.04 ns, and two macros stayed late.
- Starting a late macro's branch from the first net of its tree: one macro reached +0.007 ns, one
  fell to -0.362 ns, and two did not move.
- A planned reset tree without ``dont_touch``: timing repair after the clock tree strung it back into
  chains, and the routed recovery slack fell to 0.45 ns.
- A bench file that watches the matcher's clock: the sign-off design check fails a bench that reaches
  inside the design, and the mutants check runs a flattened design where such a checker finds no
  instance (`tb/README.rst <../tb/README.rst>`_). ``make unit-clocks`` checks the same rule on the
  routed netlist instead.

Open
----

- DRC rule NW.b1, 1,792 markers in run 22, from the sign-off deck's black-box view of the kit's SRAMs;
  ``make wells`` stands in, and the release bar is not met.
- Mutant 22 survives the mutants check; ``make unit-clocks`` catches its fault on the netlist.
- The rtl check rests 244 of 37,433 compare points on random cycles.
- The typical corner's setup in ``func`` and ``capture`` is 10.2% below run 21's (cause above).
- The gating report lists one ungated flop, ``u_fsbus.fs_out_valid``, as neither a synchronizer, a
  gate enable nor a spare, as in run 21.
- An ECO flop in the east strip, which holds almost no logic, finds its nearest clock leaf 581 to
  762 µm away (review finding E6).
- The kit's density rules fail on the block alone, which carries no fill (above).


