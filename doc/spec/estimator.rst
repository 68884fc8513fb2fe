Estimator
=========

The estimator (``u_est``) turns the match list of a frame into the four
parameters of the next frame. When the last band's searches have finished, it
fits the residual vertical disparity of the valid matches with the model
t + θ·x + z·y + k·x·y by three iterations of reweighted least squares with
Huber weights. It accepts the fit only if the matches are spread widely enough
and the pivots of offset, roll and zoom stand above a floor. Where the matches
cannot resolve the keystone, as on small rasters, its residual is held at zero
and the other three parameters are still fitted. At the generator frame
start of the next frame, the accepted residual is scaled by the smoothing
factor and added to the current parameters, which then become current for the
whole output frame.

The matcher centres every search on the row that the current parameters
predict, but it reports the total disparity. The estimator therefore subtracts
the prediction of the current parameters from every match and fits only what
is left. The fitted residual is the correction that the loop applies, and it
is reported in the ``FIT_*`` registers.

The unit holds the match list (``u_mlist``, one ``sgc_sram_64x64``), the fit
engine with one pipelined 18 × 18 multiplier, one accumulator and one
sequential divider, and the parameter bank. All arithmetic below is on
integers and is exact. ``>>>`` is an arithmetic shift right (floor),
sat(v, lo, hi) is min(max(v, lo), hi), and \|v\| is the magnitude.

Match list
----------

The matcher writes entries with ``match_write``, ``match_address`` and
``match_data``. A write goes to the macro in the clock in which
``match_write`` is high and never waits. Each entry is one 64-bit word, whose
fields are given in section *Matcher*. The estimator uses these:

.. list-table:: Fields used by the fit
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Symbol
     - Meaning
   * - 63
     - valid
     - the match is usable
   * - 62:60
     - band
     - band of the patch, 0 to 7
   * - 59:56
     - stripe
     - stripe of the patch, 0 to 15
   * - 55:44
     - x
     - patch centre, full-resolution pixels from the frame centre, signed
   * - 43:32
     - y
     - patch centre, full-resolution lines from the frame centre, signed
   * - 31:20
     - d
     - vertical disparity (source row minus output row), 1/16 line, signed

At the generator frame start of every run frame (section *Frames and
outcomes*) the estimator clears the list: in the following clocks it writes
zero to entries 0 to 63 in turn, which takes 64 clocks when nothing else
writes. Every entry that the matcher then writes in the frame replaces a zero
word, and an entry that it does not write (from 8 × ``N_ENGINES`` on) stays
zero. An entry is *used* by the fit when its valid bit is 1.

The matcher must write no entry of a frame until the clear has ended. Its
first band is not ready before input line 24, and the clear ends within
64 clocks of the generator frame start at line 16, so this always holds. The
previous frame's fit reads the list until that generator frame start, which
is its deadline. In hold the list is not cleared, so it keeps the last run
frame's entries.

Match-list port
---------------

The macro has one port, and four requesters share it. In every clock at most
one of them is served, in this order:

1. a matcher write (``match_write``), which is never delayed;
2. a write of the clear, which waits for a clock without a matcher write;
3. a read of the fit engine, which waits for a clock with neither of the
   above;
4. a read from the register file (``ml_read_request``), which waits for a
   clock with none of the above.

The clear and the fit never overlap, because the clear starts at the fit's
deadline. The fit engine reads one entry in every 26 clocks at most, so a
register read waits no more than one clock behind it, plus one clock for each
matcher write that falls on the same clocks, and at most 64 clocks behind the
clear.

The register file reads a 32-bit half of an entry with a one-clock pulse on
``ml_read_request``, with the word index on ``ml_read_address``. Bits 6:1 of
the index select the entry, and bit 0 selects bits 63:32 (1) or bits 31:0 (0),
so ``MATCH[i]`` at byte offset 0x200 + 4·\ *a* is word index *a*. The
estimator registers the request, serves it as above, and answers with a
one-clock pulse on ``ml_read_done``, with the data on ``ml_read_data``. The
data holds until the next answer. With no other request in the way, the answer
comes three clocks after the request: the request is registered in the first
clock, the macro is read in the second and its output is captured in the
third. The register file must not raise another request before the answer.
A read is *served* in the clock in which it is granted the port, which is
the second of those three clocks when nothing is in the way. It returns the
word as it stands in the macro in that clock, with two exceptions, in which it
returns zero:

