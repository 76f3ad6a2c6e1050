..
   ----------------------------------------------------------------------------
   R24_top_tree_routed_repairs.rst : the top's late leaves, hold and ECO setup
   ----------------------------------------------------------------------------

=====================================================
R24 The top's late leaves, routed hold and ECO setup
=====================================================

R23 left three things open: the top's clock skew (109.7 ps against 60), its
hold at FF (+0.7 ps, and -0.2 ps once the trim's moves were mended), and the
ECO group's setup (+1.2 ps against +20.8). This record traces the first to
its cause and gives the trials that led to commits ``b509085``, ``d2cb8dd``
and ``59b2137``. The build machine had been replaced, so every layout was
rebuilt from commit ``62b9a13`` first; the group and its views came out as
in R23 (``make clock-figures`` gave the same group figures to the tenth of
a ps).

1 Baseline on ``62b9a13``
=========================

``62b9a13`` holds the trim's mend of R23 (a port register moves only to a
net behind its own clock gate). Its routed top, read by
``scripts/clock_figures.tcl`` at each corner alone:

========================  ============  ============
Figure                    SS            FF
========================  ============  ============
``clk`` registers, mean   549.8 ps      355.3 ps
``clk`` skew              128.8 ps      82.6 ps
port registers' spread    97.5 ps       67.2 ps
flow's worst hold         +18.0 ps      +0.4 ps
========================  ============  ============

The latest registers, from a probe that reads every ``clk`` register's
arrival, place and leaf net on the routed top at SS:

=====================================  =========  ==============  =========
Leaf net                               Registers  Place (um)      Late
=====================================  =========  ==============  =========
``clknet_13_6__f_clk`` (trim's moves)  2          (24, 154)       +97.4 ps
``clknet_leaf_68_clk``                 10         (144, 45)       +96.9 ps
``clknet_leaf_67_clk``                 12         (146, 36)       +93.7 ps
``clknet_leaf_69_clk``                 11         (142, 40)       +91.5 ps
``clknet_leaf_62_clk``                 11         (120, 42)       +63.9 ps
eight more leaves at x 115 to 195 um   10 to 20   the west strip  +61 to +64 ps
=====================================  =========  ==============  =========

2 Causes
========

All the late leaves hang below ``clkbuf_10_0_0_clk`` in the west strip. The
same probe on the database after the clock tree stage (placement
estimates) read these leaves 42 ps after the mean at SS already, while the
tree builder's own report gave 22 ps of skew. A session stopped right after
the tree was built, before the SRAM taps, read every leaf within -7.2 and
+16.1 ps of the mean at SS and FF. So the builder's tree was balanced, and
what came after it made the strip late:

* The SRAM taps. Two result banks hung directly on ``clknet_10_0_0_clk``
  (no delay cell), with their own clock buffers by the column 100 to 200 um
  away (``SRAM_TAP_REACH_UM`` was 200), and a third bank's branch started on
  ``clknet_7_0_0_clk`` with a first wire of about 60 um. That wire loads
  the net, and every leaf below it comes late.
* The hold trim's port moves. It moved ``u_result.read_bank[0]`` and
  ``[1]``, by the column at (24, 154) um, onto ``clknet_13_6__f_clk`` at
  (143, 39) um, within its reach of 250 um. That net's load grew from four
  to six pins with 235 um of wire; its stage went from 31 to 54 ps and the
  leaf stage below from 31 to 51 ps, so its leaves 67 to 69 came 30 ps
  later than the rest of the branch, and the two moved registers with them.

3 Trials
========

Each trial ran the top's clock tree stage from R24's placed database, and
then the rest of the flow to the routed top.

=====  =====================================================  ========================================
Trial  Change                                                 Leaves after the SRAM taps, SS and FF
=====  =====================================================  ========================================
a      a pass after the taps that hangs late leaves on        -11.2 to +49.0 ps before the pass,
       other tree nets and bypasses single-load buffers       -14.6 to +45.6 ps after it: 21 leaves
       above late leaves, judged on the estimates             moved, most of them onto one net; 4 min
b      each bank branch starts with a repeater beside its     -11.2 to +49.0 ps: the direct taps stay
       source's driver (``SRAM_BRANCH_ISOLATE``)
c      b, and direct taps only within 30 um of their net      -7.6 to +20.0 ps
=====  =====================================================  ========================================

Trial a treats the symptom and was taken back; it is not in the flow. Trial
c removes the cause and was kept (``b509085``). A bank with no tree net
within 30 um now takes a branch, where the flow had stopped before.

With trial c and the port moves held to the feed of a leaf within 40 um
and a spread of 25 ps (``PORT_SKEW_REACH_UM``, ``PORT_SKEW_TARGET``), the
trim moved six port registers by 29 to 35 ps each (``read_bank[0]`` and
``[1]`` from +35.2 to +10.5 ps of the port registers' mean at SS, and
``u_command.write_data[22]``, ``[39]``, ``[44]`` and ``[49]`` from +25.6 to
-4.3 ps), all onto the same clock source as before.

The routed top of trial c against the baseline:

=================================  ==============  ==============
Figure (``make clock-figures``)    Baseline        Trial c
=================================  ==============  ==============
``clk`` skew at SS, FF             128.8, 82.6 ps  53.7, 27.5 ps
port registers' spread, SS, FF     97.5, 67.2 ps   23.4, 10.2 ps
``clk`` registers' mean, SS        549.8 ps        542.6 ps
bank leads at SS                   -3.0 to 24.4    2.3 to 12.2 ps
bank leads at FF                   6.2 to 19.5 ps  1.0 to 23.5 ps
=================================  ==============  ==============

``u_result.g_bank[0]`` takes its clock from a branch off the clock port with
15 delay cells; its lead is 2.3 ps at SS and 23.5 ps at FF, because the
delay cells' ratio of SS to FF delay lies above the tree's, as in R23.

The global route of trial c against the baseline's (``5_route.log``)::

  trial c   Overflow of the first routes: 53443 tracks on 15908 gcell edges
            then 1176, 259, 66, 16, 8, 5 tracks; 3.3% of the die above 100%
  baseline  Overflow of the first routes: 54846 tracks on 15436 gcell edges
            then 1194, 300, 73, 22, 8, 4 tracks; 3.3% of the die above 100%

Both routed with no router violation.

4 Hold on the extracted routes
==============================

On trial c's routed top the worst hold, each corner read with the extracted
routes in one session, was +19.0 ps at SS, +9.8 ps at TT and +3.9 ps at FF.
The new stage ``flow/hold_fix.tcl`` (``d2cb8dd``) repairs hold to 10 ps on
those routes with setup guarded at 50 ps, places only the new cells and
routes only their nets again. It added 280 delay cells (``HB1xp67``), and
the worst hold became +42.7, +28.5 and +17.0 ps; setup at SS stayed at
+77.6 ps.

Sign-off's slack, clocks and electrical checks on trial c's top
(``signoff run signoff/uft_top.toml --only slack,clocks,electrical``, its
own ``--out``): all passed, 71 of 71 items::

  figures: setup_slack_func_SS 0.0735 ns, hold_slack_func_FF 0.0153 ns,
           clock_skew 0.0581 ns, port_skew 0.0259 ns, clock_slew 27.1 ps

5 The ECO group's setup
=======================

On the routed ECO group, extracted and read at every corner in one session,
the select's worst path had -13.6 ps at SS; sign-off had read +1.2 ps in
R23. A second round of repair on the extracted routes, with the same cells
free as the ECO's first round and setup aimed at 30 ps, added 158 buffers
and gave +63.5 ps; the changed nets routed with no violation (``59b2137``).
The ECO then adds 210 cells and moves 6 against the base group (limit 300),
resizes 63 and removes 13, and the project's frozen check passes on it.

6 Not done
==========

* The top's tree is still the tree builder's, with the banks hung on it
  after; it was not planned by hand from the west clock pin.
* The scan chains were not ordered again after the tree.
* The bank leads at FF still reach 23.5 ps at the top (target 0 to 20 ps)
  and up to 30.6 ps at SS in the group.
* The trial's top was not run through the rest of sign-off; the closing
  run of these commits is R25.
