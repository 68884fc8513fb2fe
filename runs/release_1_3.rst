Release 1.3
===========

Release 1.3 is revision 0x02 of the block, the first made by a metal-only ECO. It adds
``CTRL.KEYSTONE_LOCK``, which holds the keystone in every fit, for a camera rig whose toe-in is fixed
and calibrated once, and makes ``ID`` read 0x53474302. The RTL, testbench, constraints and flow of
release 1.2 stay as they are, and ``make`` still rebuilds release 1.2's database. The change stands as
patches in ``eco/`` and as the ECO script ``eco/keystone_lock.tcl``, which rewires spare cells of
release 1.2's final database and routes the rewired nets again. The revision has its own sign-off
configuration, ``signoff/sgc_eco.toml`` (``sgc-eco``), with the same locked limits and a ``[frozen]``
table against release 1.2's final layout. The specification, section *Revision 0x02*, describes the
ECO as built.

Run 23
------

Run 23 is the whole ``make signoff`` with ``--record`` of a clean clone (build folder empty, empty
``HOME``, ``SIGNOFF_THREADS=6``). The clone was made of commit f55d1c1. While its build was writing the
revision's timing models, before either sign-off run had started, it was brought forward to 077abb3,
whose committed models come from the revision's layout as f55d1c1's ECO script builds it. ``make
signoff`` was then stopped, the clone brought forward to 3751244, which runs the two well checks side by
side, and ``make signoff`` started again in the same build. Neither commit changes an input of a layout
stage, and make rebuilt none. The release commit is 3751244. Run 23 rebuilt release 1.2's layout from
synthesis, then the revision on it, and ran both sign-off runs side by side and the project checks on
both layouts.

``make signoff`` ran as follows (times from the restart)::

    signoff: == sign-off of sgc-eco, log in build/signoff/eco-full.log
    signoff: == sign-off of sgc, log in build/signoff/full.log
    signoff: scan-shift-final passed in 309 s
    signoff: power passed in 938 s
    signoff: eco-cells passed in 7 s
    signoff: eco-masks passed in 1200 s
    signoff: eco-scan-shift-final passed in 262 s
    signoff: eco-power passed in 814 s
    signoff: sign-off of sgc ended in 4300 s with SIGNOFF OPEN sgc (not signed off): 28 passed; open: drc;
      not applicable: frozen, rebuilt, levels, faults, record
    signoff: sign-off of sgc-eco ended in 4713 s with SIGNOFF OPEN sgc-eco (not signed off): 31 passed;
      open: drc; not applicable: levels, record

The SRAM enables, unit clocks, gating, four-state and regions checks passed on both layouts in under
15 s each. Both sign-off runs are open on DRC alone, on rule NW.b1 with 1,792 markers each, the tool
row of release 1.2, which ``signoff/pending`` now lists for both names. The record check was not
applicable, since the runs wrote ``runs/signoff.csv``, which now holds rows for ``sgc`` and
``sgc-eco``; the ``sgc`` rows are unchanged.

The two well checks then ran side by side on both GDS files::

    signoff: eco-wells passed in 3760 s
    signoff: wells passed in 3791 s
    signoff: every check passed or is a listed miss

Each finds 0 markers of the kit's NWell rules on the routed layout and each SRAM alone, and all 5,593
NW.b1 markers of its sign-off run within 1.8 µm of an SRAM. ``make signoff`` ended with exit 0, about
150 minutes after its restart and 177 in all.

Release 1.2's ``final.def``, ``final.v`` and ``final.gds`` of run 23 equal run 22's byte for byte, so
``make`` still rebuilds release 1.2. The revision's files equal those of the working build on which
the ECO was developed.

