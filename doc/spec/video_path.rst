Video path
==========

The video path is three units. The line store (``u_lstore``) packs the
registered right-eye pairs into words and writes them into the twelve banks
through a small write buffer. The coordinate generator (``u_cgen``) maps every
output pixel to a source position, works out which words of the line store
the pair needs and asks for the ones that are not held already. The resampler
(``u_rsmp``) picks the sixteen samples of each pair from the words that the
line store captured and interpolates them. The generator runs ahead of the
output and waits with the next pair at the head of its pipeline, so that
everything from the head to the pins is a fixed pipeline that never stalls.

Interfaces
----------

Besides ``clk``, ``gclk``, ``rst_n`` and ``clock_enable`` (see *Clock
gating* below) the units have the ports in the table. All outputs come
straight from flip-flops except ``read_request``, which is the AND of two
flip-flops of the generator, and ``clock_enable``.

.. list-table:: Ports of the video units
   :header-rows: 1
   :widths: 12 26 8 8 46

   * - Unit
     - Port
     - Dir
     - Width
     - Meaning
   * - ``u_lstore``
     - ``vin_valid``, ``vin_sof``, ``vin_sol``, ``vin_pair``, ``vin_locked``
     - in
     - 1, 1, 1, 40, 1
     - registered right-eye input from ``u_vin``
   * - ``u_lstore``
     - ``read_request``, ``read_bank_enable``, ``read_address``
     - in
     - 1, 12, 132
     - banks to read for the pair at the generator's head and their
       addresses (bank *b* in bits 11 *b* + 10 to 11 *b*)
   * - ``u_lstore``
     - ``read_data``
     - out
     - 720
     - capture flip-flops, bits 59:0 of bank *b* in bits 60 *b* + 59 to 60 *b*
   * - ``u_cgen``
     - ``gen_frame_start``, ``out_line_start``
     - in
     - 1, 1
     - frame and line events from ``u_vin``
   * - ``u_cgen``
     - ``out_width``, ``out_height``, ``param_t``, ``param_r``,
       ``param_z``, ``param_k``
     - in
     - 11, 11, 16 each
     - output frame size and current parameters
   * - ``u_cgen``
     - ``read_request``, ``read_bank_enable``, ``read_address``,
       ``pair_info``
     - out
     - 1, 12, 132, 49
     - the pair at the head, taken in the clock that ``read_request`` is
       high
   * - ``u_rsmp``
     - ``read_request``, ``pair_info``, ``read_data``
     - in
     - 1, 49, 720
     - as above
   * - ``u_rsmp``
     - ``vid_out_valid``, ``vid_out_sof``, ``vid_out_sol``,
       ``vid_out_pair``
     - out
     - 1, 1, 1, 40
     - the output pins, driven by the resampler's last stage

.. list-table:: Fields of ``pair_info``
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - first
     - first pair of a line
   * - 1
     - frame first
     - first pair of output line 0
   * - 2
     - top odd
     - row r0 is odd, so the top row lies in banks 6 to 11
   * - 3
     - single row
     - r1 = r0 (r0 = H − 1), both rows come from one bank group
   * - 6:4
     - window bank
     - bank in the group of the first window word, (w\ :sub:`lo` mod 6)
   * - 9:7, 12:10
     - luma offsets
     - c0 of pixels a and b, in pixels from the first window pixel (at most
       3 and 5)
   * - 14:13
     - chroma offset
     - pixel 2 m0, in pixels from the first window pixel
   * - 15, 16, 17
     - right edge
     - c1 = c0 for pixel a, for pixel b, m1 = m0 for the chroma
   * - 23:18, 29:24, 35:30
     - column fractions
     - fx of pixels a and b, fc
   * - 41:36, 48:42
     - row weights
     - fy of pixel a (0 to 63), fy of pixel b (0 to 64)

Read pipeline and latency
-------------------------

