============================
Ouarzazate-SGC specification
============================

Design
======

Ouarzazate-SGC is the stereo geometry corrector of the broadcast 3D image
processor. It aligns the right eye of a live 1080p60, 4:2:2, 10-bit camera pair
to the left eye, so that a point of the scene lies on the same line in both
eyes. You feed it the right eye as pixel pairs and the left eye as luma pairs,
one of each per clock, and it returns the right eye resampled through a
projective transform made of vertical offset, roll, zoom and keystone.

The transform is measured from the video itself. In every frame a matcher
picks up to 8 × ``N_ENGINES`` textured patches (32 in the shipped block, at
most 64) in the right-eye luma and searches each of them
by sum of absolute differences (SAD) in a half-resolution strip of the
left-eye luma. During vertical blanking a robust estimator fits the four
parameters to the measured vertical disparities by iteratively reweighted least
squares (IRLS) and smooths the result over time. Where the raster cannot
measure the keystone, as on the 192 × 48 test raster, the estimator holds it
and reports that in ``STATUS.KEYSTONE_HELD``. Parameters measured in frame N
apply from the first line of frame N + 1. The loop is first order, so with
an exact measurement it follows a lens zoom with a lag and never overshoots.
What it follows is the measurement, and section *Loop response* gives what the
workload shows on the test raster.

The block is one flat level, ``sgc`` (top module ``sgc_top``), in IHP SG13G2.
The core runs at 90 MHz and takes one pixel pair per clock. Software controls
the block through a 32-bit AHB-Lite slave on the 50 MHz fabric clock, and a
144-bit frame-store bus passes through it on its own 125 MHz clock. The ports,
the registers and all behaviour seen at them are specified in the document
*Ouarzazate-SGC interface*. This document says how the block is built.

The RTL is frozen at four SAD engines, and the outline with it (section
*Outline*). After the freeze an RTL change needs a reason from a report, a
review or a failing test, and the commit that makes it names that reason.

Data flow and units
===================

The right-eye video is written into a line store of 38 lines in twelve SRAM
banks. The coordinate generator maps every output pixel to a source position
with the current parameters, and the resampler reads the neighbourhood of each
output pair from the line store in one cycle and interpolates it bilinearly.
Output line *y* is made while input line *y* + 17 is written, which sets the
latency of 17 lines.

Beside this path, the video input reduces the luma of both eyes to half
resolution. The matcher keeps a rolling strip of left-eye rows in two SRAM
banks, chooses patches in the right eye and searches them with ``N_ENGINES``
SAD engines. Every match is written to the match list, a 64-word SRAM. When
the searches of the last band have finished, the estimator fits the residual
and writes the smoothed parameters into the next-frame bank, which the
coordinate generator takes at its frame start. The search of the next frame is
centred on the rows that these parameters predict, so the matcher measures
only the residual disparity and the loop is closed.

.. list-table:: Units, with cells of the plan at eight engines and of synthesis at four
   :header-rows: 1
   :widths: 16 10 8 44 11 11

   * - Unit
     - Instance
     - Clock
     - Function
     - Plan, 8 engines
     - Synthesis, 4 engines
   * - Video input
     - ``u_vin``
     - core
     - input registers, raster tracking, half-resolution luma of both eyes,
       frame and line events
     - 1,000
     - 238
   * - Line store
     - ``u_lstore``
     - core
     - write packer and write buffer, 12 bank wrappers, address and capture
       registers, bank scheduler
     - 3,000
     - 6,866
   * - Coordinate generator
     - ``u_cgen``
     - core
     - projective map of each output pixel to a source position and bank
       addresses
     - 3,000
     - 13,062
   * - Resampler
     - ``u_rsmp``
     - core
     - bank select, pixel alignment, bilinear luma and chroma, output timing
     - 5,000
     - 9,417
   * - Matcher
     - ``u_match``
     - core
     - strip writer, patch selector, ``N_ENGINES`` SAD engines, strip feed
       arbiter, match-list writer
     - 14,000
     - 30,877
   * - Estimator
     - ``u_est``
     - core
     - match list, IRLS fit, temporal smoothing, double-buffered parameter
       bank
     - 4,000
     - 11,504
   * - Registers
     - ``u_regs``
     - ahb
     - AHB-Lite slave, register file, crossing to and from the core
     - 1,500
     - 1,899
   * - Frame-store relay
     - ``u_fsbus``
     - fs
     - two pipeline stages of the 144-bit bus
     - 400
     - 294
   * - Clocks and resets
     - ``u_clkrst``
     - all
     - unit clock gates, reset synchronizers, test-mode control
     - 300
     - 23

The number of SAD engines moves the size most, and you set it with the
parameter ``N_ENGINES`` of ``sgc_top`` (4 to 12). The plan counted about
32,000 cells and 7,600 flip-flops before scan at eight engines, with 1,400
cells an engine, and set ``N_ENGINES`` to the value that comes nearest 33,000
cells once the first synthesis had counted them. Synthesis of the same RTL at
4, 8 and 12 engines gave 74,220, 95,194 and 116,886 cells, about 5,300 cells
an engine (run record *Cell counts by engine count*), so no engine count comes
near 33,000. The planned size is therefore the measured one, about 73,000
cells at four engines, and ``N_ENGINES`` = 4 is shipped because four engines
come nearest the first plan. Nothing was added or taken out to move the count,
and the size check's locked ceiling is unchanged. The unit counts at four
engines in the table are from the netlist of that run, in which synthesis
keeps the units, and include the SRAM macros of each unit. The top level adds
40 cells. The frozen RTL gives 72,784 cells after synthesis, and 73,089 with
the revision wrapper of release 1.2. Routed, it held 1.444 mm² of standard
cells in release 1.0 (run 18 of the table of runs), 1.374 mm² in release 1.1
(run 21), 1.390 mm² in release 1.2 (run 22) and 1.415 mm² in release 2.0
(run 25), spares included. Release 2.0's RTL, with the lock in the sources,
synthesizes to 73,356 cells.

The matcher finds 8 × ``N_ENGINES`` features per frame, capped at 64 by the
match list, so the shipped block finds 32. Above eight engines each band keeps
its eight most confident matches, so that every band stays in the list
(section *Matcher*).

Video timing
============

The video path runs in registered time. ``u_vin`` registers every input port
once, and every unit sees the input one clock after the pins. The input line
index *n* counts line periods from the ``vid_in_sof`` line (*n* = 0) and
includes blanking lines. The exact port rule, with the output latency of
17 lines plus L = 16 clocks, is given in *Ouarzazate-SGC interface*, section
*Video timing*. Inside the block it becomes the following events.

.. list-table:: Frame and line events in the core
   :header-rows: 1
   :widths: 24 36 40

   * - Event
     - When (registered time)
     - What happens there
   * - Input frame start (``frame_start``)
     - with the registered ``vid_in_sof``, once the block is locked
     - The matcher and estimator start on the frame, and ``CTRL.RUN`` and
       the input frame size take effect. The fit of a partial frame is
       skipped.
   * - Generator frame start (``gen_frame_start``)
     - the clock after the last valid pair of input line 16
     - The next-frame parameter bank, or a software-written set, becomes
       current and the output frame size takes effect. It is the deadline of
       the previous frame's fit.
   * - Output line start (``out_line_start``)
     - the registered ``vid_in_sol`` of input line *y* + 17, for
       0 ≤ *y* < H
     - The generator and resampler start output line *y*, and
       ``vid_out_sol`` leaves the pins 15 clocks later.

The two frame events are kept apart on purpose. Modes of the matcher and
estimator change at the input frame start so that a search never uses strip
rows from before a mode change. The parameter bank changes at the generator
frame start, which lies before the generator prepares output line 0, so line 0
of every frame already uses the new parameters.

