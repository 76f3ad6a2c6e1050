..
   ----------------------------------------------------------------------------
   R20_hold_baseline.rst : hold cells and clock trees of release 1.1
   ----------------------------------------------------------------------------

==============================================
R20 Hold cells and clock trees of release 1.1
==============================================

This record counts release 1.1 on the databases of its closing run R19
(commit ``269298a``), before any setting of release 1.2 is changed, and
reads the paths that its hold cells stand on. It finds the causes that the
changes of R21 are aimed at. Nothing was rebuilt: every figure comes from
R19's routed databases and their extracted SPEF files, read by the project's
own scripts with each corner loaded alone.

1 Counts
========

``make cell-classes`` on R19's databases gives the routed cells of each
class. The design counts four copies of the group.

===================  =========  =========  ============
Class                uft_group  uft_top    design
===================  =========  =========  ============
hold cells           4,689      5,284      24,040
hold cell area       395.7 um2  486.0 um2  2,068.9 um2
clock tree cells     436        434        2,178
port buffers         365        82         1,542
routed cells         27,446     26,882     136,666
===================  =========  =========  ============

The clock figures are read by ``scripts/clock_figures.tcl`` (``make
clock-figures``): the registers' clock arrival without derates, its spread
(the clock skew of the integration notes), and the largest distance of a
port register from the mean. They are listed in the following table with
sign-off's figures of R19 beside them.

==============================  ===============  ===============  ==============
Figure                          uft_group        uft_top ``clk``  sign-off (R19)
==============================  ===============  ===============  ==============
mean arrival at SS, FF          336.5, 176.9 ps  845.1, 459.1 ps  334.3, 866.6 ps
arrival range at SS             313.5-370.9 ps   797.1-896.0 ps
clock skew at SS, FF            57.4, 40.3 ps    99.0, 52.2 ps    57.2, 105.4 ps
port registers' spread, SS, FF  22.5, 14.0 ps    39.8, 23.3 ps    21.2, 42.7 ps
bank leads at SS                -30.4 to 97.5    7.7 to 27.0 ps
bank leads at FF                -17.6 to 43.0    -6.4 to 16.0 ps
==============================  ===============  ===============  ==============

A bank's lead is the mean arrival of the registers that drive its inputs and
take its read data, less the arrival at its clock pin. The group's figures
agree with sign-off's within 2.2 ps. The top's mean arrival reads 21.5 ps
earlier in the flow's extraction than in sign-off's. R18 found the top's
port reference register up to 64 ps apart between the two.

2 Hold cells by class
=====================

``scripts/hold_paths.tcl`` reads the worst hold path to every endpoint that
a hold cell feeds, at SS, TT and FF each alone; ``scripts/hold_classes.py``
sums them by class. A cell that feeds two endpoints is counted with each, so
the sums run a little over the counts above. Skew is the nominal capture
arrival less the launch arrival below their common pin, and the derate share
is what the 5% derates add to both sides there. Spare is the slack less the
delay of the endpoint's hold cells, so a positive spare at every corner means
that sign-off would pass the endpoint without them; "free" counts those that
keep 5 ps. All figures in ps, at FF unless a column names a corner.

``uft_group``::

  class                ends  cells  delay  slack   skew derate   crpr  spare SS  spare TT  spare FF   free
  bank inputs           101    159   45.7   81.4   22.4   14.0   -4.1     139.5      75.7      35.7     98
  bank outputs          384    512   19.1  135.2   53.6   12.4   -5.2      42.2      90.0     116.2    384
  input ports           571   2181   56.3   34.8    4.8   11.6    0.0      -8.8     -31.9     -21.5     42
  output ports           86     93   24.1   51.5    8.1    9.1   -9.7      39.2      44.8      27.5     86
  register inputs       347    503   21.0   41.8   11.1   12.8   -5.9      62.7      35.7      20.8    323
  scan links            773   1304   28.9   34.1    8.0   11.6   -7.3      31.7      14.6       5.2    454
  all                  2262   4752                                                                    1387

``uft_top`` (SS and FF)::

  class                ends  cells  delay  slack   skew derate   crpr  spare SS  spare FF   free
  input ports           258   2510  114.9   36.0   22.1   24.0    0.0    -118.0     -78.9      2
  output ports           70    138   29.5   61.8    3.0   14.1  -35.4      70.8      32.3     70
  partition outputs     159    600   63.1   97.7  185.0   17.1  -24.3      80.8      34.6    153
  register inputs       804    931   15.5   50.5    2.2    9.7  -43.0      87.2      34.9    785
  scan links            589   1176   31.6   35.3    5.3   14.4  -30.7      30.0       3.7    356
  all                  1880   5355                                                          1366

A path of median hold delay from each class, at FF, is listed in the
following table. Launch and capture are the clock arrivals at the two
registers with derates, as the hold check takes them; the common pin is the
last clock pin that both paths pass.

