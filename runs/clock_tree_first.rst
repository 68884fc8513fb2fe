First clock trees
=================

``flow/cts.tcl`` builds the trees of ``core_clk``, ``ahb_clk`` and ``fs_clk`` on the placed and
stitched layout, with leaf clusters of at most 8 sinks for the kit's fanout limit, 160 µm between tree
buffers and a skew bound of 0.25 ns. The constraints are then read again with the tree built, so that
port budgets count from the registers' mean clock arrival, and setup and hold are repaired at both
corners with a hold margin of 0.05 ns.

Line macros on the register tree
--------------------------------

In the first run (run 9, on an earlier netlist) the fourteen 2048x64 macros stayed on their unit
gates' clock nets, so the tree builder balanced them with the registers. Each macro's clock then arrived after its capture flops, with the
macro's late arrival against the flops' early one, derates included::

    cts: u_lstore.g_bank\[0\].u_bank.u_macro clock 4.120 ns, earliest of 60 capture flops 3.778 ns, lead -0.342 ns
    cts: u_lstore.g_bank\[11\].u_bank.u_macro clock 4.233 ns, earliest of 60 capture flops 3.820 ns, lead -0.414 ns
    cts: u_match.u_strip\[0\].u_sram.u_macro clock 4.079 ns, earliest of 64 capture flops 3.754 ns, lead -0.325 ns

The read path's budget in the plan leaves about 1 ns after the macro's 9.6 ns clock-to-output and
assumes that the macro's clock leads its capture flops, so each of these negative leads comes off the
read path's margin. Repair met setup on that netlist all the same (0.301 ns at the slow corner).

Early branches
--------------

The stage now takes the macros' clock pins off their nets before the tree is built. Once the register
trees stand, each macro gets a ``sg13g2_buf_8`` beside its clock pin, driven from the nearest net of
its own unit's tree whose driver is clocked at least 0.6 ns before the macro's earliest capture flop and
drives fewer than 8 loads. The stage stops if a macro's clock still arrives after its capture flops. That stop was added with
the branches and has not been seen to trigger. In run 10 the line-store banks and the two strip banks lead their capture flops by 0.12 to 1.15 ns.

Results of run 10 (the netlist of run 8):

====================================  =============  =============
Figure                                Slow corner    Fast corner
====================================  =============  =============
``core_clk`` latency (ns)             4.42 to 4.55   1.92 to 2.07
``core_clk`` skew (ns)                0.133          0.151
``ahb_clk`` latency (ns)              0.84 to 0.85   0.36 to 0.38
``ahb_clk`` skew (ns)                 0.014          0.018
``fs_clk`` latency (ns)               2.22 to 2.27   0.99 to 1.09
``fs_clk`` skew (ns)                  0.050          0.097
Macro lead over capture flops (ns)    0.12 to 1.15
Setup WNS before repair (ns)          -0.642         2.726
Setup WNS after repair (ns)           1.082          2.865
Hold WNS after repair (ns)            0.115          0.052
====================================  =============  =============

Skew here is the spread of the registers' clock arrivals. The tree builder reports that the 0.25 ns
bound is taken up by what it keeps back for legalization and routing, and that about 0.4 ns would leave
room (``tools/logs/layout.txt``). The built tree stays well inside the bound. Latency and skew are read after the tree and
before repair. Repair inserted 1,823 hold buffers, most of them on the chains' flop-to-flop links, and
left setup and hold TNS at 0 at both corners. On an intermediate netlist (75,279 cells) the same stage
gave 0.29 to 0.84 ns of macro lead and 0.493 ns of setup slack.

Latency
-------

The ``core_clk`` tree is deep: the tree builder reports it as such and joins far cells in twos to fours,
with 4.4 to 4.6 ns of latency at the slow corner. That latency is no fault by itself, since the ports
are timed against the mean arrival, but it widens every difference between corners. It was not worked on
in this run.

Not checked
-----------

Skew and latency come from the placement estimates, not from extraction. Sign-off's clock slew and
port skew checks were not run on this stage.
