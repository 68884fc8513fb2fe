Frozen outline, channel-fed grid and matched extraction
========================================================

Runs 16 to 18 lay the design out at the outline that the requirements fix, derived from the cell area of
run 15, and take up the two misses of the first whole sign-off run: the port skew at ``core_clk`` and the
static IR drop. Each was judged with ``signoff run signoff/sgc.toml --only slack,clocks,ir`` (and
``electrical`` for run 16) on the routed layout.

Outline
-------

Run 15 measured 1.415 mm² of standard cells on the routed layout. At 52% of the area left by the macros
(6.933 mm²) and their halos (0.235 mm²) the outline is 9.890 mm², 3,851.5 × 2,567.7 µm at 3:2, against
10.48 mm² before. The region widths were cut to fit it: channel A from 330 to 287 µm, channel D from 210
to 160 µm and both edge strips from 30 to 20 µm, which gives a die of 3,852.23 × 2,568.15 µm. The north
band falls from 279 to 203 µm. Every region stays under the 60% bar at placement (highest 57.2%, channel
C, in run 18). Global routing still leaves every gcell edge with free tracks, and the router ends with no
markers.

IR drop
-------

The first sign-off run read 2.48% on VDD and 2.09% on VSS. Binned by 150 µm tiles, the drop of run 15
grew steadily from the north edge to the south edge in every channel, and was largest in channel B::

    VDD mV per tile, north row first (channels A, B, D, C in the columns with figures)
      3  2  2  3  3  3  3  2  1  1  1  2  1  1  2  2  3  2 ...
      6  .  .  .  21 20 20 .  .  . 28 28  .  .  . 17 17 17 ...
      6  .  .  .  21 21 21 .  .  . 29 29  .  .  . 17 17 17 ...

The five pinned straps per rail stood one every ten narrow pitches, which put four of them over macro
columns. The macros cut the Metal1 rails of each channel off from the straps outside it, and the north
band is the only place where rails join the channels to the rest of the grid. So each channel drew its
current down its own 2.2 µm straps from the north band alone, about 23 Ω over the height of a column,
and the south pins fed almost nothing.

The pinned pairs now stand over the channels A, B, D and C and the middle of column 1, each centred on its
region to within a quarter pitch, so each channel is fed from both edges. Two faults of the grid came up
on the way:

- At the new outline the match list's own TopMetal1 straps, which replaced the core's over it, were cut
  off from the rest of the grid (``PSM-9098``, only a warning). Narrow core straps of alternate nets now
  run over both of its supply zones, and the layout log check fails a step on ``PSM-0038``, ``PSM-0039``
  or ``PSM-9098``.
- The west strip lay under a VDD strap only, so its VSS rails reached the grid through a few rails at the
  top of the strip. Run 16 read 1.78% on VSS there. A strip now gets a strap of each missing net; the
  grid dropped one that stood 2.2 µm from its neighbour and cut one 4 µm from the die edge short at the
  north band, so the strap keeps three widths from every other strap centre and stands as far from the
  die edge as the strip allows (run 18).

Port skew
---------

The two registers over the bar in the first sign-off run were the first flop of chain 1 and the last flop
of chain 0, both line-store registers. The scan ports make the ends of every chain port registers. Those
line-store registers were late because the line macros' clock branches hung long wires (up to 2 mm) on
register tree nets, which slowed every other register on those nets by up to 1.4 ns.

Each branch now starts with a buffer beside the tree net's driver and ends with one beside the macro, so
the tree net keeps a short stub. The candidate nets allow 0.3 ns a millimetre for the branch wire, and a
macro that still comes out late is hung again with 0.3 ns more lead. After the tree, a chain end that lies
more than 0.3 ns from its clock's mean arrival swaps places with the nearest flop of its chain within
0.15 ns, and the clock tree stage writes the chain list (``scan_chains_cts.txt``) that the scan shift of
the routed netlist reads.

Timing at sign-off
------------------

Run 16 met setup in the flow's own extraction (+0.530 ns) but missed it at sign-off by 0.122 ns, on the
resampler's bank select (``u_rsmp.d3_info[5]`` to ``u_rsmp.s1_bottom[1][9]``), where weak repair buffers
drive 100 to 220 fF of wire. The flow extracted with the kit's nominal capacitance and its LEF's cut
resistances, while sign-off takes 1.12 times the capacitance at the slow corner, 0.88 times at the fast
one and 20 Ω a cut from Via1 to Via4. The flow now extracts the same way, repairs setup on the extracted
routes as it did hold, and keeps 0.4 ns of setup back before routing. Run 17 then met setup at sign-off
with +0.625 ns against the flow's +0.463 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 15
     - Run 16
     - Run 17
     - Run 18
   * - Die (µm)
     - 3,965 × 2,643
     - 3,852 × 2,568
     - 3,852 × 2,568
     - 3,852 × 2,568
   * - Cell area (mm²)
     - 1.415
     - 1.420
     - 1.422
     - 1.444
   * - Flow setup, slow (ns)
     - +0.568
     - +0.530
     - +0.463
     - +0.160
   * - Sign-off setup, slow (ns)
     - +0.513
     - −0.122
     - +0.625
     - +0.243
   * - Sign-off hold, fast (ns)
     - +0.111
     - +0.083
     - +0.102
     - +0.096
   * - Port skew, core_clk slow (ns)
     - 0.819
     - passes
     - 0.207
     - 0.315
   * - IR drop VDD / VSS (%)
     - 2.48 / 2.09
     - 0.67 / 1.78
     - not run
     - 0.74 / 0.73

Run 16's sign-off figures come from a trial run while its layout was being rebuilt with the same inputs,
so they stand for the layout of run 16 as the flow first wrote it. Run 18's come from its whole sign-off
run (*Sign-off of the frozen layout*).
