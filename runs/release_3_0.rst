Release 3.0, revision 0x21
==========================

Release 3.0 mends four faults of release 2.0's RTL in the matcher, the estimator and the reset
crossing, and lays the block out again from the mended sources at the frozen outline, with release 2.0's
floorplan, pins, grid, scan, clock trees and spare plan. ``ID`` reads 0x53474321, the next full-layer
revision. Run 27 is the layout of the release sources in a working build, with the trial layouts that
set its repair margins. Run 28 is the release: the whole ``make signoff`` of commit 3c93e56 from a
clean checkout with ``--record``, and ``make views`` of the same build.

Faults and mends
----------------

**Selection bound.** The patch selector read the right-eye rows of band *b* with no bound on how late.
The right-row area keeps eight rows, so row r\ :sub:`b` + 8 overwrites row r\ :sub:`b` during input
line 2 r\ :sub:`b` + 17, and a selection queued behind others on a short raster scored and copied rows
that had been replaced. A selection now has to end its stripes before the registered ``vid_in_sol``
of that line. One that reaches it stops reading, drains its reads in flight and gives every stripe
no patch with its first word, and the queue writes the band like an overrun (invalid words, the
``overrun`` pulse, ``STATUS.SEARCH_OVERRUN``). A band with r\ :sub:`b` + 8 > Hh − 1 has no bound.
The fault's own case (96 × 28 at 64 clocks) is one the model cannot decide, because its fast bound
misses band 4 alone and its slow bound bands 2 to 4, so the test uses 64 × 26 at 61 clocks, where band
3 is missed under both.

**Late matches.** The strip arbiter served the patch selector ahead of the engines, so a search that
ran beside a selection lost up to a selection's strip accesses (576 at 1920 pixels and twelve engines)
and the fixed allowance did not cover them. The queue then wrote every engine still busy as a late
match, and nothing reported it. The arbiter now serves the engines ahead of the selector, so a search
loses clocks only to the video side, which the allowance was sized for, and a band with a late match
gives the ``overrun`` pulse, so ``STATUS.SEARCH_OVERRUN`` reports it. The selection and the centres
take the clocks the engines leave, and their refused clocks now have a stated bound (specification,
section *Matcher*).

**Fit at a frame start.** ``start_fit`` fired in the clock of ``search_done`` even when the next
``frame_start`` came in the same clock. ``hold_abort`` needs a running fit, so with ``CTRL.RUN`` 0 the
fit ran on in hold (``STATUS`` 0x00202008, 32 valid matches), and with RUN 1 the frame reported a fit
instead of being partial. ``start_fit`` now also needs no ``frame_start``. A generator frame start
cannot meet ``start_fit`` (``search_done`` comes after the frame's own generator frame start and is
cleared at the next input frame start), and a software set in the same clock is dropped at the
deadline as before.

**Resets of the register file's core side.** The core's copy of the AHB reset asserted at once, so
``control_valid``, which the video input samples for its lock, could clear in the setup window of the
edge that samples a ``vid_in_sof``. The core reset cleared the handshake flops that enable the unreset
control set in the same way. Both now come from two-stage synchronizers without reset, whose first
stage takes the port at its data pin, so they assert as well as release just after a ``core_clk``
edge. Release timing is unchanged.

.. list-table:: Registers of the reset crossing
   :header-rows: 1
   :widths: 40 22 38

   * - Registers
     - Reset
     - Why they change only on a ``core_clk`` edge
   * - ``u_regs.u_core``: ``state``, ``acknowledge``, ``control_ready``, ``core_up``, ``withdrawn``,
       ``ml_read_*``, ``sw_param_*``; ``u_regs.u_request_sync``
     - ``u_clkrst.u_regs_core_reset``
     - their reset is a flop on ``core_clk``, so it asserts just after an edge
   * - ``u_regs.u_core.control_valid``
     - ``u_clkrst.u_control_reset``
     - the same
   * - control set (``ctrl_*``, ``received_*``), ``acknowledge_data``
     - none
     - loaded only at edges, with enables from the registers above, so a load is whole or none
   * - ``u_vin``: ``vin_locked``, ``frame_start``, ``vin_sof``, ``vin_valid``, ``vin_sol``, ``vin_line``
     - core reset, unchanged
     - their input ``control_valid`` changes only just after an edge
   * - frame sizes (``in_*``, ``out_*``)
     - core reset, unchanged
     - cleared together with the frame events that load them and every register that samples them