Output line *y* reads source rows *y* − 20 to *y* + 16 only. The generator
clamps every source row to *y* − 20 … *y* + 15 63/64 and to the frame, so the
vertical correction range is −20 to +15 lines and the line being written is
never read.

Parameters and the projective map
=================================

The generator maps output pixel (*x*, *y*) to a source position in the right
eye. Coordinates are centred, *u* = *x* − W/2 (pixel column) and
*v* = *y* − H/2 (output line), and the four parameters T, R, Z and K are the
signed 16-bit values whose units and limits are given in *Ouarzazate-SGC
interface*, section *Registers*. All arithmetic is on integers, and ``>>>`` is
an arithmetic shift right (floor)::

   X   = (2^20 + Z)·u − R·v              units 2^-20 pixel
   Y   = R·u + (2^20 + Z)·v + T·2^12     units 2^-20 line
   E   = K·u                             units 2^-30
   e   = E >>> 12                        units 2^-18
   s   = (e·e) >>> 18                    units 2^-18
   m   = e + s + ((s·e) >>> 18)          units 2^-18
   X8  = X >>> 12,  Y8 = Y >>> 12        units 2^-8
   sx8 = X8 + ((X8·m) >>> 18)
   sy8 = Y8 + ((Y8·m) >>> 18)
   SX  = (sx8 + W·128 + 2) >>> 2         source column, 2^-6 pixel from the left edge
   SY  = (sy8 + H·128 + 2) >>> 2         source row, 2^-6 line from the top

m is 1/(1 − k·u) − 1 to third order, so the source is (X, Y)/(1 − k·u) and
the source row is, to first order, *y* + t + θ·u + z·v + k·u·v, the model that
the estimator fits. The source position is then clamped::

   SY = min(max(SY, (y − 20)·64), (y + 15)·64 + 63)
   SY = min(max(SY, 0), (H − 1)·64)
   SX = min(max(SX, 0), (W − 1)·64)

Forward differences along a line and down the frame give exactly these
integers, and the generator uses them (section *Video path*).

Against the exact map over a 1920 × 1080 frame, at the corners of the
parameter range and at random sets over the whole range, the error of this
arithmetic is at most 0.0225 pixel, within the bound of 1/32 pixel. The
third-order term is what meets the bound, because without it the error
reaches 0.042 pixel at the largest keystone values (section *Video path*,
*Map arithmetic*).

Bilinear resampling
===================

Output pair *k* of line *y* holds pixels *a* = 2\ *k* and *b* = 2\ *k* + 1,
each with its own (SX, SY). Y[*r*][*c*] and C[*r*][*c*] are the luma and the
chroma field of pixel *c* of input line *r*, where C is Cb for even *c* and Cr
for odd *c*. Both pixels use the row pair of pixel *a*, and the vertical
weight of pixel *b* is clamped within it::

   r0 = SY_a >> 6,  fy_a = SY_a & 63,  r1 = min(r0 + 1, H − 1)
   fy_b = min(max(SY_b − 64·r0, 0), 64)

The luma of pixel *q* (*a* or *b*) is::

   c0  = SX_q >> 6,  fx = SX_q & 63,  c1 = min(c0 + 1, W − 1)
   top = Y[r0][c0]·(64 − fx) + Y[r0][c1]·fx
   bot = Y[r1][c0]·(64 − fx) + Y[r1][c1]·fx
   out = (top·(64 − fy) + bot·fy + 2048) >> 12       fy = fy_a for a, fy_b for b

The chroma of the pair follows pixel *a* at half the horizontal rate::

   S  = SX_a >> 1,  m0 = S >> 6,  fc = S & 63,  m1 = min(m0 + 1, W/2 − 1)

Cb is interpolated from the C fields of pixels 2·m0 and 2·m1, and Cr from those
of pixels 2·m0 + 1 and 2·m1 + 1, each like the luma with fx = fc, rows r0 and
r1 and fy = fy_a. The output pair is {Cr, Cb, Y_b, Y_a}. Taking both pixels
from one row pair costs an error below sin(roll) pixels in pixel *b*.

Memories
========

Every macro sits behind a wrapper that ties the BIST pins inactive and
``A_DLY`` to 1. Sizes are from the kit's LEF views and delays from its
slow-corner Liberty (1.08 V, 125 °C).

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 22 14 14 28

   * - Instance
     - Macro (wrapper)
     - Size (µm)
     - Clock to output
     - Content
   * - ``u_lstore.u_bank[0..11]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist (``sgc_sram_2048x64``)
     - 784.48 × 626.7
     - 8.88 to 9.29 ns
     - 38 right-eye lines
   * - ``u_match.u_strip[0..1]``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist (``sgc_sram_2048x64``)
     - 784.48 × 626.7
     - 8.88 to 9.29 ns
     - left-eye strip, right-eye band rows, averaging line buffer
   * - ``u_est.u_mlist``
     - RM_IHPSG13_1P_64x64_c2_bm_bist (``sgc_sram_64x64``)
     - 784.48 × 64.36
     - 5.04 to 5.46 ns
     - match list

Each line-store word holds three 20-bit pixels in bits 59:0 (bits 63:60 are
zero). Line *y* lives in slot *y* mod 38, and word *w* of the line (0 to
W/3 − 1, at most 639) is stored in bank (*y* mod 2) × 6 + (*w* mod 6) at
address ((*y* mod 38) div 2) × 107 + *w* div 6. This uses 2,033 of the 2,048
words. Any two adjacent lines and any six consecutive words lie in twelve
different banks, so the neighbourhood of a pixel pair (two rows, at most three
words in each) reads in one cycle. The line-store macros are enabled only in a
clock that reads or writes them, the strip and match-list macros are disabled
in hold, and no macro is enabled in idle.

SRAM read path
--------------

A line-store read takes one cycle from a registered address to a flip-flop at
the macro output, and bank select follows in the next stage. The macro's
clock-to-output at the slow corner decides whether this fits. The Liberty
tables span 8.88 ns (falling data, fast clock slew, light load) to 9.29 ns
(rising data, 0.6 ns clock slew, 64 fF). The capture flip-flops sit at the
output pins, so the operating point is a clock slew of at most 0.19 ns and a
load of at most 10 fF.

.. list-table:: Read cycle of a 2048x64 bank at the slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Operating point
     - Table corner
   * - Clock period
     - 11.111 ns
     - 11.111 ns
   * - Clock to output (rising data, Liberty)
     - 9.076 ns
     - 9.294 ns
   * - Late derate, 5%
     - 0.454 ns
     - 0.465 ns
   * - Setup uncertainty, 3% of the period
     - 0.333 ns
     - 0.333 ns
   * - Left for wire, flip-flop setup and skew
     - 1.248 ns
     - 1.019 ns