The revision's sign-off run, item by item where it differs from release 1.2's:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Run 23, ``sgc-eco``
   * - bench, gatesim
     - 17 of 17 and 24 of 24: the twelve runs with ``keystone_lock``, on the patched RTL and on the
       revision's netlist
   * - coverage, mutants
     - lines 97.5%, branches 96.1%; mutants 27 of 30 (90%), control 20 of 20, as release 1.2
   * - equiv, rtl
     - against the patched RTL's synthesis and the patched RTL; the rtl check rests 339 of 37,442
       compare points on random cycles, all in ``u_cgen``, against 244 in release 1.2
   * - frozen
     - 10 of 10: ports, pins, pin order, outline, placement, base layers and the clock tree unchanged,
       with five changes of the spare pattern allowed in the tree (the three flops and two buffers)
   * - goals
     - cells added, removed, moved and resized 0; 56 nets rerouted
   * - faults
     - 1 of 1: the lock input of the hold decision tied low fails ``bench``
   * - rebuilt
     - 4 of 4: the committed abstract and models equal those built from the revision's layout
   * - drc, lvs
     - NW.b1 1,792 markers, every other rule clean; LVS 11 of 11

Patches and tests
-----------------

``eco/rtl.patch`` adds the field, the core's copy, the fit engine's copy taken at the start of each fit
and the revision value. ``eco/model.patch`` teaches the model the lock and a timed write, and builds the
case ``keystone_lock``. ``eco/tb.patch`` changes the expected ``ID`` and the ``CTRL`` read-back mask and
adds the run ``keystone_lock``. ``make eco-sources`` applies the three to copies in
``build/eco/src/``, and fails when a patch no longer applies without fuzz.

The new run fails on release 1.2's RTL through the fit itself. In a scratch copy with the patched
testbench and model on the unpatched RTL, with the ``ID`` and ``CTRL`` read-back checks made to accept
either value, it ended with 23 bench errors, every one from a fit::

    frame 0: read 034 FIT_KEYSTONE   expected 00000000, got 00004f14
             read 020 STATUS         expected 00201e21, got 00201e01   (no KEYSTONE_HELD)
             read 02c FIT_ROLL       expected ffffff81, got ffffffa2
             read 01c PARAM_KEYSTONE expected 00000000, got 000013c5
    frame 2: read 034 FIT_KEYSTONE   expected 00000000, got 00002c64

A patched RTL that reads the lock afresh at every pivot, the fault of review finding F1, failed the
same run with 14 errors in frame 1 (``FIT_KEYSTONE`` expected 00004f14, got 0). The revision's
configuration plants the fault of finding F2, the lock input of the hold decision tied low, and it must
fail ``bench``. The scratch copies are not kept.

The ECO
-------

