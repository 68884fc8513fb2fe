Release 1.1
===========

Release 1.1 was built from a clean checkout of commit fafe599, whose design, constraints and layout flow
are those of commit 948c022 (run 20, `recovery.rst <recovery.rst>`_). Run 21 is the whole
``make signoff`` of that checkout with ``--record``, started from a fresh clone beside the project's
folders with ``build/`` a link to an empty folder and an empty ``HOME``. ``make views`` then wrote the
hand-off views from the same build, and the ``--release`` run judged that build once both had ended::

    git clone REPOSITORY clean && cd clean && ln -s EMPTY_FOLDER build
    HOME=EMPTY_HOME SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff
    make -j4 views          # then make -k -j4 views, past the read-back failure
    signoff run -j 12 signoff/sgc.toml --release --out build/signoff/release

The three ran one after the other on the same folder, and nothing else wrote to the build between them.
Beside them, one-corner timing sessions for the documents read the build, and CI ran in a clone of
its own while the well check ran.

Layout
------

The layout is run 20's. The abstract and the three timing models that ``make signoff`` rebuilt equal the
committed ones, which were written from run 20, byte for byte, and the sign-off run's ``rebuilt`` check
passed on all four. The ECO stage found nothing to repair::

    route: slow corner setup WNS 0.758 ns, TNS 0.000 ns, hold WNS 0.278 ns, TNS 0.000 ns
    route: fast corner setup WNS 3.164 ns, TNS 0.000 ns, hold WNS 0.111 ns, TNS 0.000 ns
    eco: before, violations by kind: setup 0, hold 0, slew 0, capacitance 0, fanout 0
    eco: nothing to repair, final.* are copies of routed.*

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``, its sign-off run (12 jobs)
     - ``SIGNOFF OPEN``: 29 passed, DRC open on its pending row; ``record`` not applicable, since the
       run wrote ``runs/signoff.csv``
     - 3,910 s, after about 19 minutes of synthesis, layout, abstract and timing models
   * - ``make signoff``, project checks
     - every project check passed, ``signoff: every check passed or is a listed miss`` (exit 0)
     - scan shift 185 s, power 1,302 s, the other four 20 s, beside the sign-off run; wells 4,398 s
       after it; about 9,460 s (2 h 38 min) in all
   * - ``make views``
     - every view written; the abstract, netlist, SDC syntax, SPEF, Liberty, model and power checks
       pass; the constraints' read-back FAILS on 7 hold figures (below), a listed miss (exit 2)
     - 272 s, then 20 s for the views that ``make -k views`` built past the failure
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``: 30 passed, DRC failed on NW.b1 alone; ``record`` passed, 16 of 16 items
     - 4,323 s (12 jobs; DRC 4,302 s, mutants 3,262 s)

Sign-off checks of run 21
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
    PASS  bench        17 of 17 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      15 of 15 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/NW.b1: 1793 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
    PASS  goals        3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

``frozen`` is not applicable because the configuration freezes no earlier layout, ``levels`` because no
macro is a hardened block of the project's own, and ``faults`` because no project fault is listed.
``runs/signoff.csv`` holds the fourteen figures that this run wrote.

.. list-table:: Worst slack by mode and corner (ns); TNS is 0 in every row
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.758
     - +2.675
     - +3.170
     - +0.256
     - +0.161
     - +0.103
   * - ``capture``
     - +0.482
     - +2.675
     - +3.170
     - +0.256
     - +0.161
     - +0.103
   * - ``shift``
     - +4.836
     - +6.962
     - +8.119
     - +0.256
     - +0.161
     - +0.103

