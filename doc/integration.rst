==========================
Ouarzazate-SGC integration
==========================

Ouarzazate-SGC is delivered as one hard block, ``sgc_top``, in IHP SG13G2. It
is a rectangle of 3,852.225 × 2,568.15 µm that holds fifteen SRAM macros in
five columns and its logic in the channels between them, routed on Metal1 to
TopMetal1. You place it whole, drop the supply onto twenty TopMetal1 pin
shapes on its north and south edges, and route over it on TopMetal2 only.
What is seen at its ports is specified in *Ouarzazate-SGC interface*, and
this guide does not repeat it.

Every figure in this guide comes from the layout of release 1.2, run 22,
the whole ``make signoff`` of commit c2857d7 from a clean checkout, and from
``make views`` of that build, unless a table names another source. Release
1.3, revision 0x02, changes only metal and vias of that layout, and the
section *Metal-only revision 0x02* gives what it changes for you. The
outline, the pins and the supply straps have been frozen since run 18, and
run 22's abstract has the same pin shapes as release 1.0's. Release 1.2
adds spare cell groups inside the block and takes the low byte of ``ID``,
the revision, from tie cells, so that a metal-only ECO can mend a fault and
show it to software; neither changes what you see at the ports.

Metal-only revision 0x02
========================

Release 1.3 is revision 0x02 of the block, made from release 1.2's layout
by a metal-only ECO (run 23, commit 3751244). It adds ``CTRL.KEYSTONE_LOCK``
(the interface document, section *Register map*) and reads 0x53474302 from
``ID``. No cell is added, removed, moved or resized, and every base layer is
unchanged, so the revision needs new masks only for the layers below.

.. list-table:: Masks of revision 0x02 against release 1.2 (``make eco-masks``, run 23)
   :header-rows: 1
   :widths: 30 30 40

   * - Changed
     - Unchanged
     - Note
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,
       TopMetal1
     - every base layer (Activ, GatPoly, Cont, the wells and implants and
       the rest), Metal1, TopVia2, TopMetal2, and the pin and text
       datatypes of every metal
     - TopVia1 and TopMetal1 change for one rewired net of about 800 µm,
       4 cuts and 470 µm² of TopMetal1; Metal1 is unchanged, since every
       new via lands on a Metal1 shape of its cell

For your integration:

- The abstract (LEF) is the same file as release 1.2's, so the outline,
  pins, obstructions and supply shapes do not change.
- The timing models are written again from the revision's layout, with
  the same pins and arcs, and checked against its flat timing as release
  1.2's were (84 of 84 figures within 0.64%, ``make eco-views`` of run 23).
- The netlist has the same 220,501 instances. Seventeen spare cells now
  carry logic, 56 nets were routed again, and the parasitics of those nets
  change.
- Scan chains 11 and 14 (``core_clk``) hold 654 flops and chain 16
  (``ahb_clk``) 225, one more each, so test patterns must be generated
  again. The chain list is ``scan_chains_cts.txt`` beside the revision's
  layout.
- Software that writes 0 to ``CTRL[2]``, as every write to revision 0x01
  had to, sees no change. Software can tell the revisions apart by
  ``ID[7:0]``.
- ``make eco-layout`` rebuilds the revision from release 1.2's final
  database, and ``make eco-views`` writes its hand-off views into
  ``build/eco/views/``.

Outline and pins
================

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 3,852.225 × 2,568.15 µm (9,893,092 µm²), origin at the south-west
       corner
   * - Macro columns, west to east (x in µm)
     - 23.36 to 650.06, 937.06 to 1,563.76, 1,688.76 to 2,315.46,
       2,475.46 to 3,102.16 and 3,202.16 to 3,828.86
   * - Logic channels between the columns
     - A (650.06 to 937.06), B (1,563.76 to 1,688.76), D (2,315.46 to
       2,475.46) and C (3,102.16 to 3,202.16), with a north band of 203 µm
       above the columns
   * - Signal layers
     - Metal2 to TopMetal1
   * - Supply layer
     - TopMetal1
   * - TopMetal2
     - nothing drawn, free for the chip over the whole block