* the read is served in hold, that is from the clock after a ``frame_start``
  with RUN = 0 up to and including the next ``frame_start`` clock with
  RUN = 1, or from the core reset up to and including the first
  ``frame_start`` clock with RUN = 1, and the macro is then not enabled;
* the read is served after a core reset and before the first clear since
  that reset has ended. A clear ends in the clock in which it writes entry
  63, and no register read is served in a clock of the clear. The first clear
  starts at the generator frame start of the first run frame, so reads in
  that frame return zero until at least 64 clocks after it. The macro may
  still hold entries from before the reset.

A read served in the first run frame after hold, before that frame's clear,
returns the entry that the last run frame left, because hold does not clear
the list.

Residual of a match
-------------------

The fit starts at ``search_done``. It uses the current parameters T, R, Z and
K (section *Parameters and the projective map*), which cannot change while it
runs, and the input frame width W and height H as they are at its start. For
every used entry it computes the prediction P
of the current parameters at the patch centre, in units of 2\ :sup:`−20`
line, and the residual r, in units of 1/64 line::

   P = T·4096 + R·x + Z·y + ((K·((x·y) >>> 6)) >>> 4)
   r = sat(4·d − ((P + 8192) >>> 14), −2048, 2047)

Dropping the six low bits of x·y moves the keystone term by less than
2\ :sup:`−9` line. The clamp of r at ±32 lines only matters for outliers,
which the weights suppress anyway.

Basis
-----

The four basis functions (1, x, y, x·y) are scaled so that each lies within
±1024 for any frame size. The shifts come from the frame size::

   sx = the largest s in 0 .. 10 with W·2^s ≤ 2047
   sy = the largest s in 0 .. 10 with H·2^s ≤ 2047

   b0 = 1024
   b1 = sat(x·2^sx, −1024, 1023)
   b2 = sat(y·2^sy, −1024, 1023)
   b3 = sat((b1·b2) >>> 10, −1024, 1023)

At 1920 × 1080, sx = sy = 0. At 192 × 48, sx = 3 and sy = 5. Because
\|x\| ≤ W/2 and \|y\| ≤ H/2 for a patch inside the frame, the clamps of b1
and b2 never act on a correct match.

Iterations and weights
----------------------

The fit runs three iterations, n = 1, 2 and 3. Each iteration reads the whole
list, forms the weighted normal equations and solves them for the coefficient
vector a = (a0, a1, a2, a3), which has 16 fraction bits in units of r per unit
of the basis. An entry that is not used has the weight w = 0. A used entry has
w = 64 (1.0) in iteration 1. In iterations 2 and 3 its weight is the Huber
weight of its residual against the previous iteration's solution, with the
threshold δ = 32 (half a line)::

   f = (a0·1024 + a1·b1 + a2·b2 + a3·b3 + 32768) >>> 16
   e = r − f
   w = 64                           if |e| ≤ 32
   w = max(1, floor(2048 / |e|))    otherwise

The sums of an iteration run over all 64 entries. Each product loses its
eight low bits before it is added::

   A(j,k) = Σ (((w·bj)·bk) >>> 8)      for 0 ≤ j ≤ k ≤ 3
   c(j)   = Σ (((w·bj)·r) >>> 8)       for 0 ≤ j ≤ 3

Since \|bj\| ≤ 1024 and w ≤ 64, every product w·bj lies within ±65536, so it
fits an 18-bit operand. The largest sum is A(0,0) = 4096·Σw, at most
2\ :sup:`24` for 64 matches and at least 2\ :sup:`15` for 8. Every other
A(j,k) is at most A(0,0) in magnitude, and every \|c(j)\| at most
2·A(0,0), so the A(j,k) lie within ±2\ :sup:`24` and the c(j) within
±2\ :sup:`25`. Every sum, and every partial sum on the way, therefore fits a
27-bit signed register, and the plan's 48-bit accumulator is more than
enough. With n entries used, the dropped
bits move an entry of the 18-bit matrix below by less than 16·n / Σw units,
which is below one unit unless most weights are small. The sums are
symmetric, so the lower triangle is never formed.

