..
   ----------------------------------------------------------------------------
   R16_closing_run.rst : make signoff of both revisions from a clean checkout
   ----------------------------------------------------------------------------

=======================================================
R16 Closing run of both revisions from a clean checkout
=======================================================

``make signoff`` ran on 2026-12-20 from a clean checkout of commit
``9484f9d`` with an empty ``build/`` and an empty ``HOME``. It rebuilt the
group, the ECO group and the top from the RTL to GDS and views (no ``../shared``
beside the checkout, so the lock check had nothing to compare), and ran the
sign-off command with ``--record`` on each level, groups first. The rebuilt
netlists, views and DEFs equal those of R12 and R13 byte for byte (the
synthesized netlists, the group's Liberty and LEF, and the top's placed,
clock-tree and final DEFs compared by checksum), because every stage runs
with 8 threads from the same inputs.

1 Levels
========

The group and the ECO group passed::

  SIGNOFF PASS uft_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS uft_group-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top met every check but one, and failed on a pending row that its fix
had emptied::

  PASS  ir           2 of 2 items passed, 4278 s
  FAIL  drc          3 of 4 items passed, 4343 s
          fail pending/rule/M3.S.6: nothing fails under the pending row uft_top:drc:rule/M3.S.6: remove the row
          note: the deck ran on 378 of the die's 1890 windows; --seed draws others
          note: 231386 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF FAIL uft_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The row was removed in commit ``2c6bf27``, which changes nothing else. The
make run was stopped before its ECO top, and the sign-off command then ran
on ``uft_top`` and ``uft_top_eco`` from a clean checkout of ``2c6bf27`` on
the same build, with ``--record``, followed by the own checks of both
revisions, the ECO's frozen check and its cases, the ECO's own proof and
``make handoff``: the steps that the make run would have taken next.

The two tops on ``2c6bf27``::

  SIGNOFF PASS uft_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  ERROR frozen       0 of 1 items passed, 78 s
          error run: frozen.start is the final layout itself
  ERROR goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL uft_top-eco (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

The ECO top's configuration named the base top's final DEF as its frozen
start, while its own layout is a copy of that DEF, because the ECO changes
only the groups. The command refuses to compare a layout with itself, and
without frozen figures the goal of zero changes had nothing to judge. Every
other check of the ECO top passed, timing with the ECO group's views, drop,
DRC, LVS and levels included. Commit ``eefb4d6`` removes the ECO top's frozen
table and that goal, and the ECO group's configuration keeps the ECO's frozen
table and its targets. The ECO top was then run again from ``eefb4d6`` on the
same build::

  SIGNOFF PASS uft_top-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

2 Figures
=========

The main figures are listed in the following table. Setup is at SS in the
functional mode, hold at FF, and the drop is that of the worse rail.

=====================  ===========  ===========  ===============  =========  ========
Level                  Setup        Hold         IR drop          Power      Cells
=====================  ===========  ===========  ===============  =========  ========
``uft_group``          +21.0 ps     +13.8 ps     0.472%, 0.345%   60.2 mW    27,446
``uft_group-eco``      +20.8 ps     +13.8 ps     0.472%, 0.345%   60.2 mW    27,516
``uft_top``            +66.2 ps     +13.5 ps     1.329%, 1.355%   271.2 mW   27,045
``uft_top-eco``        +65.9 ps     +13.5 ps     1.329%, 1.355%   271.2 mW   27,045
=====================  ===========  ===========  ===============  =========  ========

The drop is given for ``VDD`` and ``VSS``. The ECO group added 81 cells and
moved 14 (95 against the limit of 300), resized 99 and removed 11, and
rerouted 391 nets; its frozen table (ports, pins, pin order, outline, clock
tree) passed. Shift-mode setup was +6,657 ps in the group and +387 ps at the
top. Coverage was 99.6% of lines and 98.9% of branches at the group and 99.8%
and 99.4% at the top, and mutants 96.7% (control 95.0%) at both levels.

3 Own checks and hand-off
=========================

The own checks passed on both revisions (``make own-checks`` and ``make
own-checks-eco`` from ``2c6bf27`` on the same build)::

  FLAT PASS func   SS  setup  wns      51.5 ps  tns         0.0 ps  at u_command.read_data[130]$_DFFE_PP_
  FLAT PASS func   FF  hold   wns      10.0 ps  tns         0.0 ps  at u_learn.input_entry[75]$_DFF_P_
  FLAT PASS shift  SS  setup  wns     384.6 ps  tns         0.0 ps  at _14229_/B
  scan: 20 passed, 0 failed
  reset: 3 passed, 0 failed
  PASS slvt/all                 14.1% (19355 of 136829 cells), at most 28%
  targets: 9 passed, 0 failed
  PASS eco frozen: 8 macros, 2 special nets, 71107 wires and vias unchanged
  eco frozen cases: 0 of 2 not as expected

The ECO revision's flat timing gave the same worst slacks, with the worst
hold path inside ``u_group3`` in place of ``u_group1``. The scan check
passed on the group's 4 chains and the top's 20 in each revision. The ECO's
own proof (``make eco-equiv``) ended with exit 0. ``make handoff`` then wrote both revisions' hand-off from
these runs (32 files in the base's manifest and 33 in the ECO's, every pin
order equal to the flow's plan, power 60.2 mW for a group and 271.2 mW for
the top in each revision). The ECO folder's list of differences found 19 of
32 files different from the base's, as its table of file kinds expects.

4 Release bars
==============

``signoff run signoff/uft_group.toml --release`` on the same build passed
(``SIGNOFF PASS uft_group: 28 passed``), its record check comparing with the
figures that the closing run had just written. The release run was not made on the other levels (see the release notes of
1.0).

5 Not run or open
=================

* The closing run was not one ``make signoff`` of a single commit: the tops
  ran again on ``2c6bf27`` after the pending row of R13 was removed, and the
  ECO top once more on ``eefb4d6`` after its frozen table was removed.
* The outline's aspect stays at 2.62 (``outline-aspect`` in
  ``signoff/pending``, run R14).
* The deck judged 378 of the top's 1,890 windows, and its report of one of
  them lists a marker that the drc check did not count (run R13).
* The lock check had nothing to compare, because the checkout stands without
  the locked files beside it.
