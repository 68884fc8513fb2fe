Runs
====

Each row is one run of the flow on the integrated RTL, up to the last stage that it reached. Setup is at
the slow corner (``slow_1p08V_125C``) in functional mode. Up to run 8 the clocks are ideal and hold, at
the slow corner, is reported but not repaired. From run 9 on the clocks are propagated through the built
trees, and hold is the worse of the two corners after repair, except in run 11. Synthesis slacks are the
synthesis tool's own estimate of the layout. Overflow is the global placer's final density overflow up
to run 8, and from run 11 the tracks over the reduced capacity of global routing and the gcell edges
that they fall on. Cell area is the standard-cell area without the fifteen macros (6.933 mm²) and
without fill. Runs 9 and 11 were made on intermediate versions of the matcher's RTL, and runs 8, 10 and
12 on the version with its sub-row disparity fit. Runs 13 to 15 add the video input's lock on every
frame start. From run 15 the slacks come from the router's wires, extracted, and DRC is the router's own
count of markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
     - Record
   * - 1
     - synthesis, ``N_ENGINES`` = 8
     - -3.607
     - -1530.5
     - not timed
     - none
     - none
     - 1.429
     - `synthesis_first.rst <synthesis_first.rst>`_
   * - 2
     - global placement
     - -0.226
     - -1.83
     - -0.656
     - 0.099
     - not routed
     - 1.729
     - `placement_first.rst <placement_first.rst>`_
   * - 3
     - global placement, units kept in synthesis
     - 0.419
     - 0.00
     - -0.656
     - 0.100
     - not routed
     - 1.700
     - `equivalence_units.rst <equivalence_units.rst>`_
   * - 4
     - global placement, ``N_ENGINES`` = 4, die 4,100 × 2,733 µm
     - -2.264
     - -1969.7
     - -0.660
     - 0.099
     - not routed
     - 1.317
     - `engines_four.rst <engines_four.rst>`_
   * - 5
     - global placement, ``N_ENGINES`` = 4, die 3,890 × 2,593 µm
     - -2.609
     - -2726.9
     - -0.655
     - 0.099
     - not routed
     - 1.326
     - `engines_four.rst <engines_four.rst>`_
   * - 6
     - global placement, ``N_ENGINES`` = 4, die 3,965 × 2,643 µm
     - -2.520
     - -2442.6
     - -0.661
     - 0.099
     - not routed
     - 1.321
     - `engines_four.rst <engines_four.rst>`_
   * - 7
     - global placement, reset bypass on a multiplexer cell
     - -0.277
     - -3.77
     - -0.674
     - 0.099
     - not routed
     - 1.333
     - `engines_four.rst <engines_four.rst>`_
   * - 8
     - global placement, scan chains stitched
     - 0.302
     - 0.00
     - -0.642
     - 0.099
     - not routed
     - 1.352
     - `scan_chains.rst <scan_chains.rst>`_
   * - 9
     - clock tree, line macros on the register tree
     - 0.301
     - 0.00
     - 0.051
     - none
     - not routed
     - not kept
     - `clock_tree_first.rst <clock_tree_first.rst>`_
   * - 10
     - clock tree, line macros on early branches
     - 1.082
     - 0.00
     - 0.052
     - none
     - not routed
     - 1.388
     - `clock_tree_first.rst <clock_tree_first.rst>`_
   * - 11
     - global route, ports timed against ideal clocks
     - 0.043
     - 0.00
     - -3.625
     - 205 on 184
     - not routed
     - not kept
     - `global_route_first.rst <global_route_first.rst>`_
   * - 12
     - global route, after repair
     - 1.227
     - 0.00
     - 0.084
     - 600 on 478
     - not routed
     - 1.395
     - `global_route_first.rst <global_route_first.rst>`_
   * - 13
     - global route, upper layers counted whole, setup repaired everywhere
     - 0.964
     - 0.00
     - 0.092
     - 22 on 20
     - not routed
     - 1.425
     - `global_route_overflow.rst <global_route_overflow.rst>`_
   * - 14
     - global route, setup repaired only where it fails
     - 0.728
     - 0.00
     - 0.092
     - none
     - not routed
     - 1.407
     - `global_route_overflow.rst <global_route_overflow.rst>`_
   * - 15
     - detailed route, slew and hold repaired on the extracted routes
     - 0.568
     - 0.00
     - 0.121
     - none
     - 0
     - 1.415
     - `detail_route_first.rst <detail_route_first.rst>`_
   * - 16
     - detailed route at the frozen outline, channel-fed grid
     - 0.530
     - 0.00
     - 0.110
     - none
     - 0
     - 1.420
     - `outline_frozen.rst <outline_frozen.rst>`_
   * - 17
     - detailed route, routes extracted as sign-off does, setup repaired on them
     - 0.463
     - 0.00
     - 0.106
     - none
     - 0
     - 1.422
     - `outline_frozen.rst <outline_frozen.rst>`_
   * - 18
     - detailed route, edge strip straps clear of their neighbours
     - 0.160
     - 0.00
     - 0.103
     - none
     - 0
     - 1.444
     - `outline_frozen.rst <outline_frozen.rst>`_
   * - 19
     - whole ``make signoff`` from a clean checkout of 53d762b, ECO stage, run 18's layout rebuilt
     - 0.160
     - 0.00
     - 0.103
     - none
     - 0
     - 1.444
     - `signoff_clean.rst <signoff_clean.rst>`_, `release_1_0.rst <release_1_0.rst>`_
   * - 20
     - ECO stage, commit 948c022 from a fresh clone: SRAM load limit in pF, tree without a fixed
       buffer distance, hold repair of missed ends only
     - 0.758
     - 0.00
     - 0.111
     - none
     - 0
     - 1.374
     - `recovery.rst <recovery.rst>`_
   * - 21
     - whole ``make signoff`` from a clean checkout of fafe599 with ``--record``, ECO stage, run 20's
       layout rebuilt; release 1.1
     - 0.758
     - 0.00
     - 0.111
     - none
     - 0
     - 1.374
     - `release_1_1.rst <release_1_1.rst>`_
   * - 22
     - whole ``make signoff`` from a clean checkout of c2857d7 with ``--record``, ECO stage; spare
       groups, revision tie cells, reset trees; release 1.2
     - 0.918
     - 0.00
     - 0.105
     - none
     - 0
     - 1.390
     - `release_1_2.rst <release_1_2.rst>`_
   * - 23
     - whole ``make signoff`` from a clean checkout of 3751244 with ``--record``: release 1.2 rebuilt
       byte for byte, and the metal-only ECO of revision 0x02 on it (17 spare cells, 56 nets routed
       again); release 1.3
     - 0.918
     - 0.00
     - 0.105
     - none
     - 0
     - 1.390
     - `release_1_3.rst <release_1_3.rst>`_
   * - 24
     - the whole flow in a working build from the RTL of 01e3ba7 (revision 0x11) with release 1.3's
       layout scripts; ``fs_in_valid`` without a port buffer
     - 1.051
     - 0.00
     - 0.111
     - none
     - 0
     - not kept
     - `release_2_0.rst <release_2_0.rst>`_
   * - 25
     - the layout of ffbd537's scripts and its whole ``make signoff`` without ``--record``, in a working
       build; release 2.0's layout
     - 0.936
     - 0.00
     - 0.109
     - none
     - 0
     - 1.415
     - `release_2_0.rst <release_2_0.rst>`_
   * - 26
     - whole ``make signoff`` from a clean checkout of 454e45f with ``--record``, run 25's layout rebuilt
       byte for byte; release 2.0
     - 0.936
     - 0.00
     - 0.109
     - none
     - 0
     - 1.415
     - `release_2_0.rst <release_2_0.rst>`_

   * - 27
     - layout of the mended RTL (revision 0x21) with the trials of its repair margins, working build
     - 1.163
     - 0.00
     - 0.129
     - none
     - 0
     - 1.441
     - `release_3_0.rst <release_3_0.rst>`_
   * - 28
     - whole ``make signoff`` from a clean checkout of 3c93e56 with ``--record``, run 27's layout
       rebuilt byte for byte; release 3.0
     - 1.163
     - 0.00
     - 0.129
     - none
     - 0
     - 1.441
     - `release_3_0.rst <release_3_0.rst>`_
   * - 29
     - whole ``make signoff`` from a clean checkout of e773cfd with ``--record``: release 3.0's logic
       laid out again with empty edge strips and the relay fenced (revision 0x31); release 4.0
     - 1.091
     - 0.00
     - 0.140
     - none
     - 0
     - 1.436
     - `release_4_0.rst <release_4_0.rst>`_
   * - 30
     - layout of the mended RTL (revision 0x41) with capture mode's reset paths timed, and the trials
       without that bound and with ``test_mode`` as a false path, working and scratch builds
     - 1.115
     - 0.00
     - 0.135
     - none
     - 0
     - 1.457
     - `release_5_0.rst <release_5_0.rst>`_
   * - 31
     - whole ``make signoff`` from a clean checkout of 847a98d with ``--record``, run 30's layout
       rebuilt byte for byte; release 5.0
     - 1.115
     - 0.00
     - 0.135
     - none
     - 0
     - 1.457
     - `release_5_0.rst <release_5_0.rst>`_
   * - 32
     - layouts of the mended RTL (revision 0x51) from commit 106a105's sources, trials A to D with the
       line macros hung farthest first and new margins (trial D's scripts are commit 4d0c336's), scratch
       builds
     - 1.212
     - 0.00
     - 0.147
     - none
     - 0
     - 1.451
     - `release_6_0.rst <release_6_0.rst>`_
   * - 33
     - whole ``make signoff`` from a clean checkout of aca6c57 with ``--record``, trial D of run 32
       rebuilt byte for byte; its ``make views`` failed the timing-model check
     - 1.212
     - 0.00
     - 0.147
     - none
     - 0
     - 1.451
     - `release_6_0.rst <release_6_0.rst>`_
   * - 34
     - whole ``make signoff`` from a clean checkout of cfa067f with ``--record``, trial D of run 32
       rebuilt byte for byte; release 6.0
     - 1.212
     - 0.00
     - 0.147
     - none
     - 0
     - 1.451
     - `release_6_0.rst <release_6_0.rst>`_

