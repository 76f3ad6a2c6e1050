..
   ----------------------------------------------------------------------------
   spec.rst : specification of Twiner-UFT
   ----------------------------------------------------------------------------

============================
Twiner-UFT specification
============================

1 Design
========

Twiner-UFT is the unified L2 and host forwarding table of one ingress pipeline
of a switch ASIC. It takes one lookup in every ``clk`` cycle, with no
backpressure, and returns a 64-bit result 14 cycles later, one cycle inside the
15-cycle limit of the Twiner-UFT requirements. Learns, age refreshes, the aging
sweep and CPU commands use the bank slots that lookups leave free. The block is
built in ASAP7 and every SRAM is a kit macro. The ports, registers, word formats
and ordering rules are given in the Twiner-UFT interface, and this document
does not repeat them.

The main figures are listed in the following table.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Core clock            ``clk``, 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C
Fabric clock          ``hclk``, 400 MHz (2.5 ns), asynchronous to ``clk``
Scan shift            100 MHz on both clock ports
Partitions            4 bank groups, ``uft_group`` hardened once and placed as
                      ``u_group0`` to ``u_group3``
Banks per group       ``BANKS_PER_GROUP`` = 8, in 4 pairs
Group SRAMs           8 x ``fakeram_256x128`` (16.72 x 84 um)
Top SRAMs             4 x ``fakeram_256x64`` (16.72 x 42 um), result table
Table capacity        8,192 single words (4 groups x 8 banks x 256 rows)
Cells (estimate)      22,000 per group and 17,000 at the top, 105,000 in all
Lookup latency        14 cycles, fixed
Lookup rate           1 per cycle, 893 Mlookups/s needed (section 4.2)
====================  ==========================================================

2 Levels and units
==================

2.1 Levels
----------

The design has two levels, ``uft_group`` and ``uft_top``, and each exists in
two revisions, base and ECO. Both levels have the modes ``func`` and
``shift``. The SDC clock names are the port names ``clk`` and ``hclk``. The
sizing parameter lives in the package ``uft_pkg`` and is never overridden at an
instance.

``rst_n`` is asserted asynchronously and released through the reset
synchronizer ``u_reset_sync``. ``ahb_hresetn`` is released on an ``hclk`` edge,
as AMBA requires, so it is timed as an AHB input and used without a
synchronizer. The two stages of ``u_reset_sync`` are the only flops with an
asynchronous reset, and they stay off the scan chains. Every other reset is
synchronous, so no scan flop has an asynchronous reset pin. Most data
registers (keys, tags, payloads, the held command words and the read data) have
no reset, and neither do the status synchronizers into ``hclk`` (section
6.2).

2.2 Units
---------

Each unit is one module in one file. The units are listed in the following
table, the hardest first.

========================  =====  ==============================================================
Unit                      Level  Function
========================  =====  ==============================================================
``uft_bank_pair``         group  two SRAM wrappers, read registers, two SEC-DED decoders, two
                                 comparators, read-back lane
``uft_maint``             group  maintenance engine, aging and scrub sweep, init sweep,
                                 refresh queue
``uft_hit_select``        group  priority select and payload multiplexer, site of the ECO
``uft_issue``             group  boundary registers, slot decision, address and write-data
                                 fan-out
``uft_ecc_encode``        group  check bits for the write bus
``uft_hash``              top    masked CRC, repartition map, rows (two instances)
``uft_dispatch``          top    broadcast of lookups and maintenance commands to the groups
``uft_merge``             top    merge of the four group responses
``uft_result``            top    result table and output format
``uft_learn``             top    learn FIFO, hashing and dispatch
``uft_ahb``               top    AHB-Lite slave and fabric-side registers
``uft_command``           top    core-side registers, table and result commands, counters
``uft_sram_256x128``      both   SRAM wrapper (``u_macro``)
``uft_sram_256x64``       both   SRAM wrapper (``u_macro``)
``uft_clock_gate``        both   ICG wrapper with scan override
``uft_sync``              both   two-stage synchronizer
``uft_reset_sync``        top    reset synchronizer
========================  =====  ==============================================================

The floorplan scripts find the macros by instance name. In ``uft_group`` the
pairs are ``g_pair[p].u_pair`` and each pair holds ``u_bank_even`` (bank
``2p``) and ``u_bank_odd`` (bank ``2p+1``). In ``uft_top`` the groups are
``u_group0`` to ``u_group3`` and the result banks are
``u_result.g_bank[i].u_bank``. Synchronizer instances are named ``u_sync_*``.

The clock-domain crossings are listed in the following table. All core-side
configuration lives in the ``clk`` domain and is written through the handshake.

============================================  ===========  ==============================================
Signal                                        Direction    Crossing
============================================  ===========  ==============================================
Request toggle                                hclk to clk  synchronizer and two more stages
Acknowledge toggle                            clk to hclk  synchronizer and two more stages
Registered fabric reset                       hclk to clk  synchronizer without reset
Core-reset status                             clk to hclk  synchronizer without reset
Init done, ECC alarm                          clk to hclk  synchronizer without reset
Held command, address and write-data words    hclk to clk  held still until the synchronized request
                                                           loads them
