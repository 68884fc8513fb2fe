First whole sign-off run
========================

The routed layout of run 15 was given to the whole sign-off run, ``signoff run signoff/sgc.toml`` at
commit f076a0b (RTL of commit ac38d89), with the kit's extra DRC rules left out. This was the first
look at every class of check on the real design. LVS passed (11 of 11, with the kit's SRAMs as black boxes). The run had not finished its DRC when
the commit that carries this record was made, so DRC stands as not judged here.

Results
-------

Every check that had ended passed, except three:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
            ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[27], ahb_hwdata[28] and 3 more
    FAIL  clocks       31 of 33 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.81901 ns (at most 0.5),
            u_lstore.word_data[36]$_DFFE_PN0P_/CLK at 5.123, mean 4.304; 2 of 164 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.4814 % (at most 1.6), 29.8 mV at _079445_ (1715.52, 83.58)
            fail drop/VSS: 2.0922 % (at most 1.6), 25.1 mV at _076279_ (2372.75, 495.427)

Passed: lock, design, size, placement, bench (17 of 17), grid, antenna, parasitics, electrical (28 of
28), slack (54 of 54: setup and hold in func, shift and capture at both corners), corners, macros,
crossings (10 of 10), equiv, coverage (lines 97.5%, branches 96.0%), exceptions, constrained, sdc,
gatesim (24 of 24), routing (6 of 6), mutants (26 of 30 and 17 of 20), rtl (337 of 37,433 compare
points rest on 20,000 random cycles, in the generator's squares) and power.

Diagnosis and fixes
-------------------

The unread inputs are the two low address bits, the bit of ``ahb_htrans`` that tells SEQ from NONSEQ,
and data bits 31 to 27, which no register has. They are now listed under ``[[allow]]`` with that reason.

The port skew comes from two of the line store's input registers, clocked 0.82 ns after the mean of the
registers on port paths at the slow corner. The typical (0.46 ns) and fast (0.23 ns) corners pass. The
tree has not been rebalanced for it yet.

The static drop is 2.48% on VDD and 2.09% on VSS against 1.6%. The worst VDD point lies by the south
edge in channel A, between the pinned straps. The grid's straps and Metal5 ties have not been sized for
the drop yet.

The three misses stand in ``signoff/pending`` with their figures. The run was not recorded into
``runs/signoff.csv``, because its DRC had not ended.
