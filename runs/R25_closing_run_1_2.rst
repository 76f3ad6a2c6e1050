..
   ----------------------------------------------------------------------------
   R25_closing_run_1_2.rst : closing run and release bars of release 1.2
   ----------------------------------------------------------------------------

=====================================
R25 Closing run of release 1.2
=====================================

``make signoff`` ran from a clean checkout of commit ``59b2137``, with
``build/`` a link to an empty folder and an empty ``HOME``, beside the locked
files, from 14:28 to 15:47 UTC on 2026-12-21 (1 hour 19 minutes on 15 cores,
two sign-off levels at a time). It rebuilt both revisions from the RTL, ran
the sign-off command with ``--record`` on the four levels, then the top's
floorplan check and its bad inputs, the own checks of both revisions, the
ECO's frozen check and its bad inputs, the ECO's own proof and ``make
handoff``. The layouts came out as in the trials of R24. Commit ``5ceab13``
holds the figures that the run wrote to ``runs/signoff.csv``.

1 Levels
========

=================  ====================================================================
Level              Verdict and figures
=================  ====================================================================
``uft_group``      ``SIGNOFF PASS uft_group: 28 passed``; setup +68.6 ps at SS, hold
                   +8.4 ps at FF, drop 0.416%, 59.98 mW, clock latency 225.5 ps,
                   skew 21.7 ps, port registers 9.1 ps
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 29 passed``; setup +68.6 ps, hold
                   +8.4 ps, 216 cells added or moved, 292 changed, 59.99 mW
``uft_top``        ``SIGNOFF PASS uft_top: 29 passed``; setup +73.5 ps at SS, hold
                   +15.3 ps at FF, drop 1.254%, 270.49 mW, clock latency 567.4 ps,
                   skew 58.1 ps, port registers 25.9 ps, clock slew 27.1 ps
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco: 29 passed``; as ``uft_top``, 270.51 mW
=================  ====================================================================

The top's DRC deck ran on 365 of the die's 1,825 windows, the group's on 68
of 340, as in every run; 222,311 markers of the top and 31,442 of the group
lie in rules that stock blocks break too and are not judged.

The own checks, in the same run::

  floorplan: 7 passed, 0 failed; both bad inputs fail as they should
  FLAT PASS func   SS  setup  wns  63.5 ps   hold  27.4 ps
  FLAT PASS func   FF  setup  wns 238.8 ps   hold   8.0 ps  at u_group1/g_pair[0].u_pair.g_bank[0].raw[6]
  scan: 20 passed (top and groups), reset: 3 passed, targets: 10 passed
  ECO revision: flat timing 4 of 4 (FF hold 8.0 ps), scan 4 and 20 chains, frozen check
  and its 2 bad inputs, own proof EQUIVALENT
  hand-off: both revisions, 20 of 34 files differ as the table expects

2 Release 1.1 and 1.2 side by side
==================================

The counts of ``make cell-classes`` and the clock figures of ``make
clock-figures`` (each corner alone, arrival without derates), on R19's and
R25's routed databases, are listed in the following table. R19's column is
R23's reading of it.

==================================  =====================  =====================  ==============
Figure                              1.1 (R19)              1.2 (R25)              Target
==================================  =====================  =====================  ==============
hold cells, design                  24,040                 6,663                  12,020 at most
hold cell area, design              2,068.9 um2            483.8 um2              1,034.4 um2
hold cells, group and top           4,689 and 5,284        1,082 and 2,335
routed cells, design                136,666                120,713                about 124,000
group registers at SS, FF           336.5, 176.9 ps        229.6, 141.0 ps        250 ps at SS
group skew at SS, FF                57.4, 40.3 ps          20.0, 18.3 ps          35 ps
group port registers, SS, FF        22.5, 14.0 ps          9.3, 9.1 ps            30 ps
group bank leads at SS              -30.4 to 97.5 ps       2.2 to 30.6 ps         0 to 20 ps
group bank leads at FF              -17.6 to 43.0 ps       -0.7 to 21.4 ps        0 to 20 ps
top ``clk`` registers at SS, FF     845.1, 459.1 ps        542.6, 351.5 ps
top ``clk`` skew at SS, FF          99.0, 52.2 ps          53.7, 27.5 ps          60 ps
top port registers, SS, FF          39.8, 23.3 ps          23.4, 10.2 ps          30 ps
top ``hclk`` skew at SS             19.7 ps                7.3 ps                 60 ps
top bank leads at SS                7.7 to 27.0 ps         2.3 to 12.2 ps         0 to 20 ps
top bank leads at FF                -6.4 to 16.0 ps        1.0 to 23.5 ps         0 to 20 ps
sign-off setup, group, top          +21.0, +11.1 ps        +68.6, +73.5 ps        +21.0, +40 ps
sign-off hold, group, top           +13.8, +9.9 ps         +8.4, +15.3 ps         +5 ps
flat timing hold at FF              +10.1 ps               +8.0 ps                +5 ps
power, group and top                60.2, 272.4 mW         59.98, 270.49 mW       1.1's
==================================  =====================  =====================  ==============

The group's figures equal R23's: its layout did not change after R23.

3 Review findings
=================

DR-26, the flow's figures against sign-off's on the routed top: the hold
fix stage, with SS, TT and FF loaded in one session on the extracted routes,
read +77.6 ps of setup at SS and +17.0 ps of hold at FF; sign-off, each
corner alone, read +73.5 ps and +15.3 ps.

DR-27, hold at FF of the group alone against flat timing: the group's worst
endpoint ``g_pair[0].u_pair.g_bank[0].raw[6]/SI`` has +8.4 ps alone in
sign-off and +8.0 ps flat (``u_group1``), 0.4 ps worse. The flat check's
worst hold path is now in a group, not at the top.

4 Release bars
==============

See ``doc/release_1.2.rst``, section 3, for the ``--release`` runs on this
build from a checkout of ``5ceab13``.

5 Open
======

* The banks' clock leads miss their band in the group at SS (up to
  30.6 ps, ``g_pair[2]``'s even bank) and FF (21.4 ps), and at the top at FF
  (23.5 ps, ``u_result.g_bank[0]``). The delay cells' ratio of SS to FF
  delay differs from the tree's, and the group's banks are fitted on
  placement estimates (R23, R24).
* The scan chains were not ordered again after the tree.
* The top's tree is the tree builder's, not a trunk planned from the west
  clock pin; it meets the skew and port targets (R24).
