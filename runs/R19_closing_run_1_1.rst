..
   ----------------------------------------------------------------------------
   R19_closing_run_1_1.rst : one make signoff of release 1.1's commit
   ----------------------------------------------------------------------------

=====================================
R19 Closing run of release 1.1
=====================================

``make signoff`` ran once on 2026-12-21 from a clean checkout of commit
``269298a``, with ``build/`` a link to an empty folder and an empty ``HOME``,
beside the locked files, from 03:16 to 05:40 UTC (2 hours 23 minutes on 15 cores). It rebuilt both
revisions from the RTL to GDS and views, ran the sign-off command with
``--record`` on the four levels, two at a time with 7 jobs each (each top
after its own group), and then the top's floorplan check and its bad inputs,
the own checks of both revisions, the ECO's frozen check and its bad inputs,
the ECO's own equivalence proof and ``make handoff``. It ended with exit 0. The hand-off manifests name commit
``269298ae2a6f`` as dirty, because ``--record`` had rewritten
``runs/signoff.csv`` in the checkout by then; the file is committed after
the run with the figures that it wrote.

The group's databases came out byte for byte as in release 1.0's closing run
R17 (the group's final DEF and its three Liberty views, compared by
checksum), and the top's as in R18 (its routed, trimmed and final DEFs).

1 Levels
========

The sign-off command's last lines for the four levels were::

  SIGNOFF PASS uft_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS uft_group-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS uft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS uft_top-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check compared the locked files at every level. The top's lines
of the checks that bind it::

  figures: ... die_area_um2=1.7717e+05 ... power_mw=272.36 period_ns=0.909
  setup_slack_ns=0.011099 hold_slack_ns=0.009868 ...
  port_skew/func/SS/clk: 0.042661 ns (at most 0.04545), u_result.res_data[49]$_DFF_P_/CLK
  at 0.824, mean 0.8666; 0 of 314 port registers over
  drop/VDD: 1.181 % (at most 2), 8.27 mV at u_group0 (130.572, 127.391)
  drop/VSS: 1.2544 % (at most 2), 8.78 mV at u_result.g_bank[2].u_bank.u_macro (33.74, 133.392)
  goals: die_area_um2 1.7717e+05 (at most 1.8633e+05)

The main figures are listed in the following table, setup at SS and hold
at FF.

=================  ========  =======  ========  =========  ==========
Level              Setup     Hold     IR drop   Power      Cells
=================  ========  =======  ========  =========  ==========
``uft_group``      +21.0 ps  +13.8    0.472%    60.2 mW    27,446
``uft_group-eco``  +20.8 ps  +13.8    0.472%    60.2 mW    27,516
``uft_top``        +11.1 ps  +9.9     1.254%    272.4 mW   26,882
``uft_top-eco``    +11.1 ps  +9.9     1.254%    272.4 mW   26,882
=================  ========  =======  ========  =========  ==========

``runs/signoff.csv`` was rewritten by ``--record``: the group's rows came
out unchanged, and the top's rows changed with the new layout.

2 Own checks
============

Every own check passed in both revisions. The lines::

  floorplan: 7 passed, 0 failed
  tests/cases/top_floorplan_pins_by_banks.tcl: fails on pins
  tests/cases/top_floorplan_square_die.tcl: fails on outline
  FLAT PASS func   SS  setup  wns      31.8 ps  tns         0.0 ps  at u_learn.lrn_ready$_SDFF_PP0_
  FLAT PASS func   FF  hold   wns      10.1 ps  tns         0.0 ps  at u_ahb.g_write_data[1].data_word[12]$_DFF_P_
  timing: 4 passed, 0 failed
  scan: 4 passed, 0 failed
  scan: 20 passed, 0 failed
  reset: 3 passed, 0 failed
  PASS aspect/uft_top           2.96 (724.25 x 244.62 um), 3.00 within 5%
  PASS slvt/all                 14.2% (19384 of 136666 cells), at most 28%
  targets: 10 passed, 0 failed
  PASS eco frozen: 8 macros, 2 special nets, 71107 wires and vias unchanged
  eco frozen cases: 0 of 2 not as expected
  [eqcheck] Verdict: EQUIVALENT (exit 0)

The same lines came out for the ECO revision, whose flat timing read the
same slacks. The targets check's new aspect rule failed on its bad input,
a die taller than it is wide, in a run of ``make own-case-check_targets_square_die``
on this build after the closing run.

3 Top's DRC
===========

The drc check passed with the deck on 365 of the die's 1,825 windows, which
the command draws, and 223,796 markers in the 16 rules that stock blocks
break too, which it does not judge. The deck's raw report of every judged
window (``window*.lyrdb``) was read for the M3 short-stub rules that R13
had found uncounted: no M3.S.2 or M3.S.6 marker is in any of them, so no
router rule was changed for it. The raw reports also list markers of 12
rules that are neither counted nor in the stock list, for example one M3.W.1
and M3.A.1 pair at (254.38, 185.31) um, inside ``u_group1``, where the
group's own layout stands. They were counted by rule but not classified one
by one::

  201 GCUT.AUX.1   174 M4.S.2   137 V7.M7.EN.1   126 M4.W.5   46 M5.W.5
  12 M2.A.1   11 V1.M2.EN.2   4 ACTIVE.AUX.1   2 M3.A.1   2 M6.W.5
  2 M7.W.5   1 M3.W.1

4 Not run or weak
=================

* The levels ran two at a time, and the release runs of the ECO group and
  the tops beside them, against the machine notes' advice to run one whole
  sign-off at a time. No run ran out of memory.
* The top's setup margin is 11.1 ps, and the port registers' spread 42.7 ps
  against the 45.5 ps allowed (R18 gives the causes).
* The DRC deck judged 365 of 1,825 windows; the raw markers of 12 uncounted
  rules were counted by rule only (section 3).
* The hand-off of both revisions was built in this run; its contents were
  not read beyond the manifests' file counts (34 and 35).
