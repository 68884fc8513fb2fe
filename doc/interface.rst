============================
Ouarzazate-SGC interface
============================

Ouarzazate-SGC takes the right eye of a stereo pair as 40-bit pixel pairs and
the left eye as 20-bit luma pairs, both on ``core_clk``, and returns the
corrected right eye in the same format 17 lines plus 16 clocks later. Software
controls it and reads its measurements through a 32-bit AHB-Lite slave on
``ahb_clk``. A 144-bit frame-store bus passes through the block on ``fs_clk``.
The three clocks are asynchronous to each other.

Everything in this document is seen at the ports of ``sgc_top``, so you can
check every rule from the pins.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 9 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 90 MHz (11.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - west
     - core reset, active low
   * - ``fs_clk``
     - in
     - 1
     -
     - west
     - frame-store bus clock, 125 MHz (8 ns)
   * - ``fs_rst_n``
     - in
     - 1
     -
     - west
     - frame-store relay reset, active low
   * - ``vid_in_valid``
     - in
     - 1
     - core
     - west
     - ``vid_in_pair`` and ``vid_in_luma`` hold an active pair
   * - ``vid_in_sof``
     - in
     - 1
     - core
     - west
     - start of frame, with the ``vid_in_sol`` of the first active line
   * - ``vid_in_sol``
     - in
     - 1
     - core
     - west
     - start of every line period, blanking lines included
   * - ``vid_in_pair``
     - in
     - 40
     - core
     - west
     - right-eye pixel pair
   * - ``vid_in_luma``
     - in
     - 20
     - core
     - west
     - left-eye luma pair
   * - ``fs_in_valid``
     - in
     - 1
     - fs
     - west
     - ``fs_in_data`` holds a word
   * - ``fs_in_data``
     - in
     - 144
     - fs
     - west
     - frame-store bus word from the memory controller
   * - ``vid_out_valid``
     - out
     - 1
     - core
     - east
     - ``vid_out_pair`` holds an output pair
   * - ``vid_out_sof``
     - out
     - 1
     - core
     - east
     - start of output frame
   * - ``vid_out_sol``
     - out
     - 1
     - core
     - east
     - start of output line
   * - ``vid_out_pair``
     - out
     - 40
     - core
     - east
     - corrected right-eye pixel pair
   * - ``fs_out_valid``
     - out
     - 1
     - fs
     - east
     - ``fs_out_data`` holds a word
   * - ``fs_out_data``
     - out
     - 144
     - fs
     - east
     - frame-store bus word to the frame-rate converter
   * - ``ahb_clk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz (20 ns)
   * - ``ahb_rst_n``
     - in
     - 1
     -
     - north
     - AHB reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - ahb
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ahb
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ahb
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ahb
     - north
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ahb
     - north
     - transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ahb
     - north
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ahb
     - north
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - ahb
     - north
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ahb
     - north
     - this slave ends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ahb
     - north
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 18
     -
     - north
     - scan chain inputs (chains 0 to 15 on ``core_clk``, 16 on
       ``ahb_clk``, 17 on ``fs_clk``)
   * - ``scan_out``
     - out
     - 18
     -
     - north
     - scan chain outputs

Every output except ``scan_out`` comes straight from a flip-flop, and no path
runs from an AHB input to an AHB output. In functional use ``scan_en`` and
``test_mode`` are held low. Port delays, drive and load are given in the
specification, section *Port budgets*.

Pixel packing
=============

A pixel pair holds two co-sited 4:2:2 pixels, which share one Cb and one Cr
sample. Each component is 10 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Bus
     - [39:30]
     - [29:20]
     - [19:10]
     - [9:0]
   * - ``vid_in_pair``, ``vid_out_pair``
     - Cr
     - Cb
     - Y1
     - Y0
   * - ``vid_in_luma``
     -
     -
     - Y1
     - Y0

Pair *k* of a line holds pixels 2\ *k* (Y0) and 2\ *k* + 1 (Y1), counted from
the left edge. ``vid_in_luma`` carries the left eye's luma of the same two
pixel positions, in the same clock as ``vid_in_pair``.

Video timing
============

A frame is W pixels by H lines as set in ``FRAME_SIZE``. W and H are even, W
is at most 1920 and H lies from 18 to 2030. The matcher needs 32 ≤ W and
24 ≤ H ≤ 1080 and makes no matches in any other frame. The input runs as
follows:

* ``vid_in_sol`` is high for one clock at the start of every line period,
  blanking lines included.
* In an active line, ``vid_in_sol`` coincides with the first valid pair, and
  the line's W/2 pairs follow on consecutive clocks with ``vid_in_valid``
  high. In a blanking line ``vid_in_valid`` stays low.
* ``vid_in_sof`` is high together with the ``vid_in_sol`` of the first active
  line. The H active lines follow it, then the vertical blanking lines.
* ``vid_in_pair`` and ``vid_in_luma`` are used only while ``vid_in_valid`` is
  high.

Count input lines *n* from the ``vid_in_sof`` line (*n* = 0), one more at every
``vid_in_sol``. The output follows exactly:

* Output line *y* (0 ≤ *y* < H) starts with ``vid_out_sol`` exactly
  L = 16 clocks after the ``vid_in_sol`` of input line *n* = *y* + 17.
* Its W/2 pairs follow on consecutive clocks with ``vid_out_valid`` high,
  starting in the ``vid_out_sol`` clock.
* ``vid_out_sof`` is high together with the ``vid_out_sol`` of output line 0.
* Outside output lines ``vid_out_valid``, ``vid_out_sof`` and ``vid_out_sol``
  are low and ``vid_out_pair`` is zero.

Output pair *k* of line *y* therefore leaves 16 clocks after input pair *k* of
line *y* + 17, which at a constant line period is exactly 17 lines plus
16 clocks after its own input pair. The last 17 output lines leave during the
vertical blanking that follows the frame.

The parameters measured in input frame N become current at the generator
frame start of frame N + 1, the clock after the last valid pair of input
line 16, and are used from output line 0 of frame N + 1 on. The corrected
pixel values follow the specification, sections *Parameters and the
projective map* and *Bilinear resampling*, bit for bit. The integer map,
with its third-order term for the keystone, stays within 0.0225 pixel of the
exact projective map over the whole parameter range at 1920 × 1080.

Raster limits
-------------

The block needs a minimum line period and a minimum vertical blanking. The
line period must be at least W/2 + 16 clocks, and long enough for the
matcher's search queue. In hold, where the matcher is stopped, the video path
alone sets the bound, and the line period may be as short as W/2 + 13 clocks
(specification, section *Video path*, subsection *Minimum horizontal
blanking*). The output latency sets 17 blanking lines, and the
searches and the estimator's fit can set more. The tables give the limits for
the rasters in use. They are derived in the specification, section *Raster
minimums*, from the section *Matcher*, subsection *Raster minimums of the
matcher*. Every band of a search takes a fixed number of clocks, but the
patch selection and the search centres lose a varying number of clocks to
other strip accesses, and the limits hold for every such count from 0 to its
bound. Counts below their bounds can be the harder case, because a band whose
centres end early starts its search early, and that search can hold a later
band's selection until the selection is missed. Whether a raster meets the
limits therefore depends only on the raster, ``N_ENGINES``, ``CTRL.PASSES``
and the search centres, never on the traffic inside the block. For another
raster the rule is the same: with a patch in every stripe and every refused
count anywhere from 0 to its bound, no band may overrun or miss its
selection, and the last band and the fit must end as the specification's
section *Raster minimums* sets out.

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - Raster, passes, engines
     - Line period, at least
     - Vertical blanking, at least
     - In use
   * - 1920 × 1080, 1 to 4 passes, 4 engines
     - 976 clocks
     - 17 lines
     - about 1,333 clocks, 45 lines
   * - 1920 × 1080, 1 to 4 passes, 5 to 12 engines
     - 976 to 1,141 clocks (next table)
     - 17 lines
     -
   * - 192 × 48, 1 pass, 4 engines
     - 381 clocks (269 with equal search centres in a band)
     - 24 lines at 269 clocks, falling to 20 at 288 and 17 from 300
     - 288 clocks, 17 lines
   * - 192 × 48, 1 pass, 8 engines
     - 588 clocks (458)
     - 17 lines
     -
   * - 192 × 48, 1 pass, 12 engines
     - 770 clocks (594)
     - 17 lines
     -
   * - 192 × 48, 2 passes, 4 engines
     - 620 clocks (384)
     - 20 lines at 384 clocks, falling to 17 from 400
     - a line period of its own

.. list-table:: Line period at 1920 × 1080, in clocks
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Engines
     - 1 pass
     - 2 passes
     - 3 passes
     - 4 passes
   * - 4
     - 976
     - 976
     - 976
     - 976
   * - 5
     - 976
     - 976
     - 976
     - 991
   * - 6
     - 976
     - 976
     - 988
     - 1,013
   * - 7
     - 976
     - 979
     - 1,006
     - 1,034
   * - 8
     - 976
     - 994
     - 1,025
     - 1,055
   * - 9
     - 976
     - 1,010
     - 1,043
     - 1,077
   * - 10
     - 989
     - 1,023
     - 1,062
     - 1,098
   * - 11
     - 1,002
     - 1,037
     - 1,080
     - 1,120
   * - 12
     - 1,014
     - 1,050
     - 1,097
     - 1,141

The shipped block has four engines. The line period may vary from line to
line, and every line period must meet these limits. The 1920 × 1080 rows hold
for any disparity within the search range and any spread of centres. The
192 × 48 rows hold at zero vertical disparity only, because a vertical offset
moves every ready line and deadline of the search queue with it. Over the whole
search range, with the same predicted shift and equal centres in every band,
that raster needs 393 clocks a line and 21 blanking lines there with four
engines, 630 clocks and 21 lines with eight, and 827 clocks and 22 lines with
twelve. The largest spread of centres, which sets the first line period of
each 192 × 48 row, needs a roll near its register limit on that raster.

The testbench runs the 192 × 48 raster at 288 clocks a line with 17 blanking
lines. That meets the line period with equal centres and four engines, but
lies 3 lines below the blanking limit: with refused counts within their
bounds, a frame's fit could end after the generator frame start. In the
testbench's frames it does not: the workload run checks that
``STATUS.FIT_LATE`` stays clear in every frame. The reference model, from
which the testbench's cases come, decides the timing of each frame with a
count of refused clocks for one bank, which is tighter than the bound and not
proven.

A raster below these limits can cost matches, never video:

* A band that cannot be searched in time is written with invalid matches, and
  ``STATUS.SEARCH_OVERRUN`` is set. So is a band whose patch selection has
  not ended before right-eye row r\ :sub:`b` + 8 starts to replace its
  candidate row r\ :sub:`b`, at the ``vid_in_sol`` of input line
  2\ r\ :sub:`b` + 17, and each of its matches then gives x of the first
  word of its stripe.
* A search that runs past its band's fixed allowance is written as a late
  match, invalid with zero dy, sad and confidence, while the other matches of
  the band keep their fields, and ``STATUS.SEARCH_OVERRUN`` is set. With
  four or eight engines, the longest searches measured lie at least 72
  clocks within the allowance, so a late match is not expected at a raster
  within the limits. With twelve engines at full width, an engine's waits
  for the strip can lengthen its search by hundreds of clocks, so a late
  match can occur at a raster within the limits. Five to seven and nine to
  eleven engines were not measured, and a late match is not ruled out there.
* A frame is partial when the next ``vid_in_sof`` is registered no later than
  the clock after its last band's last match-list write, with ``CTRL.RUN`` 1
  or 0. Its remaining bands are abandoned, and its fit is skipped
  (``STATUS.FIT_SKIPPED``, ``VALID_MATCHES`` 0).
* A fit that misses the generator frame start sets ``STATUS.FIT_LATE``.

In each case the parameters stay as they are.

Frame-store relay
=================

The frame-store bus passes through the block in two pipeline stages on
``fs_clk``, with no crossing. ``fs_out_valid`` and ``fs_out_data`` show
``fs_in_valid`` and ``fs_in_data`` exactly two ``fs_clk`` cycles later, so a
word presented in cycle *c* leaves in cycle *c* + 2. A data stage loads only
with its valid bit, so ``fs_out_data`` holds the last relayed word while
``fs_out_valid`` is low, and the relay accepts a new word in every cycle.
``fs_in_data`` is ignored while ``fs_in_valid`` is low.

Registers
=========

The register file is an AHB-Lite slave with 32-bit word accesses only.

* An access is taken in the clock where ``ahb_hsel``, ``ahb_htrans[1]`` and
  ``ahb_hready`` are high. NONSEQ and SEQ are treated alike, IDLE and BUSY
  get a zero-wait OKAY.
* ``ahb_haddr[1:0]`` are ignored.
* An access with ``ahb_hsize`` other than 3'b010 gets the two-cycle ERROR
  response and has no effect.
* Unused offsets and bits that no field names read 0 and ignore writes.
* The ERROR response is ``ahb_hreadyout`` low with ``ahb_hresp`` high for one
  cycle, then ``ahb_hreadyout`` and ``ahb_hresp`` high for one cycle.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x53474351
     - [31:8] block identifier 0x534743, [7:0] revision, 0x51 in release
       6.0, set by tie cells so that a metal-only change can alter it
       (specification, section *Revisions*)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000203
     - control fields, below
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x04380780
     - [10:0] W in pixels, [26:16] H in lines (1920 × 1080 at reset)
   * - 0x010
     - ``PARAM_OFFSET``
     - RW
     - 0
     - vertical offset T, [15:0] signed, read sign-extended, [31:16]
       ignored on write
   * - 0x014
     - ``PARAM_ROLL``
     - RW
     - 0
     - roll R, [15:0] signed
   * - 0x018
     - ``PARAM_ZOOM``
     - RW
     - 0
     - zoom Z, [15:0] signed
   * - 0x01C
     - ``PARAM_KEYSTONE``
     - RW
     - 0
     - keystone K, [15:0] signed
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - fit and search status, below
   * - 0x024
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] input frames started since the core reset
   * - 0x028
     - ``FIT_OFFSET``
     - RO
     - 0
     - last fitted residual of T, [15:0] signed, read sign-extended
   * - 0x02C
     - ``FIT_ROLL``
     - RO
     - 0
     - last fitted residual of R
   * - 0x030
     - ``FIT_ZOOM``
     - RO
     - 0
     - last fitted residual of Z
   * - 0x034
     - ``FIT_KEYSTONE``
     - RO
     - 0
     - last fitted residual of K
   * - 0x200 to 0x3FC
     - ``MATCH[i]``
     - RO
     -
     - match-list entry *i* (0 to 63), low word at 0x200 + 8\ *i*, high word
       at 0x204 + 8\ *i*

