..
   ----------------------------------------------------------------------------
   R27_closing_run_1_3.rst : closing run and release bars of release 1.3
   ----------------------------------------------------------------------------

=====================================
R27 Closing run of release 1.3
=====================================

``make signoff`` ran from a clean checkout of commit ``19d10e1``, with
``build/`` a link to an empty folder and an empty ``HOME``, beside the locked
files, from 03:08 to 04:21 UTC on 2026-12-22 (1 hour 13 minutes on 15 cores,
two sign-off levels at a time). It rebuilt both revisions from the repaired
RTL of ``2f66d46`` and ``75b5987``, with the group's hold fix of R26, ran
the sign-off command with ``--record`` on the four levels, then the top's
floorplan check and its bad inputs, the own checks of both revisions, the
ECO's frozen check and its bad inputs, the ECO's own proof and ``make
handoff``. Commit ``460c895`` holds the figures that the run wrote to
``runs/signoff.csv``.

1 Levels
========

=================  ====================================================================
Level              Verdict and figures
=================  ====================================================================
``uft_group``      ``SIGNOFF PASS uft_group: 28 passed``; setup +57.4 ps at SS, hold
                   +8.5 ps at FF, drop 0.386% VDD and 0.442% VSS, 59.92 mW, clock
                   latency 227.1 ps, skew 47.8 ps, port registers 24.3 ps
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 29 passed``; setup +58.3 ps, hold
                   +8.2 ps, 158 cells added or moved, 280 changed, 59.92 mW
``uft_top``        ``SIGNOFF PASS uft_top: 29 passed``; setup +59.0 ps at SS, hold
                   +11.7 ps at FF, drop 1.254% VDD and 1.255% VSS, 270.34 mW, clock
                   latency 568.0 ps, skew 72.1 ps, port registers 24.1 ps, clock slew
                   22.4 ps
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco: 29 passed``; as ``uft_top``, 270.36 mW
=================  ====================================================================

The top's DRC deck ran on 365 of the die's 1,825 windows, the group's on 68
of 340, as in every run; 234,368 markers of the top and 31,500 of the group
lie in rules that stock blocks break too and are not judged. The group's
hold fix added 4 delay cells, one before each end that the trim had left
under 10 ps (R26).

The own checks, in the same run::

  floorplan: 7 passed, 0 failed; both bad inputs fail as they should
  FLAT PASS func   SS  setup  wns  47.6 ps   hold  27.8 ps
  FLAT PASS func   FF  setup  wns 239.5 ps   hold   6.8 ps  at key_data_q[80]
  scan: 4 and 20 passed, reset: 3 passed, targets: 10 passed
  ECO revision: flat timing 4 of 4 (FF hold 7.3 ps), scan 4 and 20 chains, frozen check
  and its 2 bad inputs, own proof EQUIVALENT
  hand-off: both revisions

The targets check counts 122,448 routed cells with the four group copies
(R25: 120,713), 48.4% utilization of the routed group and 11.0% SLVT cells.

2 The repaired RTL
==================

The four repairs (``2f66d46``, ``75b5987``) each have a unit bench that
fails on the RTL before them and passes after, run by ``make unit-tests``:

=======================  ==============================================  =====================
Unit bench               Fault it catches                                RTL before the repair
=======================  ==============================================  =====================
``uft_group_sweep``      SWEEP starts no pass once an interval has run,  14 mismatches; 7 on
                         or while a row step waits                       ``2f66d46``
``uft_learn_reset``      a learn taken at the first edge of a core       32 mismatches, 8 of 8
                         reset                                           learns taken
``uft_ahb_status``       STATUS bit 2 and IRQ_STATUS bit 1 read 0 after  8 of 8 trials
                         a fabric reset
``uft_status_reset``     STATUS bits 3 to 6 change under a read that     44 mismatches
                         shows the core out of reset
=======================  ==============================================  =====================

The locked testbench passed at both levels of both revisions, and no check
of it failed with the repairs. The mutants check passed at every level.

3 Against release 1.2
=====================

The sign-off figures of R25 (1.2) and R27 (1.3) are listed in the following
table.

=========================  ==================  ==================
Figure                     1.2 (R25)           1.3 (R27)
=========================  ==================  ==================
setup, group and ECO       +68.6, +68.6 ps     +57.4, +58.3 ps
setup, top                 +73.5 ps            +59.0 ps
hold, group, top, flat     +8.4, +15.3, +8.0   +8.5, +11.7, +6.8
group clock skew           21.7 ps             47.8 ps
group port registers       9.1 ps              24.3 ps
top clock skew             58.1 ps             72.1 ps
top port registers         25.9 ps             24.1 ps
ECO cells added or moved   216                 158
power, group and top       59.98, 270.49 mW    59.92, 270.34 mW
drop, group and top        0.416%, 1.254%      0.442%, 1.255%
routed cells               120,713             122,448
hold cells, design         6,663               8,625
=========================  ==================  ==================

``make clock-figures`` on R27's databases, each corner alone::

  uft_group SS  clk 4889 registers  mean 228.0  skew 48.5  port_skew 26.0
  uft_group FF  clk 4889 registers  mean 138.2  skew 29.4  port_skew 13.8
  uft_top   SS  clk 3323 registers  mean 542.8  skew 66.7  port_skew 21.9
  uft_top   FF  clk 3323 registers  mean 352.4  skew 39.0  port_skew 11.8

The group's bank leads at SS are 15.7, 20.0, -1.7, -13.4, -9.0, 24.9, 32.8
and 29.3 ps (pairs 0 to 3, even bank first), and at FF 7.5, 19.2, 1.9,
-3.0, -2.1, 17.6, 20.7 and 20.0 ps; the top's result banks lead by 3.8 to
20.9 ps at SS and 4.0 to 17.4 ps at FF. The RTL changes are a few gates,
but the group's netlist changed enough that its placement and clock tree
came out differently. The branches behind its 27 clock gates now reach
their registers between 210 and 253 ps on average at SS, where the tree
builder was bounded to 25 ps of skew on its estimates. The group's skew at
SS (48.5 ps) and the top's (66.7 ps) are over release 1.2's aims of 35 and
60 ps, and 7 of the 12 banks leave the band of 0 to 20 ps. The cause was
not traced in this run, and no layout trial was made for it. Every limit of
the specification is still met.

4 Release bars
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