Read data, STATUS bits 3 to 6                 clk to hclk  held still from before the acknowledge until
                                                           the next command, read only while busy and
                                                           STATUS bit 1 are 0. The status bits hold
                                                           through the core reset and clear in the
                                                           first ``clk`` cycle after it
============================================  ===========  ==============================================

3 Table organization
====================

A group holds four pairs, and each pair has its own CRC row, so a key has one
candidate row in every pair. MAC and IPv4 host entries take one word in either
bank of a pair. IPv6 host and exact-match entries take the same row in both
banks of a pair. A bucket is therefore 8 single slots or 4 double slots. Each
word carries 120 data bits and 8 Hsiao SEC-DED check bits. Two check bits are
stored inverted, so neither an all-zero nor an all-one word is a codeword. The
repartition map picks the group from the key type and 4 hash bits, so software
can give groups to types.

4 Lookup pipeline
=================

4.1 Stages
----------

A key sampled at edge ``t`` gives its result at edge ``t+14``. The register of
stage ``k`` is loaded at edge ``t+k-1``. The stages are listed in the following
table.

=====  =============  ============================================================
Stage  Level          Work
=====  =============  ============================================================
1      top            key input register at the pins
2-3    top            masked CRC, repartition map, pair rows
4      top to group   broadcast bus, registered at the group's ``req_`` inputs
5      group          slot decision, SRAM address, enable and write data at the
                      macro pins (the SRAM is the stage-5 register)
6      group          raw SRAM word registered beside the macro pins
7      group          syndrome and correction
8      group          key compare, per-bank hit, static and free flags
9      group          hit select (lowest-numbered bank) and payload into ``rsp_``
10     group to top   return bus, registered at the merge
11     top            merge of the four groups, result-table address (the result
                      SRAM is the stage-11 register)
12     top            result SRAM read data registered
13     top            result format
14     top            output register driving ``res_*``
=====  =============  ============================================================

The tag and type ride a delay line at the top. A lookup goes only to its own
group, so the other three groups see a free slot in that cycle. For lookups the
read data of a bank never leaves its channel. Correction and compare sit beside
the macro pins, and only flags and the payload reach the select. The path from
compare to select (stages 8 and 9 in ``uft_hit_select``) must keep at least
100 ps of setup slack in the base design, because the ECO adds logic there.

4.2 Lookup rate
---------------

The line rate of a pipeline is 12 x 25G, or 300 Gb/s. A minimum-size frame
takes 84 bytes on the wire with its preamble and gap, so the pipeline carries
at most 300e9 / 672 = 446.4 Mpps. Every frame needs a source and a destination
lookup, so the block must take 892.9, about 893, Mlookups/s. At 1.1 GHz this is
81% of the slots. When lookups spread evenly, each group sees about 20% of the
slots taken. When the map sends all traffic to one group, that group still keeps
19% of its slots for maintenance. The workload run of the testbench measures the
rate as ``FIGURE lookup_mlps``, which must reach 893.

5 Maintenance and ordering
==========================

5.1 Engine
----------

Each group has one maintenance engine (``uft_maint``) with at most one
operation in flight. An operation takes a stage-5 slot only when no lookup for
its group is present in that cycle. A read-modify-write reads the bucket in one
free slot, receives the corrected words over the read-back lane, forms the new
words and writes them in a later free slot. The engine writes the words it
formed from its read, so a bit error that arises in a word after the read is
overwritten. Every pair returns the corrected word of the addressed bank, or
both words of a double entry, because the banks have no write mask and every
rewrite needs the whole word.

No stall or bypass is needed. The engine owns the bucket from its read to its
write, because it is the only writer outside the init. A lookup whose slot
comes before the engine's write sees the old word, and one whose slot comes
after sees the new word.

5.2 Requesters
--------------

The engine serves a waiting CPU command, the refresh queue, the learn buffer
and the aging sweep. When it is idle it chooses in this order:

1. a waiting CPU command
2. a waiting refresh, if three operations of any kind have ended since the last
   refresh, or if no learn and no sweep step waits
3. learn and sweep step in turn when both wait, or whichever waits

The command handshake lets only one CPU command be outstanding. A sweep row
step is requested every ``cfg_age_interval`` cycles, and a request that comes
while one is still waiting is merged with it, so requests never pile up and a
slow engine only stretches the pass. The learn buffer holds one learn and is
free again when the operation of that learn has ended.

The resulting service bounds are counted in operations and hold whenever free
slots come. A CPU command waits at most for the operation in progress. A
refresh waits at most three other non-CPU operations. A learn or a sweep step
also waits at most three other non-CPU operations (the one in progress, one
refresh and one step of the other kind). The maintenance model confirms each
bound and shows that none of them can be lowered (section 7.2). The bounds in
cycles follow once the operation lengths of the RTL are known.

A group that receives a lookup in every cycle gives its engine no slot at all.
Its learns, refreshes, sweep steps and table commands then wait until a free
slot comes, and the AHB command stays busy. No lookup is ever delayed.

