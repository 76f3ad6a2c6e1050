..
   ----------------------------------------------------------------------------
   design_review.rst : review findings on the Twiner-UFT plan and their fixes
   ----------------------------------------------------------------------------

==============================
Twiner-UFT design review
==============================

1 Result
========

The plan was reviewed before design work by reviewers who had no part in it and
who received only the Twiner-UFT requirements and the plan. Every finding was
shown with a failing case, and the plan was fixed before the RTL was started. No
requirement was relaxed. The findings are listed in the following table.

=====  ==========================================  ========  ==============================================  ====================================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================================
DR-1   A station that sends only into pipeline 0   serious   A MAC hit reports its static and hit bits in    ``+test=aging``. Without refresh learns the station
       is refreshed only in copy 0 of the block,             ``res_data``. The ingress pipeline sends a      misses after exactly two sweep passes, and with them
       so copies 1 to 3 age it out on the second             source hit with hit bit 0 to the learn          it still hits after three.
       pass and its frames flood.                            arbiter, and a learn rewrites a matching
                                                             dynamic entry with the hit bit set.
DR-2   The sweep must rewrite a word but the       serious   Each pair returns the corrected word of the     ``+test=aging`` and ``+test=entries``. A CPU read
       engine receives only flags and the                    addressed bank, or both words of a double       after a pass returns the same key with hit 0, writes
       payload, and the banks have no write mask,            entry, over the read-back lane. The sweep       and read-backs of all four types are bit-exact, and
       so it cannot age or scrub.                            writes back cleared hit bits and corrected      an injected bit error is scrubbed.
                                                             errors.
DR-3   Learns in every cycle and lookups at 81%    serious   A waiting CPU command goes first, a waiting     ``+test=flood``. Every CPU command completes within
       of one group starve CPU commands and                  refresh gets at least every fourth operation,   its bound, and a station sending one frame per
       refreshes.                                            and learn and sweep alternate.                  microsecond survives three passes. The maintenance
                                                                                                             model checks the bounds.
DR-4   A reset of one domain alone breaks the      serious   Held words have no reset. Both ends of the      ``+test=core_reset``, ``+test=fabric_reset`` and
       toggle handshake and replays or zeroes a              handshake are reset while either domain is in   ``+test=handshake``, each reset in five handshake
       command.                                              reset, the core ignores the request while the   phases, and the handshake model with its failing
                                                             fabric is in reset, and the fabric answers      variants.
                                                             ERROR while the core is in reset (Twiner-UFT
                                                             specification, section 6).
DR-5   The first AHB transfer after a reset is     serious   ``ahb_hresetn`` is released on an ``hclk``      ``+test=fabric_reset`` writes in the first cycle
       lost behind a reset synchronizer, and the             edge and used without a synchronizer. The       after release and reads back in the second.
       first keys after ``rst_n`` get no result.             interface states the ``key_valid`` window.      ``+test=core_reset`` sends a key in the first cycle
                                                                                                             after the window.
DR-6   Under a lookup in every cycle the init      minor     The init takes every slot for 256 cycles and    ``+test=core_reset`` with keys to one group in every
       sweep of one group never ends.                        answers lookups as a miss without a read.       cycle. The init ends and ``lrn_ready`` rises.
DR-7   A double entry written in two commands can  minor     One command writes both banks of the pair in    ``+test=learn`` with a double write racing a learn
       be split by a learn between them.                     one slot.                                       to the same bucket, and the maintenance model.
DR-8   All-zero and all-one words decode as        minor     Check bits 0 and 1 are stored inverted, and     ``tests/uft_ecc_decode_tb.sv``: both words report an
       valid.                                                the init writes the encoded invalid word.       error. ``+test=entries`` writes both raw and checks
                                                                                                             ``res_error`` on lookups of the bucket.
DR-9   Macros and planned cells fill the group to  serious   The group is sized for about 3,500 um2 of       The utilization check at global placement in CI, the
       52% once layout cells are added.                      routed cells (162 x 184 um), and the SRAM       utilization of the routed group, and the clock-tree
                                                             clock pins are tapped about 50 ps early.        run record with the hold cells on SRAM inputs.
DR-10  The IR-drop split leaves the top over its   serious   The limit is shared as 0.5% in a group and      The ``ir`` check of sign-off on ``uft_group`` and on
       share.                                                2.0% at the top, with bumps on a 40 um pitch    ``uft_top`` with the bump sources. The two figures
                                                             for each rail.                                  add to 2.5% or less.
DR-11  The die was 4 um too narrow for the         minor     Channels of 10 um, a west column of 25 um and   The top floorplan check (pin sides, channel widths,
       groups, channels and west column.                     a die of about 715 x 240 um.                    aspect ratio).
DR-12  Six or ten banks do not fit two rows of     minor     A count other than 8 gets its own floorplan     The floorplan script at the chosen count, checked
       two pairs.                                            before the outline is frozen.                   for utilization and aspect ratio.
