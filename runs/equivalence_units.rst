Equivalence by unit
===================

A proof of the whole flat netlist against the RTL in one job gave no answer. Synthesis now keeps the
ports of its nine units, and the proof is split into eleven jobs that finish in under half a minute
together.

Cause
-----

Before the integrated top arrived, a provisional top wired the same units together. On its flat
netlist of 102,000 cells, the one-job proof found no relation between the registers, and with the
three resets named it ran out of its 25-minute budget with 63,863 compare points undecided. Pairing
the registers one to one failed on the integrated RTL, where synthesis had reshaped some registers.
The excerpts are in ``tools/logs/equivalence_flat.txt``. The resampler, the coordinate generator,
the matcher and the estimator, each synthesized alone, were proved against their RTL in 4 to 15 s.

Fix
---

Synthesis keeps the ports of the nine units and writes the netlist twice: with its units for the
proofs, and flat for the layout. ``make equivalence`` proves each unit against its RTL from a reset,
the top's wiring with the units as boxes, and the placed netlist register by register against the
synthesized one. On the layout of run 6::

    equivalence: sgc_vin proved in 1 s
    equivalence: sgc_lstore proved in 1 s
    equivalence: sgc_cgen proved in 5 s
    equivalence: sgc_rsmp proved in 3 s
    equivalence: sgc_match proved in 5 s
    equivalence: sgc_est proved in 2 s
    equivalence: sgc_regs proved in 0 s
    equivalence: sgc_fsbus proved in 0 s
    equivalence: sgc_clkrst proved in 1 s
    equivalence: sgc_top proved in 1 s
    equivalence: layout proved in 3 s
    equivalence: 0 of 11 proofs failed

The estimator needed its reset named: without it, the proof had no answer after 47 s.

A damaged input
---------------

To see the proof fail, one ``sg13g2_nand2_1`` of the placed netlist of run 6 (``_063718_``) was
made a ``sg13g2_nor2_1``::

    equivalence: layout differs in 6 s
    equivalence: 1 of 11 proofs failed

Not checked
-----------

The proofs hold ``scan_en`` low and leave out the scan outputs, which the chains drive only once they
are stitched. Glitches on clocks and resets are not looked for, since the design has three
asynchronous clocks.
