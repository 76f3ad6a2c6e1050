..
   ----------------------------------------------------------------------------
   R26_closing_run_1_3_hold.rst : first closing run of release 1.3
   ----------------------------------------------------------------------------

==============================================
R26 First closing run of 1.3, the group's hold
==============================================

Release 1.3 mends four faults of the RTL: SWEEP did nothing once an aging
interval had run, ``lrn_ready`` took a learn at the first edge of a core
reset, and STATUS bit 2, IRQ_STATUS bit 1 and STATUS bits 3 to 6 were wrong
or unstable across the resets. ``make signoff`` ran from a clean checkout of
commit ``75b5987``, with ``build/`` a link to an empty folder and an empty
``HOME``, from 02:14 UTC on 2026-12-22. An earlier start on ``2f66d46`` was
stopped during the top's routing, because a probe of the new sweep bench
showed that a SWEEP taken while a row step waited still started no pass
(mended in ``75b5987``).

1 Result
========

Both layouts reached GDS in 14 minutes. The group and the ECO group failed
sign-off on one check, slack::

  FAIL  slack        34 of 36 items passed, 198 s
        fail hold/func/FF: -0.001798 ns (at least 0),
        u_issue.key_decode[49]$_DFF_P_/QN to u_issue.compare_key[1]$_DFF_P_/SI;
        1 of 10908 endpoints miss, by 0.001798 ns in all

The group's other 27 checks passed, and so did the ECO group's other 28.
The run was stopped while the tops' drc, ir and record checks were still
running; by then both tops had passed 21 checks, slack included, and failed
none.

=================  ===========  ===========  ============================
Level              Setup, SS    Hold, FF     Verdict
=================  ===========  ===========  ============================
``uft_group``      +57.4 ps     -1.8 ps      SIGNOFF FAIL, slack
``uft_group-eco``  +58.3 ps     -1.8 ps      SIGNOFF FAIL, slack
``uft_top``        (a)          (a)          stopped, 21 passed
``uft_top-eco``    (a)          (a)          stopped, 21 passed
=================  ===========  ===========  ============================

(a) The top's slack check passed, 42 of 42; the report was not written
before the run was stopped.

2 Cause
=======

The failing end is a scan link with no cell between the two flops, which
sit on leaves 28 ps apart (launch at 124.4 ps, capture at 152.8 ps at FF).
The hold trim had taken its two delay cells off, estimating 30.4 ps of hold
at FF without them (``5_5_trim2.rpt``). The flow's own extraction of the
trimmed group read the end at -3.2 ps at FF, so the estimate was 33 ps off
for this end. Three more ends read under 10 ps at some corner, all above
4.6 ps:

====================================================  ======  ======  ======
End (flow's extraction of the trimmed group)          SS      TT      FF
====================================================  ======  ======  ======
``u_issue.compare_key[1]$_DFF_P_/SI``                 4.9     0.7     -3.2
``u_issue.compare_key[84]$_DFF_P_/D``                 22.2    12.0    4.6
``u_maint.uncorrectable_count[1]$_DFF_P_/SI``         23.8    15.5    8.2
``u_maint.action_set_hit[5]$_DFFE_PP_/SI``            24.5    16.3    9.2
====================================================  ======  ======  ======

3 Fix
=====

The group now runs the hold-fix stage after the trim, as the top has done
since R24 (commit ``19d10e1``). Run as the top runs it, the stage's
``repair_timing -hold`` put 1,093 ``HB1xp67`` cells over the whole group for
the four ends (hold after routing 39.2, 23.2 and 14.1 ps). The stage
therefore has a second way for the group: each end still under 10 ps on the
extracted routes gets one delay cell before its pin, in rounds, where setup
at SS keeps 30 ps after the cell. On the trimmed group of this run that
took four cells in one round:

==========================  ===========  ===========  ===========
Hold after routing, flow    SS           TT           FF
==========================  ===========  ===========  ===========
after the trim              +4.9 ps      +0.7 ps      -3.2 ps
repair_timing               +39.2 ps     +23.2 ps     +14.1 ps
one cell per end            +27.8 ps     +18.3 ps     +9.3 ps
==========================  ===========  ===========  ===========

Setup at SS stayed at +47.5 ps in the flow. The trim's estimate itself was
not traced further; the fix stage stands behind it. The closing run R27
took this commit.