Tests, each seen to fail on release 2.0's RTL
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Fault
     - Test
     - Release 2.0's RTL
   * - selection bound
     - case ``selection_bound`` (64 × 26 at 61 clocks, ``CTRL`` 0x201, three frames) in the ``search``
       run
     - ``BENCH FAIL``, 24 errors, such as ``read 020 (STATUS) expected 00201c30, got 00202004``
   * - late matches
     - case ``wide_queue`` (1920 × 32 at 1,030 clocks, 20 blanking lines, ``CTRL`` 0x101), the one
       failing raster of 40 tried (eight scenes at 1,002 to 1,040 clocks), in the ``search`` run
     - ``BENCH FAIL``, 5 errors, such as ``read 23c expected 933a8ffc, got 133a8ffc`` (a late match in
       band 1) and ``read 020 expected 00202020, got 00201f20`` (``SEARCH_OVERRUN`` clear)
   * - fit at a frame start
     - the ``hold_to_run`` run cuts run frames so that the next ``vid_in_sof`` comes −4 to +4 clocks
       around clock 15,773, the ``search_done`` of the specification's queue table, with RUN kept and
       with RUN cleared at line 2
     - at offset 0, ``STATUS`` 0x00202004 (RUN 1) and 0x00202008 (RUN 0) where 0x00200008 is due
   * - reset crossing
     - the ``reset_core`` run drops ``ahb_rst_n`` in the core clock that samples the first
       ``vid_in_sof`` after a core reset, and sweeps a core reset over 0 to 29 clocks of a
       ``FRAME_SIZE`` write (192 × 48 to 160 × 40); ``make reset-fanin`` lists registers that sample a
       register of another reset cleared between edges
     - the frame is lost (40 ``no vid_out_sol`` errors, 48 output lines for 96); ``RESET FANIN FAIL``
       with 14 pairs unlisted. The mended RTL: 451 pairs, each allowed with a reason

Simulation cannot show metastability, so the crossing's mend rests on its structure: the fan-in check
and sign-off's crossings check (10 of 10). The fault entries of ``signoff/sgc.toml`` put each old
behaviour back and must be seen to fail: ``selection_unbounded``, ``selector_first``,
``fit_at_frame_start`` and ``control_reset_at_once`` by the bench, and ``core_side_reset_at_once`` by
``make reset-fanin``.

With the engines ahead of the selector the longest searches measured, re-read included, lie at least
72 clocks below the allowance (specification, section *Matcher*, table *Longest search in
simulation*), at 4 to 12 engines with one or four passes, at 192 × 48 and at 1920 × 64 with 976 clocks a
line. No late match, missed selection or overrun came in those runs. These were scratch builds with
prints, not kept, and the table came in with commit bb39b95. Its twelve-engine figures at 1920 × 64,
1,203 and 4,357 clocks with one and four passes, have since left it (specification, section
*Matcher*, subsection *Search*).

Layout
------

Three faults of the layout scripts showed on the new netlist, and each is mended in the scripts:

- ``scan_in[16]`` met its chain's first flop with no buffer, which sign-off's port check failed.
  Port buffering leaves the scan inputs unbuffered, since synthesis leaves them without loads, and
  until now the repair after stitching had buffered each for its long wire. Stitching now gives every
  scan input a buffer of its own.
- The ECO stage tried to pad an output port for slow-corner hold and stopped. Output ports now keep
  the hold that their budgets give.
- The new first stages take the reset ports at data pins, which need an arrival. Timed from the mean
  clock arrival (2.8 ns) the ports read 0.84 ns against the 5 ns bound, so they now arrive from the
  ideal clock.

The trials of run 27 set the repair margins. Each is ``make gds`` and ``signoff run --only
slack,electrical,clocks`` on the sources of commit 3bdfe8b with only the margins changed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Margins (route setup, fast hold, slow pad)
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - 0.8, 0.11, 0.35 ns
     - +0.965
     - +0.337
     - +0.190
     - +0.105
   * - 1.1, 0.115, 0.37 ns
     - +1.317
     - +0.353
     - +0.193
     - +0.107
   * - 1.1, 0.12, 0.37 ns
     - +1.245
     - +0.353
     - +0.202
     - +0.104
   * - 1.0, 0.13, 0.37 ns
     - +1.159
     - +0.360
     - +0.211
     - +0.110
   * - 1.1, 0.11, 0.37 ns
     - +1.236
     - +0.354
     - +0.188
     - +0.104
   * - 1.1, 0.13, 0.37 ns (release)
     - +1.265
     - +0.360
     - +0.211
     - +0.112

