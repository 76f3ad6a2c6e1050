..
   ----------------------------------------------------------------------------
   release_1.0.rst : release notes of Twiner-UFT 1.0
   ----------------------------------------------------------------------------

============================
Twiner-UFT 1.0 release notes
============================

Release 1.0 is commit ``8e23cd7``, tagged ``v1.0``. It holds both revisions of
Twiner-UFT: the base, whose hit select takes the lowest-numbered hit, and the
static-first ECO, whose hit select prefers a static entry. The ECO awaits the
customer's approval, so both revisions ship, with the same ports, pins and top
layout.

One ``make signoff`` of that commit from a clean checkout gave ``SIGNOFF
PASS`` at every level of both revisions, and every own check passed in the
same run. One requirement is open: the die's aspect of 2.62 falls short of
the requirements' rectangle about three times as wide as it is tall, and
stands in ``signoff/pending``.

The tag ``v1.0`` first stood on commit ``eefb4d6``, the last of three commits
on which the levels had passed in three invocations (run R16). It was moved to
``8e23cd7`` once a single ``make signoff`` of one commit had passed. The
design files of the two commits are the same; ``8e23cd7`` changes the
documents, the run records and the Makefile's ``signoff`` target, which runs
the levels two at a time.

1 Closing run
=============

The figures of these notes are those of run R17
(``runs/R17_single_closing_run.rst``). ``make signoff`` ran on 2026-12-20
from a clean checkout of commit ``8e23cd7``, with an empty ``build/`` and an
empty ``HOME``, beside the locked limits, and ended with exit 0 after 2 hours
16 minutes. It rebuilt both revisions from the RTL, ran the sign-off command
with ``--record`` on the four levels, then the own checks of both revisions,
the ECO's frozen check and its bad inputs, the ECO's own proof and ``make
handoff``. The verdicts are listed in the following table.

=================  =====================================================
Level              Verdict
=================  =====================================================
``uft_group``      ``SIGNOFF PASS uft_group``, 28 passed
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco``, 29 passed
``uft_top``        ``SIGNOFF PASS uft_top``, 29 passed
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco``, 29 passed
Own checks         flat timing 4 of 4, scan 24 of 24 chains, reset 3 of
                   3 and targets 9 of 9 in each revision, the ECO frozen
                   check and its 2 bad inputs, the ECO's own proof
=================  =====================================================

The main figures are listed in the following table. Setup is at SS in the
functional mode, hold at FF, and the drop is that of the worse rail.

=====================  ===========  ===========  ==========  =========  ==========
Level                  Setup        Hold         IR drop     Power      Cells
=====================  ===========  ===========  ==========  =========  ==========
``uft_group``          +21.0 ps     +13.8 ps     0.472%      60.2 mW    27,446
``uft_group-eco``      +20.8 ps     +13.8 ps     0.472%      60.2 mW    27,516
``uft_top``            +66.2 ps     +13.5 ps     1.355%      271.2 mW   27,045
``uft_top-eco``        +65.9 ps     +13.5 ps     1.355%      271.2 mW   27,045
=====================  ===========  ===========  ==========  =========  ==========

The ECO adds or moves 95 cells of the group against a limit of 300, and is
proven equal to the patched RTL by the sign-off command and by the project's
own proof. These figures equal those of run R16, whose databases R17 rebuilt
byte for byte.

2 Release bars
==============

``signoff run signoff/<level>.toml --release`` ran on R17's build for each
level, from the same checkout of ``8e23cd7``, each with its own ``--out``
(``build/signoff/release_<level>``), after or beside the closing run. The
checkout moved to ``b6b659f`` while three of them ran; that commit changes
only ``flow/handoff.mk``, which no sign-off configuration reads. The
release bars allow nothing open. Each run's record check compared its
figures with those that R17 had just written. The last lines were::

  SIGNOFF PASS uft_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_group-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS uft_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every level passes the release bars. The open item of ``signoff/pending``,
the outline's aspect, is a row of the project's own under a key without a
colon, which no check of the command judges, so the release runs do not see
it; it stays open all the same (section 4).

3 Deliverables
==============

``make handoff`` writes the hand-off of the base into ``build/handoff/base``
and of the ECO revision into ``build/handoff/eco``, each with ``uft_group``
and ``uft_top``: GDS, the final netlists with scan, SPEF at SS, TT and FF
(at SS and FF only in the hand-off of ``8e23cd7`` itself; commit ``b6b659f``
adds TT, and its ``make handoff`` ran on R17's build),
the SDC of each mode as signed off, timing reports of each mode at SS and FF,
the group's LEF and Liberty at each corner, the pin order, a power report per
rail and a manifest with checksums, the commit and the run. The ECO folder's
``DIFFERENCES.txt`` lists the files that differ from the base's and why. The
integration notes (``doc/integration.rst``) describe how a revision is
chosen.

4 Waivers, exceptions and open items
====================================

No DRC or LVS waiver is used. The timing exceptions of the constraints are
listed in the following table, each with its reason in the constraints.

==================================================  ===============================================
Exception                                           Reason
==================================================  ===============================================
``set_max_delay 900`` between ``clk`` and ``hclk``  the handshake's toggles and their data cross
(both ways), ``-ignore_clock_latency``              through synchronizers, bounded to one core
                                                    period
``set_false_path -hold`` between ``clk`` and        the same crossings, whose hold a bound cannot
``hclk``                                            give
``set_multicycle_path 2`` (setup, 1 for hold)       the dispatch words to the groups load one
from the dispatch words through the group pins      cycle before their valid rises; a unit bench
                                                    asserts that they hold
``set_max_delay 900`` and ``set_false_path -hold``  the asynchronous core reset into its
from ``rst_n``                                      synchronizer
``set_case_analysis`` on ``scan_en`` and            the mode of each constraint file
``test_mode``
==================================================  ===============================================

The sign-off configurations allow these items, each with its reason: the
group's ``test_mode`` input, which it does not read; the AHB inputs
``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, and the unused high bits
of ``lrn_data``, at the top; the scan ports, inserted by the layout; and the
top's clock-domain crossings, each with its scheme.

The open items of ``signoff/pending`` are listed in the following table.

==================  ===========================================================
Row                 Item
==================  ===========================================================
``outline-aspect``  the die is 699.19 x 266.49 um, aspect 2.62, against about 3;
                    the 42 um result banks under the groups' pin rows set the
                    72 um strip, and three floorplans nearer 3:1 failed on
                    timing or on the banks' pin access (run R14)
==================  ===========================================================

Known weaknesses, none of which the sign-off command fails:

* The deck's report of one judged window of the top lists an M3.S.2 and an
  M3.S.6 marker at (313.33, 20.33) um, two short M3 stubs of one net 18 nm
  apart, which the drc check did not count (run R13).
* The top's strip routes at the edge of its capacity: a 0.4% smaller top
  netlist, synthesized against groups without hold padding past the margin,
  left 62,978 router violations (run R15), so the routed design keeps 136,829
  cells, 1.30 times the estimate.
* Four mutants survive, argued in runs R05 and R10 against the final RTL.
* The Murphi model of the engine does not reach two dynamic copies of one key.
* The lock check has nothing to compare in a checkout without the locked
  files beside it, as in CI; the closing run stood beside them and passed it.
