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
passed. Testbench results are those of the sign-off command's bench check
(``signoff run signoff/sgc.toml --only lock,design,bench``), in which all
twelve runs passed at commit eb07a00 with four engines and pass again, with
the cases added since, in the whole sign-off run of the frozen layout (run
18). Later work that changes
the architecture is reviewed the same way, and its findings are added here.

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
     - Run geometry (case ``keystone``, both signs) passes at commit
       eb07a00. The model's report gives a keystone residual of at most
       0.014 line.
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
     - Run workload passes at commit eb07a00, with 32 features in every
       frame and no ``SEARCH_OVERRUN`` or ``FIT_LATE``.
   * - R3
     - A search of ±8 columns missed ordinary stereo parallax. At +1.5%
       parallax (29 pixels, 14.4 half-resolution columns) no candidate
       covered the true match. The minimum fell on other texture with an
       interior row minimum, so the match was accepted with a wrong
       disparity.
     - medium
     - One to four passes of 17 columns, set in ``CTRL.PASSES``. A minimum on
       the column edge of the search is invalid.
     - Run search (cases ``parallax_one_pass`` and ``parallax_3_passes``)
       passes at commit eb07a00.
   * - R4
     - An open-loop measurement covered only about ±7 lines. A right camera
       10 lines low put every minimum on the +4 row edge, all 64 matches
       were invalid, and the offset was never corrected.
     - medium
     - Each search is centred on the row that the current parameters
       predict, and the estimator fits the residual. Software can write a
       starting geometry, and the acquisition range from it is stated.
     - Run search (cases ``acquire_written_start``, ``acquire_identity`` and
       ``offset_beyond_reach``) passes at commit eb07a00.
   * - R5
     - The parameter bank was swapped after the generator had started the
       frame. The generator runs ahead of ``vid_out_sof``, so output line 0
       was made with the old bank. In a zoom ramp of 0.2% a frame that is
       1.9 pixels at the corner.
     - medium
     - The generator frame start, at the end of the active part of input
       line 16, swaps the bank and is the estimator's deadline.
     - Runs geometry (case ``line_zero``) and workload pass at commit
       eb07a00.
   * - R6
     - Frame events were tied to the output frame start. Switching from hold
       to run there let band searches read strip rows left from before the
       hold.
     - high
     - Matcher and estimator modes change at the input ``vid_in_sof``, the
       fit of a partial frame is skipped, and output-side changes wait for
       the generator frame start.
     - Run hold_to_run passes at commit eb07a00.
   * - R7
     - Source rows could leave the read window. With t = −20 lines and
       θ = 2\ :sup:`−9`, the source at x = −960 is row y − 21.9, whose slot
       already holds the half-written line y + 17.
     - medium
     - Every source row is clamped to y − 20 … y + 15 63/64 and to the
       frame, and the estimator's output saturates.
     - Run geometry (cases ``limits`` and ``limits_wide``) passes at commit
       eb07a00.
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
     - Run degenerate (cases ``fade_to_black`` and ``one_band_texture``)
       passes at commit eb07a00.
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
     - Runs reset_core and reset_ahb pass at commit eb07a00.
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
     - ``make regions`` on run 18 (*Frozen outline, channel-fed grid and
       matched extraction*), at the frozen outline: every region stays under
       60% at placement, at most 57.2% (channel C). After the trees and
       repair, channel B reads 60.7% and the slot 61.9%. Earlier placements
       read at most 52.4% (run 2) and 51.7% (run 6). No density map is
       recorded.
   * - R11
     - The grid could not reach the cell rails or the SRAM supply pins.
       Metal1 and Metal5 both run east to west, the five TopMetal1 straps
       per rail all landed on macro columns, and the Metal4 bars of the
       turned SRAMs run east to west beside the Metal5 straps.
     - high
     - TopMetal1 straps of both nets at about 75 µm over the whole core,
       joined to Metal1 by via stacks and crossing the SRAM bars, tied
       together by Metal5 straps, with five wider pinned straps per rail.
     - The grid check passed in the first whole sign-off run, but the IR
       check failed there at 2.48% on VDD and 2.09% on VSS against 1.6%,
       because the pinned straps lay over macro columns and each channel was
       fed from the north edge alone. With the pinned pairs over the channels,
       run 18 reads 0.74% on VDD and 0.73% on VSS (*Frozen outline,
       channel-fed grid and matched extraction*). No picture of the grid is
       recorded.
   * - R12
     - The frame-store relay could take the idle budget (an estimate). With
       bus traffic in every run, 290 ungated relay flip-flops and 144 wires
       of 3.8 mm draw about 5.7 mW against about 31 mW of full load, which
       puts idle near 24%.
     - medium
     - Both relay stages are gated by their valid bit, ungated flip-flops are
       limited to synchronizers and gate-enable flip-flops, every power run
       carries the same bus traffic, and the relay's share is reported.
     - ``make power`` on the routed netlist of run 18 (*First power ratios
       and SRAM enables* in the run records, with run 15): the relay draws 2.4 mW in every
       run, 6.1% of the 39.3 mW full load, and idle is 11.5% of full load
       with it (5.8% without). Hold is 40.7%. ``make gating``: 99.77% of the
       flip-flops are behind a clock gate.

