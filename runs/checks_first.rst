Gating, four-state and region checks on run 15
==============================================

The project's own checks for clock gating, unknown outputs after reset and region utilization were
run for the first time on layout run 15, from copies of its routed netlist and database. Each is a
target of ``checks/structure.mk``, and its inputs default to the current layout::

    make gating STRUCTURE_NETLIST=build/checks/structure/run15/final.v
    make four-state STRUCTURE_NETLIST=build/checks/structure/run15/final.v
    make regions STRUCTURE_DB=build/checks/structure/run15/final.odb

.. list-table:: Results on run 15
   :header-rows: 1

   * - Check
     - Target
     - Measured
     - Result
     - Run time
   * - ``gating``
     - at least 92% of flip-flops behind a clock gate
     - 99.77% (10,942 of 10,967)
     - pass
     - 5 s
   * - ``four-state``, routed netlist
     - no control output unknown after reset
     - 0 unknown samples of 174,866
     - pass
     - 10 s
   * - ``four-state``, RTL
     - the same
     - 0 unknown samples of 174,866
     - pass
     - 3 s
   * - ``regions``
     - no region above 60%
     - highest 59.0% (slot beside the match list)
     - pass
     - 1 s

Clock gating
------------

``checks/gating.py`` reads the flat netlist and follows each flip-flop's clock pin back through
buffers and inverters. A flip-flop counts as gated when that path ends at the output of a
``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. Each gate's own clock is followed the same way to its clock
port, which names the domain. The netlist holds 27 gates, all ``sg13g2_slgcp_1``: nine unit gates,
four engine gates, the two relay stage gates and twelve register-bank gates that synthesis inferred
in ``u_vin``. The count agrees with the register report of synthesis, which also marks 10,942
registers as gated.

.. list-table:: Gated flip-flops by domain and unit
   :header-rows: 1

   * - Domain or unit
     - Flip-flops
     - Gated
     - Share
   * - ``core_clk``
     - 10,451
     - 10,438
     - 99.88%
   * - ``ahb_clk``
     - 224
     - 216
     - 96.43%
   * - ``fs_clk``
     - 292
     - 288
     - 98.63%
   * - ``u_match``
     - 5,737
     - 5,736
     - 99.98%
   * - ``u_lstore``
     - 1,440
     - 1,439
     - 99.93%
   * - ``u_est``
     - 1,377
     - 1,376
     - 99.93%
   * - ``u_cgen``
     - 1,087
     - 1,086
     - 99.91%
   * - ``u_rsmp``
     - 529
     - 528
     - 99.81%
   * - ``u_regs``
     - 409
     - 401
     - 98.04%
   * - ``u_fsbus``
     - 290
     - 288
     - 99.31%
   * - ``u_vin``
     - 90
     - 88
     - 97.78%
   * - ``u_clkrst``
     - 8
     - 0
     - 0%

Of the 25 ungated flip-flops, 16 are synchronizer stages and 8 feed a gate enable (the ``active``
flags, ``u_vin.activity`` and ``activity_delayed``, and ``u_fsbus.stage_valid``). The one other is
``u_fsbus.fs_out_valid``, which the relay clocks from the free ``fs_clk`` by design. The plan allows
only synchronizers and gate-enable flip-flops to be ungated, so this register is an exception that the
specification should state. 6,626 flip-flops sit behind one gate and 4,316 behind two.
``build/checks/structure/gating.rpt`` lists every ungated flip-flop.

Unknown outputs after reset
---------------------------

``tests/four_state/four_state_tb.v`` drives ``sgc_top`` in the simulator's four-state mode. Registers
start unknown, and the bench fails if no control output is unknown before the resets, which shows
that the run did not start from a known state. The resets are asserted together 3 ns in, with every
clock running, and released one by one (``fs_rst_n``, ``ahb_rst_n``, then ``core_rst_n``, each after a
falling edge of its clock). From the first edge after the assertion, the control outputs are sampled
on both edges of their own clock:

.. list-table:: Control outputs
   :header-rows: 1

   * - Output
     - Clock
     - Samples
     - Unknown
   * - ``vid_out_valid``, ``vid_out_sof``, ``vid_out_sol``
     - ``core_clk``
     - 59,385
     - 0
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``ahb_clk``
     - 32,994
     - 0
   * - ``fs_out_valid``
     - ``fs_clk``
     - 82,487
     - 0

These are the valid and frame flags of the two output buses and the AHB handshake, which decide what
a receiver does in a cycle. The data buses are only counted (no unknown output word was seen), and
``scan_out``, which matters in shift alone, is left out. After the resets come 400 idle AHB cycles,
half of them unselected and half with IDLE transfers, and no video. Then ``ID``, ``FRAME_SIZE``,
``STATUS`` and ``FRAME_COUNT`` are read, ``FRAME_SIZE`` is set to 192 × 48, and 100 lines of random
video (65 lines a frame, 288 clocks a line) run with a random frame-store word in about one
``fs_clk`` cycle of three. The netlist gave 66 output lines of 96 pairs and 13,255 relay words, and
``FRAME_COUNT`` read 2 at the end. The cells run from the kit's models without timing, the memories
from their functional views. The RTL run uses the same bench and gives the same counts.

Region utilization
------------------