The LEF abstract blocks Metal1 to TopMetal1 over the whole die, so your
router can cross the block on TopMetal2 alone, for signals and supply alike.
Nothing of the block, its grid included, is drawn on TopMetal2. Keep your own
cells and lower-layer wires outside the outline.

Signal pins stand on the west, east and north edges. The south edge carries
only supply pins. Pins on the west and east edges are Metal3 shapes of
0.72 × 0.2 µm, and those on the north edge Metal2 shapes of 0.2 × 0.72 µm.
The table gives where each interface lies along its edge. Positions are pin
centres, counted from the south edge for the west and east edges and from the
west edge for the north edge. Within a group the order of the bits was left
to the pin placer, so take exact positions from the LEF (``sgc_top.lef``).

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Ports
     - Pins
     - Position along the edge (µm)
   * - West
     - ``vid_in_pair``, ``vid_in_luma``
     - 60
     - 343.98 to 725.34
   * - West
     - ``vid_in_valid``
     - 1
     - 1,124.34
   * - West
     - ``fs_in_data``, with ``vid_in_sol`` (1,849.26) and ``vid_in_sof``
       (1,992.06) among them
     - 146
     - 1,651.86 to 2,111.34
   * - West
     - ``fs_in_valid``, ``core_clk``, ``fs_clk``, ``fs_rst_n``,
       ``core_rst_n``
     - 5
     - 2,118.90, 2,140.74, 2,265.90, 2,484.30 and 2,492.70
   * - East
     - ``fs_out_data``, ``fs_out_valid`` (2,121.42), and the eleven lowest
       ``vid_out_pair`` pins among them
     - 156
     - 1,651.86 to 2,121.42
   * - East
     - the other ``vid_out_pair`` pins, with ``vid_out_sol`` (2,380.98),
       ``vid_out_valid`` (2,381.82) and ``vid_out_sof`` (2,384.34)
     - 32
     - 2,131.50 to 2,435.58
   * - North
     - ``scan_in[2]`` to ``scan_in[9]``
     - 8
     - 41.76 to 48.48
   * - North
     - ``scan_en``
     - 1
     - 1,265.76
   * - North
     - AHB ports that the block reads and drives, with ``test_mode``
       (1,629.60), ``ahb_rst_n`` (1,641.12) and ``ahb_clk`` (1,854.24)
       among them
     - 81
     - 1,540.32 to 1,918.56
   * - North
     - ``scan_out[0]`` to ``scan_out[17]``
     - 18
     - 1,929.12 to 1,945.44
   * - North
     - ``scan_in[0]``, ``scan_in[1]``, ``scan_in[10]`` to ``scan_in[17]``
     - 10
     - 3,795.36 to 3,804.00
   * - North
     - unread inputs ``ahb_hwdata[31:27]``, ``ahb_htrans[0]``,
       ``ahb_haddr[1:0]``
     - 8
     - 3,804.96 to 3,811.68

The eight unread AHB inputs have no load inside the block, because the
registers are word-aligned and have no bit above 26. They sit at the
north-east corner, and you may tie them or leave them on the bus.

Supply
======

Supply pins
-----------

The block takes VDD and VSS through five wide TopMetal1 straps per rail.
Each strap is 10 µm wide and runs from the south edge to the north edge, and
its two end segments, 10 µm long, are the rail's pins. That makes five pin
shapes per rail on each of the north and south edges, twenty in all. A VDD
strap and its VSS partner are 38.45 µm apart, centre to centre, and each pair
lies over one logic channel or over the middle of the first macro column.
The positions below were read from the DEF of run 18 by script, and those
of run 22 are the same.