Cases found by reading the plan
===============================

The four cases below were found later by reading the plan and the review
against each other. Nothing was run when they were found. Each fix is now in
the specification or the interface document. Each case now has a directed
test in the run named, and its result is entered here once that test passes.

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
     - fixed in the design
     - directed test in run search (case ``tall_bands``, 1,080 lines),
       passes at commit 225d6a1
   * - C2
     - A software parameter write meets the estimator's result in the
       next-frame bank. The fit was measured against the earlier parameters,
       so adding it to the written set moves the geometry by an error.
     - medium
     - The written set alone becomes current, and fits measured against
       earlier parameters are dropped with ``STATUS.FIT_SKIPPED``.
     - fixed in the design
     - directed test in run hold_to_run (case ``write_meets_fit``),
       passes at commit 225d6a1
   * - C3
     - A core reset arrives while an AHB access waits for the core. The core
       never acknowledges, so ``ahb_hreadyout`` stays low and the fabric
       hangs.
     - high
     - The waiting access ends with ERROR, and the control transfer restarts
       after the reset.
     - fixed in the design
     - directed test in run access, passes at commit 225d6a1
   * - C4
     - An AHB reset alone clears the held crossing data while the core
       samples it, so the core can take a control word that was never
       written.
     - medium
     - The crossing data registers have no asynchronous reset and are
       reloaded only when request and acknowledge are both idle.
     - fixed in the design
     - directed test in run reset_ahb; it found that a frame start during
       an AHB reset was dropped, fixed in the video input at commit ac38d89,
       and passes at commit 225d6a1

Findings from running the model and the design
===============================================