5.3 Learn, refresh and sweep
----------------------------

A learn is hashed at the top on a second ``uft_hash`` instance and sent to its
group. A static copy of the key wins: it is left alone and every dynamic copy in
the bucket is invalidated. Without a static copy the lowest-numbered dynamic
copy is rewritten with the new destination and a fresh age, and any other copy
is invalidated. Otherwise the key goes to the lowest-numbered free bank. A copy
that a CPU write by address put beside a learned entry therefore lasts only
until the next learn of its key, and a dynamic duplicate is never renewed beside
a static entry. Neither word of a double entry is ever free, so a learn never
splits one.

A MAC source hit on a dynamic entry whose hit bit is 0 queues a refresh of that
bank and row. The queue holds 4 entries, and a refresh that finds it full is
dropped and counted. The other three copies of the block never see the
station's frames, so the ingress pipeline must also send such a hit to the learn
arbiter as a learn (Twiner-UFT integration notes, section 2).

A dynamic MAC entry has a two-bit age, its hit and aged bits. A learn or
refresh makes it fresh (hit 1, aged 0). A sweep visit clears hit, then sets
aged, and at the third visit after the last learn or refresh invalidates the
entry. A source hit on an entry that is not fresh queues a refresh and, through
the ingress pipeline, a learn to all four copies. The four copies sweep a row at
different times, but each visits it once in a pass time ``T``. Let ``L`` be the
time from a source lookup until its learn has been written in every copy, and
``W`` the largest wait of a sweep row step. A station whose frames on any
pipeline are less than ``T - L - W`` apart is then relearned in every copy
before that copy can reach its third visit: its own copy's first visit after the
last learn clears hit within ``T + W``, the station's next frame comes before
``2T - L``, and its learn is written before ``2T``, the earliest third visit of
any copy. With a single age bit the copy that sees the station's frames keeps
hit set for a whole pass and sends nothing, while another copy ages the entry
out. Only a dynamic entry's source hit sends a learn, because a static entry is
never aged and keeps the hit bit that software wrote.

The sweep ages only dynamic MAC entries, because only MAC source hits refresh.
Host and exact-match entries are written by software, and the sweep only
scrubs them, whatever their static and hit bits. Every corrected single-bit
error is written back, so the sweep also scrubs the table.

5.4 Init
--------

After ``rst_n`` every group writes the encoded invalid word to every row of
every bank. The init takes every slot for 256 cycles, so it ends under any
lookup load. Lookups during it are answered as a miss without an SRAM read,
``lrn_ready`` is low and table commands wait. The result table is not cleared.

6 Command handshake
===================

6.1 Operation
-------------

Software writes ADDRESS and WDATA, which are the held command words, and then
COMMAND. The fabric side toggles its request, and the core side sees the toggle
through a synchronizer, copies the held words, runs the command and
toggles its acknowledge. STATUS.busy is set by the COMMAND write and cleared
when the synchronized acknowledge equals the request. The held words cannot
change while busy is 1, because writes to them get ERROR.

6.2 Resets
----------

Both ends of the handshake are reset while either domain is in reset. The rules
are listed here, and the handshake model checks them:

* The fabric side clears its busy flag while ``ahb_hresetn`` is low, and its
  request while the registered fabric reset is low, which is one ``hclk`` edge
  later. Both are also cleared while the synchronized core-reset status is 1.
  COMMAND writes and RDATA reads get ERROR while the core is in reset.
* The core side clears its acknowledge and its copy of the last request while
  ``rst_n`` is low or while the synchronized ``ahb_hresetn`` is low, and it takes
  no command in that time. A command that is already running when the fabric
  reset is seen goes on to its end, and its end toggles nothing.
* The held words have no reset.
* The core-reset status into ``hclk`` and ``ahb_hresetn`` into ``clk`` pass
  synchronizers without a reset of their own, so each reset is seen whatever the
  other domain does. The init-done and ECC-alarm levels belong to the core
  alone, so their synchronizers into ``hclk`` have no reset either, and the
  first transfer after ``ahb_hresetn`` rises reads them as the core holds them.
* STATUS bits 3 to 6 reach ``ahb_hrdata`` without a synchronizer. They hold
  still through the core reset and clear in the first ``clk`` cycle after it.
  The fabric masks them from two ``hclk`` stages after ``rst_n`` falls until
  two stages after the core has left reset, so they never change while it
  reads them.

A toggle that a reset clears must never take effect in the other domain before
the status of that reset. ``rst_n`` asserts the core reset status at once and
clears the acknowledge at the next ``clk`` edge, so the two may be launched at
the same time. The cleared request leaves one ``hclk`` edge after the registered
fabric reset, so it trails that reset by at least 1.6 ns whatever the skew of
the two crossings. Each crossing may take up to 0.9 ns, so a toggle can be
captured one edge before its status, and a first stage that resolves late costs
the status one edge more. Each toggle therefore passes two register
stages more than the status that it must follow, four stages against two, and
a toggle change is acted on only in a cycle in which the synchronized status
shows the other domain out of reset. A toggle that arrives in the same cycle as
the status is then ignored.

