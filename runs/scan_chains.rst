Scan chains
===========

The scan flops are stitched into 18 chains right after the first global placement, by
``flow/scan_chains.tcl``, which ``flow/place.tcl`` sources. Each clock's flops are found by tracing
their clock pins back through buffers and clock gates to a clock port, so a gated clock counts as its
master. They are ordered along 40 µm bands of the core, east to west and back, and the path is cut into
chains of equal length. ``scan_in[i]`` feeds the first flop of chain ``i`` and the port buffer of
``scan_out[i]`` takes the last flop in place of the tie that held it low. The same script removes the
buffers and inverter pairs that placement had put on ``scan_en`` and builds a tree of its own, which
splits the 10,994 enable pins across their longer side into groups of at most 8 with a buffer at each
group's centre, in four levels.

The first stages of the synchronizers are found by query: the ``stage1`` register of every
``sgc_sync2`` and ``sgc_reset_sync`` instance named in the RTL, and any flop whose data comes through
buffers from a flop of another clock. Both ways find the same eight flops. When a chain would end on
one, the last flop that is not a first stage takes the end instead. No flop is clocked on a falling edge, so none needs a
chain position of its own. The script stops if one appears on a clock with more than one chain.

Chains
------

The figures are those of run 8 (synthesis with 73,364 cells and 10,967 registers, on the RTL with the
matcher's sub-row disparity fit). A netlist of an intermediate version of the matcher, with 75,279 cells,
gave the same chains.

=======  ==========  ========  ================================================
Chains   Clock       Length    Note
=======  ==========  ========  ================================================
0 to 15  core_clk    653, 654  three chains hold 654
16       ahb_clk     224
17       fs_clk      292
=======  ==========  ========  ================================================

The log lines of the stitching::

    scan: 0 flops on a falling clock edge
    scan: 8 synchronizer first stages, 8 of them by instance name, from 8 synchronizers in the RTL
    scan: scan_en reaches 10994 pins through 1572 buffers on 4 levels, 2006 earlier buffers removed
    place: slow corner setup WNS 0.302 ns, TNS 0.000 ns, hold WNS -0.642 ns

Stitching and the new enable tree cost no visible setup at the slow corner. The matcher's RTL changed
between runs, and the placed slack moved with it (-0.243 ns on the previous netlist, -0.277 ns in run 7).
Hold is not repaired before the clock tree.

Checks
------

``make check-floorplan`` now follows every chain from its ``scan_in`` port, through buffers and
inverter pairs, flop by flop to a port. It checks that there are 18 chains that each end at their own
``scan_out``, 16 on ``core_clk`` and one each on ``ahb_clk`` and ``fs_clk``, that no chain crosses a
clock, that none ends on a synchronizer's first stage, that lengths on one clock differ by at most one
flop, and that every scan flop lies on exactly one chain. To see it fail, a copy of an earlier placed
database (10,748 scan flops) was damaged three ways: chain 3 was cut at its 100th flop, one link was swapped between chain 15
(``core_clk``) and chain 16 (``ahb_clk``), and chain 17 was reordered to end on the frame-store reset
synchronizer's first stage. The check exits 1::

    FAIL scan_data                    1 scan inputs open
    FAIL scan_chains                  chain 3 ends after 100 flops with 0 scan loads; chain 15 ends at scan_out[16]; chain 16 ends at scan_out[15]
    FAIL chain_clocks                 core_clk 14 of 16, ahb_clk 0 of 1, fs_clk 1 of 1
    FAIL chain_crossings              chain 15 on ahb_clk core_clk; chain 16 on ahb_clk core_clk
    FAIL chain_ends                   chain 17 ends on u_clkrst.u_fs_reset.stage1$_DFF_PN0_
    FAIL chain_cover                  10208 of 10748 scan flops on a chain, 0 on more than one
    check_floorplan: 6 checks failed

The balance check was not seen to fail, since none of these damages changes a complete chain's length.

Shift simulation
----------------

``make scan-shift`` (``tests/scan/``) simulates the placed netlist in Icarus Verilog with
``scan_en`` and ``test_mode`` high, every reset released and all three clocks on one 100 ns clock. The
cell models are written from the kit's Liberty by Yosys, so that every flop updates as a nonblocking
assignment and chains on gated and ungated branches cannot race. The Liberty gives the clock gate no
function, so its model is in ``tests/scan/sg13g2_slgcp_1.v``. The SRAMs are empty boxes, since no chain
passes through them. A pseudo-random pattern is shifted into every chain for the longest chain plus 256
clocks. A chain passes when every bit comes out exactly its length later, and the delays one shorter and
one longer both mismatch. The run takes under three minutes, most of it in simulation. Run by hand on the netlist after the clock
tree and hold repair of run 10, with its 1,823 hold buffers, it passes all 18 chains as well.

With chain 3 cut at its first flop (``run_scan_shift.sh ... break``, which ties that flop's scan input
low in a copy of the netlist), the run fails::

    scan_shift: chain 3 FAILED, 640 flops, 119 of 255 bits differ
    scan_shift: 17 chains passed, 1 failed
    SCAN SHIFT FAIL

That failing run was on the placement of an earlier netlist, whose core chains held 639 and 640 flops.
The unbroken run on the same placement passed all 18 chains.

Not checked
-----------

The simulation has no delays, so it shows the chain order and connections, not shift timing. Shift
timing at 10 MHz and hold on the chains are left to sign-off's ``shift`` mode. Capture is not simulated.