Output line *y* leaves the pins 16 clocks after the input ``vid_in_sol`` of
line *y* + 17. In registered time ``out_line_start`` is clock 0, and the
stages below place ``vid_out_sol`` in clock 15. The generator delays the line
start by eight flip-flops and then takes one pair from its head every clock
for W/2 clocks.

.. list-table:: Stages of pair 0 of a line (clock 0 is ``out_line_start``)
   :header-rows: 1
   :widths: 10 14 76

   * - Clock
     - Unit
     - Stage
   * - −1
     - pins
     - ``vid_in_sol`` of input line *y* + 17
   * - 0
     - ``u_vin``
     - ``out_line_start`` (the input register)
   * - 1 to 8
     - ``u_cgen``
     - line start delay, eight flip-flops
   * - 9
     - ``u_cgen``
     - head holds pair 0, ``read_request`` is high, the line store chooses a
       write for a bank that is not read
   * - 10
     - ``u_lstore``
     - bank address, enable and write registers (the registered address)
   * - 11
     - macro
     - read, data at the macro pins about 9.1 ns after the edge
   * - 12
     - ``u_lstore``
     - capture flip-flops at the macro pins
   * - 13
     - ``u_rsmp``
     - bank select: the sixteen samples
   * - 14
     - ``u_rsmp``
     - horizontal interpolation of both rows
   * - 15
     - ``u_rsmp``
     - vertical interpolation and rounding into the output flip-flops,
       ``vid_out_sol`` at the pins

No logic sits between the macro pins and the capture flip-flops, so the
macro's clock-to-output has the whole rest of the period (see *SRAM read
path*). The
delay stages 1 to 8 can give time to any later stage that needs it, because
they only delay a pulse. The resampler carries ``pair_info`` in three
registers from clock 9 to clock 12. In the bank-select stage it first
rotates each bank group so that the window's first word comes first, which
gives seven luma and six chroma samples a group. It then picks each sample
from this window by its offset and assigns the samples of the even and the
odd group to the top and bottom rows by the parity of r0. The luma offset of
pixel a is at most 3 and that of pixel b at most 5, so each pick is a four-
or six-way choice. In trial synthesis this took about 500 cells fewer than
selecting every sample among all eighteen of its group's candidates.

Generator pipeline
------------------

The generator's stages all load on one enable, ``advance``, which is high
when the head is empty or its pair is taken. Behind a waiting head the
pipeline fills and stops, so when a line starts its first nine pairs are
already in the pipeline and one pair a clock follows without a gap. After the
last pair of a line the generator starts the next line at once. After the last
line of a frame it waits for ``gen_frame_start``. A core reset empties the
pipeline, so the output stays blank until the generator frame start of the
next frame that ``u_vin`` locks on.

.. list-table:: Generator stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - keystone accumulator E of pixel a, pair and line counters, line slot
       *y* mod 38
   * - 1
     - e = E >>> 12 of both pixels (pixel b is E + K)
   * - 2
     - s = (e · e) >>> 18 of both pixels; X and Y accumulators of pixel a
   * - 3
     - m = e + s + ((s · e) >>> 18) of both pixels; X8 = X >>> 12 and
       Y8 = Y >>> 12 of both pixels (pixel b adds one step)
   * - 4
     - source column and row in 1/64 pixel, each one sum of a product
   * - 5
     - row clamp and column clamp
   * - 6
     - r0, fractions, fy of pixel b, m0 div 9 and m0 mod 9, slots of r0 and
       r1
   * - 7
     - bank and pixel phase of the first window word, slot base addresses
   * - 8 (head)
     - banks to fetch, their addresses and ``pair_info``

At ``gen_frame_start`` the generator waits two clocks, loads the frame size
and the parameters, and computes the start values of the frame by shift and
add over the ten bits of W/2 and H/2, which takes eleven clocks.

Map arithmetic
--------------

The generator computes the map of the specification's section *Parameters and
the projective map* with forward differences. X, Y and E are linear in *u*
and *v*, so every step is an exact integer addition, and the values are the
same integers that the direct formulas give. Only the shifts and products
after them are nonlinear, and they are computed directly for every pixel.