.. list-table:: Supply pins, x in µm from the west edge
   :header-rows: 1
   :widths: 28 36 36

   * - Over
     - VDD
     - VSS
   * - Column 1 (strip banks and match list)
     - 292.835 to 302.835
     - 331.285 to 341.285
   * - Channel A
     - 754.235 to 764.235
     - 792.685 to 802.685
   * - Channel B
     - 1,600.135 to 1,610.135
     - 1,638.585 to 1,648.585
   * - Channel D
     - 2,369.135 to 2,379.135
     - 2,407.585 to 2,417.585
   * - Channel C
     - 3,138.135 to 3,148.135
     - 3,176.585 to 3,186.585

Every strap has a pin at y = 0 to 10 µm (south) and at y = 2,558.15 to
2,568.15 µm (north). Your TopMetal2 straps must drop onto each of the twenty
shapes, with the TopVia2 cuts inside the 10 × 10 µm pin. At the kit's via
rules (0.9 µm cut, 1.06 µm spacing, 0.5 µm enclosure) an array of 5 × 5 cuts
fits. Because the VDD and VSS pins of a pair lie side by side at the same
edge, one east-west TopMetal2 strap along an edge can serve only one of the
nets. Bring each net down over its own pins.

The block's sign-off holds all ten shapes of a rail at one ideal voltage. A
pin that you leave unconnected moves its current onto the others, and the
block's own drop below no longer holds.

IR budget
---------

The limit is a static drop of 2% per rail at 1.25 times full-load power, from
your supply to the deepest cell of the block. The block's own share is
measured from its pins. The chip's drop from its supply to those pins adds to
it, so the two together must stay within 2%.

.. list-table:: Static IR drop, whole sign-off of run 22
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - VDD
     - VSS
   * - Block drop from its pins at full load (sign-off)
     - 0.538% (6.45 mV)
     - 0.537% (6.44 mV)
   * - Block drop at 1.25 times full load
     - 0.672% (8.06 mV)
     - 0.671% (8.05 mV)
   * - Left for the chip's drop to the pins at 1.25 times full load
     - 1.328% (15.9 mV)
     - 1.329% (15.9 mV)

Full load is the testbench workload, and its power at sign-off is 41.64 mW
(typical corner, macros included), which is 34.7 mA per rail at 1.2 V and
43.4 mA at 1.25 times. The drop scales with current, so the 1.25 times row is
the measured drop times 1.25.

Clocks
======

The block has three clocks, asynchronous to each other, each on a port of its
own. Setup uncertainty is 3% of the period and hold uncertainty 50 ps, and the
constraints apply a 5% on-chip variation derate, early and late.

.. list-table:: Clocks (``constraints/func.sdc``)
   :header-rows: 1
   :widths: 14 26 16 22 22

   * - Clock
     - Port
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``core_clk``
     - west edge, y = 2,140.74 µm
     - 11.111 ns (90 MHz)
     - 0.334 / 0.05 ns
     - video, matcher, estimator
   * - ``ahb_clk``
     - north edge, x = 1,854.24 µm
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - AHB side of the register file
   * - ``fs_clk``
     - west edge, y = 2,265.90 µm
     - 8 ns (125 MHz)
     - 0.24 / 0.05 ns
     - frame-store relay

Each tree was measured on the routed design of run 22 with its extracted
parasitics at one corner per timing session, because with several corners
loaded the arrivals mix. The insertion delay of a flip-flop is its clock
arrival from the port, taken midway between the early and the late arrival,
which removes the symmetric 5% derate. Skew is the spread of these delays
over the flip-flops of the tree. Clock gates are not counted as sinks.

