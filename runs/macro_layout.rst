SRAM layouts in the sign-off decks
==================================

The sign-off DRC of the frozen layout (run 18, commit 6f90869) fails one rule, NW.b1, with 1,794 markers at the SRAMs,
because the deck's copy of the kit's SRAMs keeps their NWell but not the taps that tie it
(`signoff_frozen.rst <signoff_frozen.rst>`_). The sign-off command takes a macro of your own with its
layout when its entry names a ``gds`` and a ``netlist``. This run tried that route for the kit's two
SRAMs.

Run
---

The variant ``signoff/sgc_macro_layout.toml``, kept out of the repository, equals ``signoff/sgc.toml``
of commit 63cc707 except for its name and the two macro entries, which point at the kit's own views by their ``$PDK_ROOT`` paths::

    [[macro]]
    name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
    gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds"
    netlist = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_2048x64_c2_bm_bist.cdl"

and the same for ``RM_IHPSG13_1P_64x64_c2_bm_bist``. It includes only the locked limits file, so that
no entry is given twice. ``signoff validate`` accepted it, and it was run on the frozen layout:

::

    signoff run -j 5 signoff/sgc_macro_layout.toml -D layout=../run18/final --only drc,lvs \
        --out build/signoff/drc_macro

Result
------

The command accepted both entries without a message and then treated the SRAMs as black boxes, as
before::

    FAIL  drc          3 of 4 items passed, 3915 s
            fail rule/NW.b1: 1794 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
            RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  lvs          11 of 11 items passed, 4534 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
            RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL sgc-macro_layout (not signed off): 1 passed; failed: drc; ...

The GDS that the deck read (``drc/checked.gds``) differs from the one of the extra-rules run made at the
same time (`drc_extra.rst <drc_extra.rst>`_) only in the date fields of its structures, so the
``gds`` entries did not reach the deck. The command finds each SRAM cell of the layout equal to the
kit's shipped GDS, takes it as the kit's on that ground before it reads the macro entry, and then
checks only its edge. The rule gives the same markers at the same places, and the deck's NWell
report again holds 5,593 items (a marker on a tile line counts twice).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff/sgc.toml`` (run 18)
     - ``signoff/sgc_macro_layout.toml``
   * - NW.b1 markers
     - 1,794
     - 1,794
   * - Other DRC markers
     - 0
     - 0
   * - LVS
     - pass, 223,737 instances
     - pass, 223,737 instances
   * - SRAMs in the decks
     - black boxes
     - black boxes
   * - Time, drc / lvs
     - 3,892 s / 3,722 s (10 jobs)
     - 3,915 s / 4,534 s (5 jobs)

The whole run took 76 minutes. Its verdict is FAIL, not OPEN, because the pending row is keyed to the
main configuration's name.

Outcome
-------

This route cannot bring the kit's SRAM layouts into the sign-off decks, so the main configuration keeps
its plain macro entries, and the NW.b1 row stays in ``signoff/pending`` with ``make wells`` standing in.
The variant is kept only to repeat this run.
