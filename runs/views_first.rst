Hand-off views of run 18
========================

The hand-off views were built for the first time with their own checks, from the frozen layout of run 18
(commit 6f90869), on 4 threads. Every target of ``make views`` was made except the power ratios and the
clock report, for example::

    make -j4 THREADS=1 ROUTED=build/run18 VIEWS=build/views_h build/views_h/sgc_top_slow.lib \
        build/views_h/checks/readback.txt build/views_h/checks/lef.txt build/views_h/checks/models.txt

A build of the layout, constraint and timing views takes 12 minutes. It was made twice, into two
folders, and every file came out the same (see *Sizes and rebuilds*).

Parasitics
----------

The first read-back of the functional constraints on the routed netlist, with the layout tool's own
extraction (``final.spef``), missed sign-off's hold slack by 5 to 7%. The constraints were the
project's own, so the parasitics were the cause: the layout tool extracts the same routes with the same
rules and cut resistances, but its file is not the one that sign-off writes.

.. list-table:: Functional mode, project constraints, routed netlist
   :header-rows: 1

   * - Corner
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - typ
     - layout tool's extraction
     - 2.6979
     - 0.1818
   * - typ
     - sign-off's extraction
     - 2.7161
     - 0.1729
   * - fast
     - layout tool's extraction
     - 3.1911
     - 0.1031
   * - fast
     - sign-off's extraction
     - 3.2002
     - 0.0963

The views now extract the routed DEF with OpenROAD as sign-off does (``flow/extract_views.tcl``). The
three files equal sign-off's parasitics of run 18 byte for byte, apart from the date line, which the
Makefile clears.

Constraints
-----------

Each mode's constraints are written by ``flow/handoff_sdc.tcl`` from ``constraints/MODE.sdc`` into
``sgc_top_func.sdc``, ``sgc_top_capture.sdc`` and ``sgc_top_shift.sdc``. The port budgets become plain
delays against the block's clock ports, and the sign-off command's SDC procedures are no longer sourced.
Comments, clocks, uncertainty, derates, case analysis, the board's driving cell and load, and the
crossing and reset bounds are copied as they stand. Sign-off sets the analysis type and propagates the
clocks in its own session, so these two lines are added.

A budget counts from a clock's arrival at its registers, which moves with the corner (``core_clk``
arrives at 4.033 ns on average at the slow corner and at 1.707 ns at the fast corner). One session for
each mode and corner (``flow/clock_arrivals.tcl``) reads the mode's own constraints with sign-off's SDC
procedures and records the register nearest the mean with its early and late arrival. Each file then holds
a branch for each corner, which you select with the Tcl variable ``sgc_corner`` before reading it.

The first version counted the budgets from the mean arrival itself. Its read-back missed sign-off's
setup WNS by 2.3% at the typical corner, where a frame-store input to a clock gate limits setup
(``fs_in_valid`` to ``u_clkrst.u_fsbus_gate.u_cell/GATE``). Sign-off counts an input's latest arrival
from the late clock of that register, 0.062 ns after the mean. With the early and late arrivals the
read-back agrees to the picosecond.

.. list-table:: Functional mode, typical and fast corners, first and final numbers
   :header-rows: 1

   * - Budgets counted from
     - Setup WNS typ (ns)
     - Setup WNS fast (ns)
   * - sign-off
     - 2.7161
     - 3.2002
   * - the mean arrival
     - 2.7782
     - 3.2418
   * - the register nearest the mean, early or late
     - 2.7162
     - 3.1998