.. list-table:: Forward differences (A = 2\ :sup:`20` + Z)
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - Start of the frame (*u* = −W/2, *v* = −H/2)
     - Step
   * - X of pixel a
     - −A · W/2 + R · H/2
     - +2A each pair, −R each line
   * - Y of pixel a
     - −R · W/2 − A · H/2 + T · 2\ :sup:`12`
     - +2R each pair, +A each line
   * - E of pixel a
     - −K · W/2
     - +2K each pair, back to the start value each line
   * - pixel b
     - pixel a + (A, R, K)
     -

.. list-table:: Word widths (1920 × 1080, parameters at their limits)
   :header-rows: 1
   :widths: 22 26 52

   * - Value
     - Width
     - Largest magnitude
   * - X, Y
     - 32 bits signed
     - 1.06 × 10\ :sup:`9` < 2\ :sup:`30`
   * - E
     - 26 bits signed
     - 3.1 × 10\ :sup:`7`
   * - e, m
     - 14 bits signed
     - 7,680 and 7,911
   * - s
     - 8 bits
     - 225
   * - X8, Y8
     - 20 bits signed
     - 257,760
   * - X8 · m
     - 34 bits signed
     - 2.04 × 10\ :sup:`9`
   * - source position before the shift by 20
     - 38 bits signed
     - 1.34 × 10\ :sup:`11`
   * - column and row before the clamp
     - 19 bits signed
     - 127,500
   * - SX, SY
     - 17 bits
     - (W − 1) · 64 = 122,816

Each source position is formed as one sum of a product,

   column = (X8 · m + X8 · 2\ :sup:`18` + (W · 128 + 2) · 2\ :sup:`18`) >>> 20

and likewise for the row with Y8 and H. This equals the specified
((X8 + ((X8 · m) >>> 18)) + W · 128 + 2) >>> 2 exactly, because the two added
terms are multiples of 2\ :sup:`18` and two floors in a row equal one floor
of the whole shift. Synthesis builds each sum as a single tree, in which the
two added terms cost little more than the product.

The third-order term (s · e) >>> 18 depends on e alone, because s does, and
it only takes values from −8 to 7 for any 14-bit e (−7 to 6 in the range
that the map reaches). The generator therefore compares e with fifteen
constant thresholds instead of multiplying. A check of every e from −8,191
to 8,191 gives the same term as the product, and the same m for every
\|e\| ≤ 7,680.

The map is third order in k·u, and every shift floors. Against the exact
map X/W, Y/W over a 1920 × 1080 frame, the 81 corners of the parameter range
and 320 further parameter sets drawn at random over the whole range, the
largest error is 0.0225 pixel, at T = 3524, R = −3711, Z = 24626,
K = 32219, so the map meets the 1/32 pixel bound of the plan. The map error
script in the model folder prints this figure. Most of the error comes from
the floors and the final rounding to 1/64 pixel. The largest error at the
corners alone is 0.0215 pixel, and without the third-order term it would be
0.0420 pixel.

Clamps
------

The row clamp of the specification is two clamps in a row, first to the read
window [(*y* − 20) · 64, (*y* + 15) · 64 + 63] and then to the frame
[0, (H − 1) · 64]. The window's low bound never exceeds the frame's high
bound, and its high bound is never below 0, so the two clamps together equal
one clamp to [max((*y* − 20) · 64, 0), min((*y* + 15) · 64 + 63,
(H − 1) · 64)], which is what the generator computes for every line. The
column clamp is [0, (W − 1) · 64].

Three edge cases follow from the clamps and are handled explicitly, so that
no word outside the line is ever used:

* c0 = W − 1 only when SX = (W − 1) · 64, so fx = 0 and c1 = c0.
* m1 = m0 when m0 = W/2 − 1, and the chroma then uses one column twice.
* r1 = r0 when r0 = H − 1 (single row), and only the top bank group is read.