The stages that receive a toggle are held clear by their own domain's reset,
and the status synchronizers have no reset. The minimum reset widths of the
Twiner-UFT interface, section 6, must cover both toggles of the handshake. The
legs are listed in the following table, with each crossing at 0.9 ns and each
first stage resolving one edge late.

=================================  ============================================  ==================================
Leg                                Last arrival                                  Earliest use
=================================  ============================================  ==================================
``rst_n``, acknowledge to fabric   cleared by 0.91 ns, at the fourth stage by    fabric sees the core out of reset
                                   14.3 ns                                       at width + 3.4 ns, so width
                                                                                 > 10.9 ns
``rst_n``, request to core         fabric sees the status by 8.4 ns and clears   core's first stage leaves reset at
                                   the request by 10.9 ns, at the core by        width + 0.9 ns
                                   11.8 ns
``ahb_hresetn``, request to core   registered reset at ``h0``, request cleared   core sees the fabric out of reset
                                   at ``h0`` + 2.5 ns, at the fourth stage by    at ``h0`` + width + 1.8 ns
                                   ``h0`` + 7.95 ns
``ahb_hresetn``, acknowledge to    core sees the reset by ``h0`` + 3.6 ns,       fabric's first stage leaves reset
fabric                             acknowledge at the fabric by ``h0`` + 5.4 ns  at ``h0`` + width
=================================  ============================================  ==================================

The widths of 16 ``clk`` cycles (14.5 ns) for ``rst_n`` and 4 ``hclk`` cycles
(10 ns) for ``ahb_hresetn`` cover every leg, the closest by 3.6 ns. At power-up
both resets must be asserted together with both clocks running for these
widths, because the synchronizers without a reset start unknown.

6.3 Model findings
------------------

The handshake model showed that the reset rules alone are not enough. In a
model in which every crossing may deliver in any order, it finds these failures:

* Idle after an odd count, ``ahb_hresetn`` clears the request. If the core sees
  the toggle before the fabric reset, it takes it as a new request and runs the
  held command a second time.
* After a second COMMAND write, ``rst_n`` clears the acknowledge. If the fabric
  sees the toggle before the core-reset status, it reports a command as done
  that never ran.
* A reset that ends before its cleared toggle has crossed leaves a toggle owed,
  and the next command is then taken twice or ends at once.

The two extra register stages on each toggle, with the status checked in the
same cycle, close the first two, and the minimum widths close the third. The model also shows that a new command written after a
fabric reset can meet a command that the reset has orphaned in the core. The new
command then waits until the old one has ended, and runs once.

7 Model checking
================

7.1 Models
----------

The command handshake and the group's maintenance pipeline were checked in
Murphi with Rumur before the maintenance RTL was written. ``make -C model``
builds and runs both, and ``make -C model mutants`` runs variants that must
fail. Neither runs in CI. The models are listed in the following table.

=================  ================================================================
Model              Contents
=================  ================================================================
``handshake.m``    request and acknowledge toggles, core-reset status and fabric
                   reset, each crossing as level changes in flight that the receiver
                   sees in order or misses as a pulse, a toggle cleared by a reset
                   kept behind that reset's status, held words with no reset, both
                   toggle parities and a power-up start, up to three resets of
                   either domain in any phase
``maint.m``        one bucket of one pair (two banks), one learnable MAC key and one
                   double key, the lookup pipeline to stage 9, the refresh queue
                   (depth 4), learn buffer, sweep requests, the hit and aged bits,
                   CPU reads, single and double writes, the conditional write and
                   delete of the double entry, the engine's read-modify-write with
                   the read returning 3 cycles after its slot, the init, one bit
                   error (single or double) and any number of core resets, cycle by
                   cycle
=================  ================================================================

The handshake model treats a message that its receiver does not expect as an
error. It checks that no command runs unrequested or twice, that no command is
reported done before it ran, that busy always clears, and that both domains can
always return to idle.

The maintenance model checks the properties listed in the following table.

=================  =================================================================
Property           Check
=================  =================================================================
Ownership          no write into the bucket between the engine's read and write
Data               no entry lost without a counted cause or a CPU write, a double
                   entry never split by a learn, no two copies of a key unless
                   software wrote one
Learn              after every learn, no dynamic copy of the key beside a static copy
                   and at most one dynamic copy, and no static entry changed
Age                a dynamic MAC entry invalidated by the sweep exactly at its third
                   visit since its last learn, refresh or CPU write, and every other
                   entry only scrubbed
Conditional write  no valid, correctable word of another key overwritten by
                   TABLE_WRITE_IF
Service            the bound of every requester (section 5.2)
=================  =================================================================

A learn that invalidates a dynamic copy is a counted cause (``learn_static`` or
``learn_updated``), and so is an aged-out entry. The model counts the sweep
visits of each word in a variable of its own that the hardware does not have.
A core reset is not counted, because the init overwrites the bucket at the next
edge and a reset budget only repeated the states that follow the start state.