Solve
-----

Each iteration's equations are first brought to 18-bit entries. The shift s
is the smallest s ≥ 0 with (A(0,0) >>> s) ≤ 65535. Because A(0,0) is the
largest diagonal sum, the whole matrix then fits::

   M(j,k) = A(j,k) >>> s                         for 0 ≤ j ≤ k ≤ 3
   M(j,4) = sat(c(j) >>> s, −131071, 131071)     for 0 ≤ j ≤ 3

The solve is Gaussian elimination without exchanges, in the fixed pivot order
0, 1, 2, 3, on the upper triangle and the right-hand column. Every quotient is
truncated toward zero and saturated, and every entry saturates to 18 bits::

   div(p, q) = sign(p)·min(floor(|p| / q), 131071)      (q > 0)
   sat18(v)  = sat(v, −131071, 131071)

   for k = 0, 1, 2:
       reject unless M(k,k) ≥ 64
       for i = k+1 .. 3, and for j = i .. 4:
           M(i,j) = sat18(M(i,j) − div(M(k,i)·M(k,j), M(k,k)))

   held = M(3,3) < F3,  with F3 = max(64, 2^(2q+1)) and q = sx + sy
   a3 = 0                                 if held
   a3 = div(M(3,4)·65536, M(3,3))         otherwise
   for k = 2, 1, 0:
       N  = M(k,4)·65536 − Σ M(k,j)·a(j), over j = k+1 .. 3
       ak = div(N, M(k,k))

Row k is not changed in step k, so the order of the updates within a step does
not matter. Row 3 is eliminated in every solve, held or not. When the keystone
is held, the terms M(k,3)·a3 of the back substitution are zero, and a0, a1
and a2 are exactly the solution of the 3 × 3 system of rows and columns 0, 1
and 2 with the right-hand column, by the same elimination, because no update
of an entry outside row 3 and column 3 reads row 3 or column 3. The held
keystone also enters the weights of the next iteration as a3 = 0. The
keystone's division still runs when it is held, and its quotient is dropped,
so a held keystone does not change the length of the fit.

The floor of 64 for the first three pivots is about 1/1000 of M(0,0), which
lies between 32768 and 65535. A pivot below it means that the matches do not
determine one of the parameters: all patches in one row (zoom), in one column
(roll), or a zero matrix on a fade to black. The floor lies well above the
rounding of the solve, which is a few units, and well below the pivots of
real match lists. With eight bands and eight stripes the last two pivots
(zoom and keystone) are about 3,700 and 1,100 at 1920 × 1080, and about 2,000
and 370 at 192 × 48.

Keystone floor
--------------

The keystone term k·x·y spans little of a line on a small raster. On
192 × 48 the patch centres lie within ±96 pixels and ±12 lines, so even at
the limit of K (k = 2\ :sup:`−15` per pixel) the term stays within
±0.035 line, about half of one disparity step of 1/16 line. A fitted keystone
would follow the measurement noise of the matches, and the loop would walk K
to its limit. The floor F3 of the fourth pivot holds the keystone wherever the
matches cannot resolve it.

With equal weights the fourth pivot P3 = M(3,3) after the elimination is
about 2\ :sup:`−s`·(w/256)·Σρ², where ρ is the part of b3 that b0, b1 and b2
do not explain, and M(0,0) is about 2\ :sup:`−s`·(w/256)·n·2\ :sup:`20`.
Since b3 is x·y·2\ :sup:`q−10` apart from rounding, the part of x·y that
t, θ and z cannot absorb has an RMS value of
2\ :sup:`20−q`·√(P3 / M(0,0)) pixel lines over the matches. At the limit of
K it moves the disparities by an RMS of 2\ :sup:`5−q`·√(P3 / M(0,0)) lines.
The keystone is held when that is below 1/4 line, four disparity steps, that
is when P3 < M(0,0)·2\ :sup:`2q−14`. M(0,0) lies between 2\ :sup:`15` and
2\ :sup:`16`, and F3 takes its lower bound, which needs no multiplier. With
F3 = 2\ :sup:`2q+1` the keystone is held below an RMS of 0.18 to 0.25 line at
the limit of K. F3 is never taken below 64, the floor of the other pivots.

