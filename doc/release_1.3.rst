..
   ----------------------------------------------------------------------------
   release_1.3.rst : release notes of Twiner-UFT 1.3
   ----------------------------------------------------------------------------

============================
Twiner-UFT 1.3 release notes
============================

Release 1.3 is commit ``460c895``, tagged ``v1.3``. It mends four faults of
the RTL and lays both levels out again from the repaired RTL, at the same
targets, outline, pins, pipeline and testbench as release 1.2. Both
revisions ship as before, the base and the static-first ECO, which is the
same patch applied to the repaired RTL.

One ``make signoff`` of commit ``19d10e1`` from a clean checkout gave
``SIGNOFF PASS`` at every level of both revisions, and every own check passed
in the same run (run R27). ``460c895`` adds only the figures that this run
wrote to ``runs/signoff.csv``. Nothing is pending in ``signoff/pending``.

1 What changed from 1.2
=======================

The changes are listed in the following table, each with its commit and the
unit bench that fails without it.

=============================  ===================================================  ==================================
Item                           Change                                               Commit, unit bench
=============================  ===================================================  ==================================
SWEEP after an interval        a group is idle for SWEEP whenever no SWEEP pass     ``2f66d46``, ``75b5987``,
                               runs and its interval is 0 or its timed pass is at   ``uft_group_sweep``
                               row 0; the SWEEP pass runs from row 0 and takes
                               over a waiting row step
Learn port in the core reset   ``lrn_ready`` is gated by the core reset, so it      ``2f66d46``, ``uft_learn_reset``
                               falls as soon as ``rst_n`` is asserted
Status after a fabric reset    the init-done and ECC-alarm synchronizers have no    ``2f66d46``, ``uft_ahb_status``
                               reset, so the first transfer reads them
STATUS bits 3 to 6             held through the core reset and cleared in the       ``2f66d46``, ``uft_status_reset``
                               first ``clk`` cycle after it, while bit 1 masks
                               them
Group hold fix                 one delay cell before each end still under 10 ps     ``19d10e1``, run R26
                               on the extracted routes, after the trim
=============================  ===================================================  ==================================

Before the repairs, software that had used an aging interval could never
age again with SWEEP, so dynamic entries stayed and buckets filled; a learn
offered in the cycle in which ``rst_n`` fell was lost; software that checked
STATUS bit 2 once after a fabric reset was told that the table was not
ready; and a STATUS read as the core reset began could sample bits 3 to 6
while they changed. The interface specification, sections 1.1, 4.3, 5.1 and
6, the integration notes, sections 2.1, 3.2 and 3.4, and the specification,
sections 2.1, 2.2 and 6.2, say what the design now does. The register map,
the pipeline and the latency of 14 cycles are unchanged.

2 Closing run
=============

The figures of these notes are those of run R27
(``runs/R27_closing_run_1_3.rst``). The verdicts and the main figures are
listed in the following table. Setup is at SS in the functional mode, hold
at FF, and the drop is that of the worse rail.

=================  ======================  ===========  ===========  ==========  =========
Level              Verdict                 Setup        Hold         IR drop     Power
=================  ======================  ===========  ===========  ==========  =========
``uft_group``      PASS, 28 checks         +57.4 ps     +8.5 ps      0.442%      59.92 mW
``uft_group-eco``  PASS, 29 checks         +58.3 ps     +8.2 ps      0.443%      59.92 mW
``uft_top``        PASS, 29 checks         +59.0 ps     +11.7 ps     1.255%      270.34 mW
``uft_top-eco``    PASS, 29 checks         +59.0 ps     +11.7 ps     1.255%      270.36 mW
=================  ======================  ===========  ===========  ==========  =========

Release 1.2 had +68.6 ps and +8.4 ps in the group and +73.5 ps and +15.3 ps
at the top, with 59.98 mW and 270.49 mW. The own checks passed in both
revisions: the floorplan check and its bad inputs, flat timing (setup
+47.6 ps at SS, hold +6.8 ps at FF), scan 24 of 24 chains, reset 3 of 3,
targets 10 of 10, the ECO's frozen check and its bad inputs, and the ECO's
own proof. The first closing run, R26, had failed the group and the ECO
group on one hold end at -1.8 ps, which the group's hold fix mends.

The figures that release 1.2 aimed at, from ``make cell-classes``, ``make
clock-figures`` (each corner alone, arrival without derates) and sign-off on
the routed layouts of R25 and R27, are listed in the following table.

==================================  =====================  =====================  ==============
Figure                              1.2 (R25)              1.3 (R27)              Aim of 1.2
==================================  =====================  =====================  ==============
hold cells, design                  6,663                  8,625                  12,020 at most
hold cell area, design              483.8 um2              605.6 um2              1,034.4 um2
routed cells, design                120,713                122,448                about 124,000
group clock insertion at SS         229.6 ps               228.0 ps               250 ps
group skew at SS, FF                20.0, 18.3 ps          48.5, 29.4 ps          35 ps
top ``clk`` skew at SS, FF          53.7, 27.5 ps          66.7, 39.0 ps          60 ps
group port registers, SS, FF        9.3, 9.1 ps            26.0, 13.8 ps          30 ps
top port registers, SS, FF          23.4, 10.2 ps          21.9, 11.8 ps          30 ps
group bank leads, SS and FF         -0.7 to 30.6 ps        -13.4 to 32.8 ps       0 to 20 ps
top bank leads, SS and FF           1.0 to 23.5 ps         3.8 to 20.9 ps         0 to 20 ps
sign-off setup, group, top          +68.6, +73.5 ps        +57.4, +59.0 ps        +21.0, +40 ps
sign-off hold, group, top, flat     +8.4, +15.3, +8.0 ps   +8.5, +11.7, +6.8 ps   +5 ps
power, group and top                59.98, 270.49 mW       59.92, 270.34 mW       1.1's
==================================  =====================  =====================  ==============

Release 1.3 misses three of these aims, which release 1.2 met or came
closer to: the group's skew and the top's ``clk`` skew at SS, and the banks'
clock leads, of which 7 of 12 leave the band (3 in 1.2). The flow and its
settings are those of 1.2, but the repaired RTL gave a different group
netlist, placement and tree, whose branches behind the clock gates now
reach their registers between 210 and 253 ps at SS. The cause was not
traced. Every limit of the requirements is met, and sign-off does not judge
these aims.

3 Release bars
==============

``signoff run signoff/<level>.toml --release`` ran on R27's build for each
level, from a clean checkout of ``460c895``, which carries the figures that
R27 recorded, each with its own ``--out`` (``build/signoff/release_<level>``),
the two groups and the top together, then the ECO top, from 04:24 to 05:50
UTC. The release bars allow nothing open. The results are listed in the
following table.

=================  =====================================================
Level              Release bars
=================  =====================================================
``uft_group``      ``SIGNOFF PASS uft_group: 29 passed``
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 30 passed``
``uft_top``        ``SIGNOFF PASS uft_top: 30 passed``
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco: 30 passed``
=================  =====================================================

The record check passed at every level, so the committed figures are those
of the build.