7.2 Results
-----------

The results of the last runs (4 threads) are listed in the following table.

=====================================  ============  ==========  ==========================================
Run                                    States        Time        Result
=====================================  ============  ==========  ==========================================
``handshake.m``                        12,367        below 1 s   pass, every reset-phase cover reached
``maint.m``                            14,513,064    205 s       pass, every cover reached
``UNORDERED`` = 1                      40            below 1 s   fails, request toggled while pending
``rst_n`` released early               282           below 1 s   fails, acknowledge with no command
``ahb_hresetn`` released early         100           below 1 s   fails, request toggled while pending
double entry half taken as free        19,618        below 1 s   fails, entry lost uncounted
refresh bound lowered to 2             1,792,375     20 s        fails, refresh waited too long
learn bound lowered to 2               1,056,848     10 s        fails, learn waited too long
sweep bound lowered to 2               1,195,245     13 s        fails, sweep step waited too long
dynamic copy kept beside a static one  24,045        below 1 s   fails, dynamic copy beside a static copy
                                                                 after a learn
sweep invalidates at the second visit  85,629        1 s         fails, entry aged out before its third
                                                                 sweep visit
conditional write ignores the key      23,126        below 1 s   fails, conditional write over another key
=====================================  ============  ==========  ==========================================

The machine was shared during these runs. On it the maintenance model before the
two-bit age and the conditional write (13,015,100 states) took 164 s. The
state counts of failing runs vary from run to run, because the verifier stops at
the first error that any of its threads finds. The maintenance model reaches
each new path as a cover: an entry with aged 1, an invalidation at the third
visit, a learn that invalidates a dynamic copy beside a static one, a refused
conditional write, a conditional write over its own key and a conditional
delete of a present entry.

The maintenance model found no fault in the rules of the Twiner-UFT interface,
sections 4 and 5.2, or in the rows of its section 8 that the model holds, with
the decisions of section 7.3. The handshake model found the failures of section
6.3. Each counterexample is a testbench case (Twiner-UFT design review, DR-4).

7.3 Decisions
-------------

Writing the models needed these decisions, which the RTL must follow:

* The engine writes the words it formed from its read data, and it does not
  read the bucket again before the write.
* A learn decides on every copy of its key in the bucket as read, and writes
  the rewritten copy and every invalidated one in the same operation.
* TABLE_WRITE_IF is a read-modify-write like a learn. It compares the corrected
  words, so a word with a single-bit error that holds the key is overwritten. A
  refused command ends after its read and writes nothing.
* Every operation, CPU commands included, counts toward the three operations
  after which a waiting refresh goes first.
* A sweep request that finds one waiting is merged with it.
* The learn buffer is free once the operation of its learn has ended. The
  model frees it when the engine takes the learn, which admits more orders.
* A CPU write by address is counted as the software's own act, so an entry that
  it overwrites is not a lost entry. The single-slot double write closes the
  window inside one command, but a learn can still land between a software read
  and a TABLE_WRITE (Twiner-UFT interface, section 8). TABLE_WRITE_IF is then
  refused instead.

7.4 Limits of the models
------------------------

The maintenance model had to be cut to finish in five minutes. It holds one pair
and one row, so the sweep's walk over rows, pairs three and four, the read-back
lane's width and a learn whose writes need more than one slot are not modeled.
It has one learnable key, and software writes only static copies of it, so two
dynamic copies and a full bucket of two MAC keys are not reached. The check that
a learn leaves at most one dynamic copy is therefore never exercised. A dynamic
copy written by software multiplied the state count by seven at a reduced size
(queue depth 2, two lookup stages, no faults). A full-size version with it,
which still counted its one core reset, was stopped unfinished after 96 million
states in 21 minutes.

The conditional commands are modeled for the double entry only. A conditional
delete writes the encoded invalid word instead of a word with valid 0 and the
key, and the single-word TABLE_WRITE_IF is not modeled. The sweep never meets
an entry that software wrote with another age. The model allows one bit error.
It does not prove liveness, because the proof did not finish in ten minutes at
this size. The bounded waits stand in for it, and every operation ends within
two free slots and the read latency. The result table, the merge, the counters
and the handshake are outside it.

The handshake model abstracts every synchronizer to level changes in flight. It
takes the two extra register stages as an ordering between a cleared toggle and
its reset's status, and the minimum reset widths as the time for the cleared
toggle to arrive, and it checks neither in cycles. The unit benches of the two
handshake ends in tests/ check the ordering in cycles.

8 Floorplan
===========

8.1 Group
---------

Utilization counts standard cells, taps and macros over the core area, as the
flow and the sign-off placement figure count it. The outline was derived from
the placed and routed netlist at RTL freeze, with 4,874 registers where the
plan had counted about 3,400. The derivation is listed in the following table.

=============================================  ==============
Item                                           Value
=============================================  ==============
Macros, 8 x 16.72 x 84 um                      11,236 um2
Cells and taps at routing (run R04)            4,036 um2
Sum                                            15,272 um2
Core area at 50% utilization                   30,544 um2
Outline, 160.92 x 194.40 um                    31,283 um2
Utilization of the routed group (run R04)      48.8%
=============================================  ==============

