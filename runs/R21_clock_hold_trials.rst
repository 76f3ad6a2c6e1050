..
   ----------------------------------------------------------------------------
   R21_clock_hold_trials.rst : clock tree and hold trials for release 1.2
   ----------------------------------------------------------------------------

========================================
R21 Clock tree and hold trials for 1.2
========================================

This record holds the trials that led to release 1.2's settings, each
aimed at a cause found in R20. Each group trial ran the clock tree, route
and final stages from R19's placed group (``3_place.odb``, which the new
settings rebuild byte for byte), with 4 threads, and was measured by
``make cell-classes``, the final stage's timing summary (SS, TT and FF in
one session) and ``scripts/clock_figures.tcl`` with each corner alone. The
top trials ran the whole flow against the group views of the settings that
were taken. All figures are the flow's own unless a line names sign-off.

1 Group
=======

The trials are listed in the following table. Hold cells and their area
are counted on the routed group; the leads are the banks' at SS.

=====  ===========================================  ======  ========  ======  ======  ======  =====  =============
Trial  Change (on the trial named)                  Hold    Area um2  Cells   Setup   Hold    Skew   Leads at SS
                                                                              SS      FF      SS
=====  ===========================================  ======  ========  ======  ======  ======  =====  =============
R19    release 1.1                                  4,689   395.73    27,446  +37.6   +13.8   57.4   -30.4..97.5
g1     hold once, on global routes, margin 10       4,918   405.41    27,716  +26.8   +11.0
g2     g1, clusters of 32 in 50 um                  4,626   381.53    27,414  +22.6   +10.0
g3     g1, SLVT tree                                2,250   203.51    24,986  +69.7   +10.1   38.8   -26.3..55.4
g4     g1, delay cells for hold                     3,579   245.34    26,754  +23.3   +10.8
g5     g3, delay cells for hold                     1,719   119.88    24,784  +68.4   +10.4   39.0   -26.2..48.6
g6     g5, banks fitted at SS and FF                1,307   92.73     24,534  +66.6   +10.0   32.4   -47.2..10.7
g7     g6, SLVT bank buffers                        1,298   92.32     24,216  +58.3   +8.5    44.2   -14.5..17.5
g8     g7, taps within 160 um                       1,520   107.63    24,407  +70.1   +9.2    39.0   4.9..26.4
g9     g7, tree evened out after building           1,502   98.82     24,244  +61.1   +7.8    42.5   -20.2..17.7
g10    g8, tree without data-path timing            1,769   121.32    24,565  +62.8   +10.1   25.8   0.2..27.3
g11    g10, margin 0, repair on extracted wires     1,892   126.29    24,696  +73.7   +10.0   26.6   0.4..27.1
g12    g10, margin -10, repair on extracted wires   2,109   135.43    24,935  +72.1   +13.4   25.2   0.0..26.6
g13    g8, skew bound 12 ps                         1,041   76.95     23,929  +61.2   +9.0    40.5   0.3..21.9
=====  ===========================================  ======  ========  ======  ======  ======  =====  =============

The SLVT tree (g3) took the insertion at SS from 336 to 236 ps, gained
43 ps of setup at SS and halved the hold cells, since the derates count on
a shorter tree. Delay cells (g4, g5) cut the count by about a quarter. Fitting
the banks at SS and FF against their own registers (g6) brought the far
pairs' banks from 98 ps early to within 27 ps; with SLVT bank buffers and a
reach of 160 um all eight came within 0 to 27 ps at SS (g8).

The tree builder is timing-driven by default and spends skew on purpose
within its bound. Routed, that tree spread 39 to 44 ps at SS, whatever the
bound (g8, g13), and the builder's own repair of an existing tree changed
nothing (g9). Built without data-path timing (g10) it spread 25.8 ps, for
250 more hold cells than g8. The settings take g10.

Repair on the extracted routed layout with the router's own command did not pay
(g11, g12): with margin 0 on global routes the routed hold already read
+10 ps, and with margin -10 the extracted repair added 1,602 cells in one
round. It was dropped.

The hold that g10 leaves was read by ``make hold-paths``: 379 of 486 scan
link endpoints kept 5 ps at every corner alone without their cells, so the
repair on global routes reads them 10 to 30 ps worse than extraction. The
hold trim of the top was then extended to every endpoint behind a hold
cell, with SS, TT and FF each measured alone, and run on the group with a
10 ps margin (``TRIM_HOLD_ALL``). It took 694 cells off::

  hold trim: 691 buffers to take off
  hold trim: 1056 endpoints measured at TT
  hold trim: 3 buffers to take off

Sign-off's slack check was run on three of these layouts. The worst hold
paths are all input ports (``req_key`` to ``u_issue.edge_key``), timed
from the reference register that sign-off picks at each corner alone.

============================  ==========  ==========  ===========================
Layout                        Setup SS    Hold FF     Flow's hold at FF
============================  ==========  ==========  ===========================
g6, hold margin 10            +75.8 ps    +5.8 ps     +10.0 ps
g10 settings, margin 12       +72.6 ps    +11.5 ps    +10.8 ps
the same, after the trim      +72.9 ps    +7.7 ps     +8.3 ps (10 ps kept alone)
============================  ==========  ==========  ===========================

