Release 2.0, revision 0x11 (in progress)
========================================

Release 2.0 carries ``CTRL.KEYSTONE_LOCK`` in the RTL, model and testbench (commits 01e3ba7 and
dd4f8e3). The RTL is revision 0x02's patch made ordinary, with one change of shape: the fit engine's
copy of the lock is loaded in the main sequence at the fit's start and has the reset of the other fit
state, where 0x02's copy was an unreset spare flop.

Lock against revision 0x02
--------------------------

Before the revision's patches leave the main line, the new lock was compared with 0x02's patched RTL
(commit 8801189's RTL with its RTL patch), in run 24's session. The revision value was set alike by making 0x02's copy read
0x11, after which only ``sgc_est_fit.v`` differs. The control is 0x02 with the lock input of the
keystone-held decision tied low.

The equivalence tool, from reset, unit by unit, the new netlist against 0x02's RTL:

- register file: equivalent (exit 0), in reset mode with the other registers free.
- estimator: inconclusive (exit 2) after 647 s, no relation found between the registers. The control
  was inconclusive too (644 s). Neither counts as a pass, and the formal comparison of the estimator
  stays open.

The same bench on every side, then (run 24): one copy of the testbench (the 0x11 bench, which expects ID
0x53474311 and runs ``keystone_lock``), each side with ``signoff run --only design,bench`` in its own
copy of the repository::

    new      PASS  bench  17 of 17 items passed
    0x02     PASS  bench  17 of 17 items passed
    control  FAIL  bench  16 of 17 items passed
             fail run/test=keystone_lock: BENCH FAIL
             ERROR read 014 (case keystone_lock, frame 0): expected ffffffe0 (mask ffffffff), got ffffffe8
             ERROR read 020 (case keystone_lock, frame 0): expected 00201e21 (mask ffffffff), got 00201e01

The control fails 23 reads in frames 0 to 2 of ``keystone_lock`` and passes its other eleven runs. The
bench does not yet reset either side with the lock set, so the comparison does not cover the lock
across resets.

Testbench and cases
-------------------

Changes to existing checks, each with its reason:

- Every case expects ``ID`` 0x53474311, since ``make cases`` writes the revision's value. Revision
  0x02's bench had checked its own ID in place of the case's, since its cases were release 1.2's. That
  override is gone, so the case's expected ID is checked again.
- ``+test=keystone_lock`` takes the place of ``+test=bank_conflict`` among the twelve runs. The
  geometry run replays ``bank_conflict``, so both cases still run. The bench took 53 s with this (run
  24, commit dd4f8e3).

Faults in ``signoff/sgc.toml`` (run 24, commit 200ec6c): the lock input tied low fails the bench. The resend that carries 0 in
bit 2 does not (``no item of bench went from pass to fail``), and stands in ``signoff/pending``.

First layout from the 0x11 RTL
------------------------------

Run 24 is the whole flow in a working build from commit 01e3ba7's RTL, every layout script unchanged. Scan
shift passes on 18 of 18 chains, and the placed netlist proves equal to the RTL. ``signoff run --only
slack,electrical`` on its final layout::

    PASS  slack        54 of 54 items passed
    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fs_in_valid

In the routed netlist ``fs_in_valid`` drives the frame-store stage's clock gate, one cell input and a
hold buffer directly. The placed netlist already has no port buffer on it. The cause is not found yet.
The slack against run 23 is in the project README, section *Release 2.0, in progress*.

Not run yet: the whole sign-off, the project checks on this layout, the views, the H1 reset runs, the
spare clock reach (H5), and the three layout leftovers of releases 1.2 and 1.3.