The routed group of the closing run holds 27,446 cells at 49.4% utilization,
in both revisions within the outline (run R16).

A group holds two rows of two pairs. In each pair one bank is placed MY and the
other R0, so both pin edges face a shared channel of 35 um. A pair is therefore
16.72 + 35 + 16.72 = 68.44 um wide, and two pairs with a spine of 24 um between
them, bounded by macro backs, take 160.88 um of the 160.92 um width. The spine
holds the issue, select and maintenance logic. Two macro rows take 168 um of
the height, and the rest holds the south band of boundary registers and the
space between the rows. The macros block M1 to M4 only, so spine and channels
join over them on M5 and M6. Every group pin, the clock included, stands on
the south edge. The bank count stayed at the planned 8 (run R01), so no other
floorplan was drawn.

8.2 Die
-------

The four groups stand in a row along the north edge with channels of 10.15 um
between them, inside the limit of 12 um. A strip along the south edge holds
the top's datapath: the hash under the key pins, the merge and the result
output registers under the result pins, and the learn unit to the east. A
column at the west end holds the four result banks upright, stacked from the
north edge down with 2 um between them and their pins facing west. The lane
of 25.4 um west of the banks and the column's south end below them stay free
for the command logic, the banks' address and read-data wires and the west
pins, and a channel of 8 um separates the banks from the first group. The
sixteen age interval registers, which every group reads, stand in a region
of 60 x 20 um under the middle of the group row. The outline is derived in
the following table.

==========================================  ==============
Item                                        Value
==========================================  ==============
Groups, 4 x 160.92 um                       643.68 um
Channels, 3 x 10.152 um                     30.46 um
West column                                 50.11 um
Width                                       724.25 um
Height, 194.40 um group and 50.22 um strip  244.62 um
Area                                        177,166 um2
Aspect ratio                                2.96
==========================================  ==============

The requirements ask for a rectangle about three times as wide as it is tall.
The project reads this as an aspect within 5% of 3, from 2.85 to 3.15. The
floorplan check holds the placed top to that range, and the targets check
measures it on the routed top. The area stays below the outline frozen with
the RTL, 186,330 um2.

The key broadcast and the returns run east and west in the strip only, because
the groups own M1 to M6 and M8 and M9 carry power. The banks' 139 pins each
are reached along the lane, and their address and read data cross the strip
to the middle of the die. The merge's last stage stays in the middle of the
strip, because a register by the column would be about 575 um from the
easternmost group's return pins, and the bank stage carries the wire from the
merge to the column. The result output registers stay by the result pins, and
the banks' read data carries the wire back to them in a full cycle.

Release 1.0 had the banks in facing pairs in the strip under the groups' pin
rows. Their height of 42 um, with M1 to M4 blocked, set a strip of 72 um and
an outline of 699.19 x 266.49 um, aspect 2.62. The floorplans tried for an
outline nearer 3:1 are listed in the following table. The first three were
judged at global route only, before the groups' edge obstructions (run R14).
The fourth was routed through detailed routing with them (run R18).

======================================  ======  =========================================
Floorplan                               Aspect  Outcome
======================================  ======  =========================================
Banks in a 50 um west column, tapped    2.96    setup -418 ps at global route, banks
on the nearest early tree net                   clocked 630 ps ahead of the merge
                                                registers that drive them (R14)
Banks turned on their side, 50 um       2.86    routed globally at -4.3 ps, no access
                                                point for any bank pin (R14)
Turned banks, 44 um strip               2.98    setup -118 ps on the key broadcast (R14)
Banks in a 50 um west column, clock     2.96    routed with no violation (R18), signed
branch held at SS and FF                        off at every level (R19)
======================================  ======  =========================================

The kit's SRAM view can be used upright only, because its M4 pins lie under
its own M4 obstruction on any horizontal edge.

The grid's via stacks on each group's edge rails reach up to 23 nm past the
group's outline, which the group's abstract does not show. The top's
floorplan makes them obstructions at every group (run R13), so that the top's
wires keep their spacing to them.

8.3 Pins
--------

The pin groups are placed as listed in the following table.

====================================  ============  =========================================
Group                                 Edge          Order
====================================  ============  =========================================
Key (``key_*``)                       south         west end
Result (``res_*``)                    south         middle
Learn (``lrn_*``)                     south         east end
AHB-Lite, ``irq``, ``ahb_hresetn``    west
Scan, ``scan_en``, ``test_mode``      west
``clk``, ``rst_n``, ``hclk``          west
====================================  ============  =========================================

The south order is the port order of the ingress pipeline. The west pins
start 2 um above the south corner and end at 63.8 um, below the lowest result
bank at 68.6 um, so that no AHB or scan wire crosses a bank.

9 Clocking and scan
===================

``clk`` enters on the west edge and runs as a trunk along the south strip to
the clock pin of each group. The top balances its own leaves to the groups'
insertion delay. ``hclk`` serves only the west column.

