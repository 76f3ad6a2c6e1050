..
   ----------------------------------------------------------------------------
   R11_eco_static_first.rst : static-first ECO on the routed group
   ----------------------------------------------------------------------------

=====================================
R11 Static-first ECO on the group
=====================================

The ECO was made with ``make eco`` on the routed group of R08: the patches of
``eco/`` applied to a copy of the tree, the patched RTL synthesized for the
equivalence check, and ``flow/eco.tcl`` run on the routed base database with
the edits that ``flow/eco.py`` wrote from the base's final netlist.

1 First tries
=============

The first mask (a NOR2 for each bank, NOR4 of x0.25 drive, one NAND2 for
any static hit, AO21 for each bank) gave -447.7 ps of setup at SS after
routing. Its NOR4 and the single NAND2 that drove all eight AO21 cells were
too weak for wires that cross the group, and the hit and static registers,
whose QN drives are x1, now drove loads in the spine as well. The mask was
rebuilt as NOR2x2, OR4x2 for each half of the banks and AO221x2, which takes
away a stage, and repair was allowed on the new cells and nets: -39.7 ps.
With a wider setup margin at placement, where the estimates read about
40 ps faster than the routed wires: -17.9 ps. With the select's own gates
behind the mask free to be sized as well, and every other cell and net of
the base held: +22.8 ps.

=====================================  ========  ========  ========
Try                                    SS setup  FF hold   Cells
=====================================  ========  ========  ========
NOR4 and NAND2 mask, no repair         -447.7    +13.5     25
NOR2x2, OR4x2, AO221x2, repair         -39.7     +13.6     91
As above, 60 ps margin at placement    -17.9     +13.5     101
As above, select's gates sized too     +22.8     +13.4     80 added
=====================================  ========  ========  ========

2 Result
========

The edits add 24 cells: 8 NOR2, 2 OR4 and 8 AO221 of the mask, and 6
clones of the buffers and inverters that fed both the select and the
maintenance engine or the scan chains. Repair then added and sized cells on
the new paths and in the select's cone. The ECO's routing took one minute and
left no violation. The flow's timing of the ECO group is +22.8 ps of setup at
SS and +13.4 ps of hold at FF.

The ECO's sign-off configuration ran in full with ``--record``
(``signoff run signoff/uft_group_eco.toml``). Its verdict is ``SIGNOFF OPEN
uft_group-eco: 28 passed; open: equiv``. The frozen check compares the ECO
with the routed base, and its figures are listed in the following table.

==========================  =======  ==========
Figure                      Value    Limit
==========================  =======  ==========
Cells added                 90
Cells moved                 22
Cells added or moved        112      300
Cells resized               96
Cells removed               10
Nets rerouted               419
Setup slack, func, SS       +16.7 ps  0
Hold slack, FF              +13.1 ps  0
Static IR drop              0.472%   0.5%
Mutants, all and control    96.7%, 95.0%
Lines and branches          99.6%, 99.0%
==========================  =======  ==========

Ports, pins, pin order, outline and clock tree are unchanged (frozen passes).
The testbench runs with the ECO's test patch, and the directed case of
static and dynamic copies returns the static copy. The rtl check proves the
ECO's routed netlist against the patched RTL on every compare point except
the 1,060 write-data bits that rest on random cycles in the base run as well.

The equiv check, which compares the routed netlist with the patched RTL
synthesized anew, leaves 489 data registers and 4 SRAM inputs of the
correction logic undecided, the same after a run of it alone with four times
the time-outs (44 minutes). The routed netlist keeps the base synthesis's
correction logic, and the new synthesis builds that logic differently. The
project's equivalence checker gave no answer either after 36 minutes on the
routed ECO netlist against the patched RTL. The item stands in
``signoff/pending`` as the command's limit, and the rtl check stands in.

Not run on the ECO revision: the own checks (flat timing with the ECO group,
scan shift, the reset check and the targets), and the project's own
equivalence target ``make eco-equiv``, which gave no answer (exit 2) after
36 minutes.

3 Top with the ECO's groups
===========================

The top's ECO configuration ran in full on the top of R10 with the ECO
group's views and GDS. Its verdict is ``SIGNOFF FAIL uft_top-eco: 26
passed; failed: frozen, drc, goals; open: levels``. Timing with the ECO
group's views met every mode and corner (setup +12.1 ps at SS, hold
+13.1 ps), and the drop, LVS, bench, coverage and mutants passed. The DRC
marker is the base top's (R10). Levels is open because the ECO group is
open. Frozen and goals failed in the configuration: its frozen start was the
final layout itself, which the command refuses, so no frozen figure was
measured. The ECO's make rules now copy the base top's DEF into the ECO's
own folder, which the configuration names as its layout. That change has
not had a run.
