Whole sign-off from a clean checkout
====================================

Run 19 is the whole ``make signoff`` of commit 53d762b, started from a fresh clone with ``build/`` a
link to an empty folder. It rebuilt every stage from synthesis to the GDS, the ECO stage included, and
the abstract and timing models that sign-off holds against the committed ones, then ran the whole
``signoff run signoff/sgc.toml`` on 8 jobs and every project check. The layout stages ran on their
pinned thread counts (4, and 8 for the route stage)::

    git clone REPOSITORY clean && cd clean && ln -s EMPTY_FOLDER build
    SIGNOFF_THREADS=8 make signoff

The sign-off run ended ``SIGNOFF OPEN``, with 30 checks passed and DRC open on its pending row.

Layout
------

The rebuilt layout is run 18's. Every stage's output equals the earlier build's, the ECO stage found
nothing to repair, and the GDS has the same sha256 as run 18's with its time stamps set to zero
(``f5c6851e…b2544d``)::

    eco: before, slow corner setup WNS 0.160 ns, TNS 0.000 ns, hold WNS 0.262 ns, TNS 0.000 ns
    eco: before, fast corner setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns
    eco: before, violations by kind: setup 0, hold 0, slew 0, capacitance 0, fanout 0
    eco: nothing to repair, final.* are copies of routed.*

Time
----

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Synthesis to GDS, the abstract and the three timing models
     - 1,481 s
   * - Whole sign-off run (8 jobs)
     - 4,484 s
   * - ``scan-shift-final``, beside the sign-off run
     - 288 s
   * - ``power``, beside it (six gate-level runs and three power analyses)
     - 1,718 s
   * - ``sram-enables``, ``gating``, ``four-state``, ``regions``, beside it
     - 0, 5, 13 and 2 s
   * - ``wells``, after the sign-off run
     - 3,499 s
   * - Whole ``make signoff``
     - 9,472 s (2 h 38 min), ending ``signoff: every check passed or is a listed miss``

The ``--release`` run of `release_1_0.rst <release_1_0.rst>`_ ran at the same time on 6 jobs, so the
machine held 14 sign-off jobs for most of the run.

Sign-off checks
---------------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          31 of 31 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  drc          3 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN sgc (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

The goal on the die area (9,893,000 to 9,893,100 µm²) passed with 9,893,092 µm². The record check
passed on every figure of ``runs/signoff.csv``, which the ``--record`` run of run 18 wrote. The figures
of run 19 equal those, so the file stands as the record of this run too.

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
     - +0.243
     - +2.716
     - +3.200
     - +0.288
     - +0.173
     - +0.096
   * - ``capture``
     - +0.243
     - +2.716
     - +3.200
     - +0.288
     - +0.173
     - +0.096
   * - ``shift``
     - +4.881
     - +7.009
     - +8.147
     - +0.288
     - +0.173
     - +0.096

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
   * - Port skew at ``core_clk``, slow corner
     - 0.315 ns (at most 0.5)
   * - Clock slew at the registers, typical corner
     - 54.9 ps (at most 150)
   * - Static IR drop, VDD / VSS
     - 0.736% / 0.731% (at most 1.6%)
   * - Workload power, typical corner
     - 44.95 mW, of which the macros 6.59 mW
   * - Bench, coverage of lines / branches
     - 17 of 17 items; 97.5% / 96.1%
   * - Mutants, all / control
     - 27 of 30 (90%) / 20 of 20 (100%)
   * - Routing
     - 7.10 m of wire, 0 router violations, 0 opens, 0 shorts
   * - LVS
     - 223,737 instances, 94,645 nets and 528 ports compared, no fault
   * - DRC
     - 1,794 markers, all NW.b1, from the deck's black-box view of the SRAMs

The rtl check now rests 244 of 37,433 compare points on its 20,000 random cycles (338 in run 18's
sign-off), the generator's squares again. The mutants check names 2, 22 and 28 as survivors. Of these,
2 and 28 are proved equal to the design by the project's own proofs and 22 has neither a test nor a
proof (``tb/README.rst``, section *Mutants*).

Project checks
--------------

Each check ran on the routed netlist, database or GDS of run 19::

    SCAN SHIFT PASS                 18 chains passed, 0 failed (910 shift clocks)
    ratios: PASS idle/full 11.5% (at most 15%), without the relay 5.8%
    ratios: PASS hold/full 40.7% (at most 70%), without the relay 36.9%
    enables: PASS idle (idle): 15 macros never enabled from 0.105 us to 80.914 us
    enables: PASS hold (hold): 3 macros never enabled from 0.105 us to 424.654 us
    GATING PASS 99.77% of flip-flops behind a clock gate (10942 of 10967), at least 92% required
    FOUR STATE PASS no control output unknown after reset        (routed netlist and RTL)
    REGIONS PASS every region at or under 60%                     (placement)
    REGIONS REPORT over 60%: channel_b 60.7%, match_list_slot 61.9%   (routed, reported)
    wells: 5593 NW.b1 markers of sign-off, 5593 within 1.8 um of the footprints of 15 SRAMs, 0 farther out
    wells: routed layout: 0 markers
    WELLS PASS the routed layout meets the kit's NWell rules, each SRAM alone meets them, and every NW.b1
      marker of sign-off lies within 1.8 um of an SRAM

Full-load standard-cell power is 39.26 mW at the typical corner, idle 4.51 mW and hold 15.98 mW, with
the frame-store relay at 2.39, 2.37 and 2.36 mW.

Not run or not checked
----------------------

The kit's extra DRC rules are left out of this run, as of every whole run of a design over 10,000 cells.
They were run once on the same layout and gave no marker beyond NW.b1
(`drc_extra.rst <drc_extra.rst>`_). Density was not checked.