Word cache and fetch rule
-------------------------

Every sample of a pair lies in a window of three consecutive words of each
row, starting at word w\ :sub:`lo` = (2 m0) div 3, with m0 = SX\ :sub:`a`
>> 7. This holds because 2 m0 ≤ c0 of pixel a ≤ 2 m0 + 1 and pixel b lies at
most two pixels further (the largest step between the two pixels of a pair is
about 1.1 pixels), so the samples span at most seven pixels from the first
window pixel. The generator gets w\ :sub:`lo` div 6 (the address within the
slot) and w\ :sub:`lo` mod 6 (the bank) from m0 div 9 and m0 mod 9, with
m0 div 9 = (m0 · 3641) >> 15, which is exact for m0 < 1024.

The capture flip-flops of each bank hold the last word read from it, and they
are the cache. A window never holds two words of one bank, because it has
three words and a bank repeats every six, so a word read for one pair stays in
its capture flip-flops for as long as later windows of the same row pair
contain it. The generator therefore fetches a window word only when it is new:

* at the first pair of a line, and whenever r0 changes, all three words of
  both rows are fetched (both rows of a row pair are fetched together);
* otherwise word *j* (0 to 2) of the window is fetched when
  *j* + (w\ :sub:`lo` − w\ :sub:`lo,prev`) ≥ 3, where w\ :sub:`lo,prev`
  belongs to the pair taken in the clock before.

A row advances by about two pixels a pair, that is 2/3 of a word, so each of
its six banks is read about once in nine clocks. The testbench counts one read
per bank in 7.4 clocks with the largest roll (the row pair changes every 16
pairs and refetches) and one in 8.9 clocks with no correction.

Write buffer
------------

The line store registers the input pair, then packs three pixels a word:
pixel 2k is {Cb, Y0} and pixel 2k + 1 is {Cr, Y1} of pair k, and a word is
complete with the second and with the third pair of every three. A partial
word at the end of a line is written when the valid pairs stop. The complete
word enters the write buffer with its bank and address. The buffer has four
entries. In every clock the lowest entry whose bank is not read in that clock
goes to the bank registers, together with the reads, and the new word takes
the lowest free entry. Entries may so leave out of order.

A read takes a bank for one clock. The written line *n* = *y* + 17 shares its
bank group with one of the two rows being read, and writes arrive at the same
rate at which that row's window moves. The worst case is a horizontal offset
that keeps the read window on the residue (modulo six words) of the word being
written, because then each new word finds its bank busy, and a row change
adds a refetch that takes three banks of the group in one clock, and the same
bank on two clocks in a row. The write buffer depth script in the model
folder, a clock-by-clock model of the packer, the fetch rule and the buffer,
sweeps the horizontal offset in 1/8 pixel steps over the 18-pixel bank
period, both row parities, five rolls and several lines. At widths 192 and
1920 no more than three entries are ever in use, and no word waits more than
four clocks. The testbench drives a roll
that moves the offset through every residue in the course of a 640-line
frame and also finds three. Four entries leave one spare.

Minimum horizontal blanking
---------------------------

Two things must finish between the last valid pair of a line and the first
read of the next output line:

* Line store. The last word of the line enters the buffer two clocks after
  the last pair and is written within four more, W/2 + 7 clocks after the
  line's ``vid_in_sol`` at the latest. The next output line reads from clock
  Lp + 10, so this holds for any blanking.
* Generator. After ``gen_frame_start`` (clock W/2 of input line 16) the
  generator takes 2 clocks to load the frame, 11 to compute the start values
  and 8 to bring pair 0 to its head, which is there in clock W/2 + 22. The
  first pair of output line 0 is taken in clock Lp + 9.

The line period Lp must therefore be at least W/2 + 13 clocks (13 clocks of
horizontal blanking). The testbench passes at 13 and finds output line 0 one
clock late at 12. The matcher's bound of W/2 + 16 in *Raster minimums* is the
larger one.

Resampler arithmetic
--------------------

