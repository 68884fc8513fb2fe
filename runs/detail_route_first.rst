First detailed routing
======================

``flow/detail_route.tcl`` (``make route``) routes the global-route layout of run 14 on Metal2 to
TopMetal1, extracts the wires with the platform's rules, repairs slew and hold on them and routes the
touched nets again. It then repairs antennas with ``sg13g2_antennanp`` if the router has left any, fills
the rows with ``sg13g2_fill_*`` (no decap cells), and writes ``final.odb``, ``final.def``, ``final.v``
and ``final.spef`` to ``build/flow``. ``make gds`` merges the DEF with the kit's standard-cell and SRAM
layouts into ``final.gds`` through ``flow/gds.py``, which fails if a placed cell has no layout or the
vias were lost. ``make picture PICTURE_DEF=build/flow/final.def PICTURE_PNG=doc/images/routed.png``
draws the routed layout.

Hold at the line macros
-----------------------

Routed without a further repair, the layout met setup but missed hold at two line-macro data inputs::

    route: slow corner setup WNS 0.567 ns, TNS 0.000 ns, hold WNS -0.148 ns, TNS -0.183 ns
    route: fast corner setup WNS 3.079 ns, TNS 0.000 ns, hold WNS -0.042 ns, TNS -0.042 ns

Both ends are ``A_DIN[44]`` of banks 0 and 3, fed by ``u_lstore.write_data[44]``. The macro's hold time
at the slow corner is 0.88 ns with a 0.21 ns data slew, and its clock branch arrives at 4.43 ns against
3.91 ns at the launching flop, so the routed wire left nothing of the 0.22 ns that global routing had
shown. The stage now extracts the first routes, repairs hold with the usual 0.05 ns margin, strips the
wires of every net on a new, moved or resized cell and routes again. Repair found 16 endpoints under
the margin and inserted 1,030 buffers for them, which is far more than their slack asks for and was not
looked into.

Slew on a reset net
-------------------

The first sign-off run on that layout failed one electrical check, at the slow corner in every mode::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_fsbus.fs_out_data[21]$_DFF_P_/RESET_B 3.305 ns (at most 2.507)

The net is ``net5623``, a reset branch that one ``sg13g2_buf_1`` (``rebuffer5623``) drives from
x = 530 µm to six flops of the frame-store bus as far as x = 3,237 µm, with 0.46 pF of wire. The flow's
extraction kept it under the 2.507 ns limit, and sign-off's slow corner, with the largest wire RC, did
not. The stage now runs a slew repair with a quarter of the limit kept back ahead of hold repair. It
resized 69 cells and inserted 33 buffers on 32 nets, and the two repairs touched 1,956 nets.

Results
-------

Run 15, with the slacks from the flow's own extraction (typical rules for both corners):

================================  ================  ================
Figure                            Slow corner       Fast corner
================================  ================  ================
Setup WNS (ns)                    0.568             3.078
Setup TNS (ns)                    0.000             0.000
Hold WNS (ns)                     0.312             0.121
Hold TNS (ns)                     0.000             0.000
================================  ================  ================

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
Router markers after the last pass          0
Nets over the antenna rules                 0 (11 diodes by the router)
Overflow of the incremental global route    none
Filler cells                                174,727
Cell area without macros or fill (mm²)      1.415
Stage time, 8 threads                       about 1 minute (first route 26 s)
GDS merge                                   14 s
Sign-off subset, 4 jobs                     30 minutes (clocks 1,813 s)
==========================================  ==========================

The first route went from 3,232 markers to none in seven passes, and the second from 652 to none. The
router's lines are in ``tools/logs/layout.txt``.

Sign-off
--------

``signoff run signoff/sgc.toml --only slack,electrical,clocks,placement,routing,antenna`` on the final
layout passed placement, antenna, electrical, slack and routing, and failed clocks. Its own extraction
(largest RC at the slow corner, smallest at the fast one) gives these worst slacks:

========  ================  ================  ================  ================  ================  ================
Mode      Setup, slow (ns)  Hold, slow (ns)   Setup, typ (ns)   Hold, typ (ns)    Setup, fast (ns)  Hold, fast (ns)
========  ================  ================  ================  ================  ================  ================
func      0.513             0.346             2.503             0.203             3.062             0.111
shift     4.818             0.346             6.974             0.207             8.122             0.111
capture   0.513             0.346             2.503             0.203             3.062             0.111
========  ================  ================  ================  ================  ================  ================

Its other figures: no router markers, 6,637 mm of signal wire and 701,624 vias, 91,320 placed cells
with 1.415 mm² of cell area, a worst clock-pin slew of 56 ps at the typical corner, and a mean
``core_clk`` arrival of 4.304 ns at the slow corner. Setup at the slow corner reads 0.055 ns worse than
the flow's own extraction, and fast-corner hold 0.010 ns worse.

The clocks check fails on port skew at the slow corner in the func and capture modes::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.81901 ns (at most 0.5), u_lstore.word_data[36]$_DFFE_PN0P_/CLK at 5.123, mean 4.304; 2 of 164 port registers over

Two ``core_clk`` registers on port paths are clocked 0.82 ns after the mean, against a bound of 0.5 ns
with macros. The same register is 0.46 ns late at the typical corner and 0.23 ns at the fast one, which
both pass. The miss comes from the clock tree and is listed in ``signoff/pending``. The first sign-off
run, on the layout before the slew repair, failed the electrical check as described above and was
stopped before its clocks check ended.

Not checked
-----------

The port skew of ``core_clk`` at the slow corner was not worked on. The SRAMs' LEF gives each input its
gate area, so the router's antenna check covers the macro inputs, but the kit's stricter antenna deck
has not been run on the GDS. Neither have DRC and LVS, nor the remaining sign-off checks.