The five faults below were found after the review, by running the reference
model and the RTL on the model's synthetic scenes, and each changed the
architecture. The figures of F3 and F4 come from the study in the
specification, section *Matcher*, subsection *Sub-row fit and validity*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The second-order reciprocal of the map, m = e + ((e·e) >>> 18), left
       the source position up to 0.042 pixel from the exact projective map
       at 1920 × 1080 for \|K\| above 24,576, beyond the bound of 1/32
       pixel.
     - medium
     - A third-order term, m = e + s + ((s·e) >>> 18) with
       s = (e·e) >>> 18. The worst error over the parameter range is now
       0.0225 pixel.
     - The model's report, which fails at 1/32 pixel, gives 0.0225 pixel.
       Run geometry (cases ``keystone``, ``limits`` and ``limits_wide``)
       passes at commit eb07a00.
   * - F2
     - On the 192 × 48 raster the keystone term spans about ±0.035 line even
       at the limit of K, half a disparity step. In closed loop the fitted
       keystone followed the noise of the matches and drove K to its limit.
     - high
     - A floor on the keystone's pivot, F3 = max(64, 2\ :sup:`2q+1`). Below
       it the keystone residual is 0, the other three parameters are still
       fitted, and ``STATUS.KEYSTONE_HELD`` (bit 5) is set. The keystone is
       always held on 192 × 48.
     - Runs workload (every accepted fit with the keystone held) and
       degenerate (case ``one_band_texture``) pass at commit eb07a00.
   * - F3
     - With parallax beyond one pass, the column minimum of every row offset
       still found other texture and left an inner row minimum. Of 1,129
       matches with 29 pixels of parallax and one pass, 596 passed the
       checks and 500 of them were wrong. With 10 to 12 lines of offset from
       identity, 95 of 748 passed, all wrong.
     - medium
     - A match is valid only when 16 × m(*d*\*) lies below the sum of the
       nine row-offset minima. Wrong valid matches fell from 500 to 70 of
       1,129 and from 95 to 18 of 748, and 2,335 of 2,406 correct matches in
       range stay valid.
     - Run search (cases ``parallax_one_pass``, ``parallax_3_passes`` and
       ``offset_beyond_reach``) passes at commit eb07a00.
   * - F4
     - The parabola on the row-offset curve m(*d*) pulled toward whole
       half-resolution rows, because each row offset takes its best column,
       which partly makes up a fractional row. At a quarter row with
       whole-column offsets it measured −5.0/16 line on average, and
       +5.7/16 at three quarters, so the loop settled near whole rows.
     - medium
     - The three SADs around the minimum are taken in the minimum's column,
       with row offset *d*\* − 1 read again (64 clocks more in the band
       allowance), and an equiangular fit replaces the parabola. The mean
       error is now −0.4/16 line at a quarter row and +0.3/16 at three
       quarters. With fractional horizontal offsets single matches can still
       be off by about half a line.
     - Runs workload and search pass at commit eb07a00, bit-exact against the
       model, which follows the fit. The zoom bias that remains on the test
       raster is given in the specification, section *Loop response*.
   * - F5
     - The demand arbiter's waits varied the length of a search by some tens
       of clocks, with the video and with the other engines. ``search_done``,
       the start of the fit and overruns near a deadline could not be
       predicted to the clock, so the model could not give the testbench
       exact ``STATUS`` values.
     - medium
     - Every band takes a fixed allowance of
       A = P × (864 + 32 × (N − 2)) + 128 clocks, with fixed start and write
       clocks. An engine still running at its end is stopped and its match
       written late. The allowance lies at least 71 clocks above the longest
       search seen in simulation. ``search_done`` and overruns no longer
       depend on arbitration waits.
     - Runs workload (``STATUS`` exact in every frame) and search (case
       ``search_overrun``, band 3 overruns at 200 clocks a line) pass at
       commit eb07a00.

Review of the release 1.2 plan
==============================

