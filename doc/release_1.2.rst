..
   ----------------------------------------------------------------------------
   release_1.2.rst : release notes of Twiner-UFT 1.2
   ----------------------------------------------------------------------------

============================
Twiner-UFT 1.2 release notes
============================

Release 1.2 is commit ``5ceab13``, tagged ``v1.2``. It rebuilds the clock trees and the hold
repair of both levels at the same targets, outline, pins, RTL and
testbench as release 1.1, and recovers the area and the setup margin that
hold repair had taken. Both revisions ship as in 1.1, the base and the
static-first ECO.

One ``make signoff`` of commit ``59b2137`` from a clean checkout gave
``SIGNOFF PASS`` at every level of both revisions, and every own check passed
in the same run (run R25). ``5ceab13`` adds only the figures that this run
wrote to ``runs/signoff.csv``. Nothing is pending in ``signoff/pending``.

1 What changed from 1.1
=======================

The changes are listed in the following table, each with the run that
decided it.

================================  ==================================================  =========
Item                              Change                                              Run
================================  ==================================================  =========
Clock tree cells, both levels     SLVT buffers, built without data-path timing,       R21
                                  bounded to 25 ps
Hold repair, both levels          once, on global routes, with delay cells            R21
                                  (``HB*xp67``), setup at SS guarding each cell
Group hold trim                   every hold cell off whose endpoint keeps 10 ps      R21, R22
                                  at SS, TT and FF, each corner measured alone
Group bank clock buffers          ``BUFx3`` SLVT, fitted at SS and FF against the     R22
                                  bank's own registers
Top synthesis                     against fixed budgets of the group's interface      R21
                                  (``constraints/uft_group_budget.tsv``)
Top SRAM taps                     direct taps within 30 um of their tree net,         R24
                                  branches start with a repeater at their source
Top hold trim                     port registers move only behind their own clock     R23, R24
                                  gate, onto the feed of a leaf within 40 um
Top hold fix                      a stage after the trim repairs hold to 10 ps on     R24
                                  the extracted routes
ECO                               one more repair round on the extracted routes       R24
Reports                           ``make clock-figures``, ``make hold-paths``,        R20
                                  ``make cell-classes`` for both levels
================================  ==================================================  =========

The pipeline, the latency of 14 cycles, the interface, the register map,
the outline, the pin order and the groups' placement are those of 1.1, so
the interface specification and the model are unchanged. The group's timing
views change with its tree: the integration notes, section 5.3, give the
figures that a top sees at the group's pins in 1.1 and 1.2.

2 Closing run
=============

The figures of these notes are those of run R25
(``runs/R25_closing_run_1_2.rst``). The verdicts and the main figures are
listed in the following table. Setup is at SS in the functional mode, hold
at FF, and the drop is that of the worse rail.

=================  ======================  ===========  ===========  ==========  =========
Level              Verdict                 Setup        Hold         IR drop     Power
=================  ======================  ===========  ===========  ==========  =========
``uft_group``      PASS, 28 checks         +68.6 ps     +8.4 ps      0.416%      59.98 mW
``uft_group-eco``  PASS, 29 checks         +68.6 ps     +8.4 ps      0.416%      59.99 mW
``uft_top``        PASS, 29 checks         +73.5 ps     +15.3 ps     1.254%      270.49 mW
``uft_top-eco``    PASS, 29 checks         +73.5 ps     +15.3 ps     1.255%      270.51 mW
=================  ======================  ===========  ===========  ==========  =========

Release 1.1 had +21.0 ps and +13.8 ps in the group, +20.8 ps of setup in
the ECO group, and +11.1 ps and +9.9 ps at the top, with 60.2 mW and
272.4 mW. The own checks passed in both revisions: the floorplan check and
its bad inputs, flat timing (setup +63.5 ps at SS, hold +8.0 ps at FF),
scan 24 of 24 chains, reset 3 of 3, targets 10 of 10, the ECO's frozen
check and its bad inputs, and the ECO's own proof.

The targets of release 1.2 against release 1.1, from ``make cell-classes``,
``make clock-figures`` and sign-off on the routed layouts, are listed in the
following table.