Both levels build their trees of SLVT buffers, balanced without regard to the
data paths, because a tree built for timing spends skew on purpose. With RVT
buffers the group's tree reached its registers after 334 ps at SS and the
top's after 845 ps; with SLVT buffers they take about 230 ps and 550 ps (run
R23). The 5% derates count on the part of the tree that launch and capture
do not share, so a shorter tree costs less hold and setup alike.

Inside a group each SRAM clock pin has its own buffer beside it, fitted to
arrive 10 ps ahead of the mean of the bank's own 286 registers at SS and at
FF. The plan's lead of 50 ps was tried first: at 30 ps the write paths into
the macros lost 30 ps at SS for six fewer hold cells, so the lead stays at 10
ps (run R04). These figures rest on the SRAM Liberty's one typical table and
are estimates.

The top's result banks stand in the west column, while the registers that
drive their inputs and take their read data stand in the middle of the strip,
about 300 to 500 um away. Every tree net near the column reaches it 60 to 160
ps after those registers at SS, so each bank gets a clock branch of its own
from an earlier tree net or from the clock port's net: BUFx12 repeaters every
60 um towards the column, then delay cells next to the bank's own clock
buffer. The branch is fitted to arrive 10 ps ahead of the mean of the bank's
own registers at SS and at FF. A branch tuned at one corner drifts at the
other, because the tree's mix of wire and cell delay differs from the
branch's, so the delay cells mix RVT and SLVT thresholds, whose delays grow by
different ratios from FF to SS (about 1.95 and 1.65 against the registers'
1.77). A tap or a branch loads the tree net that it hangs on, and every
register below that net comes later, so a bank hangs directly on a tree net
only within 30 um of that net's driver, and each branch starts with a
repeater beside its source net's driver. Direct taps with 100 to 200 um of
wire on a mid-tree net had made the registers of the west strip 40 ps late
on the estimates and up to 97 ps once routed (run R24). The clock tree stage
fits the branches on placement estimates, which read the tree's long wires
slower than the routed extraction does, so a branch can come late on the
routed top. A stage after routing measures each corner alone on the
extracted top and takes off the delay cells that bring the lead nearest
10 ps at the worse corner (run R18). The same stage moves any port register
whose clock arrives more than 25 ps from the mean of its clock's port
registers to the feed of a leaf within 40 um, one buffer up and behind the
same clock gate, because sign-off bounds that spread to 5% of the period
and the targets to 30 ps. A longer reach had hung two registers on a net
235 um away and made its other leaves late (run R24).

Hold is repaired once, on global routes, in one session with SS, TT and FF
loaded, so that setup at SS limits every cell it adds. The margin is 12 ps in
the group and 15 ps at the top over the 8 ps hold uncertainty, and the HB
delay cells may be used. On the extracted layout each corner is then measured
alone, as sign-off times it, and the hold cells that are not needed come off.
In the group this takes every cell whose endpoint keeps 10 ps at SS, TT and
FF, which leaves sign-off's 5 ps and the 4 to 6 ps by which hold in a block
reads worse in flat timing. At the top it takes cells only off paths with less
than 100 ps of setup. The top's routed wires read some ends up to 15 ps worse
than the global routes did, so a last stage extracts the routed top, reads it
at SS, TT and FF, and repairs every end under 10 ps of hold with delay cells,
setup guarded at 50 ps; only the new cells are placed and only their nets
routed again (run R24). The group runs the same stage, because the trim's
estimate can miss, and one scan link came out at -1.8 ps at FF without its
cells (run R26). There each end under 10 ps gets one delay cell before its
pin, round by round, where setup keeps 30 ps, since the repair command spread
over a thousand cells for four ends.

The ECO's layout repairs its new paths on placement estimates and once more
on its extracted routes, with the same cells free and the rest of the base
held, since the select's path read 40 to 60 ps faster on the estimates than
on the routed wires.

Register banks that are idle in most cycles are clock gated through
``uft_clock_gate``, whose ICG has its SE pin on ``scan_en``. The read registers
of an unaddressed group are the largest saving.

Every flop except the synchronizer stages is on a scan chain. The chains are
listed in the following table.

==============  ======  ======  ======================================
Level           Chains  Clock   Ports
==============  ======  ======  ======================================
Each group      4       clk     ``scan_in[3:0]``, ``scan_out[3:0]``
Top             3       clk     ``scan_in[18:16]``, ``scan_out[18:16]``
Top             1       hclk    ``scan_in[19]``, ``scan_out[19]``
==============  ======  ======  ======================================

The chains are stitched by location after global placement, before the
clock tree, and are not ordered by clock leaf: ordering them after the tree,
which the plan for release 1.2 asks, was not done (run R24). They are stitched in layout, so
the RTL carries none (Twiner-UFT
interface, section 1.1). The top gates the group chain ports with ``scan_en``
because those wires cross the die. In ``func`` they then hold a constant and
leave no path to time against the functional budget of the scan ports.

``test_mode`` passes ``rst_n`` straight to the logic so that capture can
control it. The reset synchronizer stays off the chains.