Release 1.2 adds spare cell groups and takes the revision byte of ``ID``
from tie cells, so that a metal-only ECO can mend a fault and show the new
revision to software. The plan (groups with tied inputs and open outputs,
spare flip-flops held constant, ``ID[7:0]`` from kept tie cells) was worked
through the flow and the sign-off checks in the same way, and four faults
were found. The specification, section *Spare cells*, holds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The stitcher stops on a scan flop clocked from a tie cell. A spare
       scan flop created after stitching fails the floorplan check's
       scan-enable and chain-cover rules, and a plain spare flop fails its
       scan-flop rule, wherever it stands.
     - high
     - Spares are created after stitching. The stitcher and the three rules
       count flops of the spare pattern apart and report them, and only
       when their clock and scan enable come from a spare tie cell. The
       specification states this one exception to full scan.
     - ``make place`` and ``make check-floorplan`` pass at commit c2857d7,
       and the check fails on a plain and on an unstitched flop put into
       copies (run record *Release 1.2*)
   * - E2
     - The placement stage's unconstrained-endpoint gate reports a spare
       flop's tied clock pin as unclocked, so the stage stops.
     - high
     - The gate leaves out only findings on pins of the spare pattern whose
       driver is a spare tie cell, and fails on every other finding and on
       any line of the report that it cannot read.
     - The gate passes at commit c2857d7 and fails on a copy with one
       register's clock cut (run record *Release 1.2*)
   * - E3
     - ``dont_touch`` on every spare stops the clock-tree stage. Its
       idle-buffer removal destroys a spare buffer without a load, which a
       ``dont_touch`` cell refuses, and a ``dont_touch`` flop stops the tree
       builder.
     - high
     - ``dont_touch`` on spare gates and their tie cells only. Spare flops
       are fixed in place without it, and the idle-buffer removal skips the
       spare pattern. An ECO clears ``dont_touch`` on the spares that it
       rewires.
     - 1,196 spare cells made at placement and 1,196 in the final layout
       of commit c2857d7 (``make classes``)
   * - E4
     - The edge strips leave 37 sites for a cell, and the design's scan flop
       ``sg13g2_sdfrbp_1`` needs 38.
     - low
     - The spare flop is ``sg13g2_sdfrbpq_1`` (35 sites) in every group.
     - ``check_placement`` passes at placement and after the clock trees
       of commit c2857d7

The built design departs from that plan in four ways that these cases do not
cover: one kind of group everywhere, with its flop held in reset; more
groups where the control logic sits; planned reset trees that repair leaves
alone; and a clock-lead check on the line macros with the common path's
derate given back. Those parts were reviewed the same way on the routed
layout of commit 7912849, and six faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - An ECO flop cannot join the core reset tree. Of its 540 leaf nets,
       536 already carry 8 loads, the fanout limit, and the tree carries
       ``dont_touch``, so a ninth load fails the electrical check and the
       database refuses the connection.
     - medium
     - The reset and ``scan_en`` trees are built with at most 7 loads a
       net, so every net keeps a free pin. The ECO clears ``dont_touch`` on
       the tree net that it joins and sets it again.
     - The trees of commit c2857d7 are planted with at most 7 loads a net
       (``make place``)
   * - E6
     - An ECO flop in the east strip is 581 to 762 µm from the nearest
       clock leaf with a free pin, and 586 to 718 µm from a ``scan_en``
       leaf with one, since the strip holds almost no logic.
     - medium
     - The ``scan_en`` leaves now keep a free pin (E5). The clock leaves
       keep none, since a smaller cluster would rebuild the trees, so the
       ECO splits the nearest full leaf with its group's buffer, as the
       specification says.
     - The trees of commit c2857d7 are planted with at most 7 loads a net
       (``make place``)
   * - E7
     - Stitching a spare flop into its band's chain breaks the chain
       balance rule for 19 of the 92 flops, whose bands lie on the three
       654-flop chains, where the spread may be at most one.
     - low
     - The ECO stitches a spare flop into the nearest of the 653-flop
       chains of its clock, one flop a chain.
     - the specification, section *Spare cells*
   * - E8
     - The specification's revision procedure had no tie-high for a bit
       that turns from 0 to 1, and every spare tie cell was a tie-low.
     - medium
     - Each group holds a free ``sg13g2_tiehi``. The procedure swaps loads
       between the eight revision cells, which hold one tie-high at 0x01,
       and takes a spare tie-high where none is left.
     - Every group of commit c2857d7 holds a tie-high (``make classes``,
       13 cells a group)
   * - E9
     - Repair strings 10 buffers between the core reset's bypass and one of
       its top tree buffers, 1.47 ns at the slow corner, since the root net
       carries no ``dont_touch``. Recovery slack is still 5.02 ns.
     - low
     - None: the root net keeps its repair, whose slack is ample, and the
       specification gives the depth with those buffers.
     - sign-off, slack (recovery)
   * - E10
     - The 190 µm radius is a straight-line distance to a group's centre,
       while ECO wires run along the axes, up to 255 µm in channel D, and
       legalized members lie up to 23 µm from their centre.
     - low
     - The specification states the aim as a straight-line distance to the
       group's centre and gives the spread of the members.
     - the floorplan check's spare table

