Release 4.0
===========

Release 4.0 is release 3.0's logic laid out again at the frozen outline, as revision 0x31 (``ID``
0x53474331). Release 3.0's layout (run 28) met every limit but was worse than release 2.0's on shift
setup, full-load power, the idle and hold ratios and IR drop, and the trial metal revision stopped on
it. This record gives the causes found, the changes to the layout scripts, the trials that chose them
and run 29, the whole ``make signoff`` of the release commit.

Causes
------

The causes were read on run 28's layout, which the working build of run 27 holds, and on release 2.0's
layout rebuilt from commit 454e45f in a scratch build, with ``make power`` and sign-off's IR report.

IR drop. Run 28's worst drop, 9.0 mV on VDD, lay at the south end of the west edge strip. The strip is
20 µm wide under one TopMetal1 strap of each net, and the macros of column 1 cut its rails off from
every other strap, so its cells draw their current down that strap from the north band alone. Binned by
150 µm, the drop rose from 2 mV at the north band to 9 mV at the south edge in that column only.
``make power``'s workload put 824 µW in the strip below the north band in run 28 against 310 µW in
release 2.0's layout, rebuilt for the comparison: the relay's first rank and some of engine 0's lane
registers had gathered there.

Relay power. The frame-store relay crosses the die from the west ports to the east ports. In run 28
its first rank stood by the west ports (median x of 124 µm) and needed 402 hold buffers, three a bit,
since the ports' minimum delay of 0 ns met a flop beside them. With 223 repair buffers on the long
middle segment, the relay drew 2.94 mW in idle against 2.67 mW in release 2.0. The rest of the idle
rise, 0.19 mW, is the free-running part of the ``core_clk`` tree, whose 51 buffers reach seven unit
clock gates and fifteen ungated flops spread over the die (45 buffers and 0.46 mW in release 2.0); the
two new synchronizer flops add one branch.

Shift setup. Shift mode's worst path is a register crossing, ``u_regs.u_ahb.request_data`` to
``u_regs.u_core.acknowledge_data``, 3.31 ns against its 10 ns bound. The layout timed crossings to 5 ns,
which left it unrepaired.

Trial metal revision. Repair had rebuilt the scan enable tree above the AHB leaves as inverter pairs,
and the revision's tree walk went through buffers only, so it ended on one full leaf.

Changes
-------

- Placement keeps both edge strips empty below the north band: blockages over them last through global
  placement, so the spares and a few repair buffers still stand there.
- The relay's two ranks are fenced, 100 µm wide, at a third and two thirds of the die in the north band.
  The wire from the west ports now gives the first rank its hold (11 hold buffers in the relay in run
  29).
- The layout times register crossings to 4.2 ns, so that route-stage repair brings them near 3.1 ns.
- The inner levels of the reset trees take ``sg13g2_buf_8``. In capture mode the reset ports reach data
  pins through the trees within 10 ns, a path that no layout stage times. One trial below missed
  release 2.0's setup there by 1 ns.
- The fast-corner hold margin rises from 0.13 to 0.14 ns.
- The trial metal revision walks trees through buffers and inverters, and keeps the nets of its
  sibling's polarity. On run 28's layout it then built its revision with 0 router violations and no
  base layer changed.
- A new layout reads a new revision, so ``REVISION`` is 0x31.

Trials
------

Each trial is ``make gds`` in a scratch build, ``signoff run --only slack`` (and ``ir``) and ``make
power``. Trials A to E are the sources of commit 81a54f6 with the changes named. Trial F is the layout
of commit e773cfd in the working build, which run 29 rebuilt byte for byte, so its figures are run 29's.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Setup, slow (func, capture)
     - Shift setup
     - Hold, fast
     - IR drop
     - Full load
     - Idle, hold
   * - Run 28, release 3.0
     - +1.265, +1.265
     - +6.339
     - +0.112
     - 0.751%
     - 37.095 mW
     - 11.7%, 40.7%
   * - A: relay fences, crossings at 3.0 ns
     - +0.596, +0.596
     - +7.457
     - +0.120
     - 0.664%
     - 37.228 mW
     - 11.3%, 41.0%
   * - C: crossings at 4.2 ns alone
     - +1.233, +0.156
     - +7.029
     - +0.117
     - not run
     - 36.787 mW
     - 11.4%, 41.0%
   * - D: fences, 4.2 ns, empty strips
     - +1.192, +1.126
     - +6.936
     - +0.108
     - 0.374%
     - 36.097 mW
     - 11.4%, 41.4%
   * - E: D, buf_8 reset trees, hold margin 0.14 ns
     - +1.160, +1.160
     - +7.007
     - +0.127
     - 0.371%
     - 36.920 mW
     - 11.2%, 41.2%
   * - F: E at revision 0x31
     - +1.249, +1.249
     - +6.981
     - +0.131
     - 0.350%
     - 36.798 mW
     - 11.3%, 40.9%