.. list-table:: Clock trees of run 22 at the flip-flops (``flow/clock_report.tcl``, ``make views``)
   :header-rows: 1
   :widths: 14 10 12 16 16 16 16

   * - Clock
     - Corner
     - Flip-flops
     - Insertion delay, min
     - Insertion delay, max
     - Mean
     - Skew
   * - ``core_clk``
     - slow
     - 10,451
     - 2.539 ns
     - 2.765 ns
     - 2.657 ns
     - 0.225 ns
   * - ``core_clk``
     - fast
     - 10,451
     - 1.046 ns
     - 1.182 ns
     - 1.110 ns
     - 0.136 ns
   * - ``ahb_clk``
     - slow
     - 224
     - 0.817 ns
     - 0.835 ns
     - 0.832 ns
     - 0.018 ns
   * - ``ahb_clk``
     - fast
     - 224
     - 0.345 ns
     - 0.361 ns
     - 0.358 ns
     - 0.017 ns
   * - ``fs_clk``
     - slow
     - 292
     - 1.794 ns
     - 1.881 ns
     - 1.876 ns
     - 0.087 ns
   * - ``fs_clk``
     - fast
     - 292
     - 0.809 ns
     - 0.838 ns
     - 0.833 ns
     - 0.029 ns

With the derate applied, the earliest ``core_clk`` arrival is 2.412 ns and
the latest 2.903 ns at the slow corner (0.994 and 1.241 ns at the fast
corner). The SRAMs are left out of the table. The twelve line-store banks
hang on early branches so that each clock arrives no later than its capture
flip-flops (*Ouarzazate-SGC specification*, section *SRAM read path*), and
the clock pins of the fifteen macros see 1.718 to 2.503 ns at the slow corner
and 0.701 to 1.070 ns at the fast corner. The sign-off command's mean
arrivals, from its own extraction, differ from the means above by up to
0.17 ns (2.486, 0.831 and 1.845 ns at the slow corner). Release 1.0 (run 19)
had 3.955 to 4.514 ns and 0.559 ns of skew on ``core_clk`` at the slow
corner, and release 1.1 (run 21) 2.744 to 3.159 ns and 0.415 ns (run record
*Power and area recovery (run 20)*).

To measure again, run the script once a corner, with ``FLOW_HOME`` set as
the Makefile sets it::

    CLOCK_CORNER=slow CLOCK_DEF=build/flow/final.def \
        CLOCK_SPEF=build/flow/final_slow.spef CLOCK_SDC=constraints/func.sdc \
        CLOCK_OUT=clocks_slow.txt openroad -exit -no_init -threads 2 flow/clock_report.tcl

Resets
======

