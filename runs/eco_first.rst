First ECO rounds
================

The route stage (``flow/detail_route.tcl``, ``make route``) now writes ``routed.odb``, ``routed.def``,
``routed.v`` and ``routed.spef`` with its corner copies ``routed_slow.spef`` and ``routed_fast.spef``.
The ECO stage (``flow/eco.tcl``, ``make eco``) reads that database and those two SPEF files and counts
setup and hold endpoints, slew, capacitance and fanout pins that miss. For each kind that misses it runs
the route stage's repair with the route stage's margins. It then locks every cell that kept its master
and place, legalizes the rest, strips the wires of every net whose pins changed, routes incrementally,
repairs antennas, fills again and writes ``final.*``, which the GDS, the views and sign-off read. With
nothing to repair, ``final.*`` are copies of ``routed.*``. Each run below was made on commit 63cc707
with these changes, on 8 threads for the route stage and 4 for the ECO stage.

=====  ===========================  ==========================================================
Run    Build folder                 Input
=====  ===========================  ==========================================================
E1     ``build/eco_flow``           run 18 rebuilt by the route stage, with the kit's SRAM Liberty
E2     ``build/eco_flow``           the same database, with the SRAM output load limit in pF
E3     ``build/eco_damage``         a copy of E2's input with one hold buffer chain taken out
E4     ``build/eco_damage_missed``  E3's input, with hold repair limited to ends that miss
=====  ===========================  ==========================================================

SRAM output load limit
----------------------

E1 found 912 capacitance misses on the frozen layout and nothing else::

    eco: before, violations by kind: setup 0, hold 0, slew 0, capacitance 912, fanout 0
    eco: cells new 2, resized 13, moved 0, removed 0
    eco: after, violations by kind: setup 0, hold 0, slew 0, capacitance 912, fanout 0

They are the ``A_DOUT`` pins of every SRAM (720 in the line store, 64 in each of the other three). The
kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 in a library whose unit is 1 pF,
a figure written in farads, and sign-off reads it as 0.064 pF. Slew repair cannot meet the smaller
figure, so E1 resized 13 cells and added 2 buffers for nothing. The placement, clock tree and route
stages report the same 912 drivers, and their results are frozen, so only the ECO stage changes. It
now reads run-time copies of the two SRAM views with 0.064 pF, written to ``eco_liberty/`` in the build
folder.

Frozen layout
-------------

::

    cp -a build/flow build/eco_flow
    make BUILD=build/eco_flow route      # route stage 70 to 100 s
    make BUILD=build/eco_flow gds        # ECO stage 8 to 14 s, GDS 20 s

The stamps of a copied build folder name ``build/flow``. They were rewritten to the new folder, each
with its own time kept, since otherwise every stage from the floorplan on runs again. The route stage
then ran alone, and ``routed.*`` came out byte for byte equal to run 18's ``final.*``. E2 found nothing
to repair::

    eco: before, slow corner setup WNS 0.160 ns, TNS 0.000 ns, hold WNS 0.262 ns, TNS 0.000 ns
    eco: before, fast corner setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns
    eco: before, violations by kind: setup 0, hold 0, slew 0, capacitance 0, fanout 0
    eco: nothing to repair, final.* are copies of routed.*

Every ``final.*`` file equals its ``routed.*`` file and run 18's ``final.*`` (``cmp``). The new
``final.gds`` first had a different sha256 from run 18's, because the GDS writer stamped the time into
each library and cell header. ``flow/gds.py`` now writes no time stamps, and the GDS of E2 hashes to
``f5c6851eca64cd1b83228c9860f2e0f29358438d27f6264eb9580e4445b2544d`` on every rebuild, the hash of
run 18's GDS with its 287 time stamps set to zero.

Damaged copy
------------

No single hold buffer can make a miss here. Each one is a ``sg13g2_buf_1`` to ``buf_4`` of about 0.04 ns
at the fast corner, and the worst hold slack through any of them is 0.128 ns. The damage therefore took
out a whole chain of five (``hold38852``, ``hold38853``, ``hold38854``, ``hold38918``, ``hold39413``)
between ``scan_in[7]`` and the ``SCD`` pin of ``u_match.u_engine[1].u_core.patch[2][10]$_DFFE_PP_``.
The flow times scan shift paths with ``scan_en`` free, so this end is repaired like any other.

