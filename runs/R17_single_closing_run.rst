..
   ----------------------------------------------------------------------------
   R17_single_closing_run.rst : one make signoff of one commit, both revisions
   ----------------------------------------------------------------------------

==================================================================
R17 One make signoff of one commit, both revisions, clean checkout
==================================================================

``make signoff`` ran once on 2026-12-20 from a clean checkout of commit
``8e23cd7``, with ``build/`` a link to an empty folder and an empty
``HOME``, from 17:31 to 19:47 UTC (2 hours 16 minutes on 15 cores). The
checkout stood beside the locked files, so the lock check compared them
this time (``lock`` passed at every level, where R16 had it not
applicable). The make run rebuilt the group, the ECO group and the top of
both revisions from the RTL to GDS and views in 12 minutes, ran the sign-off
command with ``--record`` on the four levels, two at a time with 7 jobs each
(each top after its own group), and then the own checks of both revisions,
the ECO's frozen check and its bad inputs, the ECO's own equivalence proof
and ``make handoff``. It ended with exit 0.

Commit ``8e23cd7`` differs from R16's commits only in the documents, the run
records and the ``signoff`` target of the Makefile, which now runs the
levels two at a time. The rebuilt databases equal R16's byte for byte (the
synthesized netlists of both levels, the group's FF view and the final DEFs
of the group, the ECO group and the top, compared by checksum), and
``runs/signoff.csv``, rewritten by ``--record``, came out unchanged.

1 Levels
========

The last line of each level's run::

  SIGNOFF PASS uft_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS uft_group-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS uft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS uft_top-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` writes the figures rather
than comparing them. Excerpts of the top's report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  ir           2 of 2 items passed, 4119 s
          note: static, with ideal supplies: VDD at the 476 points of power.sources; VSS at the 504 points of power.sources
  PASS  drc          3 of 3 items passed, 4953 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
          note: the deck ran on 378 of the die's 1890 windows; --seed draws others
          note: 231386 markers lie in 16 rules that stock blocks break too, and are not judged

and of the ECO group's::

  PASS  frozen       5 of 5 items passed, 335 s
  PASS  lvs          7 of 7 items passed, 521 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  figures: ... setup_slack_ns=0.020808 hold_slack_ns=0.013813 ... eco_cells_added_or_moved=95 eco_cells_changed=205

2 Figures
=========

The main figures are listed in the following table. Setup is at SS in the
functional mode, hold at FF, and the drop is that of ``VDD`` and ``VSS``.

=====================  ===========  ===========  ===============  =========  ========
Level                  Setup        Hold         IR drop          Power      Cells
=====================  ===========  ===========  ===============  =========  ========
``uft_group``          +21.0 ps     +13.8 ps     0.472%, 0.345%   60.2 mW    27,446
``uft_group-eco``      +20.8 ps     +13.8 ps     0.472%, 0.345%   60.2 mW    27,516
``uft_top``            +66.2 ps     +13.5 ps     1.329%, 1.355%   271.2 mW   27,045
``uft_top-eco``        +65.9 ps     +13.5 ps     1.329%, 1.355%   271.2 mW   27,045
=====================  ===========  ===========  ===============  =========  ========

The worst setup path of the group runs from ``mnt_cmd_valid`` to the
command data's clock gate, that of the top from ``u_group3/mnt_rdata[117]``
to ``u_command.read_data[117]``. Shift-mode setup was +6,657 ps in the group
and +387 ps at the top. The ECO group added or moved 95 cells against the
limit of 300.

3 Own checks and hand-off
=========================

Both revisions passed every own check::

  FLAT PASS func   SS  setup  wns      51.5 ps  tns         0.0 ps  at u_command.read_data[130]$_DFFE_PP_
  FLAT PASS func   FF  hold   wns      10.0 ps  tns         0.0 ps  at u_learn.input_entry[75]$_DFF_P_
  FLAT PASS shift  SS  setup  wns     384.6 ps  tns         0.0 ps  at _14229_/B
  FLAT PASS shift  FF  hold   wns      10.0 ps  tns         0.0 ps  at u_learn.input_entry[75]$_DFF_P_
  timing: 4 passed, 0 failed
  scan: 4 passed, 0 failed
  scan: 20 passed, 0 failed
  reset: 3 passed, 0 failed
  targets: 9 passed, 0 failed
  PASS eco frozen: 8 macros, 2 special nets, 71107 wires and vias unchanged
  eco frozen cases: 0 of 2 not as expected

The ECO's own equivalence proof (``make eco-equiv``) ended with exit 0. The
flat timing lines above are the base's; the ECO revision gave the same slacks (flat
func FF setup +255.0 ps against +255.1 ps), with 162,299 leaf cells in place
of 162,019 and 137,109 cells with the four group copies in place of 136,829.
``make handoff`` wrote both folders from this run: 32 files in the base's
manifest and 33 in the ECO's, each naming commit ``8e23cd760eec``, and the
ECO folder's list of differences found 19 of 32 files different, as its
table expects.

That hand-off held SPEF at SS and FF only, though the layout writes it at
TT as well and the integration notes list all three. Commit ``b6b659f``
makes the hand-off copy the SPEF of every corner; ``make handoff`` from that
commit on the same build (the design's files unchanged, so no stage ran
again) then wrote 34 files in the base's manifest and 35 in the ECO's, each
naming commit ``b6b659f58e80``, with 20 of 34 files different, as the table
expects.

4 Release bars
==============

``signoff run signoff/<level>.toml --release`` ran on the same build for each
level, each with its own ``--out`` (``build/signoff/release_<level>``): the
ECO group from 18:30, the group and the top from 19:36, the ECO top from
19:51, the last ending at 21:41. The checkout moved to ``b6b659f`` (section
3) while three of them ran; that commit changes only ``flow/handoff.mk``,
which no sign-off configuration reads. Each passed, its record check comparing
with the figures that this run had written::

  SIGNOFF PASS uft_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_group-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS uft_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Not run or open
=================

* The outline's aspect stays at 2.62 (``outline-aspect`` in
  ``signoff/pending``, run R14).
* The deck judged 378 of the top's 1,890 windows, and its report of one of
  them lists a marker that the drc check did not count (run R13).
* The machine's notes advise one whole sign-off run at a time. This run had
  two at a time, and from 18:30 a release run of the ECO group beside them
  (section 4); 37 of the 47 GB were in use at 18:50, and no run ran out of
  memory.