Review of the release 1.3 plan
==============================

Release 1.3 is the first metal-only revision of the block, revision 0x02.
It adds ``CTRL.KEYSTONE_LOCK`` with spare cells and wires only, on release
1.2's routed database. The plan (the field, the spares that build it, a
sign-off configuration of its own with a ``[frozen]`` table) was worked
through the release 1.2 RTL, the spare plan and the sign-off help, and five
faults were found. The specification, section *Keystone floor*, and the
run record *Release 1.3* hold the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Each of the fit's three iterations decides the keystone hold again
       at its fourth pivot, and the next iteration's weights follow that
       choice. A ``CTRL`` write taken by the core after the first iteration
       gives K fitted in one iteration and held in the others, with T, R
       and Z that match neither a locked nor an unlocked fit.
     - high
     - A spare flop in the fit engine copies the bit at the start of each
       fit, and every pivot reads the copy. The lock acts from the first
       fit that starts after the core has taken the write.
     - the ``keystone_lock`` run, whose second lock write lands in the
       fit's second iteration, on the patched RTL and on the revision's
       netlist (gate simulation)
   * - F2
     - On the 192 × 48 raster the keystone is always held, so a run there
       shows the lock only through ``ID`` and the ``CTRL`` read-back, and a
       lock input left tied low would pass.
     - medium
     - The ``keystone_lock`` run replays the 384 × 256 raster of
       ``keystone_fitted`` with the lock set, cleared and set again, and
       checks the fit, ``STATUS`` and the four parameters bit for bit. A
       fault entry of the revision's configuration ties the lock input of
       the hold decision low.
     - the fault entry fails ``bench``; the run fails on release 1.2's RTL
       through the fit (run record *Release 1.3*)
   * - F3
     - The control set loaded on ``receive_control`` has no reset. A
       core-side flop joined to the core reset tree would differ from the
       resynthesized RTL, whose new bit has its reset pin tied high, so
       ``equiv`` and ``rtl`` would fail.
     - medium
     - The core-side flop's reset pin is held high, as its siblings' are.
       Only the AHB-side flop joins a reset tree, the AHB one.
     - ``equiv`` and ``rtl`` of the revision's sign-off
   * - F4
     - A shared configuration part that holds only the modes, crossings,
       macros and scan leaves out the unread-input list, the scan ports'
       budgets outside shift, ``patience`` and the decks setting, so the
       revision's configuration fails ``structure`` and times its logic
       checks out at a third of their limits.
     - medium
     - Everything of the release's configuration but ``design``, ``[vars]``,
       ``[files]`` and ``[[rebuilt]]`` moves into one file that both
       configurations include.
     - ``signoff validate`` of both files, and the revision's sign-off
   * - F5
     - The final scan flush reads the chain list of the clock-tree stage,
       so after the ECO it expects one flop less in three chains and fails
       them on a one-clock difference.
     - low
     - The ECO script walks the chains that it stitches into and writes its
       own list, which the revision's flush reads.
     - the revision's scan flush through all 18 chains