==================================  =====================  =====================  ==============
Figure                              1.1 (R19)              1.2 (R25)              Target
==================================  =====================  =====================  ==============
hold cells, design                  24,040                 6,663                  12,020 at most
hold cell area, design              2,068.9 um2            483.8 um2              1,034.4 um2
routed cells, design                136,666                120,713                about 124,000
group clock insertion at SS         336.5 ps               229.6 ps               250 ps
group skew at SS, FF                57.4, 40.3 ps          20.0, 18.3 ps          35 ps
top ``clk`` skew at SS, FF          99.0, 52.2 ps          53.7, 27.5 ps          60 ps
group port registers, SS, FF        22.5, 14.0 ps          9.3, 9.1 ps            30 ps
top port registers, SS, FF          39.8, 23.3 ps          23.4, 10.2 ps          30 ps
group bank leads, SS and FF         -30.4 to 97.5 ps       -0.7 to 30.6 ps        0 to 20 ps
top bank leads, SS and FF           -6.4 to 27.0 ps        1.0 to 23.5 ps         0 to 20 ps
sign-off setup, group, top          +21.0, +11.1 ps        +68.6, +73.5 ps        +21.0, +40 ps
sign-off hold, group, top, flat     +13.8, +9.9, +10.1 ps  +8.4, +15.3, +8.0 ps   +5 ps
power, group and top                60.2, 272.4 mW         59.98, 270.49 mW       1.1's
==================================  =====================  =====================  ==============

Every target is met but the banks' clock leads (section 4).

3 Release bars
==============

``signoff run signoff/<level>.toml --release`` ran on R25's build for each
level, from a clean checkout of ``5ceab13``, which carries the figures that
R25 recorded, each with its own ``--out`` (``build/signoff/release_<level>``),
the two groups and the top together, then the ECO top. The release bars
allow nothing open. The results are listed in the following table.

=================  =====================================================
Level              Release bars
=================  =====================================================
``uft_group``      ``SIGNOFF PASS uft_group: 29 passed``
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 30 passed``
``uft_top``        ``SIGNOFF PASS uft_top: 30 passed``
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco: 30 passed``
=================  =====================================================

Each passed the record check against ``runs/signoff.csv`` of ``5ceab13``
(16 to 18 figures each), which release 1.1's top had failed. ``make
handoff`` of both revisions ran within R25.

4 Open items and weaknesses
===========================

Nothing is pending in ``signoff/pending``. The weaknesses that the checks
leave are these, each in its run record:

* The banks' clock leads miss their band of 0 to 20 ps in three of the 12
  banks: in the group ``g_pair[2]``'s even bank by 10.6 ps at SS and 1.4 ps
  at FF (a direct tap on an upper tree net, fitted on estimates; the trim
  can only make a lead larger) and ``g_pair[3]``'s odd bank by 0.7 ps at
  FF, and at the top ``u_result.g_bank[0]`` by 3.5 ps at FF (a branch of
  15 delay cells whose ratio of SS to FF delay lies above the tree's). The
  fits at SS and FF against each bank's own registers (R21), the trim's
  removal of surplus delay cells after routing (R18, R21) and the top's
  taps within reach (R24), tried on the group too, did not bring every bank
  into the band (R25, section 5).
* The scan chains are stitched before the clock tree and were not ordered
  again after it, as the plan asked; the group's 295 scan links and the
  top's scan links still carry hold cells (R23).
* The top's tree is the tree builder's with the banks hung on it, not a
  trunk planned from the west clock pin; it meets the skew and port
  targets (R24).
* The ECO now adds or moves 216 cells (limit 300), against 95 in 1.1,
  because its second repair round on the extracted routes buffers the
  select's nets (R24).
* The top's DRC deck ran on 365 of the die's 1,825 windows and the group's
  on 68 of 340; markers of rules that stock blocks break too are not judged.
* The routed design holds 120,713 cells against the estimate of about
  105,000, 1.15 times.
* The machine notes advise one sign-off run at a time; R25 ran two levels
  at a time and the release bars three, and no run ran out of memory.

Release 1.1 stays buildable from its commit ``269298a`` (tag ``v1.1``).
