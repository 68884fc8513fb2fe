=============
Design review
=============

The plan of Ouarzazate-SGC was reviewed against the requirements before any
design work. The review worked concrete cases through the plan step by step,
recomputed its budgets and kept only faults that it could show, each with its
failing case. The specification holds the fixes.

The tables below are the record of that review. Each row gives the failing
case, its severity, the fix or the reason for none, and the testbench run or
layout run that covers it. Severity is high where the plan could not meet a
requirement, and medium where a requirement failed in some case. The coverage
column names the run that must show the fix, with its result once the run has
passed. Later work that changes the architecture is reviewed the same way, and
its findings are added here.

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The keystone sign differed between the fit and the map. The fit used
       dy = … + kxy, while W = 1 + kx in the map moved the source row by
       −kxy. A pure keystone of k = 10\ :sup:`−6` at (900, 500) measured
       dy = 0.45 line and left the output 0.9 line off, twice the error.
     - high
     - W = 1 − kx. Disparity is the source row minus the output row, in
       full-resolution units centred on the frame, and half-resolution
       matches are doubled.
     - planned: run geometry
   * - R2
     - Searches queued on the 192 × 48 test raster. Only half-resolution
       rows 4 to 16 can hold a patch, so the 8 bands came 3.25 lines apart,
       468 clocks at a 144-clock line against an 864-clock search. The
       queue ended 24 lines after the frame, and the fit missed its deadline
       in every frame.
     - high
     - Bands are spaced by the usable rows. The specification derives the
       minimum line period and vertical blanking from the queue, and the
       testbench uses a 288-clock line.
     - planned: run workload
   * - R3
     - A search of ±8 columns missed ordinary stereo parallax. At +1.5%
       parallax (29 pixels, 14.4 half-resolution columns) no candidate
       covered the true match. The minimum fell on other texture with an
       interior row minimum, so the match was accepted with a wrong
       disparity.
     - medium
     - One to four passes of 17 columns, set in ``CTRL.PASSES``. A minimum on
       the column edge of the search is invalid.
     - planned: run search
   * - R4
     - An open-loop measurement covered only about ±7 lines. A right camera
       10 lines low put every minimum on the +4 row edge, all 64 matches
       were invalid, and the offset was never corrected.
     - medium
     - Each search is centred on the row that the current parameters
       predict, and the estimator fits the residual. Software can write a
       starting geometry, and the acquisition range from it is stated.
     - planned: run search
   * - R5
     - The parameter bank was swapped after the generator had started the
       frame. The generator runs ahead of ``vid_out_sof``, so output line 0
       was made with the old bank. In a zoom ramp of 0.2% a frame that is
       1.9 pixels at the corner.
     - medium
     - The generator frame start, at the end of the active part of input
       line 16, swaps the bank and is the estimator's deadline.
     - planned: run workload
   * - R6
     - Frame events were tied to the output frame start. Switching from hold
       to run there let band searches read strip rows left from before the
       hold.
     - high
     - Matcher and estimator modes change at the input ``vid_in_sof``, the
       fit of a partial frame is skipped, and output-side changes wait for
       the generator frame start.
     - planned: run hold_to_run
   * - R7
     - Source rows could leave the read window. With t = −20 lines and
       θ = 2\ :sup:`−9`, the source at x = −960 is row y − 21.9, whose slot
       already holds the half-written line y + 17.
     - medium
     - Every source row is clamped to y − 20 … y + 15 63/64 and to the
       frame, and the estimator's output saturates.
     - planned: run geometry
   * - R8
     - A degenerate match list gave an accepted fit. On a fade to black every
       match is invalid, the normal matrix is zero and the first pivot
       divides by zero. Texture in one band only leaves rank 2. The fit
       finished in time and was smoothed in.
     - medium
     - A fit needs at least 8 valid matches over 3 bands and 3 stripes and
       the pivots of offset, roll and zoom above a floor. Otherwise the
       parameters stay and ``STATUS.FIT_REJECTED`` is set. A keystone that
       the matches cannot resolve is held at zero.
     - planned: run degenerate
   * - R9
     - Register copies disagreed after a reset of one domain. A core reset
       alone returned the core's copy of ``CTRL.RUN`` to run while the AHB
       side read hold. An AHB reset alone left the core in hold. A second
       write during a core reset hung or overwrote an accepted one.
     - medium
     - An access that needs the core gets ERROR during a core reset. After
       either reset the AHB side sends the whole control set to the core
       again, with ``ahb_hreadyout`` low for that bounded time. A reset ends
       at its synchronized release.
     - planned: run reset_core, run reset_ahb
   * - R10
     - Channels A and D were too small for their logic. The matcher and
       estimator need about 1.0 mm² at 52% against 0.42 mm² in channel A.
       The generator and resampler need 0.45 mm² against 0.31 mm² in channel
       D, which also carries the converging read data.
     - high
     - Region table in the specification, with the estimator and patch
       selector in the slot beside the match list and the overflow in the
       north band. The table is redone from the first synthesis, with no
       region above 60%.
     - planned: the first placement's region utilization
   * - R11
     - The grid could not reach the cell rails or the SRAM supply pins.
       Metal1 and Metal5 both run east to west, the five TopMetal1 straps
       per rail all landed on macro columns, and the Metal4 bars of the
       turned SRAMs run east to west beside the Metal5 straps.
     - high
     - TopMetal1 straps of both nets at about 75 µm over the whole core,
       joined to Metal1 by via stacks and crossing the SRAM bars, tied
       together by Metal5 straps, with five wider pinned straps per rail.
     - planned: the grid and IR checks
   * - R12
     - The frame-store relay could take the idle budget (an estimate). With
       bus traffic in every run, 290 ungated relay flip-flops and 144 wires
       of 3.8 mm draw about 5.7 mW against about 31 mW of full load, which
       puts idle near 24%.
     - medium
     - Both relay stages are gated by their valid bit, ungated flip-flops are
       limited to synchronizers and gate-enable flip-flops, every power run
       carries the same bus traffic, and the relay's share is reported.
     - planned: the power script on runs idle, hold and workload

Cases found by reading the plan
===============================

The four cases below were found later by reading the plan and the review
against each other. Nothing was run when they were found. Each fix is now in
the specification or the interface document, and each test is still to run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 12 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - At 1080p a band is about 66 half-resolution rows tall, far taller than
       the 17-row strip. A patch chosen early in the band has lost its
       search window by the time the band's best patch is known.
     - high
     - Only one candidate row is scored in each band, so its patch and its
       search window are still stored when the choice is made.
     - fix specified
     - planned: run search
   * - C2
     - A software parameter write meets the estimator's result in the
       next-frame bank. The fit was measured against the earlier parameters,
       so adding it to the written set moves the geometry by an error.
     - medium
     - The written set alone becomes current, and fits measured against
       earlier parameters are dropped with ``STATUS.FIT_SKIPPED``.
     - fix specified
     - planned: run access
   * - C3
     - A core reset arrives while an AHB access waits for the core. The core
       never acknowledges, so ``ahb_hreadyout`` stays low and the fabric
       hangs.
     - high
     - The waiting access ends with ERROR, and the control transfer restarts
       after the reset.
     - fix specified
     - planned: run reset_core
   * - C4
     - An AHB reset alone clears the held crossing data while the core
       samples it, so the core can take a control word that was never
       written.
     - medium
     - The crossing data registers have no asynchronous reset and are
       reloaded only when request and acknowledge are both idle.
     - fix specified
     - planned: run reset_ahb