``flow/readback_sdc.tcl`` reads each file alone, in a session of its own for each mode and corner, on
the hand-off netlist and parasitics, with the recovery, removal and clock-gating checks enabled as in
sign-off. ``flow/compare_signoff.tcl`` holds the figures to within 2% of the sign-off report of the same
DEF (its hash must be among the report's inputs). Sign-off's TNS is summed from its timing facts of
each mode and corner.

.. list-table:: Read-back against sign-off (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, sign-off
     - Setup WNS, SDC
     - Hold WNS, sign-off
     - Hold WNS, SDC
     - TNS, both
   * - func
     - slow
     - 0.2425
     - 0.2425
     - 0.2879
     - 0.2879
     - 0
   * - func
     - typ
     - 2.7161
     - 2.7162
     - 0.1729
     - 0.1729
     - 0
   * - func
     - fast
     - 3.2002
     - 3.1998
     - 0.0963
     - 0.0963
     - 0
   * - capture
     - slow
     - 0.2425
     - 0.2425
     - 0.2879
     - 0.2879
     - 0
   * - capture
     - typ
     - 2.7161
     - 2.7162
     - 0.1729
     - 0.1729
     - 0
   * - capture
     - fast
     - 3.2002
     - 3.1998
     - 0.0963
     - 0.0963
     - 0
   * - shift
     - slow
     - 4.8810
     - 4.8810
     - 0.2880
     - 0.2880
     - 0
   * - shift
     - typ
     - 7.0089
     - 7.0089
     - 0.1730
     - 0.1730
     - 0
   * - shift
     - fast
     - 8.1470
     - 8.1470
     - 0.0963
     - 0.0963
     - 0

The largest difference is 0.4 ps (func and capture, fast corner), from rounding the delays to 1 ps.
The capture read-back at the typical corner was repeated with ``/opt/signoff`` hidden behind an empty
file system and gave the same figures. The check was seen to fail on a copy of ``sgc_top_func.sdc``
whose ``core_clk`` setup uncertainty was raised from 0.334 to 0.434 ns::

    readback: func slow setup WNS 0.1425 TNS 0.0000, hold WNS 0.2879 TNS 0.0000 ns
    readback: FAIL func slow setup_wns is 0.1425 ns, sign-off's 0.2425 ns
    readback: FAIL 1 figures lie outside 2% of sign-off's

It also refuses a sign-off report of another layout (given the netlist in place of the DEF).

The timing models are written from a fourth file, ``sgc_top_model.sdc``. It holds the functional
constraints without ``set_driving_cell``, because a model written with a driving cell counts that
cell's delay into every arc, clock ports included.

Abstract
--------

``flow/check_lef.tcl`` reads the routed DEF and the abstract in one OpenROAD session and compares them::

    lef: ok   class              CLASS BLOCK
    lef: ok   size               3852.225 by 2568.150 um, the DEF's die 3852.225 by 2568.150 um
    lef: ok   pin_names          526 signal pins, as the DEF
    lef: ok   pin_shapes         every signal pin as the DEF in shape and direction
    lef: ok   pin_sides          212 west, 188 east, 126 north
    lef: ok   supply_VDD         USE POWER, 5 north and 5 south on TopMetal1, as the DEF
    lef: ok   supply_VSS         USE GROUND, 5 north and 5 south on TopMetal1, as the DEF
    lef: ok   obstructions       Metal1 to TopMetal1 over the whole outline
    lef: ok   top_metal2         0 shapes on TopVia2 or TopMetal2

It failed on two damaged copies: one with an obstruction on TopMetal2 (``FAIL top_metal2 1 shapes on
TopVia2 or TopMetal2``) and one with the pin of ``vid_in_valid`` moved up by 1 µm (``FAIL pin_shapes
unlike the DEF in shape or direction: vid_in_valid``).

Timing models
-------------

One session for each corner writes the model from the routed netlist, that corner's parasitics and
``sgc_top_model.sdc``. ``flow/compare_models.tcl`` then times 13 ports of the five interfaces twice
with the same constraints: flat, on the netlist and parasitics, and through the model, placed alone in
a wrapper with the abstract. An input's setup is the time before the capturing edge by which its data
must arrive, its hold the time after the edge until which it must stay, both from the clock port and
with the clock uncertainty. An output's figures are its latest and earliest arrival after the clock
port edge. The check fails a figure that lies more than 5% from flat timing and asks less of the chip.

.. list-table:: Model against flat timing (ns), flat / model
   :header-rows: 1

   * - Port
     - Figure
     - Slow
     - Typical
     - Fast
   * - ``vid_in_valid``
     - setup
     - 0.4801 / 0.4790
     - 0.3924 / 0.3925
     - 0.3532 / 0.3532
   * - ``vid_in_valid``
     - hold
     - 3.3341 / 3.3342
     - 2.1138 / 2.1131
     - 1.4355 / 1.4358
   * - ``vid_in_luma[3]``
     - setup
     - -2.1523 / -2.1528
     - -1.2401 / -1.2397
     - -0.7351 / -0.7352
   * - ``vid_out_pair[22]``
     - latest output
     - 5.5360 / 5.5411
     - 3.4282 / 3.4288
     - 2.2526 / 2.2531
   * - ``vid_out_pair[22]``
     - earliest output
     - 4.9643 / 4.9600
     - 3.0743 / 3.0725
     - 2.0250 / 2.0240
   * - ``ahb_hwdata[9]``
     - setup
     - 1.2360 / 1.2369
     - 0.9396 / 0.9395
     - 0.7812 / 0.7810
   * - ``ahb_hwdata[9]``
     - hold
     - 0.1118 / 0.1114
     - 0.1256 / 0.1257
     - 0.1314 / 0.1315
   * - ``ahb_hsel``
     - hold
     - 0.0469 / 0.0803
     - 0.0797 / 0.1001
     - 0.0997 / 0.1125
   * - ``ahb_hrdata[3]``
     - latest output
     - 1.6739 / 1.6743
     - 1.0539 / 1.0548
     - 0.6994 / 0.7000
   * - ``ahb_hrdata[3]``
     - earliest output
     - 1.4777 / 1.4768
     - 0.9260 / 0.9254
     - 0.6198 / 0.6197
   * - ``fs_in_valid``
     - setup
     - 0.5951 / 0.5956
     - 0.4441 / 0.4446
     - 0.3553 / 0.3552
   * - ``fs_in_data[100]``
     - hold
     - 1.4218 / 1.4217
     - 0.8972 / 0.8974
     - 0.6126 / 0.6127
   * - ``fs_out_data[131]``
     - latest output
     - 4.1051 / 4.1049
     - 2.5112 / 2.5131
     - 1.5962 / 1.5969
   * - ``fs_out_data[131]``
     - earliest output
     - 3.4801 / 3.4788
     - 2.1046 / 2.1040
     - 1.3683 / 1.3683

Of 84 figures, 80 lie within 0.4% of flat timing and one more within 1.3% (``vid_in_sof`` setup at the
slow corner, 0.0665 against 0.0656 ns). The hold of ``ahb_hsel`` misses 5% at every corner, by 33, 20
and 13 ps, and is marked pessimistic. Its path runs through ``_125050_`` (``sg13g2_a22oi_1``), whose
arc from ``A1`` to ``Y`` has state-dependent tables. With the same input slew and load, the layout
tool's timer, which writes the model, reads that arc at 0.1256 ns on the early path and OpenROAD at
0.1521 ns. Timed flat in the layout tool, the path has the model's slack to the picosecond (0.7987 ns).
The model therefore asks the chip to hold ``ahb_hsel`` 33 ps longer at the slow corner than sign-off's
timer needs.

OpenROAD's own ``write_timing_model`` was tried in the same place. Its slow model put input setup and
hold up to 0.24 ns from flat timing and missed 5% on 19 of 28 figures, so the models stay with the
layout tool. The check was seen to fail when the fast model stood in for the slow one (16 figures asked less
of the chip than flat timing).

The clock-to-output tables hold the block's delays without its derate. A chip that applies its own 5%
early and late cell derate to the block as to any cell gets the flat figures back, as the table shows.
Without that derate the latest outputs come out 5% early.

What the models leave out
-------------------------

Each model holds one timing view of the functional mode. It leaves out the following, and the chip's
timing must carry the constraints in the right column.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Left out
     - Constraint the chip must carry
   * - crossings between ``ahb_clk`` and ``core_clk`` inside the block, bounded to 10 ns without
       clock latency and without hold
     - none on the block's ports, since every crossing lies inside and was checked at sign-off. The
       three clocks must stay asynchronous to each other, and ``fs_clk`` has no crossing.
   * - asynchronous reset inputs. The model turns the release of each reset into a setup arc at the
       synchronizer (``ahb_rst_n`` against ``ahb_clk`` and also ``core_clk``, ``core_rst_n`` against
       ``core_clk``, ``fs_rst_n`` against ``fs_clk``) and has no hold arc on them.
     - ``set_false_path -hold`` to the three reset pins, and ``set_max_delay -ignore_clock_latency``
       on the chip's reset wires within what the block leaves of its 5 ns bound in the functional
       mode: at the slow corner ``core_rst_n`` uses 1.34 ns inside the block, ``fs_rst_n`` 1.26 ns
       and ``ahb_rst_n`` 0.55 ns. Time a reset driven from another clock as asynchronous to
       ``core_clk`` too.
   * - scan shift and capture. ``scan_en`` and ``test_mode`` have no arc, since the functional mode
       holds them low, and the scan ports carry only the 2 ns functional budgets.
     - hold ``scan_en`` and ``test_mode`` low in the functional mode. Time shift and capture flat,
       with the hand-off netlist, parasitics and ``sgc_top_shift.sdc`` and ``sgc_top_capture.sdc``:
       all clocks at 10 MHz with 40 ns on the scan ports and ``scan_en`` in shift, and in capture
       each reset to every flip-flop of its domain within 10 ns, moved only while the clocks stand.
   * - the board's driving cell
     - the chip's own drivers on the block's inputs, clock ports included
   * - the derate on the block's output delays
     - the chip's 5% early and late cell derate on the block's instance

Sizes and rebuilds
------------------

.. list-table:: View sizes
   :header-rows: 1

   * - View
     - File
     - Size
   * - Abstract
     - ``sgc_top.lef``
     - 391 kB
   * - Timing models
     - ``sgc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.65, 1.68 and 1.70 MB
   * - Constraints
     - ``sgc_top_func.sdc``, ``_capture.sdc``, ``_shift.sdc``, ``_model.sdc``
     - 14, 14, 9 and 14 kB
   * - Parasitics
     - ``sgc_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 104 MB each
   * - Netlist
     - ``sgc_top.v``
     - 16 MB
   * - Layout
     - ``sgc_top.gds``
     - 115 MB

The second build, into ``build/views_h2``, gave the same bytes in every view, constraint file, read-back
and check table. The committed copies in ``views/`` are the abstract and the three models of the first
build. The sign-off configuration names them under ``[[rebuilt]]`` against ``$views``, which is
``build/views`` unless you set it with ``-D``. Against the first build it passed::

    signoff run -j 2 -D views=build/views_h signoff/sgc.toml --only rebuilt --out ...
    PASS  rebuilt      4 of 4 items passed, 3 s

Not checked
-----------

The abstract's antenna figures were not compared with the DEF, and no chip-level router has used it.
The model check covers 13 ports, not all 516 with arcs, and the hold of ``ahb_hsel`` stays 13 to 33 ps
pessimistic. The power ratios and the clock report were not rebuilt with these views, and the views
were not built from ``build/flow``, whose layout now passes through the ECO stage.
