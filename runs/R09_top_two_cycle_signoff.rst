..
   ----------------------------------------------------------------------------
   R09_top_two_cycle_signoff.rst : top with two-cycle dispatch paths, sign-off
   ----------------------------------------------------------------------------

=================================================
R09 Top with two-cycle dispatch paths, sign-off
=================================================

The top was synthesized again and taken to GDS (``make synth-top route-top
gds-top``) behind the group of R08, with the review fixes (DR-13 to DR-18) and
the dispatch words timed as two-cycle paths. The sign-off command then ran in
full on it with ``--record``, at commit ``6803421``.

The two-cycle exception took away the miss of R06, and routing became much
easier. The flow's figures are listed in the following table (ps).

===================  ================  ================
Stage                R06               R09
===================  ================  ================
Routed, SS setup     -100.6            +21.3
Routed, FF hold      +13.4             +7.8
Detailed routing     20.7 min          3.2 min
Router violations    0                 0
===================  ================  ================

The verdict was ``SIGNOFF FAIL uft_top: 26 passed; failed: ir, drc, slack``.
Slack failed only on the pending row of R06, which the command found with
nothing left under it; every mode and corner met (setup +19.4 ps at SS, hold
+13.1 ps at FF, shift setup +425 ps). The row has been removed. The other
checks passed, among them bench, coverage (99.8% of lines, 99.4% of
branches), mutants (96.7% and 90.0%), equivalence, crossings, clocks and LVS.
The remaining misses are the top's power grid. Lines of the report::

  FAIL  drc   rule/M6.W.2: 294 of 'Max. vertical width of M6 : 640nm'
              rule/V6.S.1-2-3: 17507 of 'Min. spacing between V6 : 45nm'
  FAIL  ir    drop/VDD: 5.6124 % (at most 2), 39.3 mV at clkbuf_11_5_0_clk
              drop/VSS: 3.0204 % (at most 2), 21.1 mV at u_result.g_bank[1]...

Both DRC rules fire at the stacks that joined the M5 straps to the M8 mesh.
Each stack's M6 landing was as tall as the 1.6 um M8 strap, and its V6 array
was drawn with the default cut pitch. The drop has the same root. The strip's
cells reach the mesh through M5 straps of 0.12 um that meet an M8 strap only
every 40 um, and the groups' supply pins reach it through M7 straps over the
same 40 um. The worst drop by region, from the command's voltage file, is
listed in the following table (mV, VDD).

================  =========  ===========  ===========  ===========
Region            x < 200    x 200-300    x 300-450    x > 450
================  =========  ===========  ===========  ===========
Strip, y < 72     4 to 12    9 to 28      23 to 39     6 to 16
Groups            21.6       23.0         25.3         26.6
================  =========  ===========  ===========  ===========

The fix that followed is in the grid: M8 in narrow straps of 0.6 um every
5.4 um, so that both the strip's M5 straps and the groups' M7 straps meet the
mesh within 2.7 um, with M6 landings under the 640 nm limit and every stack's
cuts 80 nm apart. It runs as R10.
