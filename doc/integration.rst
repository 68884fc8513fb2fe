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

This guide covers release 6.0, revision 0x51 of the block (commit
cfa067f). Release 6.0 mends one fault of the register file at the core
reset and is a new layout at the outline that has been frozen since run 18,
with the same supply pins, obstructions and layers. The signal pins stay on
their edges and layers, but every full-layer layout places them again, so
take their positions from release 6.0's abstract. Each table names the layout
that it was measured on: run 34, the whole ``make signoff`` of the release
commit, is release 6.0's, runs 25 and 26 are release 2.0's, and run 22, the
whole ``make signoff`` of commit c2857d7, is release 1.2's. Release 1.2 added
spare cell groups inside the block and took the low byte of ``ID``, the
revision, from tie cells, so that a metal-only ECO can mend a fault and show
it to software. Neither changes what you see at the ports.

Revisions
=========

``ID[7:0]`` tells software which layout it runs on. *Ouarzazate-SGC
specification*, section *Revisions*, gives the numbering, and the interface
document gives ``CTRL.KEYSTONE_LOCK``.

.. list-table:: Revisions of the block
   :header-rows: 1
   :widths: 10 14 24 52

   * - Revision
     - Release
     - Masks
     - What changes for you
   * - 0x01
     - 1.2, c2857d7
     - full layer
     - Adds spare cells inside the block, and nothing at the ports.
   * - 0x02
     - 1.3, 3751244
     - Via1 to TopMetal1 of 0x01, no base layer
     - Adds ``CTRL.KEYSTONE_LOCK``. The abstract is that of 0x01, the
       timing models are new, and chains 11, 14 and 16 are one flop longer.
   * - 0x11
     - 2.0, 454e45f
     - full layer
     - Carries ``CTRL.KEYSTONE_LOCK`` as 0x02 does. The signal pins are
       placed again, and every view and chain length is new.
   * - 0x21
     - 3.0, 3c93e56
     - full layer
     - The register file's core side takes ``core_rst_n`` and ``ahb_rst_n``
       at the second rising edge of ``core_clk``, and a late match or a
       missed patch selection sets ``STATUS.SEARCH_OVERRUN``. Pin positions,
       views and chain lengths are new.
   * - 0x31
     - 4.0, e773cfd
     - full layer
     - Release 3.0's logic laid out again, so only the pin positions, views
       and chain lengths change.
   * - 0x41
     - 5.0, 847a98d
     - full layer
     - The relay takes ``fs_rst_n`` at the second rising edge of ``fs_clk``,
       and a write that the core has carried out as its reset asserts ends
       with OKAY. Pin positions, views and chain lengths are new.
   * - 0x51
     - 6.0, cfa067f
     - full layer
     - A write that needs the core, taken while the core is in reset and
       before its own request has been sent, ends with the two-cycle ERROR
       and has no effect, where 0x41 ended it with OKAY after a served write.
       Pin positions and views are new, and the chains keep the lengths of
       0x41 but link their flip-flops in a new order.

For your integration of release 6.0, coming from release 2.0:

- The die, the supply pins, the obstructions and the routing layers of the
  abstract are those of every release since run 18, and TopMetal2 stays
  free. Every signal pin keeps its edge, layer and shape, but all except the
  26 scan and unread AHB pins at the two ends of the north edge and
  ``fs_in_data[9]`` have moved along their edges (section *Outline and
  pins*).
- Every mask is new, since releases 3.0, 4.0, 5.0 and 6.0 are each a new
  full-layer layout.
- The committed abstract and timing models (``views/``) are written from
  the layout of run 34, and ``make views`` writes every view (section
  *Views*).
- The ``core_clk`` and ``ahb_clk`` chains have new lengths (section
  *Test*), and every full-layer layout links the flip-flops in a new order,
  so test patterns must be generated again from ``scan_chains_cts.txt`` of
  the release's build.
- ``ID`` reads 0x53474351. The register map is that of release 2.0, and
  ``CTRL.KEYSTONE_LOCK`` has the address, reset value and behaviour that it
  had in revisions 0x02 and 0x11. ``STATUS.SEARCH_OVERRUN`` is now also set
  when a band misses its patch selection or a match is written late
  (*Ouarzazate-SGC interface*, section *Video timing*).