From run 17 on, the flow extracts the routes with sign-off's cut resistances and its capacitance
scales of 1.12 at the slow corner and 0.88 at the fast one, so its slacks read somewhat below
sign-off's (run 17: +0.463 ns in the flow, +0.625 ns at sign-off; run 18: +0.160 ns and +0.243 ns).
Overflow from run 16 on is "none" in the sense of runs 14 and 15: every gcell edge keeps free tracks,
though some exceed the capacity that the layer adjustments leave (220 edges by 292 tracks in run 17,
508 by 672 after the repair of run 18).

The global placement under runs 13 to 15, on the netlist of commit ac38d89 with the scan chains
stitched and ideal clocks, reads slow-corner setup WNS -0.748 ns and TNS -3.741 ns (hold -0.622 ns
before repair), from ``build/flow/place.log``. Nine ends fail. Eight are the resampler's read select,
from ``u_rsmp.d3_info[6]``, whose fan-out spreads across channel D, to ``u_rsmp.s1_top`` and
``s1_bottom`` (worst -0.75 ns), and one is the read of line-store bank 10 into its capture flop
(-0.59 ns). No timing repair runs before the clock tree; after the tree and its repair, run 13 meets
setup. Run 8's placement, on the netlist before
that commit, met setup with +0.302 ns.

