First power ratios and SRAM enables
===================================

The idle and hold power targets and the SRAM enable rules of the specification were checked on the
routed netlist of layout run 15 (``final.v`` and its extracted ``final.spef``, copied to
``build/checks/power/run15/`` before the next layout replaced them). The testbench's ``workload``,
``hold`` and ``idle`` runs were simulated on the netlist with the kit's cell and SRAM models and no
timing. Power was computed by OpenSTA 3.1.0 at the typical corner
(``sg13g2_stdcell_typ_1p20V_25C``), the corner of the sign-off power check, with the layout's
parasitics and the functional constraints. You can repeat the run with::

    make -j 3 power sram-enables POWER_NETLIST=build/checks/power/run15/final.v \
        POWER_SPEF=build/checks/power/run15/final.spef

Each run is simulated twice. The first, whole run must end in ``BENCH PASS``, and it dumps the resets,
``vid_in_sof``, ``test_mode`` and the ``A_MEN`` pin of every macro. The steady window is taken from
that dump, and the second run writes the activity of every net over the window alone.

========  ==========================================  ====================
Run       Window                                      Time (µs)
========  ==========================================  ====================
workload  frames 1 to 5, from the ``vid_in_sof`` of   209.097 to 1249.180
          frame 1, whole frames of 208.017 µs
hold      frame 1 of 2                                210.052 to 418.069
idle      end of the reset to the start of the        0.105 to 78.424
          test-mode phase
========  ==========================================  ====================

Results
-------

Standard-cell power leaves out the fifteen macros. The frame-store relay is ``u_fsbus`` with its
reset synchronizer (``u_clkrst.u_fs_reset``) and unit clock gate (``u_clkrst.u_fsbus_gate``), together
with every cell whose inputs all come from those cells or from the frame-store input ports. That adds
the ``fs_clk`` tree and the port, hold and repair buffers that the layout inserted, 1,429 cells in all.
The script checks that the relay's registers are exactly the 292 that ``fs_clk`` alone clocks.

========  ==================  ==========  ===========  ======================
Run       Standard cells      Relay       Relay share  Without the relay
          (mW)                (mW)                     (mW)
========  ==================  ==========  ===========  ======================
workload  37.097              2.971       8.0%         34.126
hold      14.760              2.935       19.9%        11.825
idle      4.178               2.946       70.5%        1.231
========  ==================  ==========  ===========  ======================

==========  ========  ===========  =================  ======
Ratio       Measured  Limit        Without the relay  Result
==========  ========  ===========  =================  ======
idle/full   11.3%     at most 15%  3.6%               pass
hold/full   39.8%     at most 70%  34.6%              pass
==========  ========  ===========  =================  ======

The limits are judged on every standard cell, relay included. The testbench drives frame-store
traffic in every run, so the relay costs the same 2.9 mW in idle as under full load and makes up most
of the idle figure.

No macro was enabled in the idle run from the end of its reset (0.105 µs) to its end (80.914 µs),
test-mode phase included. In the hold run the two strip macros and the match list were never enabled
from 0.105 µs to 424.654 µs::

    enables: PASS idle (idle): 15 macros never enabled from 0.105 us to 80.914 us
    enables: PASS hold (hold): 3 macros never enabled from 0.105 us to 424.654 us

The sign-off power check's figure for the same layout, over the whole workload run with its own
extraction, is 36.27 mW for the standard cells, 2.2% below the figure over frames 1 to 5 here.

Activity of cell pins
---------------------

The simulator's activity file holds the nets of the netlist's scope but no pin inside a cell, while
OpenSTA reads the activity of pins. Read as it was, it annotated only the block's 526 ports. The
script now writes each net's record to every pin on the net (``activity.saif`` in each run's folder,
about 17 MB, read back with ``read_saif -scope sgc_tb/dut``).