The built revision goes beyond that plan in its choice of nets and spares,
its clock leaves, its make targets and its sign-off files. A review of those
parts on the working build of commit 1e77a88 found seven faults. A fault
found while the revision was built, before that review, stands first.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G0
     - The ECO stitched each spare flop into the nearest chain of its
       clock, whatever its length, so chains 10 and 15, at 654 flops
       already, grew to 655 beside chains of 653.
     - medium
     - A spare flop joins only a chain of the shortest length of its clock,
       so chains 11 and 14 grow to 654.
     - the revision's scan flush through all 18 chains
   * - G1
     - A sign-off copy of a project over 3 GB leaves out files over 1 MB,
       so the fault entry's copies lacked the new case's stimulus and its
       run failed with and without the fault, and the fault check failed.
     - high
     - The fault entry names both stimulus files under ``needs``.
     - the revision's faults check
   * - G2
     - ``make signoff`` built only release 1.2's models before sign-off,
       so from a clean checkout the revision's ``rebuilt`` check found no
       built abstract or models.
     - medium
     - ``make signoff`` builds the revision's abstract and models first
       (``make eco-models``).
     - the revision's ``rebuilt`` check from a clean checkout
   * - G3
     - Release 1.2's ``make cases`` empties ``tests/cases`` and so removes
       ``keystone_lock``, and its ``--check`` reports the case as not made
       by the model.
     - medium
     - None: release 1.2's model stays as it is. ``make eco-cases``
       regenerates the case, and the model's guide states the clash.
     - none
   * - G4
     - The two flops without a reset took their groups' tie-high cells,
       which release 1.2's netlist holds with no pin connected, so the
       sign-off's ``cells_added`` goal counted them as added. Constant-high
       nets with free pins stand beside both flops.
     - low
     - A flop without a reset takes its siblings' constant-high net, or
       the nearest one with a free pin.
     - the revision's goals, ``cells_added`` 0
   * - G5
     - No run sets the lock and then resets either side, so a resend that
       carried 0 for the lock would pass the bench.
     - low
     - None in this release. The testbench guide lists the gap.
     - none
   * - G6
     - The ECO log named a far clock leaf as joined before rejecting it.
     - low
     - The log names a net only once it is joined.
     - the ECO log
   * - G7
     - The patched ``geometry`` run also replays ``bank_conflict``, a change
       beyond the plan's testbench changes.
     - low
     - None: sign-off allows twelve runs, so the revision's run takes the
       place of ``bank_conflict``'s own, which release 1.2 keeps. The
       testbench guide states it.
     - the revision's bench

Review of the release 2.0 plan
==============================