The script takes each part from the nearest free spare group and logs every pin it connects and
disconnects. Its log in run 23::

    eco: 92 spare groups
    eco: AHB lock takes flop, mux2, inv_0, a21oi, buf of spare_056 in north_band, 53.0 um from (1916.2, 2523.2)
    eco: no leaf of the tree of clknet_leaf_9__001387_ has a free pin within 100.0 um, so spare_056_buf makes a new leaf
    eco: AHB lock clock buffer joins clknet_2_1__f__001387_ (7 loads), driven 45.5 um away
    eco: AHB lock reset joins ahb_reset_net_0_8 (7 loads), driven 27.9 um away
    eco: AHB lock scan enable joins scan_enable_net_1_96 (7 loads), driven 19.2 um away
    eco: AHB lock joins chain 16 (ahb_clk) after u_regs.u_ahb.request_data\[14\]$_DFFE_PP_, 3.8 um away
    eco: request word takes mux2, inv_0, a21oi of spare_085 in north_band, 66.9 um from (2063.3, 2489.1)
    eco: request word select takes mux2, inv_0 of spare_057 in north_band, 117.5 um from (2063.3, 2489.1)
    eco: core lock takes flop, mux2, high, buf of spare_027 in channel_b, 59.7 um from (1643.5, 2243.4)
    eco: no leaf of the tree of clknet_leaf_6__001389_ has a free pin within 100.0 um, so spare_027_buf makes a new leaf
    eco: core lock clock buffer joins clknet_2_0__f__001389_ (7 loads), driven 42.2 um away
    eco: core lock reset pin, held high, joins net7431 (4 loads), driven 60.1 um away
    eco: core lock scan enable joins scan_enable_net_0_359 (6 loads), driven 127.7 um away
    eco: core lock joins chain 11 (core_clk) after u_regs.u_core.in_width\[8\]$_DFFE_PN1P_, 11.7 um away
    eco: fit lock takes flop, mux2, inv_0, nor2, high, buf of spare_080 in north_band, 65.3 um from (1073.0, 2481.6)
    eco: fit lock clock joins clknet_leaf_113__001388_ (6 loads), driven 38.7 um away
    eco: spare_080_buf stays free, since clknet_leaf_113__001388_ has room
    eco: fit lock reset pin, held high, joins net7174 (7 loads), driven 46.7 um away
    eco: fit lock scan enable joins net28416 (7 loads), driven 64.2 um away
    eco: fit lock joins chain 14 (core_clk) after u_est.u_fit.pivot_row\[0\]$_DFFE_PN0P_, 9.4 um away
    eco: 17 spare cells used, 56 nets rewired
    eco: 0 router violations, 0 nets break the antenna rules
    eco: slow corner setup WNS 0.918 ns, TNS 0.000 ns, hold WNS 0.289 ns, TNS 0.000 ns
    eco: fast corner setup WNS 2.986 ns, TNS 0.000 ns, hold WNS 0.105 ns, TNS 0.000 ns
    eco: violations: slew 0, capacitance 0, fanout 0
    eco: 87633 nets, 17 new

The slacks in the log are the layout tool's own, from its extraction; sign-off's stand in the table
below. The log names the cells that each part takes from its group. Of those 20, the ECO joins 17 and
leaves two tie-high cells and a buffer free (``spare_027_high``, ``spare_080_high``, ``spare_080_buf``).

.. list-table:: Spare cells used in run 23
   :header-rows: 1
   :widths: 28 24 18 30

   * - Cell
     - Kind
     - Region
     - Part
   * - ``spare_056_flop``
     - sg13g2_sdfrbpq_1
     - north band
     - AHB lock
   * - ``spare_056_mux2``
     - sg13g2_mux2_1
     - north band
     - AHB lock
   * - ``spare_056_inv_0``
     - sg13g2_inv_1
     - north band
     - AHB lock
   * - ``spare_056_a21oi``
     - sg13g2_a21oi_1
     - north band
     - AHB lock
   * - ``spare_056_buf``
     - sg13g2_buf_2
     - north band
     - AHB lock
   * - ``spare_085_mux2``
     - sg13g2_mux2_1
     - north band
     - request word
   * - ``spare_085_inv_0``
     - sg13g2_inv_1
     - north band
     - request word
   * - ``spare_085_a21oi``
     - sg13g2_a21oi_1
     - north band
     - request word
   * - ``spare_057_mux2``
     - sg13g2_mux2_1
     - north band
     - request word select
   * - ``spare_057_inv_0``
     - sg13g2_inv_1
     - north band
     - request word select
   * - ``spare_027_flop``
     - sg13g2_sdfrbpq_1
     - channel B
     - core lock
   * - ``spare_027_mux2``
     - sg13g2_mux2_1
     - channel B
     - core lock
   * - ``spare_027_buf``
     - sg13g2_buf_2
     - channel B
     - core lock
   * - ``spare_080_flop``
     - sg13g2_sdfrbpq_1
     - north band
     - fit lock
   * - ``spare_080_mux2``
     - sg13g2_mux2_1
     - north band
     - fit lock
   * - ``spare_080_inv_0``
     - sg13g2_inv_1
     - north band
     - fit lock
   * - ``spare_080_nor2``
     - sg13g2_nor2_1
     - north band
     - fit lock

