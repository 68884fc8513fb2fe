Four engines and a smaller outline
==================================

With ``N_ENGINES`` set to 4 in the RTL, the cell area fell by a quarter, and the outline sized for
eight engines left the channels a third full. The outline was cut down in two steps. Setup then failed
mostly on paths from the ``core_rst_n`` port, which synthesis had routed to every core flop, until
the RTL built the reset bypass from a multiplexer cell (run 7).

Outline
-------

Synthesis at four engines gave 72,070 cells, 10,748 registers and 8.018 mm² with the macros.
Placed at the eight-engine outline (run 4), the standard cells took 1.317 mm², 34% of the free area.
Channels A and D were narrowed to hold about 47% after placement, which leaves room for the clock
tree, hold buffers and repair on the way to 52% (run 5). The resampler then missed by 2.26 ns on its
read-data select, whose gates drive wires across channel D into the north band, so channel D took back
75 µm (run 6).

=========  =======  =======  ============  ============  ==================  ===============
Run        Chan. A  Chan. D  Die (µm)      Free (mm²)    Worst other (ns)    Ends under 0
=========  =======  =======  ============  ============  ==================  ===============
4          415      250      4100 × 2733   3.92          -0.372              6
5          330      135      3890 × 2593   2.80          -2.256              42
6          330      210      3965 × 2643   3.19          -1.179              30
=========  =======  =======  ============  ============  ==================  ===============

"Worst other" is the worst setup slack of the paths that do not start at a reset port. In run 6 the
worst is the resampler's, from ``u_rsmp.d3_info`` to ``u_rsmp.s1_bottom``. No timing repair runs
before the clock tree, so these figures are before sizing.

Region utilization of run 6::

    region                    width um   free mm2  cells mm2    util
    west_strip                    30.0      0.066      0.006    8.7%
    channel_a                    330.0      0.737      0.351   47.6%
    channel_b                    125.0      0.190      0.098   51.7%
    channel_d                    210.0      0.484      0.178   36.7%
    channel_c                    100.0      0.131      0.066   50.3%
    east_strip                    29.6      0.064      0.001    1.3%
    north_band                  3958.1      1.096      0.404   36.8%
    match_list_slot              562.3      0.423      0.219   51.7%

Reset port
----------

Synthesis builds the test-mode bypass of the core reset synchronizer from gates, with a consensus
term that joins the port to the synchronizer's output, because the bypass choice lies ahead of the
flops' clears (its warning is in ``tools/logs/synthesis.txt``). Test mode low no longer cuts the port from the core flops, so the 5 ns bound on the
reset ports now covers a path from ``core_rst_n`` to every core flop (2.6 ns over it), and the
crossing check finds the raw reset beyond its synchronizer::

    fail reset/core_rst_n: core_rst_n to u_cgen.active: stage 1 of 2 (u_cgen.active) must feed one
    flip-flop of its own clock and nothing else, and feeds u_clkrst.u_cgen_gate.u_cell.GATE, ...

The reset synchronizer's wrapper now places a multiplexer cell for the bypass, as synthesis had
already built it for the AHB and frame-store resets, and the constraints were left as they were.

==================================  ==========================  ============================
Figure                              Run 6                       Run 7
==================================  ==========================  ============================
Setup WNS, slow corner              -2.520 ns                   -0.277 ns
Setup TNS, slow corner              -2442.6 ns                  -3.77 ns
Worst end                           ``core_rst_n`` to a clear   an SRAM read to its capture
Crossing check, reset/core_rst_n    fails                       passes
==================================  ==========================  ============================

In run 7 the 20 ends that still miss are the line store's SRAM reads, from ``A_DOUT`` to the capture
registers (-0.28 ns), and the resampler's read-data select (-0.25 ns).

Not checked
-----------

The smaller outline's congestion is unjudged until global routing. Run 7's RTL also differs from run 6's
in the matcher, so not all of the gain is the bypass's.
