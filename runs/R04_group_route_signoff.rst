..
   ----------------------------------------------------------------------------
   R04_group_route_signoff.rst : routed group and its first full sign-off
   ----------------------------------------------------------------------------

=========================================
R04 Routed group and its first sign-off
=========================================

The group of R03 was taken through the clock tree, global and detailed
routing, fill and the GDS merge, and the sign-off command then ran every
check on it (``signoff run signoff/uft_group.toml``). The SRAM clock pins
were hung on the register tree after it was built, about 50 ps ahead of the
register leaves, and setup and hold were repaired at the SS and FF corners.

The flow's own figures at each stage are listed in the following table (SS
setup and FF hold, ps).

===================  =========  ==========  =========  ===========
Stage                Setup WNS  Setup TNS   Hold WNS   Utilization
===================  =========  ==========  =========  ===========
Clock tree           +4.0       0           +14.9      48%
Global route         -46.7      -302.7      -14.4      49%
After repair         +9.6       0           +13.7      48%
Routed, final        +38.9      0           +13.2      49%
===================  =========  ==========  =========  ===========

Global routing saw the long wires of the write bus and the compare key for
the first time, which cost about 50 ps on the paths into the north banks;
the repair at global route took them back. The router left no violation.
Of the 1,104 SRAM input pins, 97 carry hold cells (82 ``BUFx2``, 15
``BUFx4``).

The sign-off command's figures are listed in the following table.

===========================  ==================  ====================
Figure                       Value               Limit
===========================  ==================  ====================
Setup slack, func, SS        +50.1 ps            0
Hold slack, func, FF         +10.8 ps            0
Setup slack, shift, SS       +6,686 ps           0
Clock skew                   49.0 ps
Clock latency                310.5 ps
Static IR drop               0.472%              0.5%
Power, workload              60.2 mW             (56.7 mW of macros)
Utilization                  48.8%               50%
Router violations            0                   0
Lines and branches covered   99.6%, 98.9%        90%
Mutants, all and control     83.3%, 85.0%        85%, 70%
===========================  ==================  ====================

Every check passed but three:

* ``mutants``: 25 of 30 of the all-modules draw caught, one short of the bar.
  The testbench has since gained the tests for the survivors.
* ``structure``: the group's ``test_mode`` pin is read by nothing. The
  partition keeps it for its scan interface, and it is now listed under
  ``[[allow]]`` with that reason.
* ``record``: ``runs/signoff.csv`` had no row yet.

Lines of the report::

  FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  structure unread_input: test_mode
  PASS  ir        ir_drop_pct 0.472
  PASS  slack     36 of 36 items passed

Not run here: the top, which needs this group's routed views.