The setup time of a scan flip-flop (``sg13g2_sdfrbp_1``) at the slow corner
is about 0.35 ns, so about 0.9 ns is left for wire and clock skew. To keep the
skew on the side of the margin, the clock pin of every 2048x64 takes a branch
that arrives no later than its capture flip-flops. The branches are driven by
``sg13g2_buf_16``, because each drives up to 2.4 mm of trunk or a macro's
clock pin. The clock-tree stage puts three ``sg13g2_buf_2`` ahead of the
flip-flops of every gated tree that clocks line macros, so the macro branches
start ahead of the flip-flops. Without the delay the line store's gate can
stand amid its flip-flops, where no net of its tree is early enough for the
macros. The tree builder does not take the delay off the gate's clock, so the
line store's flip-flops come about 0.76 ns after those of the other trees at
the slow corner (run 25), and hold repair pads the paths into them. The address side is not critical. The macro's address and enable
setup is at most 0.85 ns, which leaves more than 9 ns for address wires and
bank selection. The 64x64 macro
gives at most 5.5 ns and is not critical either.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 24 36

   * - Clock
     - Period (``func``, ``capture``)
     - Setup / hold uncertainty
     - Domain
   * - ``core_clk``
     - 11.111 ns (90 MHz)
     - 0.334 / 0.05 ns
     - all video, matcher and estimator logic
   * - ``ahb_clk``
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - AHB side of ``u_regs``
   * - ``fs_clk``
     - 8 ns (125 MHz)
     - 0.24 / 0.05 ns
     - ``u_fsbus``

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period. Timing is closed with a 5% on-chip variation derate, early and
late, at the slow corner (1.08 V, 125 °C) and, for hold, at the fast corner
too. Hold repair works to the fast corner's margin, which can leave a few ends
between the matcher's gated trees narrow at the slow corner. The route's ECO
stage therefore puts one ``sg13g2_buf_1`` ahead of every end other than an
output port with less than 0.37 ns of hold at the slow corner. The bound
lies 0.07 ns above the 0.3 ns that the block keeps, because sign-off reads
hold at the strip macros' data pins below the stage's own extraction and one
buffer does not always reach the bound. Output ports keep the hold that
their budgets give. Hold repair works to 0.13 ns at the fast corner, since
sign-off reads the line-store flops behind the macro tree delay up to 18 ps
lower, and setup repair on the extracted routes to 1.1 ns at the slow
corner.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - functional periods
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - every clock at 100 ns (10 MHz), setup uncertainty 3 ns
     - ``scan_en`` high, so every clock gate is transparent
   * - ``capture``
     - functional periods
     - ``scan_en`` low, ``test_mode`` high

Each domain has its own active-low reset (``core_rst_n``, ``ahb_rst_n``,
``fs_rst_n``), asserted asynchronously and released through a two-stage
synchronizer in ``u_clkrst``. A reset ends at its synchronized release. The
core side of the register file and the frame-store relay are the exceptions.
Their synchronizers assert as well as release on the second rising edge of
their clock after the port changes. The register file's core side takes the
core reset and the AHB reset this way on ``core_clk``, because logic under
the other reset samples what they clear. The relay takes ``fs_rst_n`` this
way on ``fs_clk``, because the reset clears the enable of its output stage's
clock gate, which must change only just after a clock edge. In ``test_mode`` the synchronizers
are bypassed, so the resets come straight from their ports. What a reset of
each domain alone does at the ports is specified in *Ouarzazate-SGC
interface*, section *Resets*.

Control crosses between ``ahb_clk`` and ``core_clk`` only, by request and
acknowledge handshakes through two-stage synchronizers, with the data held
stable while the request is raised. The crossing data registers have no
asynchronous reset, so a reset of one side never changes data that the other
side may be sampling. Within ``core_clk``, ``control_valid`` and the
handshake state that loads the control set change only just after a clock
edge, so a frame is taken whole or not at all and the control set is loaded
whole or not at all. The core side returns the tag of each write that it has
carried out through a further synchronizer, so the AHB side ends a write with
OKAY exactly when the core has loaded it, also when a core reset overtakes
the acknowledge (*Control*, section *Resets*). The frame-store relay stays
within ``fs_clk`` and has no crossing.

Sign-off bounds every crossing path to 10 ns without clock latency, less than
one period of either clock, so that the data settles before its synchronized
request (``constraints/func.sdc``). The layout is built to 4.2 ns
(``constraints/flow.sdc``), because repair otherwise leaves the wide control
selects of the register file as strings of the smallest buffers, which meet
10 ns with room to spare.

Gating and enable timing
------------------------

Clock gating has three levels. A unit gate in ``u_clkrst`` is driven by the
mode and the unit's activity. An engine or sub-unit gate is driven by its busy
flag. Register-bank gates are inferred by synthesis from load enables. Every
gate is an ``sg13g2_slgcp_1`` behind the wrapper ``sgc_clock_gate``, with its
test enable on ``scan_en``. At least 92% of the flip-flops sit behind a gate,
and the only ungated ones are synchronizers, the flip-flops that drive gate
enables and the spare flops, whose clock stays tied until an ECO uses them.

A gate's clock arrives up to 1 ns ahead of the leaves that launch its enable,
so the enable path loses that time. Every enable comes straight from a
flip-flop or through at most two levels of logic. The margin that is left is
large at every clock, as the table shows (clock to output of the launching
flip-flop about 0.5 ns, setup of the gate's latch at most 0.4 ns, the rest
derated by 5%).

.. list-table:: Gate-enable budget at the slow corner
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Period
     - Gate clock early
     - Uncertainty
     - Launch and setup
     - Left for two levels and wire
   * - ``core_clk``
     - 11.111 ns
     - 1.0 ns
     - 0.333 ns
     - 0.9 ns
     - 8.45 ns
   * - ``fs_clk``
     - 8 ns
     - 1.0 ns
     - 0.24 ns
     - 0.9 ns
     - 5.58 ns
   * - ``ahb_clk``
     - 20 ns
     - 1.0 ns
     - 0.6 ns
     - 0.9 ns
     - 16.67 ns

Two levels of logic take well under 1 ns at the slow corner, so more than
5 ns is left at every clock for the wire from the enable's flip-flop to a gate
anywhere in its unit.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, and every
port register sits within 500 ps of that mean. Every port is driven by an
``sg13g2_buf_4`` and loaded with 20 fF and has a buffer of its own. The port
buffers carry ``dont_touch`` through timing-driven global placement, whose
repair removed the buffer of ``fs_in_valid`` in the first layout of release
2.0, and lose it before stitching, which rewires the scan ports. The video
and frame-store inputs are registered at the pin edge, the AHB inputs pass
through the slave's address decode first, and every output leaves a
flip-flop.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 12 12 16 14 28

   * - Ports
     - Clock
     - Period
     - Outside delay
     - Uncertainty
     - Left inside the block
   * - ``vid_in_*``
     - core
     - 11.111 ns
     - 4.4 ns in
     - 0.333 ns
     - 6.38 ns
   * - ``vid_out_*``
     - core
     - 11.111 ns
     - 5.0 ns out
     - 0.333 ns
     - 5.78 ns
   * - ``ahb_h*`` inputs
     - ahb
     - 20 ns
     - 10 ns in
     - 0.6 ns
     - 9.40 ns
   * - ``ahb_h*`` outputs
     - ahb
     - 20 ns
     - 10 ns out
     - 0.6 ns
     - 9.40 ns
   * - ``fs_in_*``
     - fs
     - 8 ns
     - 3.6 ns in
     - 0.24 ns
     - 4.16 ns
   * - ``fs_out_*``
     - fs
     - 8 ns
     - 3.2 ns out
     - 0.24 ns
     - 4.56 ns
   * - ``scan_*`` (``shift``)
     - every clock
     - 100 ns
     - 40 ns each way
     - 3 ns
     - 57 ns

What stays inside must carry the port buffer, the wire to the register at
the edge, the register's setup or clock to output, and up to 0.5 ns of its
offset from the mean arrival. The tightest case is the frame-store input,
which keeps about 2.8 ns spare after 0.35 ns of setup, 0.5 ns of offset and
0.5 ns for the buffer and wire. Two inputs also drive clock-gate enables
(section *Control*), whose gate clock may be 1 ns early and whose latch needs
0.4 ns of setup. That leaves ``fs_in_valid`` about 2.3 ns, and the video
strobes about 4.5 ns, for the buffer, the wire and the logic in front of the
gate. Because the smallest outside delay is 0, every
input also needs a hold margin as large as its register's offset from the
mean, which is another reason to keep the port registers at the edge on a
shallow branch.

