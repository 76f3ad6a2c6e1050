..
   ----------------------------------------------------------------------------
   R05_group_signoff_pass.rst : group sign-off after the testbench extensions
   ----------------------------------------------------------------------------

=====================================
R05 Group sign-off: SIGNOFF PASS
=====================================

The group of R04 was rebuilt by ``make route-group gds-group views-group``
with the clock-tree hook in ``tools/``, which gave the same DEF, GDS and
netlist as R04, and the sign-off command ran in full on it with
``--record`` (``signoff run signoff/uft_group.toml --record``).

Two runs before it on this layout failed for reasons outside the layout:

* A rebuild of the final stage without the clock-tree hook gave a layout
  with -2.7 ps of hold at FF on 31 input paths and 0.505% of IR drop. The
  hook bounds the tree's skew, and with it the layout of R04 came back
  byte for byte.
* The next run passed every check but found the two pending rows written
  for that layout with nothing left under them, which the command counts
  as a failure. The rows were removed.

The verdict is ``SIGNOFF PASS uft_group: 27 passed``. Its figures are
listed in the following table.

===========================  ==================  ====================
Figure                       Value               Limit
===========================  ==================  ====================
Setup slack, func, SS        +50.1 ps            0
Hold slack, FF               +10.8 ps            0
Setup slack, shift, SS       +6,686 ps           0
Clock skew                   49.0 ps
Clock latency                310.5 ps
Port skew                    26.2 ps
Static IR drop               0.472%              0.5%
Power, workload              60.2 mW             (56.7 mW of macros)
Utilization                  48.8%               50%
Router and DRC violations    0, 0                0
Lines and branches covered   99.6%, 98.9%        90%
Mutants, all and control     96.7%, 95.0%        85%, 70%
===========================  ==================  ====================

The two mutants that survive are read as unobservable at the top's
ports: bit 11 of the odd bank's payload on an IPv4 hit (the top uses bits
9:0 as the index) and the reset value of ``mnt_cmd_ready`` (the top starts
no command before every group has ended its init). Both stay listed here.

Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS uft_group: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The figures are recorded in ``runs/signoff.csv``.