.. list-table:: Keystone floor with eight bands and eight stripes
   :header-rows: 1
   :widths: 22 8 14 18 22 16

   * - Raster
     - q
     - F3
     - Fourth pivot
     - RMS at the limit of K
     - Keystone
   * - 1920 × 1080
     - 0
     - 64
     - 1,080
     - 5.8 lines
     - fitted
   * - 1280 × 720
     - 1
     - 64
     - 830
     - 2.6 lines
     - fitted
   * - 720 × 576
     - 2
     - 64
     - 660
     - 1.1 lines
     - fitted
   * - 640 × 480
     - 3
     - 128
     - 1,430
     - 0.84 line
     - fitted
   * - 320 × 240
     - 5
     - 2,048
     - 1,290
     - 0.20 line
     - held
   * - 192 × 48
     - 8
     - 131,072
     - 375
     - 0.013 line
     - held

From q = 8 on, F3 is at least 2\ :sup:`17`, while M(3,3) is at most 65,535
after the scaling and only decreases in the elimination. The keystone is
therefore held on the test raster whatever the spread of its matches, and
its fitted residual is always 0 there. At 1920 × 1080 the fourth pivot of a
list over eight bands and eight stripes is about 17 times F3, and even a list
over three bands or three stripes stays far above it, so the keystone is
fitted.

From revision 0x02 on, software can also hold the keystone, which suits a
camera rig with a fixed, calibrated toe-in. With ``CTRL.KEYSTONE_LOCK`` = 1
every solve holds it (held = M(3,3) < F3 or the lock). The fit then solves
for offset, roll and zoom alone, ``FIT_KEYSTONE`` is 0 and an accepted fit
sets ``STATUS.KEYSTONE_HELD``. The fit engine copies the core's
bit into ``keystone_locked`` in the clock of its ``start`` and uses that copy
at the fourth pivot of all three iterations. A bit read afresh at each pivot
could mix a fitted and a held keystone in one result, because the weights of
an iteration follow the solution of the one before. A write therefore acts
from the first fit that starts after the core has taken it.

Validity
--------

A fit is accepted only if all of these hold:

* at least 8 entries are used;
* the used entries cover at least 3 different bands and 3 different stripes;
* the first three pivots of each of the three solves, nine in all, are at
  least 64.

The first two are checked after the sums of iteration 1. A fit that fails
them ends there. A fit that fails a pivot ends at that pivot. Either way the
fit is *rejected* and the parameters stay. The fourth pivot, the keystone's,
never rejects a fit. Below F3 it holds the keystone in that solve (section
*Solve*), and the fit goes on. The keystone of the result is *held* when it
was held in the solve of iteration 3, and ``FIT_KEYSTONE`` is then 0.

Fitted residual
---------------

The solution of iteration 3 is converted to the units of the parameters and
saturated to 16 bits. With sh(v, m) = v·2\ :sup:`m` for m ≥ 0 and
(v + 2\ :sup:`−m−1`) >>> −m for m < 0::

   FIT_OFFSET   = sat(sh(a0, −4),          −32768, 32767)
   FIT_ROLL     = sat(sh(a1, sx − 2),      −32768, 32767)
   FIT_ZOOM     = sat(sh(a2, sy − 2),      −32768, 32767)
   FIT_KEYSTONE = sat(sh(a3, sx + sy − 2), −32768, 32767)

These follow from the units: a0·b0 with b0 = 1024 is a0·2\ :sup:`−12` line,
b1 = x·2\ :sup:`sx` and b3 = x·y·2\ :sup:`sx+sy−10`, and r has 6 fraction
bits while the parameters have 8 (T), 20 (R, Z) and 30 (K).