Between the relay's two stages (west strip to east strip, about 4 mm) the
whole ``fs_clk`` period is available, 8 − 0.24 − 0.5 − 0.35 = 6.9 ns before
derate, for the repeated Metal5 wire and the skew between the two strips.

.. include:: spec/video_path.rst

.. include:: spec/matcher.rst

.. include:: spec/estimator.rst

.. include:: spec/control.rst

Raster minimums
===============

The output latency, the matcher's search queue and the estimator's fit each
set a minimum on the raster that you feed the block. The rules below come from
the section *Matcher* (subsections *Search*, *Search queue* and *Raster
minimums of the matcher*), which is their source, and from the section
*Estimator* (subsection *Timing*). The limits that result for the rasters in
use are stated in *Ouarzazate-SGC interface*, section *Raster limits*.

The line period Lp must be at least W/2 + 16 clocks, because the matcher needs
16 clocks after the last pair of a line to finish its half-resolution row. It
must also keep the search queue from overrunning. Every band is given a fixed
allowance of

   A = P × (864 + 32 × (N − 2)) + 128 clocks

for P passes and N engines. Of the constant, 64 clocks cover the re-read of
row offset *d*\* − 1 that the sub-row fit at the minimum's column needs. The
band's writes follow the end of its allowance at fixed clocks, and bands that
queue start S clocks apart, S = A + 5 + 8 × N for N ≤ 8 and A + 5 + 11 × N
above. Because the allowance is fixed, the engines' waits in the strip arbiter
move no band. The patch selection and the centre arithmetic lose clocks to
other strip accesses within the bounds on v\ :sub:`s` and v\ :sub:`c`, and
the limits hold for every count from 0 to those bounds. Whether a raster meets
the limits therefore follows from the raster and the search centres alone.
Where the centres set no start, bands *a* to *b* run one after another, so for
every run of bands in which band *b* has a line deadline

   (*b* − *a* + 1) × S ≤ (D\ :sub:`b` − n\ :sub:`a`) × Lp

where n\ :sub:`a` is the ready line of band *a* and D\ :sub:`b` the deadline
line of band *b*. A band has at least 5 lines from its ready line to its
deadline, and 11 when all its centres are equal. On the 192 × 48 raster this
queue rule alone gives Lp ≥ 2S/7 at the largest spread of centres and
Lp ≥ 4S/21 with equal centres, but the refused clocks of the selections and
centres can need more. At 1080p the bands are 132 lines apart and never queue,
and the bounds bind on a single band. The limits that result, and the band
that binds at 1080p, are those of the section *Matcher*, subsection *Raster
minimums of the matcher*.

The vertical blanking V, in lines, has three lower bounds:

* Output. Output lines H − 17 to H − 1 leave during input lines H to H + 16
  of the same frame, so V ≥ 17.
* Searches. The last band must end before the next ``vid_in_sof``, or the
  frame is partial and its fit is skipped. With T\ :sub:`tail` the time from
  the start of line H to ``search_done``, V × Lp > T\ :sub:`tail`.
* Fit. The fit takes 6,635 clocks after ``search_done`` whatever the list
  holds, and the limits take T\ :sub:`fit` = 6,700 to keep a margin. It must
  end by the generator frame start, which lies 16 lines plus W/2 clocks into
  the next frame, so T\ :sub:`tail` + T\ :sub:`fit` ≤ (V + 16) × Lp + W/2.

On the 192 × 48 raster at zero disparity the bands become ready at lines 24,
28, 32, 34, 38, 40, 44 and 48, and the queue follows from the matcher's rules.
The table gives the bounds with equal centres and the latest ``search_done``
over every refused count from 0 to its bound, at the smallest line period that
meets the queue and, for four engines, at the testbench's 288 clocks. The
allowance, band period and line periods are those of the matcher's tables in
*Search* and *Raster minimums of the matcher*.

.. list-table:: Bounds on the 192 × 48 raster, equal centres at zero disparity
   :header-rows: 1
   :widths: 10 9 9 9 9 12 13 13 13

   * - Engines
     - Passes
     - Lp
     - A
     - S
     - T\ :sub:`tail`
     - V for searches
     - V for the fit
     - V at least
   * - 4
     - 1
     - 269
     - 1,056
     - 1,093
     - 4,087
     - 16
     - 24
     - 24
   * - 4
     - 1
     - 288
     - 1,056
     - 1,093
     - 3,553
     - 13
     - 20
     - 20
   * - 8
     - 1
     - 458
     - 1,184
     - 1,253
     - 5,131
     - 12
     - 10
     - 17
   * - 12
     - 1
     - 594
     - 1,312
     - 1,449
     - 7,128
     - 13
     - 8
     - 17
   * - 4
     - 2
     - 384
     - 1,984
     - 2,021
     - 6,951
     - 19
     - 20
     - 20

At 288 clocks four engines therefore need 20 blanking lines, where the fit
binds, and eight and twelve engines do not meet the queue. The output's 17
lines bind from 300 clocks with four engines and one pass, from 458 with
eight, from 594 with twelve and from 400 with four engines and two passes. At
the largest spread of centres each of them needs 17 lines at its line period.
At 1080p every band ends within the frame at the limits, at every engine and
pass count, so T\ :sub:`tail` is 0 and neither the searches nor the fit need
blanking.

Loop response
=============

The estimator adds 2\ :sup:`−ALPHA_SHIFT` of each accepted residual to the
parameters, so the loop is first order. With an exact measurement it follows a
ramp with a lag that settles near 2\ :sup:`ALPHA_SHIFT` frames of the ramp and
never overshoots. In the reference model a zoom ramp of 1,049 LSB a frame for
20 frames gives a largest lag of 2,098 LSB at ``ALPHA_SHIFT`` = 1 and
4,184 LSB at 2, no overshoot at 1 to 4, and a final error of at most 15 LSB
at 1 and 2 once the ramp holds.

The loop follows the measured disparity, and on the 192 × 48 test raster the
zoom measurement is weak. The zoom term z·y spans only about two disparity
steps of 1/16 line at the outer patch rows (y = ±12 lines), so the sub-row
error of single matches, which follows the horizontal fraction and the
texture of each patch rather than the row fraction (section *Matcher*,
subsection *Sub-row fit and validity*), moves the fitted zoom by a large share
of the ramp. The workload (six frames, Z rising 6,291 LSB a frame,
``ALPHA_SHIFT`` = 2) gives the following in the reference model, whose values
the workload run checks bit for bit.

.. list-table:: ``PARAM_ZOOM`` in the workload, reference model
   :header-rows: 1
   :widths: 16 28 28 28

   * - Frame
     - Z (LSB 2\ :sup:`−20`)
     - True zoom
     - Difference
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - −470
     - 6,291
     - −6,761
   * - 2
     - 986
     - 12,583
     - −11,597
   * - 3
     - 4,184
     - 18,874
     - −14,690
   * - 4
     - 8,972
     - 25,166
     - −16,194
   * - 5
     - 11,086
     - 31,457
     - −20,371

Z lags the true zoom in every frame and never passes it, which is what the
workload run checks. It does not move one way. The fit of frame 0, at a true
zoom of 0, measures ``FIT_ZOOM`` = −1,880, and Z first steps to −470.

The measurement also carries a bias. Continued in the reference model with a
ramp of 3,146 LSB a frame for six frames and a hold of ten, Z rises without
falling back and settles at 22,248 against a true zoom of 18,874, 3,374 LSB (a
scale of 0.32%) above it. That is 0.62 of a disparity step at the outer patch
rows. Because the same loop settles on the true zoom with an exact
measurement, the bias comes from the matcher's sub-row measurement on this
scene and raster, and it is not an overshoot of the loop. At 1920 × 1080 the
outer patch rows lie at y = ±462 lines, so the same disparity error would move
the zoom about 38 times less, but no case measures the zoom there. You can
reproduce the figures with ``python3 model/make_cases.py --report``.

