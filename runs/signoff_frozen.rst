Sign-off of the frozen layout
=============================

The routed layout of run 18, at the frozen outline and built from commit 6f90869, was given to the whole
sign-off run, ``signoff run -j 10 signoff/sgc.toml --record``, with the kit's extra DRC rules left out as
before. It took 65 minutes. Its figures stand in ``runs/signoff.csv``.

Results
-------

Every check passed except ``drc``::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       33 of 33 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b1: 1794 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...

lock, design, size, placement, structure, antenna, grid, crossings (10 of 10), macros, parasitics,
corners, exceptions, constrained, sdc and goals passed too.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func and capture, slow corner
     - +0.243 ns (``u_rsmp.s1_top[0][0]`` to ``u_rsmp.s2_top[0][15]``)
   * - Setup slack, shift, slow corner
     - +4.881 ns
   * - Hold slack, slow / typical / fast corner
     - +0.288 / +0.173 / +0.096 ns
   * - Port skew at ``core_clk``, slow corner
     - 0.315 ns against 0.5
   * - Clock slew at the registers, typical corner
     - 54.9 ps against 150
   * - Static IR drop, VDD / VSS
     - 0.736% / 0.731% against 1.6%
   * - Standard-cell and macro power of the workload
     - 44.95 mW (macros 6.59 mW)
   * - Coverage, lines / branches
     - 97.5% / 96.1%
   * - Mutants, all / control
     - 26 of 30 (86.7%) / 20 of 20
   * - Router violations, LVS faults
     - 0, 0
   * - DRC markers
     - 1,794, all NW.b1, listed below

The rtl check rests 338 of 37,433 compare points on 20,000 random cycles (the generator's squares), as
in the first run. Mutants 2, 22, 27 and 28 survive. The testbench record (``tb/README.rst``) gives why
no port can tell them apart within the specified inputs.

The NWell markers
-----------------

Every NW.b1 marker lies inside an SRAM or within 1.8 µm of one: along the SRAMs' internal well rows,
in the 1.26 µm gaps between stacked SRAMs and in the back halos. The deck reads the GDS that sign-off
rebuilds from the database (``drc/checked.gds``), in which each of the kit's SRAMs is a black box. Inside
an SRAM's footprint that copy keeps NWell, the layer at 25/0 and Metal4 but has no Activ, GatPoly,
contact, Metal1 or Via1, so no well reaches a tap and each reads as a net of its own. The rule then
treats neighbouring wells of one SRAM as wells of different nets.

The project's own check, ``make wells``, stands in for the rule:

::

    wells: RM_IHPSG13_1P_2048x64_c2_bm_bist alone: 0 markers
    wells: RM_IHPSG13_1P_64x64_c2_bm_bist alone: 0 markers
    wells: 5593 NW.b1 markers of sign-off, 5593 within 1.8 um of the footprints of 15 SRAMs, 0 farther out
    wells: routed layout: 0 markers

The last line is the kit's NWell and nBuLay rules on the routed GDS of run 18 with the SRAMs' own
layouts, which took 55 minutes on four threads. (The deck's report counts a marker on a tile line twice,
hence 5,593 in the file for the 1,794 that sign-off counts.) On a DEF in which line-store bank 6 was
moved away, the check failed with 443 markers away from the SRAMs. The row stands in
``signoff/pending`` as a tool item.

Run again at commit 44e768d with that row in place, the same layout gives the verdict
``SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc`` with the same figures, and its record check
finds them within 2% of ``runs/signoff.csv`` (16 of 16). ``make wells`` passes on it (the whole check
took 60 minutes).

What was not run
----------------

The kit's extra DRC rules (``[decks] extra_rules = false``), as in the first run. The whole
``make signoff`` target, which rebuilds every stage and then runs the same sign-off and the project's
checks, was exercised in parts: the stages through ``make gds``, this sign-off run, and each project
check on its own.