- Apart from that bit, behaviour at the ports has changed only at the resets
  (section *Resets*). Each reset must now last at least two rising edges of
  every clock that it reaches, with those clocks running, because the
  register file's core side takes ``core_rst_n`` and ``ahb_rst_n`` at the
  second rising edge of ``core_clk`` and the relay takes ``fs_rst_n`` at the
  second rising edge of ``fs_clk``. ``fs_out_valid`` goes low at the third
  rising edge of ``fs_clk`` after ``fs_rst_n`` falls, and a word offered
  before the second still leaves two cycles later with its data. A write
  that the core side has carried out by the second rising edge of
  ``core_clk`` after ``core_rst_n`` falls ends with OKAY, and a write that
  ends with ERROR has no effect. A ``CTRL`` or ``FRAME_SIZE`` write reads
  back, and the reset then clears the parameters that a parameter write set.
- Revision 0x02 is rebuilt from its own commit: check out 3751244 and run
  ``make signoff``, which builds release 1.2 and the revision on its final
  database. ``make eco-views`` of that checkout writes the revision's
  hand-off views into ``build/eco/views/``. A full-layer release is
  rebuilt by checking out its commit and running ``make signoff``.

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
The table gives where each interface lies along its edge in release 6.0's
abstract. Positions are pin centres, counted from the south edge for the west
and east edges and from the west edge for the north edge. Within a group the
order of the bits was left to the pin placer, so take exact positions from
the LEF (``sgc_top.lef``). The groups lie on the same edges as in earlier
releases, but at other positions.

.. list-table:: Signal pins by edge, abstract of run 34 (``views/sgc_top.lef``)
   :header-rows: 1
   :widths: 10 46 10 34

   * - Edge
     - Ports
     - Pins
     - Position along the edge (µm)
   * - West
     - ``vid_in_pair``, ``vid_in_luma``
     - 60
     - 280.98 to 529.62
   * - West
     - ``vid_in_valid``
     - 1
     - 631.26
   * - West
     - ``vid_in_sol``
     - 1
     - 1,720.74
   * - West
     - 51 ``fs_in_data`` pins, with ``vid_in_sof`` (2,081.94) and
       ``core_clk`` (2,138.22) among them
     - 53
     - 1,969.38 to 2,139.90
   * - West
     - ``fs_in_data[4]``, ``fs_in_data[78]`` and ``fs_in_data[41]``
     - 3
     - 2,186.94, 2,223.06 and 2,249.94
   * - West
     - the other 90 ``fs_in_data`` pins, with ``core_rst_n`` (2,415.42),
       ``fs_rst_n`` (2,437.26), ``fs_clk`` (2,438.10) and ``fs_in_valid``
       (2,438.94) among them
     - 94
     - 2,368.38 to 2,522.94
   * - East
     - ``vid_out_pair[19:10]``
     - 10
     - 1,700.58 to 1,852.62
   * - East
     - ``vid_out_pair[39:20]`` and 51 ``fs_out_data`` pins, interleaved
     - 71
     - 1,934.94 to 2,156.70
   * - East
     - ``vid_out_pair[9:0]``, with ``fs_out_data[4]``, ``fs_out_data[78]``,
       ``fs_out_data[41]``, ``vid_out_sof`` (2,327.22) and ``vid_out_sol``
       (2,341.50) among them
     - 15
     - 2,180.22 to 2,341.50
   * - East
     - ``vid_out_valid`` (2,364.18) and the other 90 ``fs_out_data`` pins,
       with ``fs_out_valid`` (2,438.94) among them
     - 92
     - 2,364.18 to 2,522.94
   * - North
     - ``scan_in[2]`` to ``scan_in[9]``
     - 8
     - 41.76 to 48.48
   * - North
     - ``scan_en``
     - 1
     - 1,300.32
   * - North
     - ``ahb_hrdata``
     - 32
     - 1,622.88 to 1,716.00
   * - North
     - the other AHB ports that the block reads and drives, with
       ``scan_out[0]`` to ``scan_out[17]`` (1,917.60 to 1,937.76),
       ``ahb_clk`` (1,972.32), ``ahb_rst_n`` (1,973.28) and ``test_mode``
       (1,976.16) among them
     - 67
     - 1,814.88 to 1,976.16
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
of runs 22 and 25 and of release 6.0's abstract (run 34) are the same.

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

Full load is the testbench workload, and its power at the sign-off of run 22
is 41.64 mW (typical corner, macros included), which is 34.7 mA per rail at
1.2 V and 43.4 mA at 1.25 times. The drop scales with current, so the 1.25
times row is the measured drop times 1.25.