``flow/check_floorplan.tcl`` can't judge the routed database. Run unchanged on ``final.odb`` it stops
at its TopMetal2 count, because the router's database interface gives no shape list for a routed
wire, and it never reaches the regions. Its region sum also takes every placed cell, and after
routing the fill cells cover every free site, so each region would read about 100%.
``checks/regions.tcl`` therefore keeps only the region part. It reads the same settings and builds
the same regions from the macro columns, and it leaves out cells of class CORE SPACER (fill and decap),
whose area it shows apart. The bar comes from ``region_utilization_max`` in ``flow/settings.tcl``
unless ``REGION_UTILIZATION_MAX`` is given. On run 15's placed database it reproduces the figures of
``make check-floorplan`` exactly.

.. list-table:: Region utilization of run 15, placed and routed
   :header-rows: 1

   * - Region
     - Free rows (mm²)
     - Placed
     - Routed
     - Fill after routing (mm²)
   * - West strip
     - 0.066
     - 5.6%
     - 8.6%
     - 0.060
   * - Channel A
     - 0.737
     - 48.3%
     - 51.6%
     - 0.360
   * - Channel B
     - 0.190
     - 51.7%
     - 54.7%
     - 0.096
   * - Channel D
     - 0.484
     - 41.3%
     - 41.7%
     - 0.282
   * - Channel C
     - 0.131
     - 48.1%
     - 49.2%
     - 0.076
   * - East strip
     - 0.064
     - 1.3%
     - 1.9%
     - 0.063
   * - North band
     - 1.096
     - 36.3%
     - 37.2%
     - 0.690
   * - Slot beside the match list
     - 0.423
     - 53.8%
     - 59.0%
     - 0.174

The clock trees, timing repair and antenna diodes add 5.2 points to the slot, which leaves it one
point under the bar. The specification sets the bar at placement, so the routed figure is a margin
to watch rather than a miss.

Failure cases
-------------

Each check was seen to fail on a damaged input. The gating check ran on two copies of the netlist. In
the first, the root buffer of the ``u_match`` unit tree takes a ``core_clk`` leaf net instead of the
unit gate's output. In the second, the ``u_est`` unit gate cell is replaced by a buffer from its
clock::

    make gating STRUCTURE_NETLIST=build/checks/structure/fail_once/gating_match_ungated.v ...
    u_match                         5737    3968   69.17%
    GATING FAIL 83.65% of flip-flops behind a clock gate (9174 of 10967), at least 92% required

    make gating STRUCTURE_NETLIST=build/checks/structure/fail_once/gating_est_bypassed.v ...
    u_est                           1377       0    0.00%
    GATING FAIL 87.23% of flip-flops behind a clock gate (9566 of 10967), at least 92% required

A missing netlist and one cut short both end in ``GATING FAIL the check could not run``.

``make four-state FOUR_STATE_MODE=break`` ties the reset pin of the ``ahb_hreadyout`` register to 1
in a copy of the netlist, and removes that register's reset from a copy of the RTL. Both runs fail
from the first AHB edge of the reset on. In the netlist the unknown ready, looped back as
``ahb_hready``, also reaches the video outputs::

    four_state: FAIL at 14000 ps: ahb_hreadyout x, ahb_hresp 0
    four_state: vid_out_valid, sof, sol (core_clk)    72125    51554
    four_state: ahb_hreadyout, ahb_hresp (ahb_clk)    40072    40072
    FOUR STATE FAIL 91634 failed checks

The RTL copy fails in the same way on ``ahb_hreadyout`` alone (40,079 failed checks). A missing
netlist gives ``FOUR STATE FAIL missing input``, and ``FOUR_STATE_TIMEOUT=2`` gives
``FOUR STATE FAIL time-out after 2 s``.

With the bar tightened to 55%, the region check fails on the slot::

    make regions STRUCTURE_DB=build/checks/structure/run15/final.odb REGION_UTILIZATION_MAX=0.55
    REGIONS FAIL over 55%: match_list_slot 59.0%

A missing database and a file that is not a database both fail as well.

What was not checked
--------------------

The four-state run covers one power-up reset of all three domains. It does not cover a reset of one
domain alone in mid-traffic, ``test_mode`` or ``scan_en``, AHB error responses or writes of ``CTRL``
and the parameters. The video is random, so the matcher finds no valid match (``STATUS`` reads
0x00200002, FIT_REJECTED) and the path of an accepted fit stays unexercised. The RTL run is optimistic
about unknown conditions in ``if`` and ``case`` statements, so the netlist run is the one that
counts. The gating check is structural. Whether the enables actually stop the clocks in idle and hold
is a matter for the power runs. The figures are those of run 15. The outline that follows it narrows
channels A and D and the edge strips, so every check must run again on the new layout.

Run 18
------

On the routed layout of run 18 (commit 6f90869) ``make gating`` gives 99.77% (10,942 of 10,967
flip-flops), ``make four-state`` passes on the routed netlist and the RTL with no unknown sample of a
control output, and ``make scan-shift-final`` flushes all 18 chains in the order that the clock tree
stage left. ``make regions`` now judges the placed database, where the floorplan's bar applies, and
reports the routed one beside it: at most 57.2% placed (channel C), and 60.7% (channel B) and 61.9%
(the slot) routed.