The other 1,179 spare cells, among them 89 flops, stay tied as release 1.2 left them.

Three choices differ from the plan's first text. The bit enters the request word, the read-back and
the hold decision where synthesis left the logic in inverted form, so an inverter and an a21oi or nor2
serve where the plan named a two-input OR. The register file's AHB gate has no leaf with a free pin,
and its core gate's nearest free leaf lies 318 µm away, so the groups' buffers make new leaves on the
trees' upper nets, and no sink of the tree moves. The two flops without a reset take their siblings'
constant-high nets in place of their groups' tie-high cells (review finding G4).

Masks and cells
---------------

``make eco-cells`` compares the two final DEF files cell by cell: ``PASS 220501 cells, each with the
same master, place and orientation``. It was seen to fail on a copy of the revision's DEF with one
spare buffer given another master and one spare flop moved (``1 resized``, ``1 moved``). ``make
eco-masks`` compares the two GDS files layer by layer, by the area of their XOR, and fails when a base
layer differs; it was seen to fail on two small test layouts that differ on Activ. In run 23, ten of 34
layers change and no base layer::

    10/0 Metal2.drawing metal changed 1640 116.727
    19/0 Via1.drawing metal changed 65 1.229
    29/0 Via2.drawing metal changed 542 7.971
    30/0 Metal3.drawing metal changed 855 365.746
    49/0 Via3.drawing metal changed 94 3.393
    50/0 Metal4.drawing metal changed 397 489.845
    66/0 Via4.drawing metal changed 61 2.202
    67/0 Metal5.drawing metal changed 131 605.724
    125/0 TopVia1.drawing metal changed 4 0.706
    126/0 TopMetal1.drawing metal changed 6 470.262
    masks: PASS no base layer changes

The columns are the XOR polygons and their area in µm². Metal1 is unchanged, because each new via lands
on a Metal1 shape of its cell. The comparison takes 20 minutes.

Before and after
----------------

Run 22 is release 1.2 (commit c2857d7), run 23 the revision (commit 3751244, ``sgc-eco``). Slacks are
sign-off's, TNS 0 in every mode and corner of both. Power is ``make power`` at the typical corner with
the same runs, standard cells only.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 22
     - Run 23
   * - Standard cells (``make classes``)
     - 87,333, 1,389,640 µm²
     - 87,333, 1,389,640 µm², every class the same
   * - Spare cells used and left
     - 0 of 1,196
     - 17 used, 1,179 left (92 groups)
   * - Nets routed again
     - none
     - 56, 17 of them new
   * - Signal and clock wire
     - 6,533,418 µm and 306,373 µm
     - 6,537,489 µm (+4,070) and 306,445 µm (+72)
   * - Leakage, standard cells (typical)
     - 17.429 µW
     - 17.430 µW
   * - Full-load power
     - 35.891 mW
     - 35.894 mW (+0.01%)
   * - Idle and hold, of full load
     - 10.27%, 39.69%
     - 10.28%, 39.68%
   * - Setup, slow: func, capture, shift
     - +0.914, +0.914, +4.991 ns
     - +0.914, +0.914, +4.988 ns
   * - Setup, typical: func, capture, shift
     - +2.402, +2.402, +7.045 ns
     - +2.401, +2.401, +7.043 ns
   * - Setup, fast: func, capture, shift
     - +2.987, +2.987, +8.151 ns
     - +2.987, +2.987, +8.150 ns
   * - Hold, slow, typical, fast (func and capture)
     - +0.314, +0.186, +0.097 ns
     - +0.314, +0.186, +0.097 ns
   * - Hold, shift
     - +0.314, +0.186, +0.097 ns
     - +0.314, +0.186, +0.097 ns
   * - Port skew, slow
     - 0.1135 ns
     - 0.1136 ns
   * - IR drop, VDD and VSS
     - 0.538%, 0.537%
     - 0.538%, 0.537%
   * - Sign-off workload power
     - 41.642 mW
     - 41.646 mW
   * - Masks changed
     - none
     - ten: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1