Clocks
======

The block has three clocks, asynchronous to each other, each on a port of its
own. Setup uncertainty is 3% of the period and hold uncertainty 50 ps, and the
constraints apply a 5% on-chip variation derate, early and late.

.. list-table:: Clocks (``constraints/func.sdc``, pin positions of run 34)
   :header-rows: 1
   :widths: 14 26 16 22 22

   * - Clock
     - Port
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``core_clk``
     - west edge, y = 2,138.22 µm
     - 11.111 ns (90 MHz)
     - 0.334 / 0.05 ns
     - video, matcher, estimator
   * - ``ahb_clk``
     - north edge, x = 1,972.32 µm
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - AHB side of the register file
   * - ``fs_clk``
     - west edge, y = 2,438.10 µm
     - 8 ns (125 MHz)
     - 0.24 / 0.05 ns
     - frame-store relay

Each tree was measured on the routed design of run 34 with its extracted
parasitics at one corner per timing session, because with several corners
loaded the arrivals mix. The insertion delay of a flip-flop is its clock
arrival from the port, taken midway between the early and the late arrival,
which removes the symmetric 5% derate. Skew is the spread of these delays
over the flip-flops of the tree. Clock gates are not counted as sinks.

.. list-table:: Clock trees of run 34 at the flip-flops (``flow/clock_report.tcl``, ``make views``)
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
     - 10,471
     - 2.544 ns
     - 3.569 ns
     - 2.807 ns
     - 1.025 ns
   * - ``core_clk``
     - fast
     - 10,471
     - 1.063 ns
     - 1.492 ns
     - 1.200 ns
     - 0.429 ns
   * - ``ahb_clk``
     - slow
     - 228
     - 0.849 ns
     - 0.873 ns
     - 0.870 ns
     - 0.024 ns
   * - ``ahb_clk``
     - fast
     - 228
     - 0.358 ns
     - 0.373 ns
     - 0.370 ns
     - 0.015 ns
   * - ``fs_clk``
     - slow
     - 292
     - 1.807 ns
     - 1.948 ns
     - 1.903 ns
     - 0.142 ns
   * - ``fs_clk``
     - fast
     - 292
     - 0.771 ns
     - 0.837 ns
     - 0.820 ns
     - 0.066 ns

With the derate applied, the earliest ``core_clk`` arrival is 2.416 ns and
the latest 3.747 ns at the slow corner (1.010 and 1.566 ns at the fast
corner). The latest ``core_clk`` flip-flops are the line store's capture
registers, which are late by design. The clock-tree stage puts three small
buffers ahead of the flip-flops of every gated tree that clocks line macros,
so that each line-store bank's clock arrives no later than its capture
flip-flops (*Ouarzazate-SGC specification*, section *SRAM read path*). The
SRAMs are left out of the table. The clock pins of the fifteen macros see
1.527 to 2.585 ns at the slow corner and 0.681 to 1.116 ns at the fast
corner. In run 22 the sign-off command's mean arrivals, from its own
extraction, differed from this script's by up to 0.17 ns.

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
clock after the port goes high. The core side of the register file sees
``core_rst_n`` and ``ahb_rst_n`` assert at the second rising edge of
``core_clk`` instead, and the frame-store relay sees ``fs_rst_n`` assert at
the second rising edge of ``fs_clk``. A reset must therefore last at least
two rising edges of every clock that it reaches, with those clocks running,
and every clock must run for its release to take effect. *Ouarzazate-SGC
interface*, section *Resets*, is the rule, and the table sums it up.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it lasts
     - After it ends
   * - ``core_rst_n``
     - Video input is ignored, the video outputs are low and the line store
       is dropped. Accesses that need the core end with the two-cycle ERROR
       and no effect once the AHB side has seen the reset for four
       ``ahb_clk`` cycles, and other accesses are served. A write that the
       core side has carried out by the second rising edge of ``core_clk``
       after the port falls ends with OKAY. A ``CTRL`` or ``FRAME_SIZE``
       write reads back. The reset then clears the parameters that a
       parameter write set.
     - The AHB side resends ``CTRL`` and ``FRAME_SIZE`` before any access
       that needs the core, so an access in the first cycle waits and never
       gets ERROR. The core keeps its control set, ``KEYSTONE_LOCK``
       included, and the parameters,
       ``STATUS``, ``FRAME_COUNT`` and ``FIT_*`` read zero. The block locks
       on the next ``vid_in_sof``, which may come in the first cycle.
   * - ``ahb_rst_n``
     - The AHB port takes no transfer (``ahb_hreadyout`` high,
       ``ahb_hresp`` low). The core keeps running with what it holds, and a
       ``vid_in_sof`` that it samples at the first or second rising edge of
       ``core_clk`` after the port falls is taken with the kept control set.
     - The register file sends its reset values to the core (``CTRL`` =
       0x203, ``FRAME_SIZE`` = 1920 × 1080, applied at the next frame
       events, with ``KEYSTONE_LOCK`` cleared), and every access waits until
       that resend has ended. The core's parameters stay.
   * - ``fs_rst_n``
     - From the second rising edge of ``fs_clk`` the relay takes no word,
       and ``fs_out_valid`` is low from the next. A word offered before that
       edge still leaves two cycles later with its data, and
       ``fs_out_data`` keeps the last word that left.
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

