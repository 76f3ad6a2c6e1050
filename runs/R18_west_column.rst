..
   ----------------------------------------------------------------------------
   R18_west_column.rst : result banks in the west column, aspect 2.96
   ----------------------------------------------------------------------------

==========================================
R18 Result banks in the west column
==========================================

Release 1.0 stands at 699.19 x 266.49 um, aspect 2.62, because its four
result banks sat in the south strip under the groups' pin rows and set the
strip at 72 um. This run lays out ``uft_top`` with the banks upright in a
50 um west column, stacked from the north edge down with their pins facing
west, and a 50 um strip (specification, section 8.2). The groups, their
views and both group levels stay as they were: the group's routed DEF and
its Liberty views came out byte for byte as in R17.

1 Clock of the banks
====================

R14's trial of this column hung each bank's clock buffer on the nearest early
tree net, and the banks took their clock 630 ps ahead of the merge registers
at SS. The tap had been judged at FF only, where the long wire from that net
to the column made up the difference. Two causes were found. A tap on an
upper tree net with a long wire loads the trunk and delays every register
below it, and a path that is mostly wire does not scale from FF to SS as the
registers' path of cells does.

The clock tree stage now judges each bank's tap at SS and FF together,
against the mean arrival of the bank's own registers (the 134 that drive its
inputs and the 64 that take its read data), and only among tree nets within
100 um. Every such net near the column came 60 to 160 ps late, so each bank
got a branch of its own from an earlier net or from the clock port's net:
BUFx12 repeaters every 60 um, then delay cells beside the bank's own buffer,
of RVT and SLVT thresholds mixed to the registers' ratio of SS to FF arrival
(flow/sram_taps.tcl). Every bank is hung twice, so that each fit sees the
load of the others on the tree.

The fit is made on placement estimates, which read the tree's long wires
slower than the extraction of the routed wires does, while the delay cells
read about as routed. A fit again on global routes made it worse: it added
delay, the banks came 80 ps late at SS on the routed top, and it was taken
out. A stage after routing (``flow/hold_trim.tcl``) now measures each branch
with SS and FF each loaded alone on the extracted top and takes off the
delay cells that bring the lead nearest 10 ps at the worse corner. Its
report::

  sram                                      lead_SS  lead_FF after_SS after_FF taken
  u_result.g_bank\[0\].u_bank.u_macro         -11.0    -15.6     16.1     -2.0     1
  u_result.g_bank\[1\].u_bank.u_macro         -27.7    -23.2     17.0      3.4     3
  u_result.g_bank\[2\].u_bank.u_macro          22.0     13.2     22.0     13.2     0
  u_result.g_bank\[3\].u_bank.u_macro          27.0     16.0     27.0     16.0     0

Banks 0 and 1 hang on branches from the root's net (16 and 17 cells before
the trim), banks 2 and 3 on branches from tree nets in the strip (4 and 3
cells). The leads of the banks against the mean arrival of their own
registers, on the routed SPEF with each corner alone (``make
sram-clock-leads``), are listed in the following table, before and after.

=============================  ================  ================
Layout                         Lead at SS (ps)   Lead at FF (ps)
=============================  ================  ================
1.0, banks in the strip (R17)  22 to 34          14 to 18
R14 trial, west column         about 630 (a)     about 10 (a)
R18, west column               12 to 27          -4 to 16
=============================  ================  ================

(a) At global route, against the merge registers only.

The target is 10 ps at both corners. The delay cells come in steps of 11 to
75 ps, and the two corners' steps differ, so the trim leaves each bank
within 17 ps of it.

2 Global route and detailed route
=================================

The top's congestion at global route is drawn in
``doc/images/uft_top_strip_congestion.png`` (whole die, from the clock tree
database). The strip is crowded under the groups' pin rows as in release
1.0, and the lane west of the banks and the column's south end are not. The
global route's last lines::

  [INFO GRT-9038] Overflow: 11 tracks on 11 gcell edges, 11 edges short of tracks.
  [INFO GRT-9011] Tightest area (416.1, 47.9) (418.4, 50.2) um: 118% of what
  detailed routing can fill; 3.6% of the die is above 100%.

Release 1.0's top had 3.2% above 100%. The detailed router, with the groups'
edge obstructions of R13 in place, went from 5,928 violations at its first
pass to 0 at its eighth, and the trim's route of the touched nets ended with
0 as well.

A first placement put the command logic by the column, which the result
table's CPU port pulls west, and with it the sixteen age interval registers
that all four groups read: they missed setup by 66 ps to ``u_group3`` at
global route. They now stand in a region of 60 x 20 um under the middle of
the group row (``BROADCAST_REGISTERS``).

3 Timing
========