.. list-table:: Other figures of run 21
   :header-rows: 1

   * - Figure
     - Value
   * - Port skew at ``core_clk``, slow corner
     - 0.194 ns (at most 0.5; run 19: 0.315)
   * - Clock slew at the registers, typical corner
     - 65.5 ps (at most 150; run 19: 54.9)
   * - Static IR drop, VDD / VSS
     - 0.638% / 0.632% (at most 1.6%; run 19: 0.736% / 0.731%)
   * - Workload power, typical corner
     - 41.14 mW, of which the macros 6.59 mW (run 19: 44.95 mW)
   * - Bench, coverage of lines / branches
     - 17 of 17 items; 97.5% / 96.1%
   * - Mutants, all / control
     - 27 of 30 (90%) / 20 of 20 (100%)
   * - Routing
     - 7.12 m of wire, 714,595 vias, 0 router violations, 0 opens, 0 shorts
   * - LVS
     - 221,084 instances, 87,548 nets and 528 ports compared, no fault
   * - DRC
     - 1,793 markers, all NW.b1, from the deck's black-box view of the SRAMs (run 19: 1,794)

The capture mode's worst setup path runs from ``core_rst_n`` through the reset bypass to the match
selector's ``job_row`` registers. The rtl check rests 243 of 37,433 compare points on its 20,000 random
cycles, the generator's squares again. The mutants check names 2, 22 and 28 as survivors, as in run 19.

Project checks of run 21
------------------------

Each check ran on the routed netlist, database or GDS of run 21::

    SCAN SHIFT PASS                 18 chains passed, 0 failed
    ratios: PASS idle/full 10.3% (at most 15%), without the relay 4.1%
    ratios: PASS hold/full 40.4% (at most 70%), without the relay 36.3%
    enables: PASS idle (idle): 15 macros never enabled from 0.105 us to 80.914 us
    enables: PASS hold (hold): 3 macros never enabled from 0.105 us to 424.654 us
    GATING PASS 99.77% of flip-flops behind a clock gate (10942 of 10967), at least 92% required
    FOUR STATE PASS no control output unknown after reset
    REGIONS PASS every region at or under 60%                     (placement)
    REGIONS REPORT every region at or under 60%                   (routed, reported)
    wells: 5587 NW.b1 markers of sign-off, 5587 within 1.8 um of the footprints of 15 SRAMs, 0 farther out
    wells: routed layout: 0 markers
    WELLS PASS the routed layout meets the kit's NWell rules, each SRAM alone meets them, and every NW.b1
      marker of sign-off lies within 1.8 um of an SRAM

Full-load standard-cell power is 35.37 mW at the typical corner, idle 3.65 mW and hold 14.28 mW, with
the frame-store relay at 2.31, 2.29 and 2.28 mW.

.. list-table:: Region utilization of run 21 (``make regions``), bar 60% at placement
   :header-rows: 1

   * - Region
     - Placed
     - Routed
   * - West strip
     - 22.7%
     - 27.3%
   * - Channel A
     - 55.4%
     - 56.8%
   * - Channel B
     - 55.7%
     - 55.9%
   * - Channel D
     - 45.2%
     - 44.7%
   * - Channel C
     - 54.2%
     - 53.5%
   * - East strip
     - 16.2%
     - 14.2%
   * - North band
     - 52.5%
     - 53.2%
   * - Slot beside the match list
     - 55.0%
     - 57.4%

Views
-----

``make views`` stopped at the constraints' read-back, and ``make -k views`` then built the views
that depend on nothing after it (the power table). Every other view and check had been made.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - Layout, with the kit's cell and SRAM layouts
     - ``sgc_top.gds``
     - 114.0 MB
   * - Abstract (committed, unchanged)
     - ``sgc_top.lef``
     - 396 kB
   * - Timing models (committed, unchanged), slow, typical, fast
     - ``sgc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.65, 1.66 and 1.67 MB
   * - Routed netlist
     - ``sgc_top.v``, 526 ports, 221,084 instances
     - 16.0 MB
   * - Parasitics, slow, typical, fast
     - ``sgc_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 99.4 MB each
   * - Constraints of each mode, and of the models
     - ``sgc_top_func.sdc``, ``_capture.sdc``, ``_shift.sdc``, ``_model.sdc``
     - 14.1, 14.2, 8.9 and 14.2 kB
   * - Power table, and the activity of each run
     - ``sgc_top_power.txt``; ``sgc_top_workload.saif``, ``_idle.saif``, ``_hold.saif``
     - 1 kB; 5.2, 4.4 and 4.7 MB
   * - Clock trees, slow and fast
     - ``sgc_top_clocks_slow.txt``, ``_fast.txt``
     - under 1 kB each