Each domain has its own active-low reset (``core_rst_n``, ``ahb_rst_n``,
``fs_rst_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer, and it ends at the second rising edge of its own
clock after the port goes high. Its clock must therefore run for the release
to take effect. *Ouarzazate-SGC interface*, section *Resets*, is the rule, and
the table sums it up.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it lasts
     - After it ends
   * - ``core_rst_n``
     - Video input is ignored, the video outputs are low and the line store
       is dropped. Accesses that need the core end with the two-cycle ERROR
       once the AHB side has seen the reset for four ``ahb_clk`` cycles, and
       other accesses are served.
     - The AHB side resends ``CTRL`` and ``FRAME_SIZE`` before any access
       that needs the core, so an access in the first cycle waits and never
       gets ERROR. The core keeps its control set, and the parameters,
       ``STATUS``, ``FRAME_COUNT`` and ``FIT_*`` read zero. The block locks
       on the next ``vid_in_sof``, which may come in the first cycle.
   * - ``ahb_rst_n``
     - The AHB port takes no transfer (``ahb_hreadyout`` high,
       ``ahb_hresp`` low). The core keeps running with what it holds.
     - The register file sends its reset values to the core (``CTRL`` =
       0x203, ``FRAME_SIZE`` = 1920 × 1080, applied at the next frame
       events), and every access waits until that resend has ended. The
       core's parameters stay.
   * - ``fs_rst_n``
     - The relay takes no word and ``fs_out_valid`` is low.
     - A word presented in the first cycle leaves two cycles later.

The three resets are independent, and the interface document sets no order
for their release. At power-up, with all three asserted, the block takes no
video until the first control resend has reached the core, and it then locks
on the next ``vid_in_sof``. That resend follows the end of the AHB reset and
reaches the core once the core reset has ended too, so video is taken only
after both have been released with their clocks running. After a core reset
alone the AHB side still holds the parameters last written while the core's
are zero, so software must write all four ``PARAM_*`` registers to set a
known geometry.

Test
====

Every flip-flop is a scan flip-flop, on 18 chains that the tester shifts at
10 MHz. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain
crosses a clock. ``scan_en`` selects the scan inputs and makes every clock
gate transparent. ``test_mode`` takes each reset straight from its port past
the synchronizer.

.. list-table:: Scan chains of run 22 (``scan_chains_cts.txt``)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 15
     - ``core_clk``
     - 653, and 654 in chains 5, 10 and 15
   * - 16
     - ``ahb_clk``
     - 224
   * - 17
     - ``fs_clk``
     - 292

The 18 chains hold all 10,967 functional flip-flops. The block's 92 spare
flip-flops stay off the chains, held in reset with their clock tied, until an
ECO uses one. A full load takes 654 shift cycles, 65.4 µs at 10 MHz.

.. list-table:: Held values in each mode
   :header-rows: 1
   :widths: 14 12 14 30 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
     - Clocks
   * - ``func``
     - 0
     - 0
     - from the system, through the synchronizers
     - 11.111, 20 and 8 ns
   * - ``shift``
     - 1
     - 1
     - all three held high
     - all three at 100 ns
   * - ``capture``
     - 0
     - 1
     - straight from the ports, moved only while the clocks stand
     - 11.111, 20 and 8 ns

Hold the functional inputs while the chains shift. The functional outputs
are not strobed in ``shift``.

SRAMs
=====

The block holds fifteen of the kit's single-port SRAMs, each behind a wrapper
(``rtl/sgc_sram_2048x64.v``, ``rtl/sgc_sram_64x64.v``).

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 30 36 34

   * - Instances
     - Macro
     - Content
   * - ``u_lstore.g_bank[0..11]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 38 lines of right-eye video
   * - ``u_match.u_strip[0..1]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - left-eye luma strip, right-eye band rows, averaging line buffer
   * - ``u_est.u_mlist``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - match list

.. list-table:: Macro pins tied in the wrappers
   :header-rows: 1
   :widths: 40 60

   * - Pin
     - Tie
   * - ``A_DLY``
     - 1
   * - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all bits 0
   * - ``A_REN``
     - the inverse of ``A_WEN``, so every enabled clock that does not write
       reads

The BIST port of every macro is tied inactive, so no port of the block
reaches it. The macros are not on the scan chains. The GDS holds the kit's
own layouts of both macros and of the standard cells, merged over the
routed layout, with ``sgc_top`` as its only top cell.

Views
=====

``make views`` writes the hand-off views into ``build/views/`` from the
routed layout in ``build/flow/``. To build them from a copy of an earlier run,
give its folder as ``ROUTED``, and its netlist and parasitics as
``POWER_NETLIST`` and ``POWER_SPEF`` for the power ratios. ``make gds``
rebuilds the layout of release 1.1 exactly, through the ECO stage, which
finds nothing to repair on it. Each view is read
back by OpenROAD beside the routed netlist once it is written, and its pins
must match the netlist's 526 ports.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Content
     - Left out
   * - GDS
     - routed layout with the kit's cell and SRAM layouts merged
     - metal fill: alone, the block fails the kit's eleven minimum-density
       rules of Activ and Metal1 to TopMetal2 (run 22, the kit's density
       script), so your fill step must cover it
   * - LEF
     - abstract, 526 signal pins, the twenty supply shapes, obstructions on
       Metal1 to TopMetal1 over the die, antenna areas
     - TopMetal2, which stays free
   * - Netlist
     - routed netlist, 220,501 instances with fill, 45 antenna diodes and
       the spare cells
     - supply connections
   * - SDC
     - one standalone file for each mode (``sgc_top_func.sdc``,
       ``sgc_top_capture.sdc``, ``sgc_top_shift.sdc``) with plain numbers
       for each corner, chosen by the Tcl variable ``sgc_corner``, and
       ``sgc_top_model.sdc``, the functional file without the board's
       driving cell, from which the models are written
     - nothing that sign-off reads: read back on the hand-off netlist and
       parasitics of run 22, each file gives sign-off's setup slack within
       0.5 ps and its hold slack within 0.1 ps, in every mode and at every
       corner (``checks/readback.txt``)
   * - SPEF
     - routed extraction at the slow, typical and fast corners, made as
       sign-off makes it, with the capacitance scaled by 1.12, 1 and 0.88
     - coupling to your wires on TopMetal2 over the block, and the supply
       nets
   * - Liberty
     - timing model at the slow, typical and fast corners, one session a
       corner, from ``sgc_top_model.sdc``, with the insertion delay of each
       clock; within 0.2% of flat timing on the 84 figures checked but
       one, the fast corner's hold at ``ahb_hsel`` (5.8 against 5.7 ps,
       1.3%), in run 22. The models' sessions take each input of a cell on
       its own, as flat timing does; release 1.1's models read the hold of
       ``ahb_hsel`` 14 to 32 ps pessimistic for lack of that
     - the crossing bounds, the asynchronous reset inputs and the scan modes
   * - Power
     - idle and hold power as ratios of full load, with the net activity
       (SAIF) of the ``workload``, ``idle`` and ``hold`` runs
     - glitch power, and the macros' power in the ratios