.. list-table:: Scan chains of run 34 (``scan_chains_cts.txt``)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 15
     - ``core_clk``
     - 654, and 655 in chains 2, 4, 6, 9, 11, 13 and 15
   * - 16
     - ``ahb_clk``
     - 228
   * - 17
     - ``fs_clk``
     - 292

The 18 chains hold all 10,991 functional flip-flops. The block's 92 spare
flip-flops stay off the chains, held in reset with their clock tied, until an
ECO uses one. A full load takes 655 shift cycles, 65.5 µs at 10 MHz.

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
rebuilds the final layout from the sources, through the route's ECO stage.
Each view is read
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
     - routed netlist, 224,225 instances with fill in run 34, 81 antenna
       diodes among them, and the spare cells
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
       clock; within 0.42% of flat timing on the 84 figures checked but
       one, the slow corner's hold at ``ahb_hsel`` (2.2 against 2.4 ps,
       0.2 ps apart), in run 34. The models' sessions take each input of a cell on
       its own, as flat timing does
     - the crossing bounds, the asynchronous reset inputs and the scan modes
   * - Power
     - idle and hold power as ratios of full load, with the net activity
       (SAIF) of the ``workload``, ``idle`` and ``hold`` runs
     - glitch power, and the macros' power in the ratios

On run 22 the ratios are 10.3% in idle and 39.7% in hold, of a full-load
standard-cell power of 35.9 mW at the typical corner (``make power``). The
timing models of run 34 write the reset ports as setup checks against the
clocks of their synchronizers (``ahb_rst_n`` against both ``ahb_clk`` and
``core_clk``), and ``scan_en``, ``test_mode`` and the eight unread AHB inputs
have no arc.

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
       against the clocks of their synchronizers, with no hold arc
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

The block is not signed off. This section gives the sign-off of release
2.0's layout. Release 6.0's is run 34, the whole ``make signoff`` of the
release commit from a clean checkout with ``--record``, and the run record
*Release 6.0, revision 0x51* gives it. Release 5.0's is run 31, the whole
``make signoff`` of commit 847a98d, and the run record *Release 5.0,
revision 0x41* gives it.

Run 25, release 2.0's layout with its whole ``make signoff`` without
``--record`` in a working build, ended ``SIGNOFF FAIL`` on the record check
alone, which compared the new layout with release 1.3's record (run 23), and
DRC open on its only failing rule, NW.b1; the 30 other checks that apply
pass, and every project check passes. Run 26, the whole ``make signoff`` of
the release commit 454e45f from a clean checkout with ``--record``, rebuilt
the same layout byte for byte and ended ``SIGNOFF OPEN`` with DRC open on
NW.b1 alone, and renewed the record. Its ``--release`` run ends ``SIGNOFF
FAIL`` on NW.b1 alone, because a release allows no pending row. The table
below is run 25's; run 26 differs only in the record check, which it wrote.

.. list-table:: Whole sign-off of run 25 (``make signoff`` without ``--record``)
   :header-rows: 1
   :widths: 16 14 12 58

   * - Check
     - Result
     - Items
     - Main figure
   * - lock
     - pass
     - 2 of 2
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
     - 42.05 mW on the workload, typical corner
   * - ir
     - pass
     - 2 of 2
     - 0.462% on VDD, 0.460% on VSS (at most 1.6%)
   * - drc
     - open (pending)
     - 3 of 4
     - 1,792 markers, all NW.b1 (pending, tool item)
   * - lvs
     - pass
     - 11 of 11
     - 222,385 instances, no fault; the kit's SRAMs as black boxes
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
     - setup +1.149 ns (func and capture, slow), hold +0.109 ns (fast); TNS 0 everywhere
   * - clocks
     - pass
     - 33 of 33
     - port skew 0.269 ns at ``core_clk`` (at most 0.5)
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
     - pass
     - 2 of 2
     - the lock input tied low and the resend without the lock both fail the bench
   * - record
     - fail
     - 13 of 16
     - against run 23: setup slack 1.1488 against 0.91351 ns, wire 7.0426e6 against 6.8158e6 µm, 11,995 against 11,997 excepted endpoints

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