=====================  ====================================================  ======  =======  ================  =====  ======
Class                  Endpoint (startpoint)                                 Launch  Capture  Common pin        Cells  Slack
=====================  ====================================================  ======  =======  ================  =====  ======
group input ports      ``u_maint.learn_key[3]/D`` (``mnt_learn_key[3]``)      160.4   183.9    none (reference)  4      28.2
group scan links       ``u_issue.compare_key[27]/SI``                        162.5   182.4    root, 34.8 ps     1      34.1
group register inputs  ``u_issue.compare_key[112]/D``                        161.3   183.5    root, 34.8 ps     1      41.7
group bank outputs     ``g_pair[2].u_pair.g_bank[0].raw[117]/D``             132.5   198.3    root, 34.8 ps     1      134.1
top input ports        ``key_data_q[32]/D`` (``key_data[32]``)               412.7   491.2    none (reference)  12     37.8
top scan links         ``u_learn.g_entry[0].entry[31]/SI``                   418.8   466.9    320.9 ps          2      36.3
top register inputs    ``u_learn.g_entry[2].entry[40]/D``                    415.4   474.1    414.1 ps          1      39.5
top partition outputs  ``u_command.events[11]/D`` (``u_group1``)             269.6   492.4    248.2 ps          3      96.5
=====================  ====================================================  ======  =======  ================  =====  ======

3 Causes
========

Where the cells came from
-------------------------

Both levels repair hold twice with 15 ps of margin on top of the 8 ps
uncertainty, with SS, TT and FF loaded in one session: after the clock tree
on placement estimates, and again on global routes (``5_route.log``,
``4_cts.log``). In the group the first repair added 2,767 cells at 1,164
endpoints. The setup repair on global routes then resized 6,313 cells (3,858
threshold swaps, 839 down) and took out 139 buffers, after which 633
endpoints missed hold by up to 99 ps and took 1,584 more cells; 246 came as
padding of narrowly met endpoints. At the top the same sequence gave 2,765,
2,308 and 567 cells, and the trim took 423 off. The estimates read hold 10
to 30 ps worse than the extracted layout, so on R19's databases 1,387 of the
group's 2,262 endpoints and 1,366 of the top's 1,880 keep 5 ps at every
corner without their hold cells: all bank outputs, most register inputs and
more than half of the scan links. These cells are surplus, not needed by
sign-off at any corner alone.

The input ports are the class that needs its cells. An input is timed from
the reference register at the mean arrival with a -min delay of 0, so its
path shares no clock with the capture register, and the derates count on the
whole insertion of both (11.6 ps at FF in the group, 24.0 ps at the top).
The capture registers stand a little later than the reference, and TT
binds in the group (spare -31.9 ps). At the top the insertion is 459 ps at
FF, which makes the derate share alone 24 ps and leaves 258 endpoints with
10 cells each.

Group tree
----------

The tree is built of RVT buffers (``CTS_BUFFERS``), 6 to 8 stages deep, and
reaches the registers after 334 ps at SS. With the same settings and SLVT
buffers the tree builder gives 213 to 228 ps (R21). Larger clusters (32
sinks in 50 um) took one stage off and did not change the insertion, which
is set by the cells' speed and the wire to the far corner, not by the
depth.

The tree builder reported 10.4 ps of skew at the clock tree stage, and the
routed tree spreads over 57 ps. The builder is timing-driven and spends skew
on setup up to its bound of 25 ps (``tools/layout_hooks/cts.tcl``), and
routing adds to that. The free registers spread from 313 to 371 ps at SS, and the four
bank gates of ``g_pair[3]`` came last (365 to 369 ps).

The banks' taps are fitted at FF only, against the mean of all registers, so
at SS the banks of ``g_pair[2]`` and ``g_pair[3]`` take their clock 52 to
98 ps ahead of their own registers (lead target 10 ps).

Top tree
--------

The top balances its registers to the groups' clock pins plus the groups'
insertion (377.5 ps in 1.1's SS view), and its own tree is RVT as in the
group, 9 to 19 stages deep at the clock tree stage. Its registers arrive at
845 ps at SS, of which 334 ps are the groups' own tree. The port reference
moves with the extraction, as found in R18, which the post-route trim covered
by taking hold cells off again.

4 Fixes to try
==============

===================  =======================================================  =====
Cause                Fix                                                      Run
===================  =======================================================  =====
RVT tree, 334 ps     SLVT tree cells, same clusters                           R21
skew on purpose      tree built without data-path timing (``CTS_NO_TIMING``)  R21
hold on estimates    hold repaired once, on global routes, not after the tree  R21
one cell per step    delay cells allowed to hold repair (``HOLD_CELLS``)       R21
bank leads at SS     banks fitted at SS and FF against their own registers    R21
input reference      guard from sign-off's figures per corner                 R21
top netlist          synthesis against fixed group budgets                    R21
===================  =======================================================  =====

What was not done: the group's port reference was not derived at each
corner in the repair session, and the top's late leaves by the column were
not traced to one tree net here.