On run 22 the ratios are 10.3% in idle and 39.7% in hold, of a full-load
standard-cell power of 35.9 mW at the typical corner (``make power``). The
timing models write the reset ports as setup checks against their clocks,
and ``scan_en``, ``test_mode`` and the eight unread AHB inputs have no arc.

Constraints the chip must carry
-------------------------------

Each model holds one timing view of the functional mode. Your timing must
carry the following for what it leaves out (run record *Hand-off views of
run 18*, section *What the models leave out*).

.. list-table:: What the timing models leave out
   :header-rows: 1
   :widths: 45 55

   * - Left out
     - Constraint that you carry
   * - the crossings between ``ahb_clk`` and ``core_clk`` inside the block,
       bounded to 10 ns without clock latency and without hold
     - none on the ports, since every crossing lies inside the block and is
       checked at its sign-off; keep the three clocks asynchronous to each
       other
   * - the asynchronous reset inputs, which the models write as setup arcs
       against their synchronizer's clock, with no hold arc
     - ``set_false_path -hold`` to the three reset pins, and a
       ``set_max_delay -ignore_clock_latency`` on your reset wires within
       what the block leaves of the 5 ns bound in ``constraints/func.sdc``.
       ``sgc_top_resets.txt`` gives it for each port at the slow corner. On
       run 22 the block leaves 3.079 ns for ``core_rst_n`` (1.707 ns from
       the board's driving cell to the synchronizer and 0.214 ns recovery),
       2.709 ns for ``fs_rst_n`` and 4.359 ns for ``ahb_rst_n``
   * - scan shift and capture; ``scan_en`` and ``test_mode`` have no arc,
       and the scan ports carry only the 2 ns functional budgets
     - ``scan_en`` and ``test_mode`` held low in the functional mode; time
       shift and capture flat, with the hand-off netlist, parasitics and
       ``sgc_top_shift.sdc`` or ``sgc_top_capture.sdc``
   * - the board's driving cell
     - your own drivers on the block's inputs, clock ports included
   * - the derate on the block's output delays
     - your 5% early and late cell derate on the block's instance

Sign-off status
===============

The block is not signed off. Run 22, the whole ``make signoff`` of commit
c2857d7 from a clean checkout with ``--record``, ended ``SIGNOFF OPEN``: 29
checks pass and DRC is open on its only failing rule, NW.b1. Run 23 of
commit 3751244 gave release 1.2 the same verdict, and revision 0x02's own
configuration ``SIGNOFF OPEN`` with 31 checks passed and DRC open on the
same rule alone (the run record *Release 1.3*). The table below is run 22's. The record
check had nothing to compare, since that run wrote the record. The
``--release`` run of the same build ends ``SIGNOFF FAIL`` on that rule alone,
because a release allows no pending row.

.. list-table:: Whole sign-off of run 22 (``make signoff``, commit c2857d7)
   :header-rows: 1
   :widths: 16 14 12 58

   * - Check
     - Result
     - Items
     - Main figure
   * - lock
     - pass
     - 3 of 3
     -
   * - design
     - pass
     - 14 of 14
     -
   * - bench
     - pass
     - 17 of 17
     - twelve runs, pair rate 100%
   * - coverage
     - pass
     - 3 of 3
     - lines 97.5%, branches 96.1%
   * - mutants
     - pass
     - 2 of 2
     - 27 of 30 (90%), control 20 of 20
   * - gatesim
     - pass
     - 24 of 24
     -
   * - size
     - pass
     - 2 of 2
     -
   * - equiv
     - pass
     - 6 of 6
     -
   * - rtl
     - pass
     - 7 of 7
     -
   * - structure
     - pass
     - 7 of 7
     -
   * - crossings
     - pass
     - 10 of 10
     -
   * - frozen
     - not applicable
     -
     -
   * - placement
     - pass
     - 3 of 3
     -
   * - macros
     - pass
     - 11 of 11
     -
   * - grid
     - pass
     - 7 of 7
     -
   * - routing
     - pass
     - 6 of 6
     - 0 violations, opens and shorts
   * - antenna
     - pass
     - 1 of 1
     -
   * - power
     - pass
     - 5 of 5
     - 41.64 mW on the workload, typical corner
   * - ir
     - pass
     - 2 of 2
     - 0.538% on VDD, 0.537% on VSS (at most 1.6%)
   * - drc
     - open (pending)
     - 3 of 4
     - 1,792 markers, all NW.b1 (pending, tool item)
   * - lvs
     - pass
     - 11 of 11
     - 220,501 instances, no fault; the kit's SRAMs as black boxes
   * - corners
     - pass
     - 15 of 15
     -
   * - parasitics
     - pass
     - 3 of 3
     -
   * - slack
     - pass
     - 54 of 54
     - setup +0.914 ns (func and capture, slow), hold +0.097 ns (fast); TNS 0 everywhere
   * - clocks
     - pass
     - 33 of 33
     - port skew 0.114 ns at ``core_clk`` (at most 0.5), clock slew 56.6 ps
   * - electrical
     - pass
     - 28 of 28
     -
   * - sdc
     - pass
     - 31 of 31
     -
   * - constrained
     - pass
     - 26 of 26
     -
   * - exceptions
     - pass
     - 3 of 3
     -
   * - rebuilt
     - pass
     - 4 of 4
     - committed abstract and models equal the rebuilt ones
   * - levels
     - not applicable
     -
     -
   * - goals
     - pass
     - 3 of 3
     - die area 9,893,092 µm², pair rate 100%
   * - faults
     - not applicable
     -
     -
   * - record
     - not applicable
     -
     - 14 figures written to ``runs/signoff.csv`` by ``--record``

The NW.b1 markers all lie within 1.8 µm of an SRAM. The sign-off deck reads
each of the kit's SRAMs as a black box that keeps its NWell but not the taps
that tie it, so each well reads as a net of its own. Naming the kit's SRAM
layouts as the macros' layouts does not change this, since the deck still
takes the kit's cells as black boxes. The row stands in ``signoff/pending``
as a tool item, and ``make wells`` stands in for the rule: on the routed GDS
with the SRAMs' own layouts the kit's NWell rules give 0 markers, each SRAM
alone gives 0, and every sign-off marker lies within 1.8 µm of an SRAM
footprint (``make wells`` of run 22). The kit's extra DRC rules, which a
release of this size leaves out, ran on run 22's GDS and gave no marker
beyond NW.b1. The kit's density rules, which sign-off does not check, fail on
the block alone, since it carries no fill (see *Views*).
