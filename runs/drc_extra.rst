Extra DRC rules on the frozen layout
====================================

The sign-off DRC runs the kit's main rules. Its extra rules, which a release of a design over 10,000
cells leaves out, had never been run on this block. This run gives them to the routed layout of run 18
(commit 6f90869) once, to find whether the design breaks any of them.

Run
---

The variant ``signoff/sgc_extra_rules.toml``, kept out of the repository, equals ``signoff/sgc.toml``
of commit 63cc707 except for its name and ``[decks] extra_rules = true``. It includes only the locked limits file. The command was:

::

    signoff run -j 5 signoff/sgc_extra_rules.toml -D layout=../run18/final --only drc \
        --out build/signoff/drc_extra

It took 2 hours 8 minutes on five jobs, beside the SRAM layout run of
`macro_layout.rst <macro_layout.rst>`_. The check of the GDS against the database took the first
40 minutes. The extra rules ran in six KLayout jobs of one thread each. The longest of them, with the
well, implant, device, pad and seal rules (179 outputs), took 81 minutes, and the one with the metal,
via and slit rules took 23 minutes. The main rules took 15 to 19 minutes a job.

Result
------

::

    FAIL  drc          3 of 4 items passed, 7655 s
            fail rule/NW.b1: 1794 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
            net) is 1.8 um' at (2024.83, 1574.63) in sgc_top, (2024.83, 788.89) in sgc_top, ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
            RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, against 590 without the extra rules. Each of the six
extra-rule logs ends with ``Number of DRC errors for maximum rule set: 0``, and each of their reports
is empty. The verdict is FAIL, not OPEN, because the pending row is keyed to the main configuration's
name.

.. list-table:: Markers by rule
   :header-rows: 1

   * - Rule
     - Main rules (run 18 sign-off)
     - Main and extra rules
     - Made by
   * - NW.b1
     - 1,794
     - 1,794
     - the deck's black-box copy of the kit's SRAMs
   * - Any other main rule (590 in all)
     - 0
     - 0
     -
   * - Any extra rule (272)
     - not run
     - 0
     -

The extra rules cover, among others, minimum metal areas (M1.d to M5.d), via endcap enclosures
(M2.c1 to M5.c1, V1.c1 to V4.c1), via arrays (V1.b1 to V4.b1), slits in wide metal (Slt), latch-up
(LU.a to LU.d1) and the well and implant rules of the extra set. No rule has a marker, so the design
itself (its cells, wires, power grid and placement) makes none, and nothing was changed in the flow.

The one failing rule is the known NW.b1, with the same 1,794 markers in the same places as in the
sign-off of run 18. It comes from the kit's SRAMs as the deck sees them, and ``make wells`` stands in
for it (`signoff_frozen.rst <signoff_frozen.rst>`_).

Not checked
-----------

The SRAMs are black boxes here as in every sign-off run, so no extra rule looked inside them. Density
and fill rules were not run (``[decks] density`` is not set). The seal ring, pad and bond rules found
nothing to check, because the block has none of those structures.