The same saturated 18-bit range bounds a: \|a0\| < 2 means an offset residual
of up to 32 lines, which the clamp of r already limits. A residual beyond the
range is applied in steps over several frames.

Parameter bank
--------------

The current set (T, R, Z, K) drives ``param_t``, ``param_r``, ``param_z`` and
``param_k``, which the coordinate generator and the matcher read. The
next-frame set is the accepted fit, held in the fit engine until the
generator frame start. The bank changes only at a generator frame start, at
the end of the ``gen_frame_start`` clock, so the new values are seen from the
following clock on. There, in this order of precedence:

1. If a software set has arrived (``sw_param_valid``) since the previous
   generator frame start, or in the same clock, the last such set becomes
   current. Any fit result that is due is dropped (``FIT_SKIPPED``).
2. Otherwise, if an accepted fit is due and ``CTRL.UPDATE`` = 1, every
   parameter takes its smoothed value::

      α = CTRL.ALPHA_SHIFT, with 0 taken as 1 and 5 .. 7 as 4
      T = sat(T + (FIT_OFFSET   >>> α), −5120, 4095)
      R = sat(R + (FIT_ROLL     >>> α), −32768, 32767)
      Z = sat(Z + (FIT_ZOOM     >>> α), −32768, 32767)
      K = sat(K + (FIT_KEYSTONE >>> α), −32768, 32767)

3. Otherwise the current set stays.

``CTRL.UPDATE`` and ``CTRL.ALPHA_SHIFT`` are therefore taken at the generator
frame start at which the fit is applied. The software set must stay on
``sw_param_*`` from its ``sw_param_valid`` pulse until the next pulse. The
register file saturates it, so it is taken as it is.

Frames and outcomes
-------------------

``CTRL.RUN`` is taken at every input frame start (``frame_start``). A frame
that starts with RUN = 1 is a *run frame*, and every run frame has exactly
one outcome, reported at the first generator frame start after the next input
frame start, which is the deadline of its fit.

.. list-table:: Events of run frame F
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - ``frame_start`` of F
     - the estimator waits for the ``search_done`` of F
   * - ``search_done`` while waiting
     - the fit of F starts, unless ``frame_start`` comes in the same clock;
       a ``search_done`` at any other time is ignored
   * - ``frame_start`` of F + 1, still waiting
     - F was partial (its ``search_done`` did not come before this
       ``frame_start``): its outcome is skipped
   * - ``frame_start`` of F + 1 with RUN = 0
     - hold stops the estimator and locks the geometry: a running fit of F
       is abandoned, and the outcome of F is skipped even if its fit has
       ended
   * - generator frame start in F + 1
     - the outcome of F is decided and reported, as below

.. list-table:: Outcome of F at the generator frame start in F + 1
   :header-rows: 1
   :widths: 8 44 48

   * - Order
     - Condition
     - Outcome
   * - 1
     - a software set becomes current (above)
     - skipped; a running fit is abandoned
   * - 2
     - skipped at the ``frame_start`` of F + 1, or a software set became
       current while the fit of F was running before this generator frame
       start
     - skipped
   * - 3
     - the fit of F is still running
     - late; the fit is abandoned
   * - 4
     - the fit of F was rejected
     - rejected
   * - 5
     - the fit of F was accepted
     - ``FIT_*`` take the fitted residual; with ``CTRL.UPDATE`` = 1 the
       smoothed set becomes current and the fit is applied

STATUS and FRAME_COUNT
----------------------

``STATUS`` changes only at a generator frame start that reports the outcome
of a run frame, at the end of that clock, and keeps its value at every other
time. ``FIT_*`` change only there too, and only for an accepted fit. A
generator frame start that reports nothing (the previous frame was a hold
frame, or none has started since the core reset) leaves both as they are,
even if a software set becomes current there.

