Floorplan check on a damaged layout
===================================

``make check-floorplan`` holds the placed layout to the floorplan and scan targets. To see it fail, a
copy of the placed database of run 6 was damaged in two ways: line-store bank 0 was turned from R90 to
R270 in place, so that its pins face west, and the ``core_clk`` pin was moved to the north edge. The
check exits 1 and names both faults, and the bank's halo, which now lies on the wrong side::

    FAIL macro_orientation            u_lstore.g_bank\[0\].u_bank.u_macro R270 pins west
    FAIL pin_halos                    14 of 15 pin edges keep a 20 um halo
    FAIL pin_sides                    core_clk on top
    check_floorplan: 3 checks failed

On the undamaged database every check passes.