``ID``, ``CTRL`` and ``FRAME_SIZE`` are held on the AHB side and read back from
there. A write of ``CTRL``, ``FRAME_SIZE`` or a ``PARAM_*`` register is sent
to the core. ``PARAM_*`` reads return the core's current parameter,
sign-extended, not the written value. ``STATUS``, ``FRAME_COUNT``, ``FIT_*``
and ``MATCH[i]`` are read from the core.

.. list-table:: ``CTRL`` fields
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - ``RUN``
     - 1
     - 1: matcher and estimator run. 0: hold, with the geometry locked, the
       matcher and estimator stopped and their SRAMs disabled
   * - [1]
     - ``UPDATE``
     - 1
     - 1: the smoothed fit updates the parameters. 0: the fit is only
       reported in ``FIT_*``
   * - [2]
     - ``KEYSTONE_LOCK``
     - 0
     - 1: every fit holds the keystone, as it does where the raster cannot
       measure it. The fit solves for T, R and Z alone, ``FIT_KEYSTONE`` is
       0, K keeps its value and an accepted fit sets
       ``STATUS.KEYSTONE_HELD``.
       Revisions 0x02 and later. In revision 0x01 the bit reads 0 and has
       no effect.
   * - [5:4]
     - ``PASSES``
     - 0
     - search passes minus one: 1 to 4 passes of 17 columns, covering ±8 to
       ±34 half-resolution columns of parallax
   * - [10:8]
     - ``ALPHA_SHIFT``
     - 2
     - smoothing gain α = 2\ :sup:`−ALPHA_SHIFT`. Values 1 to 4 act as
       written, 0 acts as 1 and 5 to 7 act as 4. The field reads back as
       written.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 18 8 18 26 30

   * - Register
     - Symbol
     - LSB
     - Limits
     - Meaning
   * - ``PARAM_OFFSET``
     - T
     - 2\ :sup:`−8` line
     - −5120 to 4095 (−20 to +15.996 lines)
     - vertical offset
   * - ``PARAM_ROLL``
     - R
     - 2\ :sup:`−20` rad
     - −32768 to 32767
     - roll
   * - ``PARAM_ZOOM``
     - Z
     - 2\ :sup:`−20`
     - −32768 to 32767
     - zoom
   * - ``PARAM_KEYSTONE``
     - K
     - 2\ :sup:`−30` per pixel
     - −32768 to 32767
     - keystone