.. list-table:: ``STATUS`` as reported for run frame F
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - [0]
     - ``FIT_APPLIED``
     - 1 if the fit was accepted and ``CTRL.UPDATE`` = 1
   * - [1]
     - ``FIT_REJECTED``
     - 1 if the fit was rejected
   * - [2]
     - ``FIT_LATE``
     - 1 if the fit was still running
   * - [3]
     - ``FIT_SKIPPED``
     - 1 if the outcome was skipped
   * - [4]
     - ``SEARCH_OVERRUN``
     - 1 if ``overrun`` was high in any clock since the previous generator
       frame start
   * - [5]
     - ``KEYSTONE_HELD``
     - 1 if the fit was accepted with its keystone held, so that
       ``FIT_KEYSTONE`` is 0
   * - [7:6]
     - (zero)
     -
   * - [15:8]
     - ``VALID_MATCHES``
     - entries used by the fit of F, or 0 if the fit ended before its
       spread check (below)
   * - [23:16]
     - ``MATCHES``
     - ``match_write`` pulses since the previous generator frame start,
       saturated at 255
   * - [31:24]
     - (zero)
     -

At most one of bits 3:0 is set. All four are 0 when the fit was accepted with
``CTRL.UPDATE`` = 0, so the result went only to ``FIT_*``. ``KEYSTONE_HELD``
comes with an accepted fit only, with ``FIT_APPLIED`` or alone.

``VALID_MATCHES`` is the count of used entries that iteration 1 makes while it
reads the list. The count is final when the spread check is made, in the
1,697th clock after the ``search_done`` clock that started the fit, counted
as clock 0. It is reported if the fit reached its end, and also if the fit
was abandoned in clock 1,698 or later. A fit is abandoned by a
``frame_start`` with RUN = 0 (hold) or by a generator frame start that finds
it still running, whether that is late or comes with a software set. A fit
abandoned in an earlier clock, or one that never started (a partial frame),
reports 0. A fit rejected at its spread check reports its count.

``FRAME_COUNT`` counts every ``frame_start`` since the core reset, in run and
in hold, and wraps from 65535 to 0. It changes at the end of the
``frame_start`` clock.

A core reset sets the parameters, ``FIT_*``, ``STATUS`` and ``FRAME_COUNT`` to
zero and leaves the estimator in hold until the first ``frame_start``.

Hold
----

The estimator is in hold from an input frame start with RUN = 0 until the next
input frame start with RUN = 1, and after a core reset until the first input
frame start. In hold it runs no fit and does not clear the list, so the
match-list macro is enabled only by matcher writes, which the matcher does not
make in hold. The unit clock runs only in the clocks of ``frame_start``,
``gen_frame_start``, ``sw_param_valid`` and ``ml_read_request`` and the few
clocks after them, so that the frame counter counts, a software set becomes
current and a register read is answered with zero.

Timing
------

The fit engine issues one product per clock to the multiplier, which has two
stages. A product reaches its sum three clocks after it was issued, and a
product that is an operand of a later one (x·y, b1·b2 and the four w·bj) can
be used four clocks after it was issued. The sums have one registered read
port, so every step of the solve reads its operand one clock before it uses
it.

An iteration streams the list in 65 windows of 26 clocks. Window *i* issues
the eight products of entry *i* that give P and f (x·y, b1·b2, R·x, Z·y, K·(x·y
>>> 6), a1·b1, a2·b2, a3·b3) and the eighteen products of entry *i* − 1 that
give its sums (four w·bj, ten (w·bj)·bk and four (w·bj)·r). Between the two,
the weight of entry *i* is found. The division 2048 / \|e\| runs in the
divider while the window goes on, and it has ended well before entry *i*
needs its weight in the next window. The next entry is read from the macro
during the window.

The divider returns a quotient in 18 clocks, one bit a clock. The solve takes
it 20 times, for 16 updates and 4 back substitutions, so the solve is bounded
by the divider. Bringing the sums to 18 bits takes one clock to find s and one
clock per sum.