Metal revisions of release 6.0
==============================

A fault found after release 6.0 can be mended with the spare cells and wires
alone, and such a revision needs new masks only for the metal and via layers
that it changes. It starts from release 6.0's final database, which
``make gds`` rebuilds from the release's commit, and it leaves the release's
sources, scripts and constraints as they are, so that they still rebuild that
database. The first metal revision reads 0x52 (*Ouarzazate-SGC
specification*, section *Revisions*).

Procedure
---------

1. Write the change to the RTL, model and testbench as patches that the
   build applies to copies, as revision 0x02 did (``eco/eco.mk`` of commit
   3751244). Set ``REVISION`` to the new value in the patched RTL, and make
   the new test case with the patched model.
2. Write the change as a Tcl script that uses the procedures of
   ``flow/metal_eco.tcl`` (below), and run it on the final layout::

       make metal-eco ECO_CHANGE=path/to/change.tcl [ECO_BUILD=build/eco]

   The script loads ``final.odb`` and ``scan_chains_cts.txt`` of
   ``build/flow``, runs the change, and writes the revised layout into
   ``ECO_BUILD`` (``build/eco`` unless you set it).
3. Read the log lines that begin with ``eco:`` and the connection log
   ``eco_connections.txt``. The router must leave no violation and no
   antenna violation, since a diode would be a new cell.
4. Compare the revised layout with the release's: ``make compare-cells`` and
   ``make compare-masks``, with the same ``ECO_CHANGE`` and ``ECO_BUILD``.
5. Run the project checks on the revised layout with its files, as the
   ``eco-`` targets of commit 3751244 did (``ROUTED``, ``POWER_NETLIST``,
   ``POWER_SPEF``, ``POWER_BENCH``, ``STRUCTURE_*``, ``FOUR_STATE_RTL`` and
   ``WELLS_*``). The scan flush must read the revision's chain list.
6. Sign off the revision with a configuration of its own (below). Write its
   views with ``make views``, with ``ROUTED`` set to the revised layout's
   folder and ``VIEWS`` and ``SIGNOFF_REPORT`` to the revision's own, as
   ``make eco-views`` of commit 3751244 did.

Change script
-------------

``flow/metal_eco.tcl`` sources the change after it has loaded the database
and found the 92 spare groups, and the change calls these procedures.

.. list-table:: Procedures for the change script
   :header-rows: 1
   :widths: 38 62

   * - Procedure
     - What it does
   * - ``take_spares point kinds role``
     - takes the kinds asked for (``flop``, ``mux2``, ``nand2``, ``nor2``,
       ``a21oi``, ``o21ai``, ``buf``, ``inv``, ``high``) from the free group
       nearest to the point, and logs the group, its region and the distance
   * - ``rewire inst pin net reason``
     - moves one pin to a net, clears ``dont_touch`` on the cell and on both
       nets, and writes the pin broken and the pin made, each with the
       reason, into ``eco_connections.txt``
   * - ``output_net inst pin name``
     - the net of an output pin, made when the pin has none
   * - ``load_flop spares role select data name``
     - a register from a group's flop and mux2, which loads the data on the
       select and holds otherwise
   * - ``join_flop spare sibling clock reset role buffer``
     - joins a spare flop to the gated clock, the reset and ``scan_en`` of a
       sibling flop, then stitches it. The clock is the group's tap on the
       sibling's tree first, else the tree's net with a free pin nearest to
       the flop where that pin lies within 200 µm, else the group's buffer
       as a new leaf on the nearest tree net with a free pin. The reset is a
       free pin of the sibling's reset tree (``reset`` = ``tree``), or, for a flop without a reset, a
       constant-high net with a free pin, the group's tie-high only where
       none lies within 100 µm
   * - ``stitch spare clock role``
     - puts a spare flop between a chain flop and its successor in the
       nearest of the shortest chains of the clock, one spare a chain
   * - ``expect_driver net master pin``
     - a net by name, checked against the cell and pin that must drive it,
       since a new synthesis may give a name to another net
   * - ``find_inst``, ``find_net``, ``only_load``, ``inst_centre``,
       ``chain_of``, ``constant_of``, ``free_tree_net``
     - lookups by name, load, place, chain, constant value and free pin