Every slack is at least 99.9% of run 22's, against the 95% aim, and full-load power is within 0.01%,
against 1%.

Review
------

The review of the plan (F1 to F5) and of the built revision (G0 to G7) stands in the design review,
section *Review of the release 1.3 plan*. Three findings changed the build after the first trial: the
chain choice (G0), the fault entry's files (G1) and the models that ``make signoff`` builds (G2). G4
removed the spare tie cells from the ECO. G3 and G5 stay open.

Tried and did not help
----------------------

- Routing the rewired nets no higher than Metal5, to leave TopVia1 and TopMetal1 as release 1.2 drew
  them: the detailed router left 5 Metal5 spacing markers and was still iterating after 30 minutes,
  so the run was stopped. The ECO routes up to TopMetal1, where one 800 µm net now runs, and the
  frozen table holds TopMetal2 and its vias only.

Views and release run
---------------------

``make -j4 THREADS=2 eco-views`` then ran on run 23's build, beside the two well checks, and ended with
exit 0 in 264 s. Every view is written and checked: the abstract matches the DEF, the models lie within
0.64% of flat timing on all 84 figures (``fast ahb ahb_hsel hold 0.0073 0.0072 0.64 ok``), and each
mode's constraints read back sign-off's slack::

    mode     corner setup WNS sign-off/SDC  hold WNS sign-off/SDC
    func     slow      0.9135      0.9135     0.3139      0.3139
    func     fast      2.9871      2.9866     0.0971      0.0971
    shift    slow      4.9881      4.9881     0.3141      0.3141

The rebuilt abstract and the three models equal the committed ones byte for byte, and the abstract is
the same file as release 1.2's.

``signoff run -j 8 --release signoff/sgc_eco.toml`` followed on the same build, also beside the well
checks, and took about 75 minutes::

    FAIL  drc          3 of 4 items passed, 3887 s
            fail rule/NW.b1: 1792 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL sgc-eco (not signed off): 32 passed; failed: drc; not applicable: levels

A release judges without the pending list, so the tool row of NW.b1 fails it, as it failed releases 1.0
to 1.2. Every other check passes, the fault entry and the goals among them. Deviation: the views and
the release run started once both sign-off runs had ended, while the two well checks, which read only
the GDS files and the sign-off markers, still ran. Nothing else wrote to the build.

Not run, or open
----------------

- The release bar is not met: DRC rule NW.b1 (1,792 markers) is open on both configurations, for
  the deck reason of releases 1.0 to 1.2, and ``make wells`` and ``make eco-wells`` stand in.
- The kit's density rules fail on the block alone, which carries no fill, as in release 1.2. They were
  not run again on the revision, whose base layers and Metal1 are unchanged and whose other metal
  layers change by under 0.01% of their area.
- The kit's extra DRC rules were not run on the revision's GDS.
- Release 1.2's ``make cases`` removes ``keystone_lock`` and its ``--check`` reports it (finding G3).
  ``make eco-cases`` writes it again.
- No run sets the lock and then resets either side (finding G5).
- The rtl check of the revision rests 339 compare points on random cycles, all in ``u_cgen``.
- Test patterns must be generated again for chains 11, 14 and 16. The project writes none.
- Mutant 22 still survives the mutants check of both configurations, as in release 1.2.
- The ECO script repeats the shape of the route stage's write-and-extract block (``duplicates``,
  shape). The route stage is a frozen script of release 1.2, so the two are not merged.
- Run 23's clone was brought forward twice and its ``make signoff`` restarted once, before either
  sign-off run began (section *Run 23*).
- The bad-input tests of ``make eco-cells`` and ``make eco-masks`` ran on scratch copies that are not
  kept.
