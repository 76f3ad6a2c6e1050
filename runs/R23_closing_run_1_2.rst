..
   ----------------------------------------------------------------------------
   R23_closing_run_1_2.rst : closing run of release 1.2's layouts
   ----------------------------------------------------------------------------

=====================================
R23 Closing run of release 1.2
=====================================

``make signoff`` ran from a clean checkout of commit ``9ddee05``, with
``build/`` a link to an empty folder and an empty ``HOME``, beside the locked
files, from 11:48 UTC. A first try on ``f35f56e`` stopped at 11:35 in the
top's hold trim, which met an output port among its endpoints; ``9ddee05``
mends that. The group, its views and the ECO group came out byte for byte as
in the trial with BUFx3 bank buffers (R22).

1 Levels
========

The sign-off command's verdicts and main figures are listed in the following
table. The tops' runs had not ended their last checks when this record was
written; the lines quoted are those of the checks that had ended.

=================  ====================================================================
Level              Verdict and figures
=================  ====================================================================
``uft_group``      ``SIGNOFF PASS uft_group: 28 passed``; setup +68.6 ps at SS, hold
                   +8.4 ps at FF, drop 0.416% VDD and 0.398% VSS, 59.98 mW, clock
                   latency 225.5 ps, skew 21.7 ps, port registers 9.0 ps
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 29 passed``; setup +1.2 ps, hold
                   +8.4 ps, 58 cells added or moved
``uft_top``        fails equiv, rtl, gatesim and clocks; power and ir cannot run
                   (the workload fails on the final netlist); slack passes with
                   +86.1 ps at SS and +0.7 ps at FF
``uft_top-eco``    fails as ``uft_top``, and slack: the ECO group's view gives a
                   minimum period of 922.6 ps against 909 ps
=================  ====================================================================

The tops' failures come from the hold trim's moves of port registers. It
moved four free port registers, ``u_command.write_data[22]``, ``[39]``,
``[44]`` and ``[49]``, one buffer up onto a net behind a clock gate, so that
they took that gate's enable, and two more, ``u_result.read_bank[0]`` and
``[1]``, onto an upper tree net whose slew at their clock pins reached
142 ps at TT against 60 ps::

  fail registers: 4 of 3657 registers' next states differ from the synthesised netlist:
       u_command.write_data[22], u_command.write_data[39], u_command.write_data[44], u_command.write_data[49]
  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL run workload, ...

Commit ``d7e2056`` lets a register move only to a net that reaches the same
gate, or the clock port, through buffers alone. The trim and final stages
were run again on R23's routed top with that commit, and sign-off's
equivalence (6 of 6) and gate-level simulation (22 of 22) passed on it. Its
hold at FF then missed by 0.2 ps, at the scan link
``u_dispatch.mnt_cmd_data[115]`` to ``[105]``, with four more paths under
4 ps. So the top is not closed: once routed these paths lie up to 15 ps
below the margin that the hold repair on global routes gave them, next to
the late leaves of section 4, and the moves onto upper tree nets are still
allowed.

The ECO group's setup margin fell from +20.8 ps in 1.1 to +1.2 ps. Its
worst path runs from ``g_pair[3].u_pair.hit[1]``, behind the pair's compare
gate, through
the ECO's static-first select to ``u_hit_select.rsp_payload[6]``. The base
group's worst path has +68.6 ps.

2 Release 1.1 and 1.2 side by side
==================================

The counts of ``make cell-classes`` and the clock figures of
``scripts/clock_figures.tcl`` (each corner alone, arrival without derates),
on R19's and R23's routed databases, are listed in the following table.

==================================  =====================  =====================  ==============
Figure                              1.1 (R19)              1.2 (R23)              Target
==================================  =====================  =====================  ==============
hold cells, design                  24,040                 6,437                  12,020 at most
hold cell area, design              2,068.9 um2            472.0 um2              1,034.4 um2
hold cells, group and top           4,689 and 5,284        1,082 and 2,109
routed cells, design                136,666                120,280                about 124,000
group registers at SS, FF           336.5, 176.9 ps        229.6, 141.0 ps        250 ps at SS
group skew at SS, FF                57.4, 40.3 ps          20.0, 18.3 ps          35 ps
group port registers, SS, FF        22.5, 14.0 ps          9.3, 9.1 ps            30 ps
group bank leads at SS              -30.4 to 97.5 ps       2.2 to 30.6 ps         0 to 20 ps
group bank leads at FF              -17.6 to 43.0 ps       -0.7 to 21.4 ps        0 to 20 ps
top ``clk`` registers at SS, FF     845.1, 459.1 ps        550.3, 355.8 ps
top ``clk`` skew at SS, FF          99.0, 52.2 ps          109.7, 62.0 ps         60 ps
top port registers, SS, FF          39.8, 23.3 ps          34.0, 29.9 ps          30 ps
top ``hclk`` skew at SS             19.7 ps                7.7 ps                 60 ps
top bank leads at SS                7.7 to 27.0 ps         2.9 to 30.3 ps         0 to 20 ps
top bank leads at FF                -6.4 to 16.0 ps        10.3 to 23.7 ps        0 to 20 ps
==================================  =====================  =====================  ==============