Sign-off reads fast-corner hold up to 18 ps below the flow's extraction at the line-store address flops
behind the macro tree delay, so only the 0.13 ns margin keeps release 2.0's 0.109 ns. ``make power`` on
the 1.0/0.13 and 1.1/0.11 layouts gave 37.093 and 37.068 mW at full load, against 37.095 mW for the
release's margins, with the idle ratio at 11.7% in all three, so the margins do not set the power.

Run 28
------

``HOME=EMPTY SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff`` on a clean clone of 3c93e56 took
65 minutes. It rebuilt run 27's ``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` byte for
byte. The sign-off run ended ``SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc`` (NW.b1, 1,792
markers, the pending tool item; ``make wells`` passed) and renewed ``runs/signoff.csv``. Every project
check passed but one::

    signoff: scan-shift-final passed in 100 s
    signoff: power passed in 471 s
    signoff: metal-eco-trial FAILED in 3 s
    signoff: wells passed in 1355 s

The trial metal revision stopped with ``no net of the tree of scan_enable_net_1_54 has a free pin for
lock copy scan enable``: on this layout the scan enable tree near the spare group that it picks keeps no
free pin. It stands in ``signoff/pending`` as a listed miss, not yet diagnosed. ``make views`` of the
same build ran after the sign-off run and wrote and checked every view (exit 0).

Before and after
----------------

.. list-table:: Run 26 (release 2.0) against run 28 (sign-off's figures; TNS 0 everywhere)
   :header-rows: 1

   * - Figure
     - Run 26 (commit 454e45f)
     - Run 28 (commit 3c93e56)
   * - Setup, slow: func and capture, shift
     - +1.149, +6.392 ns
     - +1.265, +6.339 ns
   * - Setup, typical and fast (func)
     - +2.492, +3.055 ns
     - +2.526, +3.094 ns
   * - Hold, slow, typical, fast
     - +0.352, +0.201, +0.109 ns
     - +0.360, +0.211, +0.112 ns
   * - Full-load power (``make power``); idle and hold of it
     - 36.266 mW; 10.72%, 40.48%
     - 37.095 mW (+2.3%); 11.7%, 40.7%
   * - Standard cells (``make classes``), synthesis
     - 90,019, 1,415,428 µm²; 73,356
     - 93,234, 1,440,684 µm²; 75,924
   * - Port skew at ``core_clk``, slow; IR drop
     - 0.269 ns; 0.462%
     - 0.227 ns; 0.751%
   * - Wire (sign-off)
     - 7,042,610 µm
     - 7,105,382 µm
   * - Mutants, coverage
     - 90%, 100%; lines 97.5%, branches 96.1%
     - 90%, 95% (mutant 93 survived; a later case catches it); lines 97.95%, branches 96.49%

Shift setup, full-load power, the idle and hold ratios and IR drop are worse than release 2.0's, each
within its limit. The margin trials show the repair margins do not set the power; the relay's share in
idle rose from 2.7 to 2.9 mW, and the cause is not found. Cells grew by 3,215: 1,100 of synthesised
logic with the new RTL, 620 hold buffers and 973 cells of setup repair logic from the 1.1 ns route
margin.

Open and weak
-------------

- the trial metal revision fails on this layout (above);
- a ``CTRL`` or ``FRAME_SIZE`` write that the core side carries out just before a core reset overtakes
  its acknowledge ends with ERROR although the core took it, until the resend restores the AHB side's
  values (9 of 30 reset offsets in the sweep; the window existed before and is two core clocks wider
  now); a fix needs a change of the handshake and is not made;
- the frame-store reset clears the valid bit that gates the relay's data stages at once, so
  ``fs_out_data`` may change during that reset; not mended, and the fan-in check does not look at gate
  enables;
- the fit-at-frame-start test cuts frames below the 17-line blanking minimum;
- the fault's own 96 × 28 case is undecided by the model; the late-match report is exercised only by
  the ``selector_first`` fault, since no bench raster makes a late match;
- the refused-clock bounds on the selection and the centres are derived, not proven, and with eight or
  twelve engines a selection can wait through a whole search;
- mutant 93's new test rests on an arbitration wait that no rule bounds;
- mutant survivors 2, 22 and 29 as before (29 is release 2.0's mutant 28, proved equal).
