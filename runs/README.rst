Runs
====

Each row is one run of the flow on the integrated RTL, up to the last stage that it reached. Timing is
at the slow corner (``slow_1p08V_125C``) in functional mode, with ideal clocks, because the clock tree
is not built yet, so hold is reported but not yet repaired. Synthesis slacks are the synthesis tool's
own estimate of the layout. Overflow is the global placer's final density overflow, since nothing is
routed yet. Cell area is the standard-cell area without the fifteen macros (6.933 mm²).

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

The cell counts of the engine counts that were tried stand in `cells.rst <cells.rst>`_. The RTL now
sets four engines. The floorplan
check's failure on a damaged layout is recorded in `floorplan_check.rst <floorplan_check.rst>`_.