After the trim the group has 1,001 hold cells (74.98 um2) and 23,804 cells.
``make hold-paths`` then gives::

  class                ends  cells  delay  slack   skew derate   crpr  spare SS  spare TT  spare FF   free
  input ports           509    731   40.8   21.9    2.4   10.0    0.0     -11.3     -17.6     -19.0     14
  output ports            1      1   26.3   36.7   13.0    9.7   -4.0      41.7      21.3      10.4      1
  scan links            270    270   17.7   23.1    6.3    8.2   -6.3      32.5      15.9       5.4    166

and ``make clock-figures``::

  clk          4889     222.6     210.1     234.3      24.2      12.5     (SS)
  clk          4889     136.1     126.5     143.1      16.6       9.7     (FF)

2 Top
=====

The top was synthesized against the group's fixed budgets
(``constraints/uft_group_budget.tsv``): 12,342 cells, against 12,339 in
release 1.1. Two trials laid it out against the new group views with the
group's changes (SLVT tree, one hold repair with delay cells, SLVT bank
buffers, taps within 200 um), one with the timing-driven tree (t1) and one
without (t2).

==============================  ==================  ==================  ==================
Figure                          R19                 t1                  t2
==============================  ==================  ==================  ==================
``clk`` registers at SS         845.1 ps            552.8 ps            573.4 ps
``clk`` skew at SS, FF          99.0, 52.2 ps       84.9, 52.8 ps       37.2, 21.5 ps
port registers' spread SS, FF   39.8, 23.3 ps                           19.8, 6.9 ps
bank leads at SS                7.7 to 27.0 ps      2.9 to 16.2 ps      -8.1 to 16.2 ps
bank leads at FF                -6.4 to 16.0 ps     11.8 to 25.8 ps     2.0 to 22.9 ps
hold cells                      5,284                                   2,237
top cells                       26,882                                  23,204
flow's setup SS, hold FF        +11.1, +9.9 (a)     +56.0, -3.5         +91.1, +8.5
==============================  ==================  ==================  ==================

(a) Sign-off's figures of R19. t1 was not counted further. With t2 the
design holds 6,241 hold cells (451.97 um2) and 118,420 routed cells, and
sign-off's slack check gives +90.6 ps setup at SS and +7.6 ps hold at FF.
Its trim took 158 hold cells off paths under 100 ps of setup, and moved no
port register.

The global route of t2 against R19's::

  t2   Overflow of the first routes: 60052 tracks on 15860 gcell edges
       Overflow: 253 tracks on 243 gcell edges    (third pass)
       Tightest area (462.8, 47.9) (465.1, 50.2) um: 118% ...; 3.3% of the die is above 100%.
  R19  Overflow of the first routes: 70705 tracks on 21220 gcell edges
       Overflow: 221 tracks on 215 gcell edges    (third pass)
       Tightest area (416.1, 47.9) (418.4, 50.2) um: 118% ...; 3.6% of the die is above 100%.

The settings take t2. Its registers' arrival at SS, in bands of 100 um from
the west edge, is listed in the following table beside R19's (a probe that
reads every ``clk`` register's arrival and place on the routed top).

========  =================================  =================================
Band      R19: registers, mean, range (ps)   t2: registers, mean, range (ps)
========  =================================  =================================
0-100     6, 850.0, 837.5-857.5              6, 576.2, 562.3-586.6
100-200   429, 863.6, 846.9-896.0            402, 580.7, 570.7-593.3
200-300   946, 853.8, 835.1-869.1            892, 576.8, 556.2-585.1
300-400   992, 854.9, 803.6-869.5            852, 575.1, 567.2-590.9
400-500   157, 823.2, 797.1-868.6            378, 569.9, 563.6-586.4
500-600   664, 816.7, 806.0-831.7            684, 565.5, 556.1-574.1
600-700   132, 817.6, 806.0-831.5            112, 567.6, 556.4-574.8
========  =================================  =================================

In R19 the registers west of 400 um, by the column, came about 40 ps after
those east of it. With the tree built without data-path timing the bands'
means lie within 15 ps, and t1, the same SLVT tree built for timing, spread
85 ps, so the column's late leaves were skew that the timing-driven tree
spent on purpose, not the clock's entry or the banks' taps.

3 Not done
==========

* The group's tree was not planned by hand (a trunk to the gates' inputs
  and the free clusters). The builder without data-path timing met the skew
  and insertion targets, and the gated branches are read per gate in
  ``make clock-figures``.
* The scan chains were not ordered again after the tree. 270 scan-link hold
  cells are left in the group.
* The port reference was not derived per corner in the repair session. The
  group's trim measures each corner alone instead, and the hold margin of
  the repair allows for the difference (4.2 ps at FF and 6.6 ps at TT in g6).
* The overflowing edges of R15's failed pass were not named: R15's
  databases are gone, and its netlist cannot be rebuilt without the
  changes that R15 took back.
* The top's tree was built by the tree builder, not planned from the west
  clock pin; the west bands still come up to 15 ps after the east ones.