The hold cells by class, from ``make hold-paths`` (SS, TT and FF each
alone)::

  uft_group
  class                ends  cells  delay  slack   skew derate   crpr  spare SS  spare TT  spare FF   free
  input ports           516    787   42.2   20.5    4.3    7.3    0.0     -13.2     -17.9     -21.7     10
  output ports            1      1   26.7   40.6    9.4   10.0   -4.1      39.3      30.2      13.9      1
  scan links            295    295   17.6   22.6    6.5    8.6   -6.4      32.4      15.7       4.9    175

  uft_top
  input ports           246    712   75.2   36.4   -1.1   13.7    0.0     -73.9     -42.3     -38.8      0
  output ports           56    240   81.4   80.5   16.7   23.8  -13.0      88.5      10.5      -0.9      7
  partition outputs      91    321   73.8  113.2  140.3   16.1  -15.2      98.2      61.4      39.4     91
  register inputs       165    192   16.4   35.2    4.4   12.5  -25.6      62.3      35.2      18.8    163
  scan links            477    662   24.7   33.1    5.1   10.4  -26.1      41.1      20.8       8.4    381

In the group only the input ports need their cells; 175 scan links would
keep 5 ps without theirs but not the trim's 10 ps. At the top the trim works
only on paths with less than 100 ps of setup, so 642 endpoints keep 5 ps
at every corner without their cells. The trim took 9 hold cells and one
bank delay cell off and moved 8 port registers one buffer up.

3 Review findings
=================

DR-26, the top's input paths in the flow's session (SS, TT and FF loaded
together, on the extracted top) and in sign-off (each corner alone), worst
slack in ps:

=========  ================  ================  ================  ================
Inputs     Setup SS, flow    Setup SS, sign-   Hold FF, flow     Hold FF, sign-
                             off                                 off
=========  ================  ================  ================  ================
key        +180.0            +172.1            +23.2             +24.0
scan       +124.5            +123.5            +8.3              +6.9
learn      +86.1             +86.1             +30.2             +29.9
=========  ================  ================  ================  ================

The two agree within 8 ps. In release 1.1 sign-off read the key inputs'
setup up to 64 ps worse than the flow did (R18). The top's trim took 9 hold
cells off, against 418 in R19.

DR-27, hold at FF in the flat timing check (``scripts/flat_timing.tcl``
with every group's paths listed) against the group alone in sign-off, for
the group's worst endpoints:

=============================================  ===========  ===========
Group endpoint (``u_group0``)                  Alone        Flat
=============================================  ===========  ===========
``g_pair[0].u_pair.g_bank[0].raw[6]/SI``       +8.4 ps      +8.0 ps
``u_maint.store[6][1]/SI``                     +9.9 ps      +12.0 ps
``u_issue.bus_data_even[78]/SI``               +10.5 ps     +12.2 ps
``g_pair[1].u_pair.entry_static[1]/SI``        +10.5 ps     +11.5 ps
=============================================  ===========  ===========

Over the 1,003 endpoints of the group's own paths within 20 ps alone, flat
timing reads at most 2.3 ps worse, not the 4 to 6 ps of the closing notes.
The flat check's worst hold path at FF lies in the top
(``u_result.read_word[0]/SI``, +4.0 ps).

DR-29, the group's 27 gated branches: their registers' mean arrival lies
from 222.4 to 237.6 ps at SS and from 134.4 to 148.6 ps at FF, against
226.7 ps and 138.7 ps for the 903 free registers (``make clock-figures``).
The banks' leads are in the table of section 2.

4 Targets missed
================

The targets that R23 misses, with the best figure of the trials and runs
and the cause, are listed in the following table.

=========================  ==============  ========================  =========================================
Target                     R23             Best (run)                Cause
=========================  ==============  ========================  =========================================
top clock skew, 60 ps      109.7 ps        37.2 ps (t2 of R21)       the registers by the west column come
                                                                     88 ps after those in the east half;
                                                                     the tree builder's result moved with a
                                                                     few ps of change in the group's view
top port registers, 30 ps  34.0 ps at SS   19.8 ps (t2 of R21)       the same late leaves by the column
hold at FF, 5 ps           top +0.7 ps,    top +7.6 ps (t2 of R21)   scan links from ``u_command`` into
                           flat +4.0 ps                              ``u_result`` by the column, 55 ps of
                                                                     skew; the trim's moves (now mended)
group bank leads           2.2 to 30.6 ps  0.3 to 21.9 ps (g13)      banks fitted on placement estimates
                           at SS                                     drift by 10 to 15 ps once routed
top bank leads             10.3 to 23.7    -8.1 to 22.9 ps (t2)      delay cells' SS/FF ratios (1.65, 1.95)
                           ps at FF                                  lie above the SLVT tree's (1.51)
ECO group setup, +20.8 ps  +1.2 ps         +72.8 ps (R22)            the ECO's select logic on the path from
                                                                     the pairs' hit registers, repaired by
                                                                     the ECO stage to +1.2 ps only
=========================  ==============  ========================  =========================================

The top's tree was built by the tree builder each time; the plan's tree,
laid from the west clock pin along the strip with the banks' branches from
a balanced point, was not built. The scan chains were not ordered again
after the tree. Both stay to be done, with a new closing run of the
mended trim, before release 1.2.