Floorplan and power grid
========================

Outline
-------

The outline is a 3:2 rectangle (width to height) whose area is the macros and
their halos plus the standard-cell area at 52% utilization. The macro sizes
are from the kit's LEF views. The plan's cell area was an estimate made before
the first synthesis: 32,000 cells at 29.7 µm² a cell, with scan, clock tree
and repair included.

.. list-table:: Outline derivation of the plan (estimate at eight engines before the first synthesis)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 14 macros 2048x64, 784.48 × 626.7 µm
     - 6.883 mm²
   * - 1 macro 64x64, 784.48 × 64.36 µm
     - 0.050 mm²
   * - Halos, 20 µm on each 784.48 µm pin edge, 15 macros
     - 0.235 mm²
   * - Standard cells, 0.950 mm² / 0.52
     - 1.827 mm²
   * - Outline
     - 8.996 mm², 3,673 × 2,449 µm

Every 1,000 cells more adds 0.057 mm² to the outline at that cell size. The
first synthesis at eight engines gave 1.40 mm² of logic before scan, and the
outline was widened to 4,100 × 2,733 µm (run record *First synthesis of the
integrated RTL*). At four engines it was cut to 3,965 × 2,643 µm (run record
*Four engines and a smaller outline*, run 6), which the first routed layout
used (run 15).

The outline was fixed at RTL freeze from the standard-cell area that the
first routed layout measured (run 15, 1.415 mm² with scan, clock trees, timing
and hold repair and antenna diodes, without fill):

.. list-table:: Frozen outline, from the cell area of run 15
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 14 macros 2048x64 and 1 macro 64x64
     - 6.933 mm²
   * - Halos, 20 µm on each 784.48 µm pin edge, 15 macros
     - 0.235 mm²
   * - Standard cells, 1.415 mm² / 0.52
     - 2.721 mm²
   * - Outline at 3:2
     - 9.890 mm², 3,851.5 × 2,567.7 µm
   * - Die as laid out
     - 3,852.225 × 2,568.15 µm, 9,893,092 µm²

The floorplan script derives the die from the region widths below: their sum
with the five columns and the core margins, rounded up to 0.02 µm, sets the
width, and the height is two thirds of it. The widths were chosen so that the
die is the smallest such rectangle at or above the derived area. The north
band takes the height that the columns leave, 203 µm.

Macro placement
---------------

The macros stand in five columns of three slots. Each macro is turned by 90°
so that its 784.48 µm pin edge runs north to south and faces a logic channel,
while its pinless short edges face the next macro of the column. The three
slots of a column and their gaps take 2,356 µm of the height, and the north
band takes the rest above the columns. The five columns take 3,134 µm of the
width, and the channels and edge strips take the rest.

Columns 2 and 3 face each other across channel B, and columns 4 and 5 across
channel C, so the address and capture registers of six banks sit in each of
these narrow channels. Channel D lies between the pinless backs of columns 3
and 4. Of the 768 output bits of the twelve banks, the capture flip-flops
keep 720, because bits 63:60 of every word are zero. The two halves of this
read data cross one column each on Metal5, which the macros leave free, to
reach the resampler in channel D. The bank addresses return the same way, and
the 64-bit write data runs from channel B to channel C.

Regions
-------

Each region is sized for its logic at 52%, and no region may exceed 60% at
placement. The plan's widths were an estimate, and the first synthesis, at
2.8 times the planned cell count, redid them. The move to four engines
narrowed channels A, D and C again. Width moves between channel B,
channel C and the edge strips when a region runs above 60%.

.. list-table:: Regions from west to east
   :header-rows: 1
   :widths: 18 30 13 13 26

   * - Region
     - Contents
     - Plan width
     - Frozen width
     - Plan: needed / available at 52%
   * - West strip
     - video and frame-store input registers, frame-store first stage
     - 30 µm
     - 20 µm
     - 0.06 / 0.07 mm²
   * - Column 1
     - strip banks 0 and 1 and the match list, pins east
     - 627 µm
     - 627 µm
     -
   * - Slot beside the match list
     - estimator, patch selector, strip controller
     - 543 µm
     - 562 µm
     - 0.39 / 0.43 mm²
   * - Channel A
     - SAD engines, 20 µm halo
     - 200 µm
     - 287 µm
     - 0.64 / 0.42 mm²
   * - Column 2
     - line-store banks 0 to 2, pins east
     - 627 µm
     - 627 µm
     -
   * - Channel B
     - address and capture registers of banks 0 to 5, write buffer, two
       halos
     - 80 µm
     - 125 µm
     - 0.09 / 0.09 mm²
   * - Column 3
     - line-store banks 3 to 5, pins west
     - 627 µm
     - 627 µm
     -
   * - Channel D
     - coordinate generator, resampler
     - 120 µm
     - 160 µm
     - 0.46 / 0.28 mm²
   * - Column 4
     - line-store banks 6 to 8, pins east
     - 627 µm
     - 627 µm
     -
   * - Channel C
     - address and capture registers of banks 6 to 11, two halos
     - 80 µm
     - 100 µm
     - 0.09 / 0.09 mm²
   * - Column 5
     - line-store banks 9 to 11, pins west
     - 627 µm
     - 627 µm
     -
   * - East strip
     - output registers, frame-store second stage
     - 30 µm
     - 20 µm
     - 0.03 / 0.07 mm²
   * - North band
     - AHB slave, registers, reset synchronizers, test control, overflow of
       channels A and D
     - 75 µm high
     - 203 µm high
     - 0.10 / 0.28 mm² and the overflow

In the plan, channels A and D were short by 0.22 and 0.18 mm², so the SAD
engines and the resampler were to spill into the north band above them and
into the slot. Taken together, the slot, channels A and D and the north band
held 1.41 mm² for logic that needed 1.59 mm² at 52%, about 59%, within the
60% bar but with little room. The frozen widths come from the placements at
four engines: the outline lost 0.59 mm² against the first routed layout, and
the cut fell on channels A and D, which had the most room (48% and 41% in
run 15), and on the edge strips, which hold a few registers each.

The bar holds at placement. Placement of run 25 puts every region under it:

.. list-table:: Region utilization of run 25, release 2.0 (``make regions``)
   :header-rows: 1
   :widths: 40 30 30

   * - Region
     - Placed
     - Routed
   * - West strip
     - 18.8%
     - 21.5%
   * - Channel A
     - 56.4%
     - 58.2%
   * - Channel B
     - 53.5%
     - 56.7%
   * - Channel D
     - 45.4%
     - 49.0%
   * - Channel C
     - 52.3%
     - 55.2%
   * - East strip
     - 9.7%
     - 9.8%
   * - North band
     - 53.6%
     - 54.7%
   * - Slot beside the match list
     - 55.9%
     - 58.5%

The 60% rule holds at placement, where the region table is judged, and in
runs 21, 22 and 25, the layouts of releases 1.1, 1.2 and 2.0, it holds after
routing too. The spare groups take 2.7 points in each edge strip, where the
east strip held almost nothing else in run 22, and 0.3 to 0.9 points
elsewhere. Fill is not
counted in either column. In release 1.0 (runs 18 and 19) the clock trees and
hold repair lifted channel B from 56.8% placed to 60.7% routed, and the slot
beside the match list from 55.3% to 61.9%: the clock buffers added about 3
points in each, and the hold buffers 1.9 points in channel B and 3.1 in the
slot, most of them on the match-list SRAM inputs. The shorter ``core_clk``
tree and the hold repair of missed ends alone removed most of those buffers
(run record *Power and area recovery (run 20)*). The routed figures are
reported beside the table and not judged.