.. list-table:: Clocks of a fit, from the clock after ``search_done``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Iteration 1
     - Iterations 2, 3
     - Total
   * - First read of the list
     - 3
     - 3
     - 9
   * - 65 windows of 26 clocks
     - 1,690
     - 1,690
     - 5,070
   * - Last sums, spread check
     - 4
     - 3
     - 10
   * - Bringing the sums to 18 bits
     - 16
     - 16
     - 48
   * - 4 pivot checks of 2 clocks
     - 8
     - 8
     - 24
   * - 16 updates of 24 clocks
     - 384
     - 384
     - 1,152
   * - 4 back substitutions of 25 to 28 clocks
     - 106
     - 106
     - 318
   * - Conversion to ``FIT_*``
     -
     -
     - 4
   * - Whole fit
     -
     -
     - 6,635

The count does not depend on the list. A fit that fails the spread check ends
after 1,697 clocks, and one that fails a pivot ends at that pivot. The read of
the next entry is issued at the start of a window and needed at its end, so
matcher writes delay a fit only when more than 23 of them come on consecutive
clocks, which the matcher never does (a band writes at most eight words), and
register reads never delay it. A fit therefore needs 6,635 clocks, rounded up
to 6,700 for the raster limits, between ``search_done`` and the generator
frame start that ends its window, against the plan's estimate of 5,000. The
window is long because it reaches 16 lines into the next frame, so the fit
adds little to the vertical blanking (section *Raster minimums*).

Clock gating
------------

The whole unit runs on ``gclk``, the output of its unit gate. Its enable,
``clock_enable``, is high in every clock in which a flip-flop of the unit can
change: while a fit runs, the list is cleared or a register read is in
progress, and in the clocks of ``frame_start``, ``gen_frame_start``,
``search_done``, ``match_write``, ``overrun``, ``sw_param_valid`` and
``ml_read_request``. The running part comes from one flip-flop on ``clk``, and
the event inputs are registered pulses of the other units, so the enable
passes through two levels of logic at most. Inside the unit, synthesis gates
each register bank by its load enable. The macro's ``enable`` is high only in
a clock that writes or reads it.

Ports
-----

.. list-table:: Ports of ``sgc_est``
   :header-rows: 1
   :widths: 26 7 8 59

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - free core clock, for the enable flip-flop only
   * - ``gclk``
     - in
     - 1
     - gated core clock of the unit
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low
   * - ``clock_enable``
     - out
     - 1
     - enable of the unit gate
   * - ``frame_start``
     - in
     - 1
     - input frame start
   * - ``gen_frame_start``
     - in
     - 1
     - generator frame start
   * - ``ctrl_run``, ``ctrl_update``
     - in
     - 1
     - ``CTRL.RUN``, ``CTRL.UPDATE``
   * - ``ctrl_alpha_shift``
     - in
     - 3
     - ``CTRL.ALPHA_SHIFT``
   * - ``in_width``, ``in_height``
     - in
     - 11
     - input frame size W, H
   * - ``sw_param_valid``
     - in
     - 1
     - a software set has arrived
   * - ``sw_param_t``, ``_r``, ``_z``, ``_k``
     - in
     - 16
     - software set, held until the next ``sw_param_valid``
   * - ``match_write``
     - in
     - 1
     - write of a match-list entry
   * - ``match_address``
     - in
     - 6
     - entry written
   * - ``match_data``
     - in
     - 64
     - word written
   * - ``search_done``
     - in
     - 1
     - the frame's last band has finished
   * - ``overrun``
     - in
     - 1
     - a search could not run in time
   * - ``ml_read_request``
     - in
     - 1
     - register read of the match list, one-clock pulse
   * - ``ml_read_address``
     - in
     - 7
     - word index of the read
   * - ``ml_read_done``
     - out
     - 1
     - answer, one-clock pulse
   * - ``ml_read_data``
     - out
     - 32
     - word read, held until the next answer
   * - ``param_t``, ``_r``, ``_z``, ``_k``
     - out
     - 16
     - current parameter set
   * - ``fit_t``, ``_r``, ``_z``, ``_k``
     - out
     - 16
     - ``FIT_*``
   * - ``status``
     - out
     - 24
     - ``STATUS`` bits 23:0
   * - ``frame_count``
     - out
     - 16
     - ``FRAME_COUNT``

Every output comes from a flip-flop.