In A, route-stage repair could not bring the crossings to 3.0 ns less its margin, and a ``u_cgen``
path was left 0.6 ns short of the others. In C, capture mode's worst path ran from ``core_rst_n``
through the reset bypass and the core reset tree, whose inner buffers drove up to 0.63 pF with 1 ns
slews, into ``u_match.u_writer.stripe_word``. A trial with the fences and the 4.2 ns bound but without
the empty strips stopped in the spare placement: the middle flop of the register file's run lay over a
macro column, in no region (``flow/spares.tcl``, not mended). F's new tie cell changed synthesis's
numbering, so F is a new placement of the same logic and its figures differ from E's.

Run 29
------

``HOME=EMPTY SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record make signoff`` on a clean clone of commit
e773cfd took 83 minutes and ended "every check passed or is a listed miss" (exit 0), with ``make wells`` passed after 2,101 s. It rebuilt the working build's ``final.def`` byte for byte, and its sign-off
run ended::

    signoff: metal-eco-trial passed in 549 s
    signoff: sign-off of sgc ended in 2158 s with SIGNOFF OPEN sgc (not signed off): 29 passed; open: drc

DRC is open on NW.b1 alone (1,792 markers, the pending tool item), and the run renewed
``runs/signoff.csv``. ``make views`` of the same build ended with exit 0: models within 0.2% of flat
timing on 84 figures, every mode's constraints within 2% of sign-off's WNS and TNS, and the rebuilt LEF
and Liberty equal to the committed ones.

Before and after
----------------

.. list-table:: Release 2.0 (run 26, commit 454e45f), release 3.0 (run 28, commit 3c93e56) and release 4.0 (run 29, commit e773cfd); sign-off's figures, TNS 0 everywhere
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
     - Release 4.0
   * - Setup, slow: func and capture, shift
     - +1.149, +6.392 ns
     - +1.265, +6.339 ns
     - +1.249, +6.981 ns
   * - Setup, typical and fast (func)
     - +2.492, +3.055 ns
     - +2.526, +3.094 ns
     - +2.558, +3.104 ns
   * - Hold, slow, typical, fast
     - +0.352, +0.201, +0.109 ns
     - +0.360, +0.211, +0.112 ns
     - +0.383, +0.226, +0.131 ns
   * - Full-load power (``make power``); idle and hold of it
     - 36.266 mW; 10.72%, 40.48%
     - 37.095 mW; 11.7%, 40.7%
     - 36.798 mW; 11.3%, 40.9%
   * - Relay in idle; rest of idle (release 2.0: the rebuild of 454e45f)
     - 2.670; 1.216 mW
     - 2.935; 1.410 mW
     - 2.848; 1.321 mW
   * - Standard cells (``make classes``); hold buffers
     - 90,019; 3,550
     - 93,234; 4,170
     - 91,747; 2,739
   * - Port skew at ``core_clk``, slow; IR drop
     - 0.269 ns; 0.462%
     - 0.227 ns; 0.751%
     - 0.307 ns; 0.350%

Not met
-------

The port skew at ``core_clk`` is 0.307 ns at the slow corner, against 0.269 ns in release 2.0 and the
0.5 ns limit. The port register is ``u_lstore.u_write_buffer.slot_data[3][30]``, a chain end whose clock
arrives 0.307 ns after the mean, and the layout lets a chain end stand up to 0.3 ns from the mean in
its own estimate (``scan_end_skew``). A tighter bound was not tried.

The idle and hold ratios stay above release 2.0's (11.3% against 10.72%, 40.9% against 40.48%), and
full-load power is 1.5% above it. Three attempts have missed them: the repair margin trials of run 27,
which showed that the margins do not set the power, the relay fences (trial A), and the fences with the
empty strips (trials D to F). The relay still draws 2.85 mW in idle against 2.67 mW, and the rest
of idle 1.32 mW against 1.22 mW. Moving the relay's ranks east would shorten the wires that the block
drives, but it would hang up to 2.5 mm of wire on each frame-store input port and so load the frame
store's drivers; this was not tried.

Left in the layout scripts
--------------------------

- The empty strips work round the grid: each edge strip is fed from the north band alone, and the block
  keeps TopMetal2 free for the chip, so no strap ties the strips' south ends to the pinned straps.
- The larger reset tree buffers give capture mode's reset paths room, but no layout stage times those
  paths; a layout-only bound on them would be the fix at the right depth.
- The 0.14 ns fast hold margin still covers the line-store flops behind the macro tree delay, as in
  releases 2.0 and 3.0.
- The relay fences are sized by hand (``relay_fence_width``) rather than from the relay's cell area.