A scratch Tcl script in the layout tool, kept out of the repository, read E2's ``routed.odb`` into
``build/eco_damage``. It joined each buffer's loads to its input net, deleted the buffers and their
output nets, stripped the wires of ``scan_in[7]`` between ``global_route -start_incremental`` and
``-end_incremental``, routed again (no router markers), and wrote ``routed.odb``, ``routed.def``,
``routed.v`` and, with ``extract_routes`` from ``flow/extract.tcl``, the three SPEF files. The stage
then ran on that folder, with the route stamp copied in and make told to take it and the routed DEF as
they are::

    mkdir -p build/eco_damage/stamps
    cp build/eco_flow/stamps/route.sha256 build/eco_damage/stamps/
    make BUILD=build/eco_damage -o build/eco_damage/stamps/route.sha256 -o build/eco_damage/routed.def eco

::

    eco: before, slow corner setup WNS 0.160 ns, TNS 0.000 ns, hold WNS 0.110 ns, TNS 0.000 ns
    eco: before, fast corner setup WNS 3.226 ns, TNS 0.000 ns, hold WNS -0.026 ns, TNS -0.026 ns
    eco: before, violations by kind: setup 0, hold 1, slew 0, capacitance 0, fanout 0
    eco: cells new 101, resized 0, moved 0, removed 0
    eco: 190 nets lose their wires
    eco: 0 nets break the antenna rules after 0 rounds of repair
    eco: 0 router violations
    eco: after, slow corner setup WNS 0.161 ns, TNS 0.000 ns, hold WNS 0.262 ns, TNS 0.000 ns
    eco: after, fast corner setup WNS 3.226 ns, TNS 0.000 ns, hold WNS 0.103 ns, TNS 0.000 ns
    eco: after, violations by kind: setup 0, hold 0, slew 0, capacitance 0, fanout 0

Hold repair put five new buffers on the damaged path, which is back at its run 18 slack. It also added
96 buffers at other ends that met hold by 0.13 to 0.22 ns, because the router's hold repair pads ends
that meet the margin narrowly. E4 ran the stage from a copy of the script outside the
repository, with the router's own option that limits hold repair to ends that miss the margin. OpenROAD
has no such option, so the flow does not use it.

=================================================  ========  ========  ========  ========
Figure                                             Run 18    E3 in     E3 out    E4 out
=================================================  ========  ========  ========  ========
Hold slack at the damaged end, fast corner (ns)    0.196     -0.026    0.196     0.101
Hold slack at the damaged end, slow corner (ns)    0.626     0.110     0.627     0.406
Hold WNS, fast corner (ns)                         0.103     -0.026    0.103     0.101
Hold WNS, slow corner (ns)                         0.262     0.110     0.262     0.262
Hold TNS, fast corner (ns)                         0.000     -0.026    0.000     0.000
Setup WNS, slow corner (ns)                        0.160     0.160     0.161     0.160
Setup WNS, fast corner (ns)                        3.226     3.226     3.226     3.226
Hold buffers on the damaged path                   5         0         5         3
New cells                                          none      none      101       3
Placed cells moved or resized                      none      none      0         0
Nets stripped and routed again                     none      none      190       4
Router markers, nets over the antenna rules        0, 0      0, 0      0, 0      0, 0
Stage time, 4 threads                                                  30 s      30 s
=================================================  ========  ========  ========  ========

The locked legalization left every placed cell where it stood. Against E3's ``routed.def``, E3's
``final.def`` has the 101 new cells and nets, and 158 other nets with new wiring, of which 89 lost
their wires to the stage and 69 were moved by the router around them. ``make gds`` on the copy wrote
its GDS without a missing cell or via. The router's lines are in ``tools/logs/layout.txt``.

Not checked
-----------

Sign-off was not run on any of these layouts. E2 is run 18 byte for byte, so run 18's sign-off stands
for it. E3 and E4 are test copies, and their GDS was not checked for DRC or LVS.
