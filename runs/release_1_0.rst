Release 1.0
===========

Release 1.0 was built from a clean checkout of commit 53d762b, the build of run 19
(`signoff_clean.rst <signoff_clean.rst>`_). ``make signoff`` rebuilt the layout and ran the whole
sign-off and the project checks, ``make views`` wrote the hand-off views from the same build, and
``signoff run signoff/sgc.toml --release`` judged it against the release bars::

    SIGNOFF_THREADS=8 make signoff
    make views
    signoff run -j 6 signoff/sgc.toml --release --out build/signoff/release

The release run did not wait for the other two. It started once ``make signoff`` had built the layout,
the abstract and the timing models, and ran beside that command's own sign-off run, because both read
the same finished build and the session's time allowed one pass only. ``make views`` started once the
sign-off run of ``make signoff`` had written its report, which the constraints' read-back needs, and ran
beside the well check.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time
   * - ``make signoff``, its sign-off run
     - ``SIGNOFF OPEN``: 30 passed, DRC open on its pending row
     - 4,484 s after 1,481 s of layout and models
   * - ``make signoff``, project checks
     - every project check passed, ``every check passed or is a listed miss``
     - power 1,718 s beside the sign-off run, then wells 3,499 s; 9,472 s in all
   * - ``make views``
     - every view written and checked (exit 0)
     - 835 s
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``: 30 passed, DRC failed
     - about 78 minutes (DRC 4,459 s, mutants 4,713 s)

The release run's checks agree with those of ``make signoff`` item for item. Its only failing check
is DRC, on rule NW.b1 (1,794 markers), which the release bars judge without the pending list::

    FAIL  drc          3 of 4 items passed, 4459 s
            fail rule/NW.b1: 1794 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL sgc (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

``frozen`` is not applicable because the configuration freezes no earlier layout, ``levels`` because
no macro is a hardened block of the project's own, and ``faults`` because no project fault is listed.
The ``rebuilt`` check passed: the committed abstract and the three timing models equal those that
``make signoff`` rebuilt, byte for byte, and those of ``make views`` equal them too.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - Layout, with the kit's cell and SRAM layouts
     - ``sgc_top.gds``
     - 115.2 MB
   * - Abstract (committed)
     - ``sgc_top.lef``
     - 391 kB
   * - Timing models (committed), slow, typical, fast
     - ``sgc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.65, 1.68 and 1.70 MB
   * - Routed netlist
     - ``sgc_top.v``
     - 16.4 MB
   * - Parasitics, slow, typical, fast
     - ``sgc_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 103.8 MB each
   * - Constraints of each mode, and of the models
     - ``sgc_top_func.sdc``, ``_capture.sdc``, ``_shift.sdc``, ``_model.sdc``
     - 14.1, 14.2, 8.9 and 14.2 kB
   * - Power table, and the activity of each run
     - ``sgc_top_power.txt``; ``sgc_top_workload.saif``, ``_idle.saif``, ``_hold.saif``
     - 1 kB; 5.6, 4.7 and 5.1 MB
   * - Clock trees, slow and fast
     - ``sgc_top_clocks_slow.txt``, ``_fast.txt``
     - under 1 kB each

Each mode's constraints, read back in a fresh timing session on the hand-off netlist and parasitics,
one corner a session, give sign-off's slack (ns, sign-off / read-back; TNS is 0 on both sides):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``, ``capture``
     - slow
     - 0.2425 / 0.2425
     - 0.2879 / 0.2879
   * - ``func``, ``capture``
     - typical
     - 2.7161 / 2.7162
     - 0.1729 / 0.1729
   * - ``func``, ``capture``
     - fast
     - 3.2002 / 3.1998
     - 0.0963 / 0.0963
   * - ``shift``
     - slow
     - 4.8810 / 4.8810
     - 0.2880 / 0.2880
   * - ``shift``
     - typical
     - 7.0089 / 7.0089
     - 0.1730 / 0.1730
   * - ``shift``
     - fast
     - 8.1470 / 8.1470
     - 0.0963 / 0.0963

The abstract check passed on all nine items against the routed DEF. Of the 84 figures that compare the
timing models with flat timing (13 ports of the five interfaces, three corners), 81 lie within 1.3%, and
the hold of ``ahb_hsel`` is 71%, 26% and 13% more pessimistic in the model at the slow, typical and fast
corners (0.047 against 0.080 ns at the slow corner). The cause is in
`views_first.rst <views_first.rst>`_.

The power table of ``make views``, typical corner, routed netlist and parasitics of run 19, activity
from the gate-level run of each test over its steady window::

    mode  run       window (us)              unknown cells (mW) relay (mW)     ratio   limit  verdict no relay
    full  workload    209.097 to  1249.180      1.1%     39.256      2.393    100.0%       -        -   100.0%
    idle  idle          0.105 to    78.424     36.0%      4.509      2.373     11.5%     15%     pass     5.8%
    hold  hold        210.052 to   418.069     34.6%     15.981      2.364     40.7%     70%     pass    36.9%

Open
----

DRC rule NW.b1 keeps the block from a passing release, for the reason in ``signoff/pending``. Every other
open item is listed in the README's status.