The resampler computes the formulas of the specification's section *Bilinear
resampling* in a form with one product per interpolation, using the exact
integer identities

   p · (64 − f) + q · f = 64 p + (q − p) · f

for the horizontal step (11-bit difference times a 6-bit fraction, 16-bit
result) and

   top · (64 − fy) + bottom · fy + 2048 = 64 · top + (bottom − top) · fy + 2048

for the vertical step (17-bit difference times a 7-bit weight, in the same
stage as the rounding), so the results are bit-exact. The sum is at most 1023 · 4096 + 2048, so bits 21:12
are the 10-bit result without saturation.

Clock gating
------------

Each unit exports ``clock_enable``, the enable of its unit gate. It is the OR
of the unit's input events and one flip-flop on the free clock that is high
while the unit has work left. Every flip-flop of the units except those three
runs on ``gclk``, and the line-store macros are clocked by the line store's
``gclk``.

.. list-table:: Unit gate enables
   :header-rows: 1
   :widths: 14 40 46

   * - Unit
     - Input events
     - Work that holds the gate open
   * - ``u_cgen``
     - ``gen_frame_start``, ``out_line_start``
     - frame load, start-value computation, a frame being generated, the
       line start delay, valid pairs in the pipeline
   * - ``u_lstore``
     - ``vin_valid``, ``vin_sol``, ``read_request``
     - the input register, a partial word, the write buffer, bank enables,
       reads waiting for capture
   * - ``u_rsmp``
     - ``read_request``
     - valid pairs in any stage, the output flip-flops until they are
       cleared

A macro is enabled only in the clock in which its bank register holds a read
or a write, and those registers clear before the gate closes, so no SRAM is
enabled in idle. Without video the three enables fall within a few clocks of
the last output pair and stay low, which the testbench checks.

Verification
------------

Before integration the three units were run together in a unit testbench
that drives registered-time video, checks every output pair against a small
reference of the map and the resampling (which agrees with the reference model
on every case), checks that each output line starts exactly 15 clocks after
its ``out_line_start`` with ``vid_out_sof`` on line 0, watches the write
buffer, and checks that the units go idle after the video stops. Each case
runs two frames with different parameters unless noted, in both a two-state
and a four-state simulator.

.. list-table:: Unit testbench cases
   :header-rows: 1
   :widths: 18 22 40 20

   * - Case
     - Raster, line period
     - Parameters (T, R, Z, K)
     - Result
   * - identity
     - 192 × 48, 288
     - (0, 0, 0, 0), then T = 256
     - pass
   * - zoom
     - 192 × 48, 288
     - Z = 30000, then Z = −32768
     - pass
   * - roll
     - 192 × 48, 288
     - R = 32767, then T = −300 and R = −32768
     - pass
   * - keystone
     - 192 × 48, 288
     - K = 32767, then K = −32768
     - pass
   * - limits
     - 192 × 48, 288
     - all four at one limit, then all at the other
     - pass
   * - limits_wide
     - 1920 × 40, 1000
     - (−5120, −32768, 32767, 32767), then the opposite corner
     - pass
   * - width_200, width_196
     - 200 × 40 and 196 × 42, 300
     - opposite corners of the range (W not a multiple of 3 or 6)
     - pass
   * - blanking
     - 192 × 48, 128
     - mixed values
     - pass
   * - blanking_min
     - 192 × 48, 109
     - mixed values, then all at one limit
     - pass
   * - blanking_short
     - 192 × 48, 108
     - as blanking_min
     - fails as expected, line 0 one clock late
   * - random
     - 192 × 48, 200 (six frames)
     - seeded random values over the whole range, new ones every frame
     - pass
   * - write_worst
     - 192 × 640, 128 (one frame)
     - T = 256, R = 32767
     - pass, three buffer entries used
   * - reset
     - 192 × 48, 288 (three frames)
     - mixed values, core reset in the blanking of input line 30 of frame 1
     - pass: frame 1 stops after output line 13, frame 2 is complete