Release 2.0 is revision 0x11, the block's first full-layer revision. It
folds revision 0x02 into the RTL, model and testbench, lays the
block out again at the same outline and targets, and takes ``eco/`` and the
revision's sign-off configuration off the main line. The plan was worked
through the release 1.3 sources, the revision's configuration and the
sign-off help, and five faults were found. The specification, sections
*Spare clocks* and *Revisions*, the interface document, section *Resets*,
and the run record *Release 2.0* hold the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The ``reset_core`` and ``reset_ahb`` runs send pattern video with the
       matcher stopped, so no fit follows either reset, and ``CTRL`` reads
       the AHB side's copy, which still reads 1 when the resend drops bit 2.
       On the 192 × 48 raster the keystone is held anyway (F2), so a resend
       that carried 0 for the lock would pass the bench.
     - medium
     - The ``keystone_lock`` run resets each side with the lock set and
       checks the next fit on the 384 × 256 raster: locked after a core
       reset, unlocked after an AHB reset. A fault entry in
       ``signoff/sgc.toml`` (``resend_lock_zero``) makes the resend carry 0
       in bit 2.
     - the ``keystone_lock`` run: a core reset in frame 3, after which the
       fit of frame 4 is bit for bit that of frame 0, and an AHB reset in
       frame 5 with ``FRAME_SIZE`` written again after the fit has started,
       after which the fit of frame 5 is that of frame 1. At commit b3071a8
       the bench passes 17 of 17 items and the faults check 2 of 2, the
       ``resend_lock_zero`` entry among them.
   * - H2
     - The only ``[[rebuilt]]`` and ``[[fault]]`` entries stood in the
       revision's configuration. Run 23's ``sgc`` listed both checks as not
       applicable, and the committed views were revision 0x02's. With
       ``eco/`` gone, release 2.0 would sign off with the views of another
       layout and nothing to show that the bench sees the lock.
     - medium
     - Both move into ``signoff/sgc.toml``. ``make signoff`` builds the
       abstract and the timing models before the sign-off run, and the
       committed views are written again from release 2.0's layout.
     - the ``rebuilt`` and ``faults`` checks of ``sgc`` in run 25, the
       whole ``make signoff`` of release 2.0: rebuilt 4 of 4, faults 2 of 2,
       and again in run 26, the release run of commit 454e45f
   * - H3
     - A bound of 95% of the previous run on every slack lies within the
       spread of a new layout. Earlier relayouts moved typical setup to
       89.8%, fast hold to 94.3% and slow hold to 88.9% of the run before,
       95% of fast hold leaves 4.9 ps, and power rose 1.5% at the last
       relayout.
     - medium
     - 95% on setup at the slow corner, which the route's repair margin
       sets. 90% on hold at the slow and fast corners, or the cause named
       and one fix tried. The typical corner is reported. Full-load power
       within 3%, with the causes of the change.
     - the before-and-after table in the run record *Release 2.0*, and
       run 25, one sign-off run without ``--record``, against run 23:
       setup at the slow corner 126% (func and capture) and 128% (shift)
       of run 23's, hold 112% (slow) and 112% (fast), full-load power
       +1.0%
   * - H4
     - The equivalence target failed by construction. ``ID`` reads
       0x53474311 against 0x53474302 and the bench checks it, the fit
       copy with a reset no longer pairs flop for flop with 0x02's copy
       without one, and 0x02's RTL leaves with ``eco/``.
     - low
     - The revision value is set alike on both. The lock is proved from
       reset by the equivalence tool, or where it cannot decide, shown by
       the same bench on both with a control that fails, before ``eco/``
       leaves.
     - run record *Release 2.0*: the same bench passes 17 of 17 items on
       the new RTL and on 0x02's with ``REVISION`` set to 0x11, and the
       control, 0x02 with the lock input tied low, 16 of 17. The
       equivalence tool proves the register file equal and leaves the
       estimator undecided, which therefore rests on the bench.
   * - H5
     - The spare clock rule did not reach its cause. Run 22 already had a
       net with a free pin within 46 µm of every group that revision 0x02
       used. What 0x02 lacked was a free pin on the gated tree of the flops
       that a spare joins, so it made new leaves from spare buffers.
     - low
     - For each region the gated trees whose flops lie there are named.
       Every spare flop reaches a free pin of every such tree with a flop
       within 200 µm of it, after the clock-tree stage, which adds a tap
       where none is in reach. The rule is narrower than every tree of the
       region, because trees lie up to about 3 mm from some groups
       (specification, section *Spare clocks*).
     - ``make spare-clocks``, after the clock-tree stage and on the final
       layout. In run 25 all 303 near pairs of the 92 spare flops lie
       within 200 µm of a free pin, with five taps added.

Findings of the independent review of release 2.0
-------------------------------------------------

Once run 25's layout was built, a reviewer with no part in the work was
given the requirements, the release 2.0 plan and what was built (the
commits since release 1.3's record, the working build and the sign-off run
in progress), and reported only faults that could be shown. The review
reran the bench and the faults check on its own copy and found the lock,
the reset runs and the fault entries sound.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The spare clock check and the metal revision script judged a free
       pin by different rules. The check took any pin of a tree net with
       room within 200 µm, while ``join_flop`` took only a leaf whose
       driver lay within 100 µm and otherwise made a new leaf from the
       group's buffer. Of the 303 near pairs that the check passed on run
       25's layout, 167 would have made a new leaf, one of them on a trunk
       541.5 µm away.
     - medium
     - ``join_flop`` now takes the group's tap, then the tree net with room
       whose nearest pin lies within the spare clock reach, measured as the
       check and the clock-tree stage measure it, and only then makes a new
       leaf.
     - ``make metal-eco-trial``: the lock copy joins a leaf net with room
       34.4 µm away and leaves its group's buffer free, and the tap copy
       takes its group's tap
   * - I2
     - The README's command table and open list, the run record, the
       interface document's ``ID`` value, the specification's revision
       section and a report header still named the removed ``eco/``
       targets and release 1.3's state.
     - low
     - All were written again for release 2.0.
     - reading the documents at the release commit