In the hold run 2,924 pins were still left without activity, all behind the macros' read data.
OpenSTA carries activity across a clocked arc only in flip-flops and latches, and the kit's SRAM
Liberty gives the read data only a clocked arc, so that logic was never reached and would have counted
as idle. The script detaches the macros' 960 output pins after reading the parasitics, so the read
data nets start the propagation and take the simulated activity. Their loads then see a sharp input
edge, which makes the internal power of those cells slightly low.

The pins that took the simulated activity, of about 315,000:

=====================================  =======  ==========================
Step                                   idle     hold
=====================================  =======  ==========================
Simulator's file read as it is         526      not run
Each net's record written to its pins  311,780  2,924 left out, check fails
Macro outputs detached as well         314,825  314,825
=====================================  =======  ==========================

The remaining 195 pins, on the free-running part of the three clock trees, take their clock's rate
from the constraints.

Seen to fail
------------

Each check was given a bad input once:

* The workload's activity judged as idle
  (``make power ... POWER_IDLE_RUN=workload``)::

      ratios: FAIL idle/full 100.0% (at most 15%), without the relay 100.0%
      ratios: FAIL

* A copy of the netlist with the enable of ``u_match.u_strip[0]`` tied high (``.A_MEN(1'b1)``),
  on which both runs still end in ``BENCH PASS``
  (``make sram-enables POWER_NETLIST=build/checks/power/bad/strip_enable_high.v
  POWER_OUT=build/checks/power/bad``)::

      enables: FAIL idle (idle): 1 of 15 macros enabled from 0.105 us to 80.914 us
      enables:     u_match.u_strip[0].u_sram.u_macro A_MEN = 1 at 0.105 us
      enables: FAIL hold (hold): 1 of 3 macros enabled from 0.105 us to 424.654 us

* An activity file cut short::

      power: FAIL idle: build/checks/power/bad/truncated/nets.saif: unparsed line
      '(_031508_ (T0 0) (T1 0) (TX 78319000) ('

* A run that the testbench does not know (``POWER_HOLD_RUN=no_such_run``)::

      BENCH FAIL
      power: FAIL no_such_run: the run does not end in BENCH PASS

* The frame rule on the idle run's markers::

      window: FAIL workload: 0 frame starts, at least 2 are needed

Run time
--------

With three jobs the whole check took 10 min 43 s. The whole runs took 14 s (idle), 20 s (hold) and
36 s (workload). With the activity written, the window runs took 7 s, 39 s and 7 min 57 s, and OpenSTA
took about 2 min 15 s for each run.

Not checked
-----------

* Glitch power is left out, since the simulation has no cell delays.
* The macros' own power is not reported.
* Slow and fast corners were not computed, only the typical one.
* Nets that stay unknown through the window, because their registers are never loaded after the
  reset, make up 37.2% of the net time in idle, 35.5% in hold and 1.2% under full load. They do not
  toggle, as they would not in silicon either, and their leakage is taken with the net low. No clock
  pin was unknown in any window.
* The simulator ends a cut run at its last event before the stop, so the idle window ends 1 ns early.
* The new outline's layout has not been checked yet.

Run 18
------

The same checks on the routed netlist and parasitics of run 18, at the frozen outline
(``make power sram-enables``, commit 6f90869):

::

    ratios: mode  run       window (us)            cells (mW) relay (mW)    relay  no relay (mW)
    ratios: full  workload    209.097 to  1249.180     39.256      2.393     6.1%         36.862
    ratios: idle  idle          0.105 to    78.424      4.509      2.373    52.6%          2.137
    ratios: hold  hold        210.052 to   418.069     15.981      2.364    14.8%         13.617
    ratios: PASS idle/full 11.5% (at most 15%), without the relay 5.8%
    ratios: PASS hold/full 40.7% (at most 70%), without the relay 36.9%
    enables: PASS idle (idle): 15 macros never enabled from 0.105 us to 80.914 us
    enables: PASS hold (hold): 3 macros never enabled from 0.105 us to 424.654 us

The relay holds 803 cells in this netlist against 1,429 in run 15, because fewer repair and hold
buffers sit on its paths. The three runs took 11 minutes 39 seconds on three jobs.