10 Power grid
=============

Each group has M1 and M2 rails, M3 and M5 straps, and M6 straps that are its
supply pins. The M4 supply stripes of the SRAMs are joined by M5 straps over
them. The top adds M7 straps, which it also routes signals on, and an M8 and M9
mesh fed from the chip's bumps. The bumps stand on a 40 um pitch for each rail
and are modelled as their pad footprints, about 18 x 6 sites for each rail
over the die.

The drops of the two levels add, so the limit of 2.5% of 0.63 V (15.75 mV) is
shared between them as listed in the following table.

=========  ==========  ==========
Level      Share       Drop
=========  ==========  ==========
Group      0.5%        3.15 mV
Top        2.0%        12.6 mV
Sum        2.5%        15.75 mV
=========  ==========  ==========

The top takes the larger share because it carries the current of every group
from the bumps. Each ``fakeram_256x128`` counts with 4 mW on top of its Liberty
power of about 3 mW at 1.1 GHz, and each ``fakeram_256x64`` with 2.5 mW on top
of its own. A group then draws about 67 mW over 0.03 mm2, which is 2.2 W/mm2 and
about 106 mA at 0.63 V. These power figures are estimates, because the SRAM Liberty
has one typical table only.

11 Timing budgets
=================

The port budgets of the Twiner-UFT requirements count from the mean clock
arrival at the port registers. They are listed in the following table.

==================================  =========  ==========  =====
Group                               Input max  Output max  Min
==================================  =========  ==========  =====
Key                                 0.360 ns               0
Result                                         0.410 ns    0
Learn                               0.455 ns   0.455 ns    0
AHB (``ahb_hresetn`` too), ``irq``  1.3 ns     1.3 ns      0
Every port in ``shift``             3.0 ns     3.0 ns      0
==================================  =========  ==========  =====

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.
Crossings carry ``set_max_delay`` of at most 0.9 ns. Setup uncertainty is 27 ps
and hold uncertainty 8 ps, with 5% OCV, at SS and FF.

The group budgets give the wide transport buses the larger share of the period.
A group input arrives at 60% of the period and a group output must leave by 40%,
so both the input and the output delay of a group are 0.545 ns and the group
keeps 0.364 ns on each side. SRAM setup, hold and clock-to-output times come
from the typical table alone, so every slack on an SRAM pin is an estimate.

The learn and command words that the top's dispatch sends to the groups are
two-cycle paths. The dispatch loads them one cycle before it raises a group's
valid and holds them while that valid is up, so a group takes them at the
second edge after they change. They cross up to 600 um of the strip behind a
top clock tree balanced to the groups, which a single cycle did not allow
(run R06). The valids and readies stay single-cycle paths. The exception is
``set_multicycle_path 2 -setup`` with its pair ``set_multicycle_path 1 -hold``
in the functional constraints of the top, so hold is still checked at the
launch edge, and the dispatch unit bench asserts the hold of the words in every
cycle.

12 ECO provisions
=================

The ECO makes the hit select prefer a static entry over the lowest-numbered
bank when a key hits in more than one bank of a group, which a CPU write racing
a learn of the same key can cause. The static flag of every bank is already an
input of ``uft_hit_select``, so the change is combinational and adds no flop.
Spare gates are placed beside the select. The ECO may add or move at most 300
cells per group, and the macros, pins, power grid and clock tree stay as they
are.

Both revisions ship. The base revision's RTL, scripts and databases stay as
they are, so make rebuilds them unchanged. Synthesis builds the SEC-DED decode
and encode units (``uft_ecc_decode`` and ``uft_ecc_encode``) each by itself
with its ports kept, so a revision that changes only another unit rebuilds them
gate for gate. The ECO's RTL change is the patch ``eco/uft_hit_select.patch``,
and its test changes are patches beside it. make
applies them to a copy of the tree, from which the ECO's own sign-off
configurations (``signoff/uft_group_eco.toml`` and ``signoff/uft_top_eco.toml``)
take their RTL and testbench.

The layout change is a script on the routed base group. In the gates the
patched choice is a mask in front of the select's existing logic. A bank's
hit stays when the bank is static or when no static bank hits::

    masked_hit[b] = hit[b] & (static[b] | ~|(hit & static))

The stage-8 hit and static registers drive QN only, so the mask is built on
the inverted flags: a two-input NOR for each bank, a four-input OR for each
half of the banks, and an AO221 for each bank that gives the inverted masked
hit. The same hit registers also feed the maintenance engine and the scan
chains. ``flow/eco.py`` follows each hit register's loads to the registers
that they reach, moves only the loads that reach the select's registers
alone to the masked nets, and clones each gate that reaches both, so the
engine and the chains keep the unmasked flags. ``flow/eco.tcl`` applies these
edits to the routed database, places the new cells beside what they connect
to, sizes and buffers the new paths and the select's own gates behind them
with every other cell and net held, and routes the touched nets again. The
top's layout does not change. Its GDS is merged again with the ECO's group,
and its timing reads the ECO's group views.
