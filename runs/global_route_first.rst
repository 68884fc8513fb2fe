First global routing
====================

``flow/global_route.tcl`` routes the clocked layout on Metal2 to TopMetal1 with the capacity of
Metal2 reduced by 65%, Metal3 by 50% and the layers above by 15%, times it with the global routes at
both corners, repairs setup and hold, and updates the routes of the cells that moved.

Ports against ideal clocks
--------------------------

The first run (run 11, on an earlier netlist) read the constraints before marking the tree as built, so every input and output budget
counted from an ideal clock, about 4 ns earlier than the ``core_clk`` registers see it. Hold at the
ports failed by almost the whole latency::

    global_route: slow corner setup WNS 0.043 ns, TNS 0.000 ns, hold WNS -3.625 ns, TNS -691.477 ns
    global_route: fast corner setup WNS 2.630 ns, TNS 0.000 ns, hold WNS -1.589 ns, TNS -304.551 ns

The stage now sets the tree as built before it reads the constraints, as the clock tree stage does
before its repair.

Result
------

Run 12, on the netlist of run 8, ends with 595 tracks over the reduced capacity on 450 gcell edges,
mostly on Metal2. Every one of these edges still has free tracks, and no region of the die needs more
than 102% of what detailed routing can fill. The router's lines are in ``tools/logs/layout.txt``.

==============================  ===================  ===================
Figure                          Before repair        After repair
==============================  ===================  ===================
Setup WNS, slow (ns)            1.227                1.227
Setup TNS, slow (ns)            0.000                0.000
Hold WNS, slow (ns)             -0.153               0.171
Hold WNS, fast (ns)             -0.100               0.084
Hold TNS, fast (ns)             -0.798               0.000
Overflow (tracks, gcell edges)  595 on 450           600 on 478
Cell area without macros (mm²)  1.388                1.395
==============================  ===================  ===================

An intermediate netlist (75,279 cells) routed with 334 tracks of overflow on 274 edges and 0.603 ns
of setup slack before repair, so the overflow moves with the matcher's RTL by about a factor of two
while staying in the reserve.

Setup keeps over 1 ns of margin at the slow corner at global route. The remaining overflow lies within
the reserve that the reductions hold back, not beyond the tracks there are.

Not checked
-----------

Detailed routing, extraction and sign-off timing have not been run. Antenna and routing DRC are
unknown.