=====  ==========================================  ========  ==============================================  ====================================================

2 Second review
===============

A second review read the plan and the requirements again, without running
anything, and reported five cases. Each case held for the plan, and each now
has a test that ran on the design. The cases are listed in the following
table.

=====  ==========================================  ========  ==============================================  ====================================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================================
DR-13  With one age bit, the copy that sees a      serious   Dynamic MAC entries carry a two-bit age (hit    ``+test=age_copies``: the dut sees only the
       station keeps its hit bit set for a whole             and aged). An entry is invalidated at the       broadcast learns of a modelled copy that sweeps at
       pass and sends no learn, while another                third sweep visit after its last learn or       another phase. The station stays over four passes
       copy clears the bit and ages the entry out            refresh, and a source hit refreshes whenever    and leaves at its third visit once it stops. It
       though the station still sends.                       hit is 0 (Twiner-UFT specification, section     fails on the one-bit design. ``+test=aging`` checks
                                                             5.3).                                           the age table.
DR-14  A learn that finds a static and a dynamic   serious   A learn leaves a static copy and invalidates    ``+test=learn``, learns over a static and a dynamic
       copy of its key renews the dynamic one                every dynamic copy, and otherwise keeps only    copy and over two dynamic copies, with the words read
       forever, so the duplicate never ages out              the lowest-numbered dynamic copy.               back and the counters checked.
       and can move the static station's traffic.
DR-15  Host and exact-match entries written as     serious   Already so in the RTL. The specification now    ``+test=aging``: dynamic IPv4, IPv6 and exact
       dynamic are aged out although lookups hit             states that the sweep ages only dynamic MAC     entries with hit 0 and 1 stay unchanged over three
       them, because only MAC source hits                    entries and only scrubs the others.             passes beside a MAC entry that ages out.
       refresh.
DR-16  A reset clears a toggle that reaches the    serious   Each toggle passes two stages more than the     ``tests/uft_ahb_handshake_tb.sv`` and
       other domain one edge before the reset's              reset status it follows, and a toggle change    ``tests/uft_command_handshake_tb.sv`` put the toggle
       status, so a command ends as done that                is refused in the cycle in which that status    up to two edges ahead of the status. Both fail on the
       never ran, or a held command runs again.              shows the other domain in reset.                design with one extra stage.
DR-17  Software reads a slot free, a learn fills   serious   TABLE_WRITE_IF writes only if each addressed    ``+test=write_if``: free, same-key and taken slots,
       it, and a plain CPU write then erases the             word is free or holds the key of its new        deletes, double entries, an uncorrectable word and a
       learned station, which the copy that sees             word, in one engine operation, and reports      learn racing the write at several offsets.
       its frames does not relearn for a pass.               STATUS bit 6 otherwise.
=====  ==========================================  ========  ==============================================  ====================================================

3 Review of the changes
=======================

The changes made for the second review were reviewed in turn, from the
requirements and the specification only. The serious findings are listed in
the following table.

=====  ==========================================  ========  ==============================================  ====================================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================================
DR-18  The cleared request and the registered      serious   The request is cleared one ``hclk`` edge after  ``tests/uft_command_handshake_tb.sv`` (the core end
       fabric reset leave on one edge, and clock             the registered reset leaves, so it arrives at   with the toggle up to two edges ahead), and the
       skew at the top can put the request three             least 1.6 ns behind it.                         derivation in the specification, section 6.2. No
       edges ahead, past the two extra stages.                                                               test shows the skew itself.
DR-19  A static MAC entry written with hit 0 is    serious   The ingress pipeline sends a learn only for a   Not testable in the block: the rule is the ingress
       never aged or refreshed, so every source              source hit on a dynamic entry with hit 0, and   pipeline's (Twiner-UFT integration notes, section
       hit of its station sends a learn to all               software writes static entries with hit 1.      2). ``+test=aging`` shows that the sweep leaves
       four copies.                                                                                          static entries unchanged.
DR-20  The map-change procedure copied entries to  serious   Copies go into free slots with TABLE_WRITE_IF,  Not testable in the block: a software procedure
       the same bank and row of the new group,               and the old copies are deleted with             (Twiner-UFT integration notes, section 4.3).
       overwriting what that slot held.                      TABLE_WRITE_IF, valid 0 and the key.            ``+test=write_if`` covers the command itself.
DR-21  The ``ahb_hresetn`` width was derived for   serious   Each side's receiving stages are held clear by  The leg table of the specification, section 6.2.
       the request leg only, and the acknowledge             its own reset, which the RTL already did, and   ``+test=fabric_reset`` resets the fabric in every
       that the core clears must not reach a                 all four legs are derived against the           handshake phase, with zero crossing delay.
       fabric that has left reset.                           widths, which hold.
