Matcher
=======

The matcher (``u_match``) measures the vertical disparity between the eyes at
up to 8 × ``N_ENGINES`` textured patches per frame, capped at 64. It reduces
the luma of both eyes to half resolution, keeps the last 17 half-resolution
rows of the left eye in a rolling strip, picks one patch per stripe of each of
eight bands in the right eye, and searches every patch by sum of absolute
differences (SAD) in the strip around the position that the current
parameters predict. Each result is one 64-bit word of the match list.

In this section N stands for ``N_ENGINES``, W and H for the input frame size
(``FRAME_SIZE`` as applied at the input frame start), Wh = W/2 and Hh = H/2
for the half-resolution size, and Nw = Wh div 8 for the number of strip words
in a half-resolution row. Half-resolution columns from 8 × Nw on are never
used (none at 1920 or 192 pixels). P is the number of passes,
``CTRL.PASSES`` + 1. The unit needs 24 ≤ H ≤ 1080 and 32 ≤ W ≤ 1920, and it
does nothing in a frame outside these sizes. Division written "div" rounds toward minus infinity, and
``>>>`` is an arithmetic shift to the right.

Frames and hold
---------------

The matcher samples ``CTRL.RUN``, ``CTRL.PASSES`` and the input frame size at
every input frame start (``frame_start``, with the registered
``vid_in_sof``). With ``RUN`` = 1 it processes that frame. With ``RUN`` = 0
the frame is in hold: the matcher writes no strip word and no match, raises
no ``search_done``, keeps both strip SRAMs disabled and keeps every engine
clock stopped, until an input frame start finds ``RUN`` = 1. A change of
``RUN`` in mid-frame therefore takes effect at the next ``vid_in_sof``. Lines
before the first ``vid_in_sof`` after a core reset are ignored.

Half-resolution luma
--------------------

Half-resolution sample *k* of row *R* of an eye is the rounded mean of the
2 × 2 block of 10-bit luma at columns 2\ *k*, 2\ *k* + 1 and lines
2\ *R*, 2\ *R* + 1 of the input frame:

   h = min((Y[2\ *R*][2\ *k*] + Y[2\ *R*][2\ *k* + 1] + Y[2\ *R* + 1][2\ *k*] + Y[2\ *R* + 1][2\ *k* + 1] + 8) >> 4, 255)

where Y[*n*][*p*] is the 10-bit luma of pixel *p* of input line *n*. Pair *k*
of a line gives column *k*, for the left eye from ``vid_in_luma`` and for the right eye from
bits 19:0 of ``vid_in_pair``. Only active lines (*n* < H) are used.

The vertical sum needs the pair sums of the even line when the odd line
arrives. They are kept in a line buffer in the strip SRAMs. On even line
2\ *R* the matcher writes the 11-bit pair sums (Y0 + Y1) of both eyes, two
columns to a word. On odd line 2\ *R* + 1 it reads them back, adds the odd
line's pair sums and forms row *R* of both eyes. Row *R* is therefore
complete shortly after the last pair of input line 2\ *R* + 1, and the
matcher needs at least 16 clocks of horizontal blanking to finish writing it.