The flow's figures at each stage are listed in the following table, setup at
SS and hold at FF, in ps.

==================================  ======  =====
Stage                               Setup   Hold
==================================  ======  =====
Clock tree                          +20.9   +15.0
Global route                        -61.3   -10.9
Global route, after repair          +10.3   +15.0
Detailed route                      +8.5    +9.6
After the post-route trim           +53.6   +12.9
==================================  ======  =====

Sign-off's slack check on the routed top (``signoff run --only
slack,electrical``) first missed setup by 17.8 ps at SS on 102 endpoints,
all key inputs into their port registers. Their paths carried up to 17 hold
buffers, about 130 ps more hold delay at FF than they needed: the route
stage repairs hold on global routes in one session with every corner, where
the port budgets' reference register is not the one that sign-off picks one
corner at a time. The post-route trim (``flow/hold_trim.tcl``) now measures
SS and FF each alone on the extracted top and takes the slowest hold buffers
off every path below 100 ps of setup while both corners keep 20 ps of hold,
then routes the touched nets again. Its first target of 60 ps left sign-off
at -3.0 ps on one scan input, because sign-off took a reference register 64
ps later than the flow's extraction gave::

  reference clk line_type[21]$_DFF_P_/CLK (sign-off, SS)
  u_learn.u_hash.out_key[16]$_DFF_P_/CLK  856.2 ps (flow, SS, late)

The full sign-off run of the top then failed only its clocks check, on the
spread of the port registers' clock arrival::

  fail port_skew/func/SS/clk: 0.059278 ns (at most 0.04545),
  u_result.read_bank[0]$_DFF_P_/CLK at 0.9259, mean 0.8666; 6 of 314 port registers over

The six registers stand on leaves by the column, which the tree brings 53
to 59 ps late at SS. The trim moves each port register more than 40 ps off
its clock's mean to the feed of a nearby leaf, one buffer up. Moving them to
another leaf was tried first and made them later still, by the new wire.
The trim's second round takes the hold buffers that the moves freed. On the
routed top the trim took 419 hold buffers and 4 delay cells off and moved
the six registers, and both of its routes ended with no violation.

4 Review cases
==============

The worst paths of the review's cases on the routed top, each corner alone on
the routed SPEF, are listed in the following table.

=====  ==============================================  ======  ========
Case   Path                                            Corner  Slack
=====  ==============================================  ======  ========
DR-22  bank to result read register                    SS      +112.3 ps
DR-22  ``res_*`` outputs against their budget          SS      +143.2 ps
DR-22  ``res_*`` outputs, hold                         FF      +51.0 ps
DR-23  merge to bank input                             SS      +199.5 ps
DR-23  group return to merge                           SS      +202.5 ps
       key broadcast to ``u_group3``                   SS      +111.0 ps
       hold on the bank inputs                         FF      +61.0 ps
=====  ==============================================  ======  ========

DR-24 is this run itself: the attempt was judged at global route with the
congestion map and then routed through detailed routing with the groups'
edge obstructions. For DR-25, the west pins run from 2.0 to 63.8 um above the
south corner and the lowest bank starts at 68.6 um. The floorplan check holds
this (pins, with a bad input that fails it), and the sign-off placement and
routing checks passed on this top.

5 Result
========

The figures are listed in the following table, release 1.0's top (R17)
against this run's. Setup is at SS and hold at FF, both in ps. This run's
sign-off figures are from ``signoff run --only slack,clocks`` on the final
layout; the closing run R19 rebuilt the same databases and gives the full
verdict.

=============================  =================  =================
Figure                         1.0 (R17)          R18
=============================  =================  =================
Die                            699.19 x 266.49    724.25 x 244.62
Aspect                         2.62               2.96
Die area (um2)                 186,328            177,166
Global route, over 100%        3.2% of the die    3.6% of the die
Router violations              0                  0
Flow setup / hold              not kept (a)       +53.6 / +12.9
Sign-off setup / hold          +66.2 / +13.5      +11.1 / +9.9
Port-register skew at SS       23.6               under 45.5 (b)
Banks' lead at SS / FF         22 to 34 / 14 to   12 to 27 / -6 to
                               18                 16
=============================  =================  =================

(a) R17 kept only the sign-off figures. (b) The clocks check passed; R19
gives the figure.

Left open by this run: the banks' leads spread from -6 to +27 ps about the
10 ps target; the sign-off setup margin of the top fell from 66 to 11 ps,
set by the key and scan input paths whose port-budget reference sign-off
picks 64 ps later than the flow sees; and the tree's leaves by the column
still come late, which the trim mends for the port registers only. The
top's DRC, drop and the rest of sign-off were not run here, only in R19.
