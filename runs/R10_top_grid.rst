..
   ----------------------------------------------------------------------------
   R10_top_grid.rst : top with the dense M8 mesh, sign-off
   ----------------------------------------------------------------------------

=====================================
R10 Top with the dense M8 mesh
=====================================

The grid of R09 was changed as that record planned: M8 in straps of 0.6 um
every 5.4 um in place of 1.6 um every 40 um, and 80 nm between the cuts of
every stack from M5 to M8 and from M7 to M8. The top was rebuilt from its
grid stage with ``make route-top gds-top`` (11.4 minutes, detailed routing
7.8 minutes, no overflow, no router violation), and the sign-off command ran
in full with ``--record`` at commit ``9b2971f``. A run of ``ir`` alone on the
same layout came first, to judge the grid before the whole run.

The figures before and after are listed in the following table.

===========================  ===================  ===================  ==========
Figure                       R09                  R10                  Limit
===========================  ===================  ===================  ==========
Setup slack, func, SS        +19.4 ps             +12.1 ps             0
Hold slack, FF               +13.1 ps             +13.1 ps             0
Setup slack, shift, SS       +425 ps              +411 ps              0
Static IR drop, VDD          5.61%                1.33%                2.0%
Static IR drop, VSS          3.02%                1.36%                2.0%
DRC markers judged           17,801               1                    0
Clock skew, port skew        55.8 ps, n/a         53.1 ps, 19.6 ps
Power, workload              271.7 mW             271.6 mW
===========================  ===================  ===================  ==========

The verdict is ``SIGNOFF FAIL uft_top: 28 passed; failed: drc``. The M6
width and V6 spacing markers are gone, and the drop of both rails is under
the top's share of 2.0%; with the group's 0.47% the sum stays under 2.5%.
One marker is left. Lines of the report::

  FAIL  drc   rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two
              M3 : 20nm' at (432.95, 72.07) in uft_top
              note: the deck ran on 378 of the die's 1890 windows
  PASS  ir    drop/VDD 1.3303 %, 9.31 mV at u_group3
              drop/VSS 1.3553 %, 9.49 mV at u_result.g_bank[1].u_bank.u_macro

The marker lies 20 nm below the south edge of ``u_group2``, where a top M3
wire meets the group's pin row. The router saw the group through its LEF,
and the merged GDS holds the group's own M3 there. It stands in
``signoff/pending``. Not done: a reroute of that net and a DRC run over
every window; the deck judged a fifth of the die, as in every run.

The own checks ran on the final netlists and parasitics of R08 and R10 and
all pass: flat timing in both modes at SS and FF (func setup +31.6 ps at SS,
hold +13.7 ps at FF), scan shift through all 24 chains, the four-state reset
check, and the targets (49.2% group utilization, channels 10.15 um, SLVT
15.1% of 133,091 cells, 1.27 times the estimate).

Three mutants of the top's draws survived in this run, above both bars
(96.7% and 90.0%). The first two stay listed here without a new test, and
the third got one:

* 31, ``state == STATE_WRITE`` stuck at 1 in the engine's ``write_next``.
  ``write_pending`` is non-zero only in that state, so the read of the state
  adds nothing; the mutant is taken as equivalent, which the command's proof
  did not decide.
* 91, the dispatch's command words loaded in every cycle. The command unit
  changes those words only when it takes a new command, which it does only
  after every group has finished the last one, so a group never samples a
  word that differs; the dispatch unit bench, which is not part of these
  draws, holds the words to that rule.
* 97, ``reply_load`` inverted in the engine of ``u_group3``. The write bus
  is then loaded in almost every cycle instead of at the decision, so a
  write whose slot a lookup delays takes the wrong words. The flood run kept
  only group 0 busy, so no group 3 write was ever delayed. The run now starves
  the engine of every group in turn with lookups to that group at 81%, over
  sweep steps and learns that write all four pairs, and reads every word
  back. A run of bench and mutants alone on the same RTL then caught it, and
  only 31 and 91 survived; a copy of the engine with the fault in every group
  fails the new phase in all four groups, and passes it with the lookups
  turned off.
