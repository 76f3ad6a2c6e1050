..
   ----------------------------------------------------------------------------
   R08_review_fixes_group.rst : group rebuilt with the review fixes
   ----------------------------------------------------------------------------

==========================================
R08 Group with the review fixes
==========================================

The RTL changes for the design review's cases DR-13 to DR-17 (two-bit age,
learn over copies, TABLE_WRITE_IF, four-stage toggles) went into the group's
maintenance engine, so the group was synthesized again and taken to GDS and
views with ``make synth views-group gds-group``. The sign-off command then ran
in full on it with ``--record`` at commit ``6a4d989``.

Synthesis gave 18,135 cells with 4,889 registers, against 17,381 cells and
4,874 registers before. The conditional write's key compare and the learn's
extra invalidations are most of the difference. The figures before and after
are listed in the following table.

===========================  ==================  ==================  ==========
Figure                       R05                 R08                 Limit
===========================  ==================  ==================  ==========
Setup slack, func, SS        +50.1 ps            +15.0 ps            0
Hold slack, FF               +10.8 ps            +13.1 ps            0
Setup slack, shift, SS       +6,686 ps           +6,651 ps           0
Clock skew                   49.0 ps             56.3 ps
Clock latency, SS            310.5 ps            343.7 ps
Port skew                    26.2 ps             23.5 ps
Static IR drop               0.472%              0.472%              0.5%
Power, workload              60.2 mW             60.3 mW
Utilization                  48.8%               49.2%               50%
Router and DRC violations    0, 0                0, 0                0
Lines and branches covered   99.6%, 98.9%        99.6%, 98.9%        90%
Mutants, all and control     96.7%, 95.0%        96.7%, 95.0%        85%, 70%
===========================  ==================  ==================  ==========

The worst setup path now runs from the ``mnt_cmd_valid`` pin to the clock
gate of the engine's command words (+15.0 ps), and the next ones from the
engine's command registers to ``mnt_learn_ready`` through the end-of-operation
logic, which the conditional write made deeper. The compare-to-select paths
into ``u_hit_select``, where the ECO adds its logic, keep +140.7 ps at SS in
the flow's own timing of the final netlist with the SS parasitics, above the
100 ps that the specification keeps for the ECO.

The verdict is ``SIGNOFF PASS uft_group: 27 passed``. Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS uft_group: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The same two mutants as in R05 survive, and for the same reasons: bit 11 of
the odd bank's payload on an IPv4 hit, which the top does not use, and the
reset value of ``mnt_cmd_ready``. One change to the top's fabric end
(``uft_ahb``, DR-18) landed while this run was in progress; the group's
netlist and layout do not contain that unit, and the bench passes with it.

The scan-shift check first stopped on the new group at a ``CKINVDCx16``
that repair had put on a scan net, which the trace did not count as an
inverter. With that fixed every chain shifts 64 of 64 bits.