A written parameter is the signed field ``ahb_hwdata[15:0]``, saturated to its
limits when it is written (only T has limits narrower than the field). A read
returns the current value sign-extended to 32 bits. At a generator frame start
with an accepted fit and ``UPDATE`` = 1, every parameter becomes
sat(p + (r >>> α)), where r is the fitted residual in ``FIT_*``, α the value
of ``ALPHA_SHIFT`` as it acts, and sat the saturation to the limits.
Every search is centred on the row that the current parameters predict, so
from written start values the loop acquires a residual offset of up to ±6
lines (specification, section *Matcher*).

The loop is first order. With an exact measurement it follows a zoom ramp
with a lag of about 2\ :sup:`ALPHA_SHIFT` frames of the ramp and never
overshoots. It follows what the matcher measures, though, and on the
192 × 48 test raster the zoom measurement is noisy and biased. The workload's
first fit at zero zoom steps Z to −470, and a ramp that stops leaves Z
settled 3,374 LSB, a scale of 0.32%, above the true zoom. The specification,
section *Loop response*, gives the figures and their cause.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - [0]
     - ``FIT_APPLIED``
     - 1: the fit was accepted and applied (``UPDATE`` = 1)
   * - [1]
     - ``FIT_REJECTED``
     - 1: the fit had fewer than 8 valid matches, valid matches in fewer
       than 3 bands or 3 stripes, or a pivot of offset, roll or zoom below
       its floor, so the parameters and ``FIT_*`` stayed
   * - [2]
     - ``FIT_LATE``
     - 1: the fit missed the generator frame start, so the parameters
       stayed
   * - [3]
     - ``FIT_SKIPPED``
     - 1: the fit was dropped, because its frame was partial, hold stopped
       it or a software parameter set became current instead
   * - [4]
     - ``SEARCH_OVERRUN``
     - 1: since the previous generator frame start a band overran its
       search deadline or missed its patch selection, or a match was
       written late
   * - [5]
     - ``KEYSTONE_HELD``
     - 1: the fit was accepted with the keystone held, because the raster
       or the spread of the matches cannot measure it or
       ``CTRL.KEYSTONE_LOCK`` was set at its start, so ``FIT_KEYSTONE`` is 0
       and K keeps its value
   * - [15:8]
     - ``VALID_MATCHES``
     - valid matches used by the fit, 0 if the fit ended before its spread
       check
   * - [23:16]
     - ``MATCHES``
     - match-list writes since the previous generator frame start, at most
       255

