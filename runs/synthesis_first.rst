First synthesis of the integrated RTL
=====================================

The integrated RTL was synthesized at 90 MHz with eight engines. It came out at 2.8 times the cell
count of the plan, so the floorplan's region table was redone and the outline grew before the first
placement.

Synthesis reported 92,749 cells, 14,680 registers and 8.363 mm² with the macros, and estimated
-3.607 ns of worst slack and -1530.5 ns in all at the slow corner (the excerpt is in
``tools/logs/synthesis.txt``).

By unit, from the netlist with its units kept (run 3), the matcher alone holds more than half the
logic:

==========  =======  =========  ===========
Unit        Cells    Registers  Area (mm²)
==========  =======  =========  ===========
u_match     49,129   9,251      0.810
u_cgen      12,562   1,087      0.162
u_est       11,301   1,426      0.159
u_rsmp      9,018    529        0.107
u_lstore    6,458    1,440      0.112
u_regs      1,871    409        0.033
u_fsbus     294      290        0.014
u_vin       234      90         0.006
==========  =======  =========  ===========

Outline
-------

The plan sized the outline for 0.95 mm² of cells after scan, clock tree and repair. The swap to scan
flops adds 14.5 µm² a flop (0.21 mm² here), and the tree and repair were taken at 15% more, so about
1.9 mm² of cells must fit at 52% of the free area. With the macro stack fixed at 2,356 µm and the
3:2 outline, the channels and the north band were widened until the free area reached that figure.

=================  ===============  ===============
Region             Plan (µm)        Now (µm)
=================  ===============  ===============
West strip         30               30
Channel A          200              415
Channel B          80               125
Channel D          120              250
Channel C          80               110
East strip         30               30
North band         75               369
Die                3,670 × 2,450    4,100 × 2,733
=================  ===============  ===============

Channel B started at 100 µm and reached 69% in a placement of a provisional top, so it took 25 µm
from channels A and D. The outline is not frozen: it is set again from the cell area at RTL freeze.

Not checked
-----------

The estimate's worst paths (``u_cgen``, ``u_est``, ``u_rsmp``) were left to the placer's repair; run 2
shows what remained.
