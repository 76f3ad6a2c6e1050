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