.. list-table:: Line-buffer word *k* (half-resolution columns 2\ *k* and 2\ *k* + 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 10:0
     - left-eye pair sum of column 2\ *k*
   * - 21:11
     - right-eye pair sum of column 2\ *k*
   * - 32:22
     - left-eye pair sum of column 2\ *k* + 1
   * - 43:33
     - right-eye pair sum of column 2\ *k* + 1
   * - 63:44
     - zero

Strip SRAMs
-----------

The two strip banks are 2048 × 64 SRAMs, the wrappers ``u_sram`` in the
generate blocks ``u_strip[0]`` and ``u_strip[1]`` of ``u_match``. A strip word holds 8 half-resolution samples of one row,
sample 8\ *w* + *i* of the row in bits 8\ *i* + 7 to 8\ *i*. Word *w* of a row
is stored in bank *w* mod 2, so a row segment of three words reads from both
banks. Each bank holds five areas.

.. list-table:: Areas of each strip bank (addresses per bank)
   :header-rows: 1
   :widths: 20 18 62

   * - Area
     - Addresses
     - Content and address of a word
   * - Left strip
     - 0 to 1087
     - left-eye row *R*, word *w*: (*R* mod 17) × 64 + *w* div 2
   * - Right rows
     - 1088 to 1599
     - right-eye row *R*, word *w*: 1088 + (*R* mod 8) × 64 + *w* div 2
   * - Patches
     - 1600 to 1791
     - row *j* (0 to 3) of the patch of stripe *e* in band *b*, in bank
       *j* mod 2: 1600 + (*b* × 12 + *e*) × 2 + *j* div 2
   * - Band words
     - 1792 to 1799
     - selection of band *b* at 1792 + *b*, a byte a stripe (bit 7 set for
       a patch, bits 6:0 the best word), stripes 0 to 7 in bank 0 and 8 to
       11 in bank 1
   * - Line buffer
     - 1800 to 2039
     - line-buffer word *k*, in bank *k* mod 2: 1800 + *k* div 2

The left strip is a rolling window. Row *R* replaces row *R* − 17, so the
strip holds rows *R* − 16 to *R* once row *R* is complete.
Row *R* is written during input line 2\ *R* + 1, word by word as its samples
form. The right rows keep the last eight right-eye rows for the patch
selector, which copies the chosen patches into the patch area and notes the
chosen words in the band word. Every row of an active frame is written to
both the left strip and the right rows.

Each bank does one read or one write per clock. The video-side accesses
(line-buffer accesses, then strip and right-row writes) come first. The SAD
engines take the remaining cycles through the demand arbiter, and the patch
selector takes a cycle only when no engine asks for that bank (see *Search*).
A bank is enabled only in a clock in which it is read or written.

Bands and patch rows
--------------------

The usable patch top rows are 4 to Hh − 8, so U = Hh − 11 rows, because a
search reaches 4 rows above and 7 rows below a patch's top row. The matcher
cuts them into eight bands and scores only one candidate patch row in each:

   r\ :sub:`b` = 4 + ((2\ *b* + 1) × U) div 16, for band *b* = 0 to 7

.. list-table:: Candidate rows
   :header-rows: 1
   :widths: 30 70

   * - Raster
     - r\ :sub:`0` to r\ :sub:`7`
   * - 1920 × 1080 (U = 529)
     - 37, 103, 169, 235, 301, 367, 433, 499
   * - 192 × 48 (U = 13)
     - 4, 6, 8, 9, 11, 12, 14, 16

A patch is 8 samples wide and 4 rows tall, right-eye rows r\ :sub:`b` to
r\ :sub:`b` + 3, and its left edge lies on a strip word. The single candidate
row per band is what makes the search possible at 1080p. A band there is
about 66 half-resolution rows tall while the strip holds only 17, so by the
time a best row of a whole band had been found, the left rows around the
first rows of the band would long have been overwritten. With one row per
band the choice is made as soon as row r\ :sub:`b` + 3 is complete, while the
rows of its search window are still in the strip or still to come.

On the 192 × 48 raster the bands are about 1.6 rows apart, so the patches of
neighbouring bands share right-eye rows (rows 8 and 9 start the patches of
bands 2 and 3). Each band still has its own candidate row, its own patches
and its own search, and the search queue below sets the line period that this
needs.

Stripes and patch selection
---------------------------

In every band the Nw word columns are cut into N stripes. Stripe *e*
(0 to N − 1) takes words (*e* × Nw) div N up to, but not including,
((*e* + 1) × Nw) div N, and engine *e* searches its patch. A stripe can be
empty when Nw < N.

Every word *w* of the stripe is a candidate window. Its score is the
vertical-gradient energy of the right-eye rows r\ :sub:`b` to r\ :sub:`b` + 3,
with hR[*R*][*k*] the right-eye half-resolution luma:

   E(*w*) = Σ\ :sub:`j=0..2` Σ\ :sub:`i=0..7` \|hR[r\ :sub:`b` + *j* + 1][8\ *w* + *i*] − hR[r\ :sub:`b` + *j*][8\ *w* + *i*]\|

The window with the highest E is the stripe's patch, and on equal scores the
one with the lowest *w* wins. When the best E is below the texture floor of
192 (a mean vertical step of 8 codes), or the stripe is empty, the stripe has
no patch and its engine does not run.

The selector starts on band *b* at the registered ``vid_in_sol`` of input line
2\ r\ :sub:`b` + 8, when row r\ :sub:`b` + 3 is complete, or when it has
finished band *b* − 1 if that is later. It reads the four right rows of every
word, scores them and copies the four words of each stripe's patch into the
patch area. The selection occupies the clocks from the one after that
``vid_in_sol`` (or after the end of the previous selection) through its last
clock. With k\ :sub:`e` the words of stripe *e*, a stripe takes
10 + 5 × k\ :sub:`e` clocks, 20 more when it has a patch, and 4 clocks when
it is empty. The band adds 2 clocks, or 3 with N > 8, and every clock in
which a selector access is refused because a video-side access or an engine
holds its bank (v\ :sub:`s`). The selection of a band with no empty stripe
therefore takes exactly

   T\ :sub:`sel` = 10 × N + 5 × Nw + 20 × (patches of the band) + 2 + [N > 8] + v\ :sub:`s`

clocks, where [N > 8] is 1 with more than eight engines. That is
182 + v\ :sub:`s` on the test raster with four engines and a patch in every
stripe.

Only a video-side access or an engine read can refuse a selector access, and
each refuses at most one. v\ :sub:`s` is therefore at most the video-side
accesses of the active lines that the selection touches, W/4 + 2 × Nw a line
(720 at 1920 pixels, 72 on the test raster), plus the engine reads of the
bands that search in its clocks. An engine has one read in flight at a time
and holds two words ahead of the sample it streams, so it makes at most
L/8 + 7 reads in L clocks and 4 + 108 × P + 8 in a band. Engine reads can
refuse no more clocks than their band searches, so with eight engines or
more a selection can wait for the whole search of a band. A band's start and
write clocks that depend on v\ :sub:`s` or v\ :sub:`c` vary with them, and
the raster limits hold for every v\ :sub:`s` and v\ :sub:`c` from 0 to these
bounds (see *Raster minimums of the matcher*).

The right rows hold row r\ :sub:`b` only until row r\ :sub:`b` + 8
replaces it, from the registered ``vid_in_sol`` of input line
2\ r\ :sub:`b` + 17 on. A selection that has not finished its last stripe
before that clock is missed: the selector stops asking for right rows, waits for
the reads in flight, and gives every stripe of the band no patch and the
stripe's first word, whatever it had chosen so far. It then writes the band
word. Its last clock comes Nw + 4 × N + 3 + [N > 8] to
Nw + 4 × N + 5 + [N > 8] clocks, plus refused clocks, after that
``vid_in_sol``, or after the selection's first clock if that is later. Every
right-row read of a selection that is not missed is granted before that
``vid_in_sol``, ahead of the first write of row r\ :sub:`b` + 8. A band with
r\ :sub:`b` + 8 > Hh − 1 has no such bound within the frame. The centres of
a missed band are computed as for a band without patches, and the search
queue writes it as an overrun (see *Search queue*).

Search centre
-------------

The selector computes the search centres of band *b* once its selection is
finished, the generator frame start of the frame has occurred and band
*b* − 1 has started. Its first clock is 2 clocks after the last of the
selection's last clock, the generator frame start and the start clock of
band *b* − 1. It holds the centres until band *b* starts. The parameters
are therefore the ones that became current at the generator frame start.
One sequential multiplier forms the products, and the centres of a band take
exactly

   T\ :sub:`c` = 29 + 77 × N + v\ :sub:`c`

clocks, where v\ :sub:`c` counts the clocks in which a read of the band word
is refused because a video-side access, an engine or the selector holds its
bank. v\ :sub:`c` has the bound of v\ :sub:`s` plus every selector access
in the same clocks, at most 4 × Nw + 8 × N + 2 for each selection that they
meet. That is 337 + v\ :sub:`c` with four engines and 953 + v\ :sub:`c`
with twelve. For band 0, and for a band that becomes ready as soon as its
selection ends (s = 4), this time adds to the start. Elsewhere it sets the
start wherever it outlasts the band before it and the band's ready line,
which happens on the test raster with v\ :sub:`c` near its bound (see
*Raster minimums of the matcher*).

With *w*\* the patch word, the patch centre in full-resolution centred
coordinates is

   x = 16 × *w*\* + 8 − W/2, y = 2 × r\ :sub:`b` + 4 − H/2

The predicted vertical disparity (dy = t + θx + zy + kxy) and column shift
are computed in units of 2\ :sup:`−8` line or pixel, with T, R, Z and K the
signed parameters of *Ouarzazate-SGC interface*, section *Registers*:

   kx = (K × x) >>> 11

   dyp = T + ((R × x) >>> 12) + ((Z × y) >>> 12) + ((kx × y) >>> 11)

   dxp = ((Z × x) >>> 12) − ((R × y) >>> 12) + ((kx × x) >>> 11)

The predicted shift is rounded to whole half-resolution rows and clamped, and
the column shift to whole strip words:

   s = min(max((dyp + 256) >>> 9, −10), 4)

   c = min(max(r\ :sub:`b` − s, 4), Hh − 8)

   w\ :sub:`c` = min(max(*w*\* − ((dxp + 2048) >>> 12), 0), Nw − 1)

Row c is the left-eye row compared with the patch's top row at row offset 0,
and column X\ :sub:`c` = 8 × w\ :sub:`c` the left-eye column compared with its
left edge at column offset 0.

The clamps keep every search inside what the strip can reach. A shift s above
4 rows (right eye more than 8 lines low) would need left rows that the strip
has overwritten before the patch exists, so s is clamped there. Below −10
rows the resampler cannot correct the offset, because its source rows are
clamped to −20 lines. The second clamp keeps rows c − 4 to c + 7 inside the
frame. All engines of a band start together, so their centres must also fit
in the strip at once. With c\ :sub:`hi` the largest c of the band's patches,
every centre is raised to at least c\ :sub:`hi` − 3:

   c\ :sub:`e` = max(c, c\ :sub:`hi` − 3), c\ :sub:`lo` = the smallest c\ :sub:`e`

For a band without any patch, c\ :sub:`hi` = c\ :sub:`lo` = r\ :sub:`b`.

Valid matches lie at row offsets −3 to 3 (±6 lines) around centres that
reach from 20 lines above to 8 lines below the patch, so the matcher
measures disparities of −26 to +14 lines. Across the width of a band it
follows a roll of up to 6 lines between centres plus the ±6 lines of the
search.

Search
------

Engine *e* compares its patch p[*j*][*i*] (*j* = 0 to 3, *i* = 0 to 7) with
the left-eye half-resolution luma hL at row offsets *d* = −4 to +4 and column
offsets *o*:

   SAD(*d*, *o*) = Σ\ :sub:`j` Σ\ :sub:`i` \|p[*j*][*i*] − hL[c\ :sub:`e` + *d* + *j*][X\ :sub:`c` + *o* + *i*]\|

A pass covers 17 column offsets. Pass *q* (0 to P − 1) covers
*o* = −8P + 16\ *q* to −8P + 16\ *q* + 16, so the passes together cover
−8P to +8P (±8, ±16, ±24 or ±32 columns) and each pass starts on a strip word.
Neighbouring passes share one offset, which gives the same SAD twice.

.. list-table:: Column offsets of each pass
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - P
     - Pass 0
     - Pass 1
     - Pass 2
     - Pass 3
   * - 1
     - −8 to 8
     -
     -
     -
   * - 2
     - −16 to 0
     - 0 to 16
     -
     -
   * - 3
     - −24 to −8
     - −8 to 8
     - 8 to 24
     -
   * - 4
     - −32 to −16
     - −16 to 0
     - 0 to 16
     - 16 to 32

An offset whose window leaves the frame (X\ :sub:`c` + *o* < 0 or
X\ :sub:`c` + *o* + 7 > 8 × Nw − 1) has SAD = 8191, above any real SAD
(at most 8,160), so it is never chosen. Offset 0 always lies inside.

For every row offset the engine keeps the smallest SAD over all columns:

   m(*d*) = min over *o* of SAD(*d*, *o*), and o\*(*d*) the smallest *o* that gives it

The best row offset *d*\* is the *d* with the smallest m(*d*), and on equal
values the lowest *d*.

For every row offset *d* = −4 to 4 and every pass *q*, the engine streams,
for *j* = 0 to 3, a segment of three strip words (24 samples from column
X\ :sub:`c` − 8P + 16\ *q*) of row c\ :sub:`e` + *d* + *j* through 8
absolute-difference lanes, one sample per clock. The lanes form one row SAD
per clock and add it to one of 17 column sums. A pass takes
9 × 4 × 24 = 864 clocks when every word arrives in time.

The sub-row fit (see *Sub-row fit and validity*) needs the SADs of row
offsets *d*\* − 1 and *d*\* + 1 in the column of the minimum. The sum of
*d*\* + 1 comes from the search itself: while row offset *d* + 1 is streamed
after *d* became the smallest so far, the engine keeps the column sum of
o\*(*d*). The sum of *d*\* − 1 has already passed when *d*\* is known, so
after the last row offset the engine re-reads it when *d*\* is −3 to 3.
With X\* = X\ :sub:`c` + o\*(*d*\*), it streams, for *j* = 0 to 3, strip
words X\* div 8 and X\* div 8 + 1 of row c\ :sub:`e` + *d*\* − 1 + *j*
through the same lanes, 16 samples a row, and keeps the row SAD of the
window that starts at sample X\* mod 8 of the first word. A second word
beyond the last word of the row is not read, because its samples are not
used (X\* mod 8 is then 0). The re-read takes 64 clocks of streaming after
about 10 clocks of refill, and it reads the strip through the demand
arbiter like the search.

The engines of a band share the two strip banks through the demand arbiter,
whose service order is fixed. In each clock it grants each bank to the first
of these that asks for it: the line buffer, strip and right-row writes, the
engines in turn, and then the patch selector (its selection ahead of its
centre reads). Among the engines the first requester at or after the bank's
pointer, in the order 0 to N − 1, is served, and the pointer moves to the
engine after it. An engine waits only when other engines or video-side
accesses hold the bank of its next word, so its search varies in length by
some tens of clocks with four or eight engines, and by hundreds of clocks with
twelve at full width.

To keep the matcher's timing independent of these waits, every band is given
the same number of clocks. Its allowance ends exactly A clocks after its
start clock (the clock in which its engines start), with

   A = P × (864 + 32 × (N − 2)) + 128

An engine that is still searching or re-reading then is stopped, its match is
written late (see *Match word*), and the band gives the ``overrun`` pulse
after its last write, so ``STATUS.SEARCH_OVERRUN`` reports it. Of the
constant, 64 clocks cover the streaming of the re-read of row offset
*d*\* − 1, and its refill and waits come out of the margin that the other
terms leave.

With four or eight engines, the longest searches measured lie at least 72
clocks below A, also at full width with the shortest line period of 976
clocks, where the video side takes the most strip cycles, so a late match is
not expected at a raster within the limits. With twelve engines at full width,
an engine's waits can lengthen its search past A at a raster within the
limits. Five to seven and nine to eleven engines were not measured, and a
late match is not ruled out there. The waits have no proven bound, and a late
match is reported as above.

.. list-table:: Longest search in simulation, re-read included
   :header-rows: 1
   :widths: 14 12 26 24 24

   * - Engines
     - Passes
     - 192 × 48 (clocks)
     - 1920 × 64 at 976 clocks (clocks)
     - A (clocks)
   * - 4
     - 1
     - 984
     - 974
     - 1,056
   * - 8
     - 1
     - 995
     - 996
     - 1,184
   * - 12
     - 1
     - 1,046
     - —
     - 1,312
   * - 4
     - 4
     - 3,565
     - 3,567
     - 3,840
   * - 8
     - 4
     - 3,579
     - 3,605
     - 4,352
   * - 12
     - 4
     - 3,594
     - —
     - 4,864

The 192 × 48 figures are taken at 288 clocks a line with one pass and at
1,200 with four, over six textured scenes with offsets of up to 3 lines and
parallax of up to 7 pixels (three scenes with four passes). The full-width
column gives no figure for twelve engines (—), for the reason above.

The writes take 8 clocks a stripe, or 11 with ranking (N > 8). With
t\ :sub:`s` the start clock, the word of stripe *e* is written at
t\ :sub:`s` + A + 10 + 8\ *e* (N ≤ 8), or at t\ :sub:`s` + A + 10 + 3 × N + 8\ *e*
when its rank keeps it (N > 8). The band ends with its last write, at

   t\ :sub:`s` + A + 2 + 8 × N (N ≤ 8), t\ :sub:`s` + A + 2 + 11 × N (N > 8)

and the next band can start 3 clocks later. Bands that queue therefore start
S clocks apart:

   S = A + 5 + 8 × N (N ≤ 8), S = A + 5 + 11 × N (N > 8)

At one pass S is 1,093 clocks with four engines, 1,253 with eight and 1,449
with twelve.

Sub-row fit and validity
------------------------

The sub-row offset is fitted to the SADs of the three row offsets around the
minimum, all taken in the column of the minimum, o\* = o\*(*d*\*):

   S\ :sub:`−` = SAD(*d*\* − 1, o\*), S\ :sub:`+` = SAD(*d*\* + 1, o\*),
   and SAD(*d*\*, o\*) = m(*d*\*)

When *d*\* is an inner offset (−3 to 3), the equiangular fit gives

   rise = max(S\ :sub:`−`, S\ :sub:`+`) − m(*d*\*)

   num = S\ :sub:`−` − S\ :sub:`+`

   f = sign(num) × ((32 × \|num\| + rise) div (2 × rise))

Because *d*\* is the lowest offset with the smallest m, S\ :sub:`−` ≥
m(*d*\* − 1) > m(*d*\*) and S\ :sub:`+` ≥ m(*d*\*), so rise ≥ 1 and
\|num\| ≤ rise. f is the vertex of the V in 1/32 of a half-resolution row
(1/16 of a line), rounded to the nearest, and lies in −16 to 16. When *d*\*
is −4 or 4, f = 0 and no re-read is made. The matched left row is
c\ :sub:`e` + *d*\* + f/32, and the measured total disparity, in 1/16 line
at full resolution, is

   dy = 32 × (r\ :sub:`b` − c\ :sub:`e` − *d*\*) − f

Validity and confidence use the curvature of the row-offset curve itself:

   c2 = m(*d*\* − 1) + m(*d*\* + 1) − 2 × m(*d*\*), and c2 = 0 when *d*\* is −4 or 4

A match is valid when all of the following hold:

- the stripe has a patch, its band did not overrun and its match is not late
- *d*\* is −3 to 3, because a minimum on the row edge may lie beyond the search
- o\*(*d*\*) is neither −8P nor +8P, because a minimum on the outer column edge
  of the searched range may lie beyond it
- c2 ≥ 64, because a flatter curve gives no usable disparity
- 16 × m(*d*\*) < m(−4) + m(−3) + … + m(4), that is the minimum lies below
  9/16 of the mean of the row-offset curve

The last rule rejects false minima. When the true position lies outside the
search, because the parallax exceeds the passes or the offset exceeds the
reach of the rows, the column minimum of every row offset still finds some
texture, and the curve is shallow with an inner minimum. On textured scenes
of the test raster it removes about nine in ten of such matches and keeps
about 97 % of the correct matches of ordinary scenes.

.. list-table:: Matches with a patch on 192 × 48 textured scenes, before and after the last rule
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Scenes
     - Matches
     - Valid (wrong) before
     - Valid (wrong) after
     - Correct kept
   * - Parallax ±29 pixels, one pass (18 scenes)
     - 1,129
     - 596 (500)
     - 79 (70)
     -
   * - Offset ±10 to 12 lines from identity (12 scenes)
     - 748
     - 95 (95)
     - 18 (18)
     -
   * - In range, offsets −5 to 4 lines, parallax up to 6 pixels (45 scenes)
     - 2,773
     - 2,643 (237)
     - 2,466 (131)
     - 2,335 of 2,406
   * - Parallax 28 and −30 pixels, four passes (8 scenes)
     - 500
     - 456 (103)
     - 310 (24)
     - 286 of 353

A match counts as wrong when its dy is more than one line from the truth.
The wrong counts of the table were taken with the earlier parabola on m(*d*).
With the fit at the minimum's column they are 74, 18, 157 and 38 of the same
valid matches, because that fit misses by more at half rows and at
fractional columns (see below). Most wrong matches that remain in range come
from such fractional offsets and from texture whose orientation trades a
horizontal for a vertical shift. Several passes flatten the curve, because
every row offset then takes its minimum over more columns, so the rule costs
them more of their correct matches.

The plan fits a parabola to the row-offset curve m(*d*). That fit pulls
toward whole half-resolution rows, because m(*d*) takes the best column of
every row offset. At a fractional row offset the nearest whole row finds a
column that partly makes up the difference, so m(*d*) is lowest at whole
rows. The sums in one column cannot trade a horizontal for a vertical shift,
so the fit above refines the plan's fit by taking its three values at the
column of the minimum, and the equiangular fit replaces the parabola because
it is the better of the two on those values. At quarter and three-quarter
rows and a whole-column horizontal offset, the parabola on the same sums
still measured −2.9/16 and +2.8/16 line on average, the equiangular fit
−0.4/16 and +0.3/16.

The column of the minimum is exact only when the horizontal offset is a
whole number of half-resolution columns. Otherwise it lies up to half a
column off, and with oblique texture the sums in that column reach their
lowest value at a shifted row. The fit then carries an error that follows
the horizontal fraction and the texture orientation rather than the row
fraction, and at half rows it more often takes the wrong side. The table
gives the mean and rms error of the matches within one line of the truth,
with the count of valid matches further off in parentheses, on textured
192 × 48 scenes (vertical offsets of the row fraction plus 0, 1 and −2
rows, three textures each).

.. list-table:: Sub-row error in 1/16 line, earlier parabola on m(*d*) and fit at the minimum's column
   :header-rows: 1
   :widths: 16 22 12 25 25

   * - Row fraction
     - Horizontal offset
     - Valid
     - Parabola on m(*d*)
     - Fit at the column
   * - 0
     - whole columns
     - 553
     - 0.0, rms 2.2 (0)
     - −0.1, rms 1.6 (0)
   * - 1/4
     - whole columns
     - 551
     - −5.0, rms 7.2 (49)
     - −0.4, rms 1.3 (23)
   * - 1/2
     - whole columns
     - 403
     - −0.2, rms 3.0 (61)
     - −0.3, rms 3.6 (114)
   * - 3/4
     - whole columns
     - 553
     - 5.7, rms 8.0 (44)
     - 0.3, rms 1.3 (30)
   * - 0
     - 1/4 column
     - 547
     - −1.5, rms 5.7 (67)
     - 6.6, rms 7.2 (67)
   * - 1/4
     - 1/4 column
     - 424
     - 2.3, rms 6.7 (101)
     - 4.3, rms 8.6 (90)
   * - 1/2
     - 1/4 column
     - 553
     - 6.0, rms 9.5 (83)
     - 6.1, rms 8.6 (56)
   * - 3/4
     - 1/4 column
     - 554
     - 3.8, rms 4.9 (0)
     - 7.0, rms 7.7 (0)
   * - 0
     - 1/2 column
     - 403
     - 1.0, rms 5.6 (161)
     - 0.2, rms 10.6 (158)
   * - 1/4
     - 1/2 column
     - 552
     - 2.9, rms 7.9 (137)
     - −4.9, rms 12.1 (186)
   * - 1/2
     - 1/2 column
     - 552
     - 0.5, rms 3.3 (40)
     - 1.7, rms 11.7 (196)
   * - 3/4
     - 1/2 column
     - 550
     - −1.7, rms 8.4 (94)
     - 8.1, rms 11.7 (215)

The row fraction is in half-resolution rows and the horizontal offset in
half-resolution columns (a quarter column is half a pixel). Because the loop
feeds the measured disparity back, it settles where the measurement lies.
With whole-column parallax the fit at the column removes the steady pull
toward even lines. Where the horizontal offset is fractional, you can expect
errors of up to about half a line on single matches, whose sign varies
across the frame with the horizontal fraction.

Confidence is min(c2 >> 4, 127) for an inner *d*\* and 0 otherwise.

Match word
----------

.. list-table:: Match-list word
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Content
   * - 63
     - valid
     - 1 for a valid match
   * - 62:60
     - band
     - *b*
   * - 59:56
     - stripe
     - *e*
   * - 55:44
     - x
     - patch centre x, full-resolution pixels, centred, two's complement
   * - 43:32
     - y
     - patch centre y, full-resolution lines, centred, two's complement
   * - 31:20
     - dy
     - measured total disparity (source row minus output row), 1/16 line,
       two's complement
   * - 19:7
     - sad
     - m(*d*\*)
   * - 6:0
     - confidence
     - as above

A stripe with no patch gives x of its best window (of its first word when the
stripe is empty), and zero dy, sad and confidence. A band that overruns gives
the same for all its stripes, and so does a late match. In a band whose
selection was missed no stripe has a patch, so every stripe gives x of its
first word. Every other match carries its computed fields, valid or not.

Match-list writes
-----------------

When the band's allowance A has passed, the matcher writes the band's words
to the match list (``match_write``, ``match_address``, ``match_data``) in
stripe order. With N ≤ 8, stripe *e* of band *b* goes to entry *b* × N + *e*, and
entries from 8 × N on are not written. With N > 8 each band keeps its 8 most
confident stripes. The key of a stripe is {valid, confidence} as written in
its word (so 0 for a stripe without a patch, an overrun band or a late match), compared as an
8-bit number, and its rank is the number of stripes of the band with a higher
key, or an equal key and a lower stripe index. A stripe of rank below 8 goes
to entry *b* × 8 + rank, and the others are dropped. Keeping 8 per band
rather than the 64 best of the frame keeps every band in the list, which the
estimator needs to spread its fit over the frame, and the choice is made
within one band.

Every entry that is written is written once per frame. After the words of
band 7 the matcher raises ``search_done`` for one clock. Entries of a frame in
hold are not written, and ``search_done`` does not occur.

Search queue
------------

A band's search starts in the clock after every one of these holds, and all
its engines with a patch start in that clock (the start clock):

- the generator frame start of the frame has occurred
- the band's selection and centres are finished
- its left rows have arrived, that is the input line index has reached
  n\ :sub:`b` = 2 × c\ :sub:`hi` + 16 (row c\ :sub:`hi` + 7 is complete)
- the previous band has ended and 2 more clocks have passed

When the ready line binds, the start clock is therefore 1 clock after the
registered ``vid_in_sol`` of line n\ :sub:`b`. When the previous band binds
it is 3 clocks after that band's last write, and when the centres bind it is
T\ :sub:`c` + 2 clocks after the first clock of the centres.

Row c\ :sub:`lo` − 4, the first row a search of the band reads, is overwritten
by row c\ :sub:`lo` + 13 during input line 2 × c\ :sub:`lo` + 27. When
c\ :sub:`lo` + 13 ≤ Hh − 1, the band's deadline is the registered
``vid_in_sol`` of input line D\ :sub:`b` = 2 × c\ :sub:`lo` + 27, and a
band whose allowance has not ended before the clock of that ``vid_in_sol``
overruns. If it had not started, it takes the deadline as its ready line and
starts without searching, 1 clock after that ``vid_in_sol`` unless the
previous band or its centres bind as above. Its writes follow as if its
allowance had ended 1 clock after its start clock. If it is running, its
engines stop, and its writes follow as if its allowance had ended in the
clock of that ``vid_in_sol``. Its matches are written invalid as above,
``overrun`` pulses for one clock in the clock after its last write (the
estimator shows it in ``STATUS.SEARCH_OVERRUN``), and the next band may
start.

A band whose selection was missed (see *Stripes and patch selection*) is
handled like a band whose deadline came before it started, without waiting
for its ready line or its deadline. It starts without searching as soon as
the generator frame start, its centres and the previous band allow, its
writes follow as if its allowance had ended 1 clock after its start clock,
its matches are written as for an overrun band, and ``overrun`` pulses after
its last write. A band with a late match also gives the ``overrun`` pulse,
but keeps the computed fields of its other matches.

A band with c\ :sub:`lo` + 13 > Hh − 1 has no deadline within the frame,
because its rows are not overwritten before the next frame. At the next input
frame start, every band of the old frame that has not been written is
abandoned. Its entries keep their previous contents, no ``overrun`` pulse is
given, and ``search_done`` does not occur for that frame. If the frame start
comes while a band's words are being written, the writes not yet made are
abandoned, and the entries written before it keep their new words and count
in ``STATUS.MATCHES``.

Because c\ :sub:`lo` ≥ c\ :sub:`hi` − 3, every band has at least
D\ :sub:`b` − n\ :sub:`b` ≥ 5 line periods from its ready line to its
deadline, and 11 when all its centres are equal. The first ready line is 24,
after the generator frame start at line 16.

Raster minimums of the matcher
------------------------------

A band starts at the latest of its ready line, the end of the band before it
and the end of its centres (see *Search queue*), and its selection and centres
end later the more of their strip accesses are refused. The raster limits hold
for every v\ :sub:`s` and v\ :sub:`c` from 0 to their bounds (see *Stripes
and patch selection* and *Search centre*). Taking every count at its bound does
not give each band its latest start. A band whose centres lose fewer clocks
starts its search earlier, and that search can refuse a later band's selection
in every clock that it overlaps. A raster meets the limits when, for every such
count, no selection is missed and every band's allowance ends before its
deadline, and when it has the vertical blanking below. Lp must also be at
least W/2 + 16. The reference model evaluates these rules band by band, for
given predicted shifts and spreads of centres, with a patch in every stripe,
which makes every selection its longest. It keeps the earliest and latest
clock at which each band's selection ends and its search starts, and bounds
each count against every search that these ranges let overlap it, so a raster
that it passes meets the rules. ``python3 model/raster_limits.py``
prints the figures of this subsection, of the section *Raster minimums* and of
*Ouarzazate-SGC interface*, section *Raster limits*. Refused clocks are counted
by the lines that they touch, so a longer line period can fail where a shorter
one met. Each line period limit is therefore the shortest from which every
line period, up to twice the limit, meets the rules.

When no centres set a start, the queue alone gives the first condition. With
Lp the line period in clocks and S the band period (see *Search*), no band
overruns when, for every run of bands *a* to *b* in which band *b* has a line
deadline (c\ :sub:`lo` + 13 ≤ Hh − 1),

   (*b* − *a* + 1) × S ≤ (D\ :sub:`b` − n\ :sub:`a`) × Lp

because bands *a* to *b* cannot start before line n\ :sub:`a` and run one
after another. D\ :sub:`b` − n\ :sub:`b` is 11 lines when the centres of
band *b* are equal and 5 at the largest spread. Bands with the frame-start
deadline must end before the next input frame start, which the vertical
blanking below covers.

The selections give the second condition, with T\ :sub:`sel` at its bound for
the searches that can run beside it. No
selection is missed when, for every run of bands *a* to *b* in which band *b*
has a bound (r\ :sub:`b` + 8 ≤ Hh − 1),

   T\ :sub:`sel`\ (*a*) + … + T\ :sub:`sel`\ (*b*) ≤ (2 × (r\ :sub:`b` − r\ :sub:`a`) + 9) × Lp

because the first of them cannot start before line 2\ r\ :sub:`a` + 8. A
band on its own has 9 line periods. The condition binds on short rasters
where several bands share a candidate row, such as 64 × 26 at 61 clocks a
line, where bands 0 to 3 all start at line 16 and band 3 is missed.

At 1080p the bands are 132 lines apart, so no queue forms and no search runs
beside a selection. A selection takes at most T\ :sub:`sel` = 963 +
v\ :sub:`s` clocks (twelve engines), with v\ :sub:`s` at most 720 a line, so
at 976 clocks a line it ends within 4 of its 9 lines. The bounds bind on a band
whose lowest centre lies 4 rows above its candidate row (s = 4). Its deadline
comes 11 lines after the line in which its selection starts, and its
selection, its centres and its allowance must fit in them. With four
engines 976 clocks a line is enough at every pass count. More engines and
passes need up to 1,141 clocks (*Ouarzazate-SGC interface*, section *Raster
limits*).

On the 192 × 48 raster at zero disparity and with equal centres, the ready
lines are 24, 28, 32, 34, 38, 40, 44 and 48 and the deadlines of bands 0 to 3
are lines 35, 39, 43 and 45. Bands 4 to 7 (c ≥ 11) have the frame-start
deadline. For the queue alone the binding run is bands 2 and 3 at the largest
spread, which gives Lp ≥ 2 × S / 7, and bands 0 to 3 with equal centres, which
gives Lp ≥ 4 × S / 21. The centres can bind instead: the centres of band *b*
start only when band *b* − 1 does, and they meet its search, the later
selections and the video lines. With eight engines or more the selections bind
with equal centres, where a search that starts early can hold a later
selection until it is missed. The table gives the line periods for every
refused count from 0 to its bound.

.. list-table:: Line period needed on the 192 × 48 raster at zero disparity
   :header-rows: 1
   :widths: 16 12 14 24 24

   * - Engines
     - Passes
     - S (clocks)
     - Largest spread
     - Equal centres
   * - 4
     - 1
     - 1,093
     - 381
     - 269
   * - 8
     - 1
     - 1,253
     - 588
     - 458
   * - 12
     - 1
     - 1,449
     - 770
     - 594
   * - 4
     - 2
     - 2,021
     - 620
     - 384

The testbench's 288 clocks meet the equal-centre case with four engines. A
case with more engines or passes needs its own, longer line period. The next
table shows the queue at 288 clocks, four engines, one pass and zero
disparity, with no refused clock in the selections and centres, and the
latest start over every refused count from 0 to its bound.

.. list-table:: Search queue on the 192 × 48 raster at 288 clocks, four engines, one pass
   :header-rows: 1
   :widths: 9 9 13 16 16 19 18

   * - Band
     - r\ :sub:`b`
     - Ready (line)
     - Start (clock)
     - Last write (clock)
     - Latest start (clock)
     - Deadline (line)
   * - 0
     - 4
     - 24
     - 6,913
     - 8,003
     - 6,913
     - 35
   * - 1
     - 6
     - 28
     - 8,065
     - 9,155
     - 8,258
     - 39
   * - 2
     - 8
     - 32
     - 9,217
     - 10,307
     - 9,757
     - 43
   * - 3
     - 9
     - 34
     - 10,310
     - 11,400
     - 11,328
     - 45
   * - 4
     - 11
     - 38
     - 11,403
     - 12,493
     - 12,827
     - next frame start
   * - 5
     - 12
     - 40
     - 12,496
     - 13,586
     - 14,100
     - next frame start
   * - 6
     - 14
     - 44
     - 13,589
     - 14,679
     - 15,193
     - next frame start
   * - 7
     - 16
     - 48
     - 14,682
     - 15,772
     - 16,286
     - next frame start

Clocks count from the input frame start, whose registered ``vid_in_sof`` is
clock 0. They follow from the rules above. The start and last write with no
refused clock agree with a simulation of four engines on a textured scene. In
the latest starts the centres set those of bands 1 to 5 and the band before
sets those of bands 6 and 7. Each last write comes 1,090 clocks after its start.
``search_done`` follows in the clock after the last write of band 7, 1,949
clocks (6.8 lines) after the start of line 48 with no refused clock, and at
most 3,553 clocks (12.3 lines). On such a small raster a large offset pushes
many centres onto the frame clamp (c = 4 or c = Hh − 8), so several bands
become ready in the same line and some may overrun. At 1080p the bands are 132
lines apart and a band with four passes takes under 6 lines, so the queue
never forms there.

The vertical blanking that the matcher needs is the time from the last
active line to ``search_done``. On the test raster with four engines at zero
disparity it is 1,949 clocks (6.8 lines) with no refused clock and at most
3,553 clocks (12.3 lines). The estimator's fit follows
``search_done`` and sets the larger part of the vertical blanking.

Unit ports
----------

.. list-table:: Ports of ``sgc_match``
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``gclk``, ``rst_n``
     - in
     - 1
     - free core clock, unit-gated clock, core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the engine clock gates
   * - ``vin_valid``, ``vin_luma``, ``vin_pair``, ``vin_line``, ``vin_pair_index``
     - in
     -
     - registered video input
   * - ``frame_start``, ``gen_frame_start``
     - in
     - 1
     - frame events
   * - ``in_width``, ``in_height``
     - in
     - 11
     - input frame size
   * - ``ctrl_run``, ``ctrl_passes``
     - in
     - 1, 2
     - run and passes − 1
   * - ``param_t``, ``param_r``, ``param_z``, ``param_k``
     - in
     - 16
     - current parameters
   * - ``match_write``, ``match_address``, ``match_data``
     - out
     - 1, 6, 64
     - match-list write
   * - ``search_done``, ``overrun``
     - out
     - 1
     - one-clock pulses
   * - ``clock_enable``
     - out
     - 1
     - enable of the unit's clock gate