``STATUS`` reports the last input frame that ran with ``RUN`` = 1, and it
changes only at the generator frame start that ends that frame's fit. At most
one of bits 3:0 is set, and all four are 0 when the fit was accepted with
``UPDATE`` = 0, which reports it only in ``FIT_*``. ``KEYSTONE_HELD`` comes
only with an accepted fit, with ``FIT_APPLIED`` or alone.

The keystone is held where its term spans too little of a line to be
measured, because a fitted keystone would follow the noise of the matches and
the loop would walk K to its limit. On the 192 × 48 raster it is always held,
so every accepted fit there sets ``KEYSTONE_HELD`` and K keeps its value. At
1920 × 1080, 1280 × 720, 720 × 576 and 640 × 480 a list over eight bands and
eight stripes fits it, and at 320 × 240 it is held (specification, section
*Estimator*, subsection *Keystone floor*).

A rejected fit means that the matches of the frame cannot determine the
geometry: a fade to black, texture in too few bands or stripes, or matches
that failed their own checks. ``VALID_MATCHES`` and the valid bits of the
``MATCH[i]`` words show which. A match is
written valid only when its SAD minimum lies inside the searched rows and
columns, the row-offset curve is curved enough, and 16 times the minimum lies
below the sum of the nine row-offset minima (the minimum is below 9/16 of the
curve's mean). The last rule rejects most matches whose true position lies
outside the search. A low ``VALID_MATCHES`` on textured video with a large
horizontal parallax therefore asks for more passes in ``CTRL.PASSES``, and
on a large vertical offset for written start values.

The measured disparity dy of a match word comes from an equiangular fit on
the SADs of the three row offsets around the minimum, all in the column of
the minimum, in 1/16 line. With whole-column horizontal offsets the mean
error of the matches within a line of the truth stays within 0.4/16 line,
although at half rows more matches fall on the wrong side. With fractional
offsets single matches can be off by up to about half a line, with a sign
that varies across the frame. The match-list word and these rules are given
in the specification, section *Matcher*.

The match list holds one frame's entries. It is cleared to zero at the
generator frame start of every frame that runs with ``RUN`` = 1, and the
matcher then fills it band by band, from input line 24 on. From the input
frame start of frame N + 1 to its generator frame start the list therefore
still holds all of frame N's entries, and that is when you read it whole.
Entries that the matcher does not write (from 8 × ``N_ENGINES`` on) read 0.
``MATCH[i]`` reads 0 in hold, where the SRAM is not read, and from the core
reset until the first clear has ended. Hold does not clear the list, so in the
first run frame after hold it holds the last run frame's entries until that
frame's clear.

Access timing
-------------

A read of ``ID``, ``CTRL``, ``FRAME_SIZE`` or an unused offset, and a write
of a read-only or unused offset, complete with OKAY and no wait state. Every
read of ``PARAM_*``, ``STATUS``, ``FRAME_COUNT``, ``FIT_*`` or ``MATCH[i]``,
and every write of ``CTRL``, ``FRAME_SIZE`` or ``PARAM_*``, is one request and
acknowledge handshake with the core. ``ahb_hreadyout`` stays low until the
handshake has ended, about 12 ``ahb_clk`` cycles at the functional clocks. A
``MATCH[i]`` read also waits for the match-list SRAM (below). While a control
resend is due or running, every access waits (section *Resets*).

A write of ``CTRL``, ``FRAME_SIZE`` or ``PARAM_*`` changes the register on the
AHB side only once the core has taken it, so a write that ends with ERROR
leaves them as they were.

A value sent to the core takes effect at a frame event:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Written
     - Takes effect at
   * - ``CTRL.RUN``, ``CTRL.PASSES``, input side of ``FRAME_SIZE``
     - the next input frame start (``vid_in_sof``)
   * - ``PARAM_*``, output side of ``FRAME_SIZE``
     - the next generator frame start
   * - ``CTRL.UPDATE``, ``CTRL.ALPHA_SHIFT``
     - the next generator frame start at which a fit is applied
   * - ``CTRL.KEYSTONE_LOCK``
     - the start of the next fit, which keeps it for all three iterations

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Back-to-back accesses
     - Accesses complete in the order issued. A read after a write of
       ``CTRL`` or ``FRAME_SIZE`` returns the written value. A read of a
       ``PARAM_*`` register after its write returns the current parameter,
       which changes only at the next generator frame start.
   * - A write while a transfer to the core is still running
     - The two never overlap. The running transfer holds ``ahb_hreadyout``
       low, so the next access waits in its address phase, and its own
       handshake starts only once request and acknowledge of the previous
       one are both idle.
   * - A write of ``CTRL``, ``FRAME_SIZE`` or ``PARAM_*`` meets the frame
       event at which it takes effect
     - A write that has ended on the bus before the event takes effect there,
       because the core has taken it before it acknowledges. A write still
       in progress at the event takes effect there or at the next event of
       its kind, and which one is free.
   * - Two ``PARAM_*`` writes before one generator frame start
     - Every parameter write sends all four written values to the core. The
       last set sent becomes current, so both writes take effect.
   * - A software parameter write meets the estimator's result in the
       next-frame bank
     - If the core has taken a software set since the previous generator
       frame start, or in the clock of this one, the written set alone
       becomes current. The fit of the previous frame, which was measured
       against the earlier parameters, is dropped, whether it has finished or
       is still running, and ``STATUS.FIT_SKIPPED`` reports it. The loop then
       tracks from the written values.
   * - A ``CTRL`` write that changes ``KEYSTONE_LOCK`` while a fit runs
     - The running fit keeps the value that it took at its start for all
       three of its iterations, so its result is wholly locked or wholly
       unlocked. The new value acts from the first fit that starts after the
       core has taken the write, which is the fit of the next run frame. A
       fit starts when the searches of its frame end, so a write that has
       ended on the bus before then acts on that frame's fit, and one still
       in progress then acts on that fit or the next, and which one is free.
   * - A match-list read meets the estimator
     - The match-list SRAM serves the matcher's writes first, then the
       clear, then the fit's reads, and register reads last. A ``MATCH[i]``
       read waits at most one core clock behind a fit read, plus one for each
       matcher write in the same clocks, and at most 64 core clocks behind
       the clear. It returns the word as it stands in the SRAM when it is
       served. A read that meets the clear or a matcher write to the same
       entry returns the old or the new word, and the order is free.
   * - A register read meets a core update
     - Each register is read whole, old or new. ``STATUS``, ``FIT_*`` and
       ``PARAM_*`` change together, only at a generator frame start, so reads
       between one generator frame start and the next see one frame's set.
       ``FRAME_COUNT`` changes at the input frame start.
   * - An access during a control resend
     - It waits with ``ahb_hreadyout`` low until the resend has ended, local
       registers included, and is then served. An access with a refused
       ``ahb_hsize`` gets the two-cycle ERROR at once, without waiting.

Resets
======

The clocks run at the periods of the port table, and ``ahb_clk`` is never
faster than ``core_clk``, which the four-cycle rule below needs. Each reset is
released through a two-stage synchronizer and ends at its synchronized
release, the second rising edge of its own clock after the reset port goes
high. Each is asserted asynchronously, except at the core side of the
register file, which sees ``core_rst_n`` and ``ahb_rst_n`` fall at the second
rising edge of ``core_clk`` after the port falls, and at the frame-store
relay, which sees ``fs_rst_n`` fall at the second rising edge of ``fs_clk``.
A reset must therefore last at least two rising edges of each clock that it
reaches, with those clocks running. No port accepts a transfer while the
logic behind it is in reset. In ``test_mode`` the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - While it lasts
     - After it ends
   * - ``core_rst_n``
     - Video input is ignored. ``vid_out_valid``, ``vid_out_sof`` and
       ``vid_out_sol`` are low and ``vid_out_pair`` is zero. The line store
       contents are dropped. An access that needs the core waits until the
       AHB side has seen the core reset for four ``ahb_clk`` cycles, then
       ends with the two-cycle ERROR and has no effect. An access already
       waiting for the core when the reset comes ends the same way, with two
       exceptions. A write that the core side has carried out by the second
       rising edge of ``core_clk`` after the port falls ends with OKAY,
       even when the reset overtakes its acknowledge. A ``CTRL`` or
       ``FRAME_SIZE`` write reads back. The reset then clears the
       parameters that a parameter write set. A read
       whose handshake the core side has ended by that edge is served. A
       write that ends with ERROR never has an effect, and every write that
       a frame shows has ended with OKAY. Other accesses are served as
       usual.
     - The AHB side sends ``CTRL`` and ``FRAME_SIZE`` to the core again
       before it serves an access that needs the core, so an access in the
       first cycle after the reset ends waits and never gets ERROR. The
       core keeps the control set it had, ``KEYSTONE_LOCK`` included, so
       the first fit after the reset is locked if the lock was set. The
       parameters, ``STATUS``, ``FRAME_COUNT`` and ``FIT_*`` are zero and
       the match list holds no valid entry. The block ignores the video until the next
       ``vid_in_sof``, which may come in the first cycle after the reset
       ends, and produces output line 0 of that frame at its input line 17.
   * - ``ahb_rst_n``
     - The AHB port takes no transfer, with ``ahb_hreadyout`` high and
       ``ahb_hresp`` low. The core keeps running with the control set and
       parameters it holds, and the data held in the crossing does not
       change. A ``vid_in_sof`` that the core samples at the first or second
       rising edge of ``core_clk`` after ``ahb_rst_n`` falls is taken with
       the kept control set, also as the first frame after a core reset.
     - The register file holds its reset values and sends them to the core
       as a control resend (``CTRL`` = 0x203 and ``FRAME_SIZE`` =
       1920 × 1080, which apply at the next frame events). The resend
       clears ``KEYSTONE_LOCK``, so every fit that starts after the core has
       taken it is unlocked. Every access waits until the resend has ended.
       The written parameter set is zero but is not sent, so the core's
       parameters stay.
   * - ``fs_rst_n``
     - The relay takes the reset at the second rising edge of ``fs_clk``
       after the port falls. From that edge it takes no word, and
       ``fs_out_valid`` is low from the next. A word offered before that
       edge leaves two cycles later with its data, as usual.
       ``fs_out_data`` keeps the last word that left.
     - A word presented in the first cycle after the reset ends leaves two
       cycles later.

At power-up, with all resets asserted, the block takes no video until the
first control resend has reached the core, and then locks on the next
``vid_in_sof``.

After a core reset alone, the AHB side still holds the parameters last
written, while the core's are zero. The next ``PARAM_*`` write sends all four
written values, so write all four to set a known geometry.

The crossing data registers have no asynchronous reset and are reloaded only
when request and acknowledge are both idle. A reset of one side can therefore
never change data that the other side is sampling. Inside ``core_clk`` the
register file's core side changes what the video input and the core units
sample only just after a clock edge, so a frame is taken whole or not at all
and a core reset leaves the control set old or new, whole. Inside ``fs_clk``
the relay's reset changes the enable of the output stage's clock gate only
just after a clock edge, so ``fs_out_data`` changes only with a word that
leaves.