Spare cells
-----------

A metal-only ECO mends a fault found after tape-out with cells that are
already placed. Spare groups therefore stand in every region, and each group
holds what a fix of a few gates needs.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - a missing or wrong condition
   * - ``sg13g2_inv_1``
     - 2
     - a polarity, or the complement of the flop
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a term added to a condition
   * - ``sg13g2_buf_2``
     - 1
     - a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a state bit, a delay stage or a pipeline register
   * - ``sg13g2_tielo``
     - 3
     - the inputs of the group, seven a tie cell
   * - ``sg13g2_tiehi``
     - 1
     - a 1 for a fix, such as the reset of a flop used without one, left
       open

A group covers 163.3 µm² (43.20 µm of row). The flop is the scan flop
with reset and a single output, 35 sites wide. It fits the edge strips,
whose rows leave 37 sites beside the macro halo, where ``sg13g2_sdfrbp_1``
needs 38. One of the inverters gives its complement. Every input of a group
is tied low, so its gates stand still and its flop is held in reset with
its output at 0. The 21 inputs of a group share three tie cells, which keeps
each under the fanout limit of 8. The outputs stay open.

The groups are placed by a script (``flow/spares.tcl``) that finds the
regions from the placed macros. Each region is cut into tiles, as few as
leave every point of the region within 190 µm of a tile's centre, and a
group goes to the centre of each tile. The aim is 200 µm in a straight line
from every placed cell to the centre of a group, which leaves 10 µm for the
legalizer. The legalizer puts a group's members up to 23 µm from its
centre, and a wire that runs along the axes is up to 255 µm long (channel D
of commit 7912849, before the trees' free pins). Control logic takes most
late fixes, so the estimator, the register file with its crossings and the
matcher's queue and selector get one group more for every 150 of their flip-flops, at the middle flop of
each run of 150 taken in 40 µm bands as the scan chains take them.

.. list-table:: Spare groups by region, placed layout of run 25 (``make check-floorplan``)
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - Region
     - Tiles
     - Control
     - Groups
     - Farthest cell from a group
   * - West strip
     - 1 × 7
     - 0
     - 7
     - 166.9 µm
   * - Slot beside the match list
     - 3 × 3
     - 1
     - 10
     - 158.1 µm
   * - Channel A
     - 2 × 7
     - 4
     - 18
     - 181.0 µm
   * - Channel B
     - 1 × 7
     - 1
     - 8
     - 174.7 µm
   * - Channel D
     - 1 × 7
     - 0
     - 7
     - 186.1 µm
   * - Channel C
     - 1 × 7
     - 0
     - 7
     - 171.3 µm
   * - East strip
     - 1 × 7
     - 0
     - 7
     - 167.6 µm
   * - North band
     - 15 × 1
     - 13
     - 28
     - 165.1 µm

The control groups come from 1,378 estimator flops (10 groups), 411 of the
register file (3), 80 of the matcher's queue (1) and 662 of its selector
(5). In all, 92 groups hold 1,196 cells, and with the five clock taps of run
25 the spare cells take 15,069 µm², 1.06% of the standard-cell area, with
0.164 µW of leakage at the typical corner (``make classes``).
The floorplan check fails when a region has no group and reports the
farthest cell.

Spares are added after scan stitching and before the legalizer, then fixed
in place. Their instances are named ``spare_NNN_KIND`` and their tie nets
``spare_NNN_low_K``, so an ECO's frozen-placement table can list them under
the one pattern ``spare_*``. ``dont_touch`` is set on the spare gates and
their tie cells but not on the flops, because a ``dont_touch`` flop stops
the clock-tree builder, and the clock-tree stage's removal of idle buffers
passes over the spare pattern. An ECO that uses a spare clears
``dont_touch`` on it and on the nets that it rewires. A spare flop joins the
gated clock of the flops that it works with (section *Spare clocks*), their
reset and the ``scan_en`` tree, and it is stitched into the nearest of the
shortest chains of its clock, one flop a chain, so that the chains of a
clock stay within one flop of each other. The reset and ``scan_en`` trees
keep a free pin on every net for this. A flop that needs no reset takes a
constant-high reset net with a free pin, its siblings' or the nearest one
within 100 µm.

A spare flop is the one exception to full scan. It stays off the chains and
off the clock trees until an ECO uses it. The stitcher and the floorplan
check's scan rules count a flop of the spare pattern apart, and only when its
clock and scan enable come from a spare tie cell, so a plain or unstitched
functional flop still fails them. The placement stage's check for untimed
endpoints leaves out only findings on spare pins that a spare tie cell
drives. How each sign-off check treats the spares is given in the run record
*Release 1.2*.

Spare clocks
------------

A spare flop has no clock until an ECO uses it, and it then needs the gated
clock of the flops that it joins, not just any clock net nearby. A gated tree
runs from the output of a clock gate through buffers and inverters down to
its flip-flops, and a gate further down starts a tree of its own. For each
region the gated trees whose flip-flops lie there are named, and these rules
hold after the clock-tree stage and on the final layout:

* Every spare flop reaches a free pin of every gated tree of its region that
  has a flip-flop within 200 µm of it.
* A free pin is a net of the tree with fewer loads than the fanout limit of 8,
  whose driver and loads mark where it can be joined, or an open clock tap of
  the tree.
* Distances are straight lines between cell centres, as for the spare groups
  themselves.

The clock-tree stage (``flow/cts.tcl``) meets the rule once the trees are
built, before timing repair. Where a spare flop has no free pin of such a tree within
200 µm, it places a tap beside the flop: an ``sg13g2_buf_2`` whose input
joins the tree's nearest net with room and whose output stays open. The tap
is named ``spare_NNN_clock_K`` as a member of the flop's group, so that the
removal of idle buffers passes over it, and it carries ``dont_touch``. An
ECO clocks a spare flop from its group's tap on the tree of the flop's
siblings where there is one, else from the net of that tree with a free pin
nearest to it, where that pin lies within 200 µm as the check below measures
it. Failing both, the group's buffer becomes a new leaf on the nearest net
of the tree that drives buffers and has a free pin, so that no sink of the
tree moves.

``make spare-clocks`` runs ``flow/check_spare_clocks.tcl`` on the layout
after the clock-tree stage and on the final layout. It writes every spare
flop's distance to the nearest free pin and to the nearest flip-flop of each
tree of its region into ``build/flow/spare_clocks_cts.txt`` and
``build/flow/spare_clocks_final.txt``, and fails on a near pair beyond
200 µm, on a spare flop outside every region, and on a layout without clock
gates or spare flops. For each region it reports the number of trees, the
farthest near pair and the farthest distance from a spare flop to the
nearest free pin of any tree of the region.

.. list-table:: Spare clock reach of run 25, final layout (``make spare-clocks``)
   :header-rows: 1
   :widths: 34 18 24 24

   * - Region
     - Gated trees
     - Farthest near pair
     - Farthest tree
   * - West strip
     - 9
     - 196.6 µm
     - 1,901.3 µm
   * - Slot beside the match list
     - 6
     - 181.3 µm
     - 532.0 µm
   * - Channel A
     - 11
     - 199.9 µm
     - 1,964.5 µm
   * - Channel B
     - 10
     - 177.7 µm
     - 2,033.7 µm
   * - Channel D
     - 6
     - 194.6 µm
     - 1,852.2 µm
   * - Channel C
     - 2
     - 62.4 µm
     - 948.9 µm
   * - East strip
     - 2
     - 128.5 µm
     - 1,168.0 µm
   * - North band
     - 11
     - 193.2 µm
     - 2,956.7 µm

In run 25 the clock-tree stage added five taps, and all 303 near pairs of the
92 spare flops lie within 200 µm of a free pin, after the clock-tree stage
and on the final layout alike.

The rule is narrower than a free pin of every tree of the region, and the
last column shows why. A tree whose flip-flops lie at one end of a channel,
which runs about 2.4 mm from north to south, lies up to about 2 mm from the
spare flops at the other end, and in the north band, which spans the block,
up to about 3 mm. A free pin of every tree of the region would need a tap of
almost every tree beside almost every group. A fix joins the gated clock of
the flops that it changes, and those lie near the spares that it takes, so
the trees with a flip-flop near a spare are the ones that a fix taking that
spare is expected to join. Where a fix still needs a tree farther away, the
report gives the distance from every spare flop to that tree's nearest free
pin.

Revisions
---------

The low byte of ``ID`` is the revision of the layout. Its high nibble counts
the full-layer revisions, from 0, and its low nibble the layouts of each,
from 1: a full-layer layout reads 1 in the low nibble, and every metal
revision on it adds one.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 11 10 12 22 45

   * - Revision
     - Release
     - Commit
     - Masks
     - Change
   * - 0x01
     - 1.2
     - c2857d7
     - full layer
     - first layout with spare cell groups and the revision byte from tie
       cells
   * - 0x02
     - 1.3
     - 3751244
     - metal and vias of 0x01
     - ``CTRL.KEYSTONE_LOCK``, made from spare cells
   * - 0x11
     - 2.0
     - 454e45f
     - full layer
     - ``CTRL.KEYSTONE_LOCK`` in the sources, and a new layout at the frozen
       outline
   * - 0x21
     - 3.0
     - 3c93e56
     - full layer
     - the selection bound, engines ahead of the selector, late matches in
       ``STATUS.SEARCH_OVERRUN``, no fit started at a frame start, resets
       of the register file's core side asserted on ``core_clk`` edges
   * - 0x31
     - 4.0
     - e773cfd
     - full layer
     - release 3.0's logic laid out again: empty edge strips, the
       frame-store relay's ranks fenced in the north band, stronger reset
       trees and crossings timed tighter in the layout
   * - 0x41
     - 5.0
     - 847a98d
     - full layer
     - the frame-store relay's reset asserted on ``fs_clk`` edges, and a
       write that the core has loaded ends with OKAY through a core reset
   * - 0x51
     - 6.0
     - cfa067f
     - full layer
     - a write taken at a core reset before its own request has been sent
       ends with ERROR

Releases 1.0 (commit 3a05fd2) and 1.1 (commit fafe599) read 0x01 as well,
from logic rather than tie cells, so ``ID`` does not tell them from
release 1.2.

The eight bits come from the wrapper ``sgc_revision``, one tie cell a bit
(``u_regs.u_ahb.u_revision.g_bit[N].g_tie.u_cell``), with the value of the
parameter ``REVISION`` in ``rtl/sgc_regs_ahb.v``. Synthesis keeps the cells,
and the placement stage (``flow/spares.tcl``) puts each at the read
multiplexer cell that it feeds, fixes it and sets ``dont_touch``. At 0x51
bits 0, 4 and 6 are tie-highs and the other five tie-lows, and the eight
cells lie in the north band.

A metal revision changes a bit by moving its load, one input of the read
multiplexer, onto a cell of the other value among the eight. A tie cell may
drive up to 8 loads, the fanout limit, so either tie-high can take every bit
that must read 1 and any tie-low every bit that must read 0. Every low nibble
of release 6.0, 0x50 to 0x5F, is therefore reachable by metal alone, with
bits 4 and 6 left on their tie-highs. For example, 0x52 swaps the loads of
bits 0 and 1, 0x53 moves the load of bit 1 onto a tie-high, and 0x50 moves
the load of bit 0 onto a tie-low. A cell that loses its load keeps its place
with its output open. The next full-layer revision sets ``REVISION`` to
0x61.

Revision 0x02, release 1.3, added ``CTRL.KEYSTONE_LOCK`` (the interface,
section *Register map*, and the estimator, section *Keystone floor*) to
release 1.2's routed layout with 17 spare cells and 56 rerouted nets. No
cell was added, removed, moved or resized, and ten metal and via masks
changed, Via1 to TopMetal1. Its changes to the RTL, model and testbench
stood as patches that the build applied to copies, so that the sources still
rebuilt release 1.2, and a sign-off configuration of its own held the result
to release 1.2's final layout with a ``[frozen]`` table. The run record
*Release 1.3* gives the spare cells, nets, chains and masks. To rebuild the
revision, check out commit 3751244 and run ``make signoff`` there, which
builds release 1.2, the revision on its final database
(``make eco-layout``, into ``build/eco/flow/``) and signs off both.
``make eco-views`` of that checkout writes the revision's hand-off views.

Release 2.0 carries the lock in the sources with the behaviour of 0x02: the
AHB-side bit and the request word in ``rtl/sgc_regs_ahb.v``, the core-side
copy in ``rtl/sgc_regs_core.v``, and the fit engine's copy in
``rtl/sgc_est_fit.v``. The fit engine's copy, ``keystone_locked``, is taken
once at the start of every fit and now has the core reset of the other fit
state, where 0x02's spare flop had none. It is loaded before any pivot reads
it, so the reset is not seen at the ports. The same testbench passes on
0x02's RTL and on release 2.0's with the revision value set alike (run
record *Release 2.0*).

A metal revision of release 2.0 starts from its final database and leaves
the release's sources, scripts and constraints as they are. The change is a
script that ``make metal-eco ECO_CHANGE=path/to/change.tcl`` runs inside
``flow/metal_eco.tcl``, which takes spares by query, logs every connection,
joins spare flops to clocks, resets, ``scan_en`` and chains, and routes the
rewired nets again. ``make compare-cells`` and ``make compare-masks`` hold
the result to the release's layout, and the revision is signed off by a
configuration of its own with a ``[frozen]`` table. *Ouarzazate-SGC
integration*, section *Metal revisions of release 2.0*, gives the
procedure. ``make metal-eco-trial``, one of the checks of ``make signoff``,
makes revision 0x12 and two spare flops, one of them on a clock tap, on the
final layout, and fails unless both comparisons pass, the router leaves no
violation and a flop has taken a clock tap.

Reset and scan enable trees
---------------------------

``scan_en`` and each synchronized reset reach thousands of pins. Each gets a
planned tree after stitching (``flow/buffer_tree.tcl``). The sinks are split
across their longer side until each group holds at most 7, a buffer goes to
the centre of each group, and the buffers are grouped the same way up to the
root. The reset trees start at the output of the synchronizer's test bypass
and carry ``dont_touch``, because timing repair after the clock tree strings
the planned buffers back into chains. Without them, synthesis and design
repair left the core reset as buffers strung after the placement, 56 deep on
its worst path, and its recovery check came within 0.62 ns of the clock at
the slow corner (run record *Release 1.2*). In run 27 the core reset's
tree drives 4,240 pins through 708 buffers on four levels, the AHB
reset's 157 pins through 27 on two and the reset of the register file's
core side 81 pins through 14 on two, at most 7 on a net, so that an ECO
can join a spare flop to any net. Repair still buffers the net from the bypass to the
top of the tree, which carries no ``dont_touch``: on commit 7912849 it
strung 10 buffers there, 1.47 ns at the slow corner, and the recovery
slack stayed at 5.02 ns. The frame-store reset clears only the relay's two
valid bits and the control reset two flops, so neither needs a tree.

Pins
----

Pins follow the edges that the port table of *Ouarzazate-SGC interface*
gives. Signal pins on the west and east edges are on Metal3, and those on the
north edge on Metal2.

.. list-table:: Pins by edge, pitch on the 3,852.225 × 2,568.15 µm outline
   :header-rows: 1
   :widths: 14 54 12 20

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - West
     - ``vid_in_*``, ``fs_in_*``, ``core_clk``, ``core_rst_n``, ``fs_clk``,
       ``fs_rst_n``
     - 212
     - 12.1 µm
   * - East
     - ``vid_out_*``, ``fs_out_*``
     - 188
     - 13.7 µm
   * - North
     - ``ahb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 126
     - 30.6 µm

Routing layers
--------------

Signals use Metal1 to TopMetal1, and nothing is drawn on TopMetal2, which
belongs to the chip. The macros block Metal1 to Metal4 over the columns, so
every signal that crosses a column runs on Metal5 or TopMetal1. Three wide
paths compete for those crossings and for Metal5, which the grid also needs.
They are the 720 captured bits of line-store read data, the matcher feed and
the 144-bit frame-store bus, whose first stage stands at the west strip and
second at the east strip.

Power grid
----------

Metal1 and Metal5 both run east to west, so the grid joins the Metal1 rails to
TopMetal1 straps, which run north to south, by via stacks. TopMetal1 straps of
both nets, 2.2 µm wide, cover the whole core, channels and macro columns
alike. They come in pairs at a pitch near 75 µm, set so that a whole number
of tens of pairs fills the core width (50 pairs, about 77 µm apart, on the
frozen outline). Once a macro is turned, its Metal4 supply bars run east to
west and the TopMetal1 straps cross them with via stacks. Metal5 straps over
the macros tie the TopMetal1 straps together between the macros' signal
crossings. The match list keeps its periphery and array supply bars in two
zones of its 64 µm width, so four more narrow straps of alternate nets run
over it, 18 µm apart. An edge strip is narrower than a pair, so a strip that
lies under a strap of one net only gets a narrow strap of the other net.

Five wider TopMetal1 straps per rail, 10 µm wide, run from the north edge to
the south edge: one pair over each of channels A, B, D and C and one over the
middle of column 1. Each strap lies midway between two narrow straps, and a
pair spans two neighbouring gaps, so it is centred on its channel to within a
quarter of the narrow pitch. The macros cut the Metal1 rails of a channel off
from every strap outside it, so the channel's logic draws its current along
the straps above it. With pins at one end only, the drop grows along the
channel, and feeding each channel from both ends is what holds it under the
limit. The end segments of the wide straps, 10 µm long, are the block's only
supply pins, five per rail on each of the north and south edges, and they lie
under the chip's TopMetal2 straps, which drop the supply there. Nothing of the
grid is drawn on TopMetal2. *Ouarzazate-SGC interface* gives the pin
positions.

IR budget
---------

The static drop limit is 2% of the supply per rail at 1.25 times full-load
power. Static drop is proportional to current, so at the workload's own power,
which sign-off uses, the limit is 2% / 1.25 = 1.6% (19.2 mV at 1.2 V).

The block is flat, so the whole limit belongs to its one level and no share is
set aside for a lower level. For the same reason flat timing across a
hierarchy does not apply to this block, whose timing is closed on the flat
layout.

Test and power
==============

Scan
----

Every flip-flop is a scan flip-flop, except the spare flops that wait for an
ECO (section *Spare cells*). There are 18 chains: 16 on ``core_clk``,
one on ``ahb_clk`` and one on ``fs_clk``. No chain crosses a clock and none
ends on the first stage of a synchronizer. At four engines the stitched core
chains hold 653 and 654 flip-flops, the ``ahb_clk`` chain 224 and the
``fs_clk`` chain 292 (run record *Scan chains*, run 8). The lock of release
2.0 adds one flip-flop on ``ahb_clk`` and two on ``core_clk``, and in run 25
the ``ahb_clk`` chain holds 225 and the core chains 653 and 654. Scan is
inserted after the floorplan by the project's own script and stitched by
location after global placement. The scan ports stand in the RTL with the
outputs tied low until stitching. A scan shift
simulation of the final netlist flushes every chain.

Power states
------------

.. list-table:: Power states
   :header-rows: 1
   :widths: 14 58 28

   * - State
     - Condition
     - Standard-cell power
   * - Full load
     - the testbench workload: six frames of a 192 × 48 raster through a
       zoom ramp, estimation running
     - reference
   * - Hold
     - ``CTRL.RUN`` = 0, with the geometry locked and the matcher, the
       estimator and the strip and match-list SRAMs stopped
     - at most 70%
   * - Idle
     - no video, clocks running, registers live, no SRAM enabled
     - at most 15%

Each figure comes from the final netlist with extracted parasitics and the
activity of its own simulation. The frame-store bus carries the same traffic
in all three runs, about one word in three ``fs_clk`` cycles with random data,
and the relay's share is reported on its own. Both relay stages are gated by
their valid bit, because 290 ungated relay flip-flops and 144 long wires would
otherwise take about a fifth of full-load power in idle (an estimate).

Testbench runs
--------------

A bit-exact reference model writes the expected output of every testbench
case into ``tests/cases/``, and the self-checking testbench is written from
this specification and the interface document.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - workload
     - Sustained load through a zoom ramp, checked for overshoot. It prints
       ``FIGURE pair_rate_pct``, the searches completed, the fit deadlines
       met and the features per frame (32 at four engines), and gives the
       full-load activity.
   * - hold
     - parameters locked, matcher and estimator stopped, for the hold
       activity
   * - idle
     - no video and registers live, for the idle activity
   * - reset_core, reset_ahb, reset_fs
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - access
     - AHB access order, requests that meet on one register or resource,
       including a parameter write that meets a fit, and error responses
   * - keystone_lock
     - ``CTRL.KEYSTONE_LOCK`` on the 384 × 256 raster, where the keystone is
       fitted: the lock set, cleared, and set again while a fit runs, then a
       core reset, after which the next fit is still locked, and an AHB
       reset, after which it is unlocked, each fit checked bit for bit
   * - geometry
     - line-store bank conflicts at their worst case (case
       ``bank_conflict``), keystone alone, parameters at their range limits,
       frame corners
   * - search
     - parallax beyond one pass, acquisition from written start values, and a
       raster whose bands are taller than the strip
   * - hold_to_run
     - hold to run and run to hold in mid-frame
   * - degenerate
     - fade to black and texture in one band only

All twelve runs pass in the sign-off bench at four engines, in the whole
sign-off run of the frozen layout (run record *Sign-off of the frozen
layout*), in run 19, the whole ``make signoff`` from a clean checkout (run
record *Whole sign-off from a clean checkout*), in run 21, that of
release 1.1 (run record *Release 1.1*), and in run 22, that of release 1.2
(run record *Release 1.2*). At commit b3071a8, with ``keystone_lock`` in
place of a run of its own for ``bank_conflict``, the bench passes 17 of 17
items and the fault check 2 of 2. Builds with 8 and 12 engines are
synthesized (run record *Cell counts by engine count*), and no simulation
of them is recorded. They need their own blanking on the test raster (section *Raster minimums*).

Idle and hold power, the SRAM enables, the matcher's clock in idle and hold,
the share of gated flip-flops, scan flushing, the four-state check after reset
and the floorplan rules are checked by the project's own scripts (``make power
sram-enables unit-clocks gating scan-shift-final four-state regions``). The
matcher's clock must give no edge over the idle and hold windows, since the
matcher has no band to search in either, and the check fails on a netlist
whose matcher gate has its test enable tied high. On the routed layout of
run 25, idle is 10.7% and hold 40.5% of the 36.3 mW full load, the relay
takes 2.7 mW in each run, and 98.94% of the flip-flops are behind a clock
gate, the 92 spare flops counted as ungated (run record *Release 2.0*; the
checks themselves are described in *First power ratios and SRAM enables* and
*Gating, four-state and region checks on run 15*).