The abstract and the three timing models equal the committed ones, which run 20 wrote, byte for byte,
so nothing under ``views/`` changed. The abstract check passed on all nine items against the routed DEF.

Each mode's constraints, read back in a fresh timing session on the hand-off netlist and parasitics,
one corner a session, give (ns, sign-off / read-back; TNS is 0 on both sides)::

    mode     corner setup WNS sign-off/SDC  hold WNS sign-off/SDC
    func     slow      0.7582      0.7582     0.2558      0.2402
    func     typ       2.6745      2.6743     0.1610      0.1270
    func     fast      3.1695      3.1692     0.1033      0.0619
    capture  slow      0.4822      0.4822     0.2558      0.2402
    capture  typ       2.6745      2.6743     0.1610      0.1270
    capture  fast      3.1695      3.1692     0.1033      0.0619
    shift    slow      4.8358      4.8358     0.2558      0.2558
    shift    typ       6.9619      6.9619     0.1609      0.1609
    shift    fast      8.1194      8.1194     0.1034      0.0973
    readback: FAIL 7 figures lie outside 2% of sign-off's

Setup reads back within 0.3 ps in every mode and corner, but hold does not. The worst read-back end in
the functional mode at the fast corner is the output ``vid_out_pair[5]``, at 0.062 ns. Sign-off counts
an output's budget from the clock of its reference register, the register nearest the mean arrival,
and takes that register's early arrival for the hold check and its late one for setup: 1.116 and
1.233 ns at the fast corner for ``core_clk``, read from a timing session with sign-off's own constraints
on the hand-off netlist and parasitics. That session's port loads differ from sign-off's, so only its
clock arrivals were used. The hand-off writer, ``flow/handoff_sdc.tcl``, turns the budget into plain numbers
with the opposite arrivals: the late one for hold and the early one for setup. Each output's hold and
setup therefore read back pessimistic by that register's early-to-late spread, 0.117 ns at the fast
corner. Inputs are written as sign-off reads them. In release 1.0 no output path was among the worst
hold ends, since hold repair had padded them, and the read-back agreed within 0.4 ps. Release 1.1's
repair leaves the outputs near the 0.11 ns margin, so they now set the read-back's hold WNS. The files
ask more of a chip than sign-off does and hide no miss. On a copy of the writer with the two output
arrivals swapped, the functional constraints written from the same arrival files read back a hold WNS
of 0.1033 ns at the fast corner and 0.1610 ns at the typical one, sign-off's figures, and the same setup
as before. The miss stands in ``signoff/pending``. The writer is not changed in this release, since
that would change the functional constraints, and the models' constraints with them, after the release
build; the other modes and corners and the models were not tried with the swap.

Of the 84 figures that compare the timing models with flat timing (13 ports of the five interfaces,
three corners), 81 lie within 0.2%, and the hold of ``ahb_hsel`` is 32, 19 and 14 ps more pessimistic in
the model at the slow, typical and fast corners (-0.075 against -0.107 ns at the slow corner). The row
stays in ``signoff/pending``; its cause was traced on run 19 (`views_first.rst <views_first.rst>`_)
and not again.

The power table of ``make views``, typical corner, routed netlist and parasitics of run 21, activity
from the gate-level run of each test over its steady window::

    mode  run       window (us)              unknown cells (mW) relay (mW)     ratio   limit  verdict no relay
    full  workload    209.097 to  1249.180      1.0%     35.366      2.308    100.0%       -        -   100.0%
    idle  idle          0.105 to    78.424     36.5%      3.651      2.288     10.3%     15%     pass     4.1%
    hold  hold        210.052 to   418.069     35.7%     14.277      2.280     40.4%     70%     pass    36.3%

The clock-tree files give the figures of the integration guide's *Clocks* section.

Release run
-----------

