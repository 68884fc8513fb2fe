Global routing without overflow
===============================

Run 12 left 600 tracks over the reduced capacity of global routing. This record finds where they lie,
why, and what cleared them. Runs 13 and 14 are on a new netlist, synthesized from the RTL in which the
video input locks on every frame start once it has locked (72,799 cells after synthesis).

Where the overflow was
----------------------

Grouped by region, the congestion report of run 12 puts 510 of the 596 overflowing tracks on upright
edges of channel C, between the macro columns of banks 6 to 8 and 9 to 11, level with the middle slot.
The rest is upright in channel B (44) and channel C's north slot (36), and 4 tracks run sideways in the
north band above banks 0 to 2. The router's layer table puts 557 of them on Metal2 and 34 on Metal4
(its lines are in ``tools/logs/layout.txt``).

Every gcell column across the 100 µm of channel C overflows, and three columns most of all
(3218.4, 3254.4 and 3297.6 µm). These three hold the TopMetal1 straps at 3219.3, 3258.9 and 3298.5 µm,
whose via stacks reach down to the Metal1 rails at every row and take the Metal2 and Metal4 tracks
beneath them.

The nets that cross these edges are the read data of the six line-store banks in columns 4 and 5. Each
capture flop drives two or three AND-OR gates of the read select (and the next flop of its scan chain),
and the placer puts those gates in the middle slot, between the banks of the lower and upper slots. A
capture flop of bank 6 at y = 200 µm then reaches its gates near y = 1,200 µm, and so on for 64 bits a
bank::

    _000453_  bbox 3231.4 201.7 3252.0 1219.2 : u_lstore.g_bank\[6\].capture\[18\]/Q and its 4 loads
    _000915_  bbox 3245.4 758.4 3284.0 1634.8 : u_lstore.g_bank\[9\].capture\[0\]/Q and its 4 loads
    _000649_  bbox 3229.5 939.2 3268.5 2013.3 : u_lstore.g_bank\[8\].capture\[34\]/Q and its 4 loads

The columns leave no other upright path: macros of one column are stacked 1.26 µm apart, and above them
only TopMetal1 runs upright. The demand is set by the floorplan and the read select, so the fix had to
come from the capacity that the router is allowed to count.

Trials
------

Each trial reran global routing alone on the clocked layout of run 12, with the adjustments given
(Metal2, Metal3, Metal4, Metal5, TopMetal1), and counts the overflow before repair.

=================================  ======================  =======================
Adjustments                        Overflow (tracks, on)   Setup WNS, slow (ns)
=================================  ======================  =======================
0.65 0.5 0.15 0.15 0.15 (run 12)   595 on 450              1.227
0.5 0.5 0.15 0.15 0.15             200 on 179              1.221
0.65 0.5 0 0.15 0                  68 on 63                1.216
0.5 0.5 0 0.15 0                   11 on 11                1.235
0.45 0.45 0 0.05 0                 1 on 1                  1.229
0.45 0.45 0.05 0.05 0.05           132 on 119              1.224
0.3 on every layer                 126 on 121              1.173
0.35 0.35 0 0 0                    none                    1.191
0.3 0.3 0 0 0                      none                    1.192
=================================  ======================  =======================

Near zero the count jumps between runs that differ little: 0.5 0.5 0 0 0 with 100 rip-up rounds gave 422
tracks, and a new random seed on 0.45 0.45 0 0.05 0 gave 6, so the last few tracks are noise around a
channel that is full, not a trend. Two other cures were tried and dropped. A region adjustment that
freed Metal4 and TopMetal1 over channel C alone gave 1,866 tracks on 1,013 edges. Routability-driven
placement with the adjustments 0.45 0.45 0 0.05 0 left 5 tracks after repair and a window at 120% of
what detailed routing can fill, against 102% before.

Fix
---

The stage now counts Metal4, Metal5 and TopMetal1 whole and holds back 35% of Metal2 and Metal3 for pin
access (``layer_adjustments`` in ``flow/settings.tcl``). On the new netlist this routed without
overflow before repair (run 13). Repair then inserted 2,134 buffers and resized 972 cells on paths that
already met setup by 0.728 ns, and their hold repair took about as many buffers again. The incremental
update of the routes left 22 tracks on 20 edges.

``flow/global_route.tcl`` now repairs setup only where it fails. In run 14 hold repair alone inserted
2,042 buffers, and the routes stayed free of overflow::

    global_route: after repair, slow corner setup WNS 0.728 ns, TNS 0.000 ns, hold WNS 0.220 ns, TNS 0.000 ns
    global_route: after repair, fast corner setup WNS 3.043 ns, TNS 0.000 ns, hold WNS 0.092 ns, TNS 0.000 ns

==============================  =========================  =========================
Figure                          Run 12                     Run 14
==============================  =========================  =========================
Overflow (tracks, gcell edges)  600 on 478                 none
Tightest window                 102%, 0.0% of die > 100%   113%, 0.4% of die > 100%
Setup WNS, slow (ns)            1.227                      0.728
Hold WNS, slow (ns)             0.171                      0.220
Hold WNS, fast (ns)             0.084                      0.092
Wire length (mm)                8,597                      8,441
Cell area without macros (mm²)  1.395                      1.407
==============================  =========================  =========================

Setup before repair fell by 0.5 ns with the new netlist and its new placement, not with the
adjustments, which moved it by 0.04 ns on the layout of run 12. The tightest window now lies in channel B, at (1641.6, 1310.4) µm,
which the router reports at 113% of what detailed routing can fill. Detailed routing still closed there
without a marker (`detail_route_first.rst <detail_route_first.rst>`_).

Not checked
-----------

The channels are full by design. A floorplan with a wider channel C, or a read select that joins the
banks of one slot before it leaves the slot, would give real margin, and neither was tried.