After the change the script writes the chain list ``scan_chains_cts.txt``
with the grown chains, destroys the wires of the rewired nets alone (the tie
nets of the used spares among them), and routes them again by incremental
global and detailed routing. It counts the router's violations and the
antenna violations, checks the placement and the power grid, and writes
``final.odb``, ``final.def`` and ``final.v``. It then extracts the
parasitics, reports setup and hold at the slow and fast corners and the
slew, capacitance and fanout violations, and writes the paths through the
used cells into ``eco_setup.rpt`` and ``eco_hold.rpt``. ``make metal-eco``
adds ``final.gds``.

Two hazards are worth knowing. A spare tie-high that takes its first load is
counted as an added cell by the sign-off's cell goals, so a flop without a
reset should take an existing constant-high net, which ``join_flop`` does
where one lies within 100 µm. Move revision bits only among the eight
revision tie cells for the same reason.

Comparisons
-----------

.. list-table:: Comparisons of the revised layout with the release's
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Fails when
   * - ``make compare-cells``
     - a cell of the two DEF files is added, removed, resized or moved, or
       changes its placement status or orientation
   * - ``make compare-masks``
     - a base layer of the two GDS files differs; it lists every layer that
       changes and writes the comparison into ``masks.txt`` of the revised
       layout's folder

``make metal-eco-trial``, one of the checks of ``make signoff``, shows on
every final layout that a revision can be made. It runs
``tests/metal_eco/trial.tcl`` into ``build/eco-trial``: revision 0x52 (bits 0
and 1 swap their loads), a spare flop on the AHB reset tree that keeps a 1
once the AHB-side lock has been set, and a spare flop clocked from the first
clock tap, which keeps a 1 in the same way once the nearest flop of that
tap's tree has been set. It fails
unless both comparisons pass, the router leaves no violation and a flop has
taken a clock tap.

.. list-table:: Trial revision on the final layout of run 25, release 2.0 (``make metal-eco-trial``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Result
   * - Spare cells that carry logic
     - 5 (two flops, two mux2 and one clock tap)
   * - Nets rewired
     - 22, 5 of them new
   * - Router violations
     - 0, and no antenna violation
   * - ``make compare-cells``
     - 222,385 cells, none added, removed, resized or moved
   * - ``make compare-masks``
     - 8 of 34 layers change (Metal2 to Metal5, Via1 to Via4), no base
       layer

Sign-off configuration
----------------------

The revision gets a second sign-off configuration beside ``signoff/sgc.toml``
with the same locked limits and common settings, its own design
description (the patched copies of the RTL and testbench), its files on the
revised layout and a ``[frozen]`` table against the release's final layout.
Its fault entries show that the bench sees the change through the function
itself, and its ``[[rebuilt]]`` entries hold the committed views to the
revised layout. For revision 0x52 it would begin as follows, with its
``[[fault]]`` and ``[[rebuilt]]`` entries after the goals::

    include = ["signoff/sgc.limits.toml", "signoff/sgc.common.toml"]
    design = "eco/design.json"

    [vars]
    views = "build/eco/views"

    [files]
    synth = "build/eco/synth/sgc_top.v"
    def = "build/eco/final.def"
    gds = "build/eco/final.gds"

    [frozen]
    start = "build/flow/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["TopVia2", "TopMetal2"]
    except = ["spare_*"]
    reason = "revision 0x52 changes only the metal and via layers of release 6.0 up to TopMetal1, and its spare flops and clock taps join the clock tree"

    [[goal]]
    figure = "cells_added"
    max = 0

    [[goal]]
    figure = "cells_removed"
    max = 0

The revision may change every metal and via layer up to TopMetal1, so the
table holds only TopMetal2 and its vias, which belong to the chip. The
spare flops and taps that the revision uses join the clock tree as new sinks
and leaves, so the tree is held for every cell and net outside the spare
pattern. ``synth`` is the synthesis of the patched RTL, against which the
equivalence check compares the revised netlist. The placement and
base-layer items of the table hold moves and resizes, and the goals report
the cells added and removed.