The first whole sign-off run, on the layout of run 15, is recorded in
`signoff_first.rst <signoff_first.rst>`_, and that of the frozen layout of run 18 in
`signoff_frozen.rst <signoff_frozen.rst>`_. The whole ``make signoff`` of run 19 from a clean checkout is
recorded in `signoff_clean.rst <signoff_clean.rst>`_, and release 1.0, built from the same checkout, in
`release_1_0.rst <release_1_0.rst>`_. The power and area recovery of run 20 is recorded in
`recovery.rst <recovery.rst>`_, and run 21 with the views and the release run of release 1.1 in
`release_1_1.rst <release_1_1.rst>`_.

The power ratios, the SRAM-enable check and their failures on bad inputs are recorded in
`power_first.rst <power_first.rst>`_, and the gating, four-state and region checks in
`checks_first.rst <checks_first.rst>`_.

The cell counts of the engine counts that were tried stand in `cells.rst <cells.rst>`_. The RTL now
sets four engines. The floorplan
check's failure on a damaged layout is recorded in `floorplan_check.rst <floorplan_check.rst>`_, and
that of its chain checks and of the scan shift simulation in `scan_chains.rst <scan_chains.rst>`_.

The ECO stage on the frozen layout, and its repair of a hold miss put into a copy, are recorded in
`eco_first.rst <eco_first.rst>`_.

The hand-off views of run 18, with the read-back of their constraints against sign-off, the abstract
check and the timing models against flat timing, are recorded in `views_first.rst <views_first.rst>`_.

The kit's extra DRC rules on the frozen layout are recorded in `drc_extra.rst <drc_extra.rst>`_, and
the attempt to bring the kit's SRAM layouts into the sign-off decks in `macro_layout.rst
<macro_layout.rst>`_.

Release 1.2, with its spare groups, revision tie cells and reset trees, the review findings' evidence
and run 22, is recorded in `release_1_2.rst <release_1_2.rst>`_.

Release 1.3, revision 0x02, the first metal-only ECO on the routed database, with run 23, is recorded
in `release_1_3.rst <release_1_3.rst>`_.

Release 2.0, revision 0x11, the first full-layer revision, with runs 24 to 26, is recorded in
`release_2_0.rst <release_2_0.rst>`_.

Release 3.0, revision 0x21, with runs 27 and 28, is recorded in `release_3_0.rst <release_3_0.rst>`_,
and release 4.0, revision 0x31, its logic laid out again, with run 29 and the trials before it, in
`release_4_0.rst <release_4_0.rst>`_.

Release 5.0, revision 0x41, with runs 30 and 31, is recorded in `release_5_0.rst <release_5_0.rst>`_,
and release 6.0, revision 0x51, with runs 32 to 34, in `release_6_0.rst <release_6_0.rst>`_.