The ``--release`` run started once ``make views`` had ended and ran alone on the build. Its checks agree
with those of run 21 item for item, and its record check passed on every figure of the
``runs/signoff.csv`` that run 21 wrote. Its only failing check is DRC, on rule NW.b1 (1,793 markers),
which the release bars judge without the pending list::

    FAIL  drc          3 of 4 items passed, 4302 s
            fail rule/NW.b1: 1793 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL sgc (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

As in release 1.0, the release bar is not met, and for the same reason: the sign-off deck's black-box
view of the kit's SRAMs. The project's checks are not part of the release run, and the views'
read-back miss does not enter it.

Before and after
----------------

Release 1.0 is run 19 (the build of commit 53d762b); release 1.1 is run 21 (commit fafe599), the
layout of run 20. The full table of cells by class, leakage, power with the clock tree's part, wire,
regions and clock latencies is in `recovery.rst <recovery.rst>`_, section *Before and after*, measured
on run 20's build, whose layout run 21 equals. The figures that run 21's own sign-off measured:

==============================================  ======================  ======================
Figure                                          Run 19, 53d762b         Run 21, fafe599
==============================================  ======================  ======================
Standard cells (see below)                      93,437                  86,322
Standard-cell area (µm², sign-off)              1,444,415               1,374,337
Workload power, macros in (mW, typical)         44.95                   41.14
Full-load standard-cell power (mW, typical)     39.256                  35.366
Idle / hold share of full load                  11.5% / 40.7%           10.3% / 40.4%
Routed wire (m)                                 7.10                    7.12
core_clk port skew, slow (ns)                   0.315                   0.194
Clock slew at the registers, typical (ps)       54.9                    65.5
Setup WNS, func, slow / typ / fast (ns)         0.243 / 2.716 / 3.200   0.758 / 2.675 / 3.170
Setup WNS, capture, slow (ns)                   0.243                   0.482
Setup WNS, shift, slow / typ / fast (ns)        4.881 / 7.009 / 8.147   4.836 / 6.962 / 8.119
Hold WNS, slow / typ / fast (ns)                0.288 / 0.173 / 0.096   0.256 / 0.161 / 0.103
TNS, every mode and corner                      0                       0
Static IR drop, VDD / VSS                       0.736% / 0.731%         0.638% / 0.632%
==============================================  ======================  ======================

Run 21's cell count is sign-off's and equals run 20's ``make classes`` total; run 19's comes from
``make classes``, since no record of run 19 keeps sign-off's count.

Every slack keeps at least 90% of run 19's, or gains, but the hold at the slow corner: 0.256 ns against
0.288 ns, 11% below. Its cause is in `recovery.rst <recovery.rst>`_: the worst end is ``A_DIN[4]`` of
the second match strip SRAM, whose own hold requirement is about 1.0 ns at the slow corner, and the
repair now stops at its 0.11 ns margin at the fast corner, which binds, instead of padding ends that
already met it. Of the others, setup in the functional mode at the typical corner loses most (1.5%),
hold at the typical corner loses 7%, and hold at the fast corner gains 7%.

Tried and left out
------------------

The three tries of `recovery.rst <recovery.rst>`_, section *Tried and left out*, gave nothing that the
release could use: a branch lead of 1.0 ns for the line macros (the same leads as at 0.6 ns, since no
net on the shorter tree is that early), the match-list SRAM on an early branch of its own (a lead of
-0.071 ns, which the branch check refused), and missed-ends-only hold repair at the old 0.05 ns margin
(87,932 cells, but 0.051 ns of fast-corner hold at the route stage, half of run 19's).

Open
----

At the release, ``signoff/pending`` holds three rows, each still true of run 21:

- ``sgc:drc:rule/NW.b1``, a tool item: 1,793 markers, all from the sign-off deck's black-box view of
  the kit's SRAMs; ``make wells`` stands in and passes;
- ``views:models:ahb_hsel``: the models' hold at ``ahb_hsel``, 14 to 32 ps pessimistic;
- ``views:readback``: the hand-off constraints' hold read-back, up to 41 ps pessimistic at the outputs,
  new in this release and found by its ``make views``.

The hold slack at the slow corner keeps 89% of release 1.0's, outside the 10% that this release set
itself, for the cause above. The kit's extra DRC rules and the density
rules were not run on release 1.1. Every other open item is listed in the README's status.
