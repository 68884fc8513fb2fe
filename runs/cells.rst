Cell counts by engine count
===========================

Each count was synthesized at 90 MHz with the project's synthesis script (``make engines``), from the
same RTL, with the units kept, before scan, clock tree and repair. Area includes the fifteen
macros (6.933 mm²). The slack is the synthesis tool's estimate of the layout at the slow corner.

================  =======  =========  ===============  ==================  =========
``N_ENGINES``     Cells    Registers  Area (mm²)       Logic area (mm²)    WNS (ns)
================  =======  =========  ===============  ==================  =========
4                 74,220   10,748     8.033            1.099               -3.26
8                 95,194   14,670     8.375            1.442               -3.44
12                116,886  18,690     8.729            1.796               -3.39
================  =======  =========  ===============  ==================  =========

Each engine costs about 5,300 cells and 0.087 mm², against 1,400 cells in the plan. No engine count
comes near the plan's total of 33,000 cells: four engines, the nearest and the count that the RTL now
sets, give 74,220. The locked limits plan 66,000 cells and let the synthesized netlist hold 1.5 times
that, 99,000 without buffers and ties, which eight engines meet and twelve do not.