=====  ==========================================  ========  ==============================================  ====================================================

The minor findings were fixed in the documents: the station guarantee now
allows for the learn latency and a sweep step's wait (frame gap below
``T - L - W``), the meeting-request rows for a refresh against a sweep step
and for TABLE_WRITE_IF against a learn of the same key follow the new rules,
the CPU command latency and the STATUS timing were counted again, the rules
for STATUS bits 3 to 6 are stated, and the hold half of the dispatch's
two-cycle exception is named.

4 Review of the outline near 3:1
================================

The plan for release 1.1, which moves the result banks into the west column
and narrows the strip to 50 um, was reviewed from the requirements and the
plan only before the floorplan was laid out. The findings are listed in the
following table. Each is covered by the routed top of run R18.

=====  ==========================================  ========  ==============================================  ====================================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================================
DR-22  Result output registers by the column,      serious   The output registers stay by the result         The sign-off port budget check on ``res_*`` in the
       about 350 um from the ``res_*`` pins,                 pins, and the banks' read data carries          routed top, and the worst bank-to-output path, both
       leave 4 to 44 ps of the 410 ps output                 the wire back to them in a full cycle.          quoted in R18.
       budget before the margin and the port
       skew.
DR-23  A merge register by the column is about     serious   The merge's last stage stays in the middle of   The routed top's worst merge-to-bank and group-return
       575 um from group 3's return pins and                 the strip, and the bank stage carries the       paths at SS, quoted in R18.
       misses one cycle by about 90 ps.                      wire to the column.
DR-24  The west-column evidence came from a        serious   The banks leave the column's south end and a    R18: the attempt's global route, congestion map,
       global route without the groups' edge                 west lane free, and each attempt is routed      detailed route with the edge obstructions, routed
       obstructions, where a strip that once                 through detailed routing with the edge          violations and slack.
       passed global route met 76,000 markers.               obstructions before its outline is taken.
DR-25  The west pins start at the south corner     minor     The banks stand stacked from the north edge     The floorplan check's pin rule (no west pin beside a
       and would stand beside banks placed at the            down, so the west pins stand beside the free    bank, with its bad input), and the sign-off
       column's south end.                                   south end and the command logic's wires.        placement and routing checks of R18.
=====  ==========================================  ========  ==============================================  ====================================================

The review also named effects that it did not work through, which were
measured on the routed top instead (R18): the key broadcast to the easternmost
group after the groups moved 25 um east, the drift of a delay branch between
the corners, hold on the bank inputs at FF with the banks' unshared clock
branch, and the top's IR drop with the banks at the west end.


5 Review of the clock-tree and hold plan
========================================

The plan for release 1.2, which recovers the hold cells and the top's setup
margin at the same targets, outline, RTL and testbench, was reviewed from the
requirements and the plan only before any setting was changed. The findings
are listed in the following table.

=====  ==========================================  ========  ==============================================  ====================================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================================
DR-26  Hold repaired at each corner alone pads     serious   Hold repair stays in one session with SS, TT    R23: the top's key and scan input paths at SS and
       freely at FF, and a later repair at SS                and FF loaded. What it leaves over is taken     FF, from the flow's extracted database and from
       removes no buffer, so the top's key and               off on the extracted layout with each corner    sign-off, side by side. R25: the top's worst setup
       scan inputs miss setup at SS.                         measured alone, as sign-off times it.           and hold in the hold fix stage and in sign-off.
DR-27  A guard set on the group alone ignores      serious   The group keeps 10 ps at every corner alone     R23: the flat timing check at FF, with the worst
       flat timing, where hold inside a block                after the trim, sign-off's 5 ps and the 4 to    group paths alone and flat on the same databases.
       reads 4 to 6 ps worse.                                6 ps of flat timing.                            R25: the group's worst endpoint, +8.4 ps alone
                                                                                                             and +8.0 ps flat.
DR-28  Synthesizing the top again against new      serious   The top is synthesized against fixed budgets    R21: the top's netlist (12,342 cells against
       group views repeats R15's overflow.                   taken from release 1.1's group view, and        12,339) and its global route against R19's. The
                                                             judged at global route first.                   edges of R15's failed pass were not named (R21).
DR-29  A planned trunk leaves the gated branches   serious   The tree builder builds every branch, gated     ``make clock-figures``: every gate's registers at
       untreed or unbalanced.                                ones included, without data-path timing, and    SS and FF, and each bank's lead against its own
                                                             each gated branch is read at SS and FF.         registers (R21, R23, R25).
DR-30  Baselines came from release 1.0 and an      serious   Release 1.1 is counted first on R19's           R20, and the tables of R23 and R25 with 1.1 and
       older group run.                                      databases, with the same scripts that count     1.2 side by side.
                                                             1.2.
=====  ==========================================  ========  ==============================================  ====================================================
