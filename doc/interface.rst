..
   ----------------------------------------------------------------------------
   interface.rst : ports, registers, formats and ordering of Twiner-UFT
   ----------------------------------------------------------------------------

=========================
Twiner-UFT interface
=========================

Twiner-UFT looks up one key per ``clk`` cycle and returns its result exactly
14 cycles later. Learns arrive on a valid/ready port, and software reaches the
table, the result table, the repartition map and the counters through an
AHB-Lite slave on ``hclk``. This document gives what is seen at the ports and
registers, fully enough to verify the block from.

1 Ports
=======

1.1 Top level
-------------

The ports of ``uft_top`` are listed in the following table. Every data port is
registered inside the block at the pins, and ``lrn_ready`` is also gated by the
core reset (section 6).

====================  ====  =====  ======================================================
Port                  Dir   Clock  Function
====================  ====  =====  ======================================================
``clk``               in           core clock, 1.1 GHz
``rst_n``             in    async  core reset, active low
``hclk``              in           fabric clock, 400 MHz, asynchronous to ``clk``
``ahb_hresetn``       in    hclk   fabric reset, active low, released on an ``hclk`` edge
``key_valid``         in    clk    lookup request
``key_type[1:0]``     in    clk    key type (section 2.1)
``key_data[143:0]``   in    clk    key (section 2.1)
``key_tag[7:0]``      in    clk    tag, returned with the result
``res_valid``         out   clk    result of the lookup taken 14 cycles earlier
``res_hit``           out   clk    the key was found
``res_error``         out   clk    a word of the bucket had an uncorrectable error
``res_tag[7:0]``      out   clk    ``key_tag`` of the lookup
``res_data[63:0]``    out   clk    result (section 2.3)
``lrn_valid``         in    clk    learn request
``lrn_data[95:0]``    in    clk    learn (section 2.4)
``lrn_ready``         out   clk    a learn is taken at an edge where both are high
``ahb_hsel``          in    hclk   AHB-Lite slave select
``ahb_haddr[15:0]``   in    hclk   byte address
``ahb_htrans[1:0]``   in    hclk   transfer type
``ahb_hwrite``        in    hclk   write
``ahb_hsize[2:0]``    in    hclk   transfer size, only 32-bit is accepted
``ahb_hburst[2:0]``   in    hclk   burst type, not used
``ahb_hprot[3:0]``    in    hclk   protection, not used
``ahb_hwdata[31:0]``  in    hclk   write data
``ahb_hready``        in    hclk   previous transfer complete
``ahb_hreadyout``     out   hclk   transfer complete
``ahb_hresp``         out   hclk   0 OKAY, 1 ERROR
``ahb_hrdata[31:0]``  out   hclk   read data
``irq``               out   hclk   interrupt, active high level
``scan_en``           in           scan shift enable
``test_mode``         in           scan test mode, 0 in functional use
``scan_in[19:0]``     in           scan chain inputs
``scan_out[19:0]``    out          scan chain outputs
====================  ====  =====  ======================================================

The scan chains are stitched in layout, so the RTL ports carry no chain until
then. In the RTL ``scan_in[19:16]`` is unused, ``scan_out[19:16]`` is tied to 0
and every group ties its ``scan_out`` to 0. After stitching, chain ``4g+c``
(``g`` = 0 to 3, ``c`` = 0 to 3) runs through chain ``c`` of group ``g``, chains
16 to 18 through the top's ``clk`` registers and chain 19 through its ``hclk``
registers. ``scan_in[15:0]`` and ``scan_out[15:0]`` are gated by ``scan_en``, so
while it is 0 the groups see 0 on their scan inputs and ``scan_out[15:0]`` is 0.
In functional use ``scan_en`` and ``test_mode`` are 0.

1.2 Bank group ``uft_group``
----------------------------

``uft_group`` is hardened once and placed four times. All its pins stand on its
south edge. ``rst_n`` is the top's synchronized core reset and acts
synchronously. The group registers it once before its logic, so a group enters
and leaves reset one ``clk`` edge after the top. ``P`` is ``BANKS_PER_GROUP/2``,
the number of bank pairs.

==============================  ====  ===========================================================
Port                            Dir   Function
==============================  ====  ===========================================================
``clk``, ``rst_n``              in    core clock, synchronous reset (active low)
``scan_en``, ``test_mode``      in    scan controls
``scan_in[3:0]``                in    scan chain inputs
``scan_out[3:0]``               out   scan chain outputs, 0 until the chains are stitched in layout
``req_valid``                   in    lookup for this group
``req_type[1:0]``               in    key type
``req_source``                  in    MAC source lookup (queues a refresh, section 4.4)
``req_key[143:0]``              in    masked key
``req_rows[8P-1:0]``            in    candidate row of pair ``p`` in bits ``8p+7:8p``
``rsp_valid``                   out   response, at the fifth ``clk`` edge after the edge that
                                      samples ``req_valid`` (6 cycles from pin to pin)
``rsp_hit``                     out   hit
``rsp_error``                   out   uncorrectable error in a word of the bucket
``rsp_static``                  out   static bit of the hit entry
``rsp_age``                     out   hit (age) bit of the hit entry
``rsp_bank[3:0]``               out   bank of the hit (first bank of the pair for a double entry)
``rsp_row[7:0]``                out   row of the hit
``rsp_payload[15:0]``           out   destination (MAC) or result index in bits 9:0
``mnt_learn_valid``             in    learn for this group
``mnt_learn_ready``             out   the learn buffer is free
``mnt_learn_key[59:0]``         in    MAC key
``mnt_learn_dest[15:0]``        in    destination
``mnt_learn_rows[8P-1:0]``      in    candidate rows of the MAC key
``mnt_cmd_valid``               in    table command for this group
``mnt_cmd_ready``               out   the command buffer is free
``mnt_cmd_op[2:0]``             in    ``MNT_READ`` 0, ``MNT_READ_RAW`` 1, ``MNT_WRITE`` 2, ``MNT_WRITE_RAW`` 3, ``MNT_SWEEP`` 4,
                                      ``MNT_WRITE_IF`` 5
``mnt_cmd_bank[3:0]``           in    bank
``mnt_cmd_row[7:0]``            in    row
``mnt_cmd_double``              in    both banks of the pair
``mnt_cmd_data[255:0]``         in    word of ``bank`` in 127:0, word of ``bank+1`` in 255:128
``mnt_done``                    out   one-cycle pulse, the command has completed
``mnt_rdata[255:0]``            out   read data, valid with ``mnt_done``, held until the next command
``mnt_status[2:0]``             out   bit 0 a corrected error was read, bit 1 an uncorrectable one,
                                      bit 2 an ``MNT_WRITE_IF`` was refused
``mnt_events[9:0]``             out   one-cycle event pulses (section 5.3)
``mnt_init_done``               out   the init sweep has ended
``cfg_age_interval[15:0]``      in    cycles between aging row steps, 0 stops aging
==============================  ====  ===========================================================

A lookup is presented to exactly one group. The key bus and rows are shared by
the four groups, and ``req_valid`` is decoded for each. The learn and command
words are stable from one cycle before their valid rises until it falls.

2 Formats
=========

2.1 Keys
--------

The key types and the bits of ``key_data`` that each uses are listed in the
following table. Bits above the width are ignored and taken as zero, so a key
compares equal whatever they hold.

====  ===========  =====  ======================================  =====
Code  Type         Width  Bits of ``key_data``                    Words
====  ===========  =====  ======================================  =====
0     MAC          60     FID in 59:48, MAC address in 47:0       1
1     IPv4 host    44     VRF in 43:32, IPv4 address in 31:0      1
2     IPv6 host    140    VRF in 139:128, IPv6 address in 127:0   2
3     Exact match  144    143:0                                   2
====  ===========  =====  ======================================  =====

For a MAC lookup bit 60 of ``key_data`` marks a source lookup. It is not part
of the key.

2.2 Table words
---------------

A bank word has 128 bits: 120 data bits in 119:0 and 8 check bits in 127:120.
The data bits of an entry are listed in the following table. Bits that a format
does not name are written as 0. A learn writes them as 0, and a refresh or a
sweep step keeps them as read.

==========  ============================  =====================================================
Bits        Field                         Use
==========  ============================  =====================================================
0           valid                         entry present
2:1         type                          key type code
3           static                        never aged, never changed by a learn
4           hit                           set by a learn or refresh, cleared by the sweep
5           half                          0 for a single word or the first word of a double entry
65:6        MAC key                       MAC entry
81:66       destination                   MAC entry
82          aged                          MAC entry: set by the sweep, cleared by a learn or refresh
49:6        IPv4 key                      IPv4 entry
59:50       result index                  IPv4 entry
119:6       key bits 113:0                first word of a double entry (bank ``2p``)
35:6        key bits 143:114              second word of a double entry (bank ``2p+1``, half 1)
45:36       result index                  second word of a double entry
==========  ============================  =====================================================

Both words of a double entry carry the same valid, type, static and hit bits.
The hit and aged bits of a MAC entry form its age, which the sweep advances
(section 4.3). The hit bit of an entry of another type is kept as written. A
word that the engine invalidates, by aging or by a learn, is written as the
encoded invalid word.

The check bits are a (128,120) Hsiao code. Data bit ``j`` has the check column
``h(j)``, which is the ``j``-th of the 8-bit values of weight 3, then weight 5,
then weight 7, each in rising numeric order (56, 56 and 8 values). Check bit
``i`` is the XOR of the data bits whose column has bit ``i`` set. Check bits 0
and 1 are stored inverted, so the stored check byte is the computed one XOR
``0x03``, and neither an all-zero nor an all-one word is a codeword. The
encoded invalid word, which the init sweep writes, is all zero with check byte
``0x03``.

On a read the syndrome is the stored check byte XOR ``0x03`` XOR the check
byte computed from the stored data bits. The outcome is listed in the following
table.

===========================================  ==============================================
Syndrome                                      Outcome
===========================================  ==============================================
zero                                          no error
equal to ``h(j)``                             data bit ``j`` is corrected
weight 1                                      a check bit is in error, the data is good
any other value                               uncorrectable
===========================================  ==============================================

A word with an uncorrectable error is never a hit and is never free for a
learn.

2.3 Results
-----------

``res_data`` for each outcome is listed in the following table.

==========================  ===================================================================
Outcome                     ``res_data``
==========================  ===================================================================
miss                        0
MAC hit                     destination in 15:0, static in 16, hit bit as stored in 17,
                            group in 19:18, bank in 23:20, row in 31:24, 0 in 63:32
IPv4, IPv6 or exact hit     the result-table word at the entry's result index
==========================  ===================================================================

``res_error`` is 1 when any word of the looked-up bucket (the candidate row of
every bank of the group) has an uncorrectable error. A hit elsewhere in the
bucket is still returned. The result table has no check bits.

2.4 Learns
----------

``lrn_data`` holds a MAC key in 59:0 and its destination in 75:60. Bits 95:76
are ignored. Learns are MAC entries only.

3 Lookup
========

3.1 Hash and group
------------------

The hash input is the 146-bit value ``{type, masked key}`` with the type in
bits 145:144 and the key masked to its width in 143:0. Two CRCs are computed
over it, most significant bit first, with no reflection and no final XOR:

* CRC-32, polynomial ``0x04C11DB7``, start value ``0xFFFFFFFF``;
* CRC-16, polynomial ``0x1021``, start value ``0xFFFF``.

Each bit shifts the register left by one, and the polynomial is XORed in when
the bit that left the register differs from the input bit. The candidate row
of pair ``p`` is CRC-32 bits ``8p+7:8p`` for ``p`` up to 3, and CRC-16 bits
15:8 for a fifth pair. The group is the repartition-map entry at index
``{type, CRC-16 bits 3:0}``. After reset entry ``i`` of the map holds ``i``
modulo 4.

3.2 Latency and throughput
--------------------------

A lookup is taken at every ``clk`` edge at which ``key_valid`` is 1, with no
backpressure. The result of the lookup taken at edge ``t`` is presented with
``res_valid`` at edge ``t+14``, with ``res_tag`` equal to its ``key_tag``. Results
leave in the order of the lookups. ``res_valid`` is 0 at every other edge.

3.3 Hit selection
-----------------

A single-word lookup (MAC, IPv4) hits bank ``b`` when the word at its row is
valid, has half 0, the lookup's type and the lookup's key. A double lookup
(IPv6, exact) hits pair ``p`` when both words at the pair's row are valid, of
the lookup's type, with half 0 and 1, and together hold the key. When more
than one bank or pair hits, the lowest-numbered one is returned.

The ECO revision (the Twiner-UFT specification, section 12) changes only this
choice. When more than one bank or pair hits and at least one of them is
static, the lowest-numbered static one is returned. Otherwise the
lowest-numbered one is returned, as in the base revision. ``res_hit``,
``res_error`` and the refresh rule are unchanged, so a source hit that returns
a static entry queues no refresh.

4 Maintenance
=============

4.1 Engine
----------

Each group has one maintenance engine with at most one operation in flight. An
operation takes bank slots only in cycles in which no lookup for its group is
present at the slot stage. Its requesters are a waiting CPU command, the
refresh queue, the learn buffer and the aging sweep. The engine chooses when it
is idle:

1. a waiting CPU command;
2. else a waiting refresh, if three other operations have ended since the last
   refresh, or if no learn or sweep step waits;
3. else learn and sweep step in turn, when both wait.

4.2 Learn
---------

A learn hashes its key as a MAC key and goes to its group. The engine reads
the bucket, in which a copy of the key is a valid, correctable MAC word with
the key, and then:

* if a copy is static, every static copy is left as it is and every dynamic
  copy is invalidated (counted as static);
* else, if there are dynamic copies, the lowest-numbered one is rewritten with
  the new destination, hit 1 and aged 0, and every other copy is invalidated
  (counted as updated);
* else the key is written to the lowest-numbered bank whose word is invalid and
  correctable, with static 0, hit 1 and aged 0 (counted as added);
* with no such bank the learn is dropped and counted as a full bucket.

After a learn the bucket therefore holds at most one dynamic copy of its key,
and none beside a static copy. Neither word of a double entry is free.

4.3 Aging sweep
---------------

A sweep pass visits rows 0 to 255 of every bank. Each row step reads the row of
all banks and writes back the words that change. The step advances the age of
every dynamic MAC entry as listed in the following table, and writes every
corrected single-bit error back corrected (counted as corrected). A word with an
uncorrectable error is left as it is and counted. Static MAC entries and entries
of every other type are only scrubbed, and their hit bits are never changed.

=======  =======  ==========================================
hit      aged     Sweep step
=======  =======  ==========================================
1        any      hit 0, aged 0
0        0        aged 1
0        1        invalidated (counted as aged out)
=======  =======  ==========================================

A dynamic MAC entry therefore leaves the table at the third sweep visit after
its last learn or refresh, which is at least two pass times later. With
``cfg_age_interval`` = N > 0 a row step is requested every N cycles and passes
follow each other. The SWEEP command starts a pass at once in every group whose
sweep is idle, with row steps requested back to back from row 0. A group's sweep
is idle when no SWEEP pass runs and its interval is 0 or its timed pass is at
row 0, so a SWEEP that meets a timed pass under way starts nothing. Idle is
judged when the engine takes the command (section 4.1). A SWEEP pass takes over
a row step that still waits. AGE_CONFIG 0 stops a timed pass once the row step
already requested, if any, has run. A later AGE_CONFIG N > 0 resumes the pass
from the row that it reached, unless a SWEEP pass has run since, which leaves
the sweep at row 0.

4.4 Refresh
-----------

A MAC source lookup that hits a dynamic entry with hit bit 0 queues a refresh
of that bank and row in its group. The queue holds 4; a refresh that finds it
full is dropped and counted. A refresh leaves the queue when the engine starts
it. A refresh reads the word and, if it is still a
valid dynamic MAC entry, writes it back with hit 1 and aged 0. The refresh does
not compare the key.

4.5 Init after core reset
-------------------------

When the core reset ends, each group writes the encoded invalid word to every
row of every bank, one row in each cycle, taking every slot for 256 cycles.
Lookups during the init are answered as a miss with ``res_error`` 0 and read no
bank. ``lrn_ready`` stays 0 and table commands wait until every group has ended
its init. The result table and the repartition map are not cleared by the init;
the map returns to its reset value with the core reset, and the result table
must be written by software before use. The core reset also clears the counters
and sets the aging interval to 0, so no group ages until software writes
AGE_CONFIG.

5 Registers
===========

5.1 Fabric registers
--------------------

The registers on the AHB-Lite slave are listed in the following table. Every
access is 32 bits wide at an aligned address. Any other size, an unmapped
address, or a write to a read-only register gets an ERROR response and has no
effect.

=======  ============  ====  ===========================================================
Offset   Name          Type  Function
=======  ============  ====  ===========================================================
0x000    ID            RO    0x5546_5401
0x004    STATUS        RO    bit 0 busy, 1 core in reset, 2 init done, 3 command error,
                             4 read corrected, 5 read uncorrectable, 6 write refused
0x008    COMMAND       WO    writing starts a command: opcode in 3:0, double in 4
0x00C    ADDRESS       WO    row in 7:0, bank in 11:8, group in 13:12; or an index
0x010    WDATA0-7      WO    write data, 256 bits, WDATA0 holds bits 31:0
0x030    RDATA0-7      RO    read data of the last read command
0x050    IRQ_STATUS    RW1C  bit 0 command done, bit 1 ECC alarm (follows the core's alarm)
0x054    IRQ_ENABLE    RW    enables of IRQ_STATUS
=======  ============  ====  ===========================================================

Write-only registers read as 0. Bits that the table does not name read as 0 and
are ignored on a write, and a command ignores the ADDRESS and WDATA bits that it
does not use. Words that the last read command does not fill are undefined.
``irq`` is 1 when any enabled IRQ_STATUS bit is 1. STATUS bits 3 and 6 are
cleared when the core takes the next command, bits 4 and 5 are set by each
TABLE_READ and TABLE_WRITE_IF and kept through other commands, and all four hold
through the core reset and are cleared in the first ``clk`` cycle after it. A
TABLE_READ_RAW ends before the engine checks the word, so it sets bits 4 and 5
to 0. They read 0 while busy or STATUS bit 1 is 1. ADDRESS and WDATA are the
held command words: they have no reset, and a command copies them when the core
takes it.

5.2 Commands
------------

A write to COMMAND while STATUS.busy is 0 sets busy and passes the command to
the core. Busy clears when the core has completed it, and IRQ_STATUS bit 0 is
then set. While busy is 1 a write to COMMAND, ADDRESS or WDATA, or a read of
RDATA, gets an ERROR response. While the core is in reset a write to COMMAND
or a read of RDATA gets an ERROR response at once and starts nothing. The
commands are listed in the following table.

======  ===============  ============================================================================
Code    Command          Effect
======  ===============  ============================================================================
0x1     TABLE_READ       corrected word of (group, bank, row) into RDATA0-3 (data in 119:0, the check
                         byte encoded from the returned data in 127:120); with double, bank+1 into
                         RDATA4-7; STATUS bits 4 and 5
0x2     TABLE_WRITE      data bits 119:0 of WDATA0-3, encoded, to (group, bank, row); with double
                         also WDATA4-7 to bank+1, both in one slot
0x3     TABLE_READ_RAW   the stored 128 bits of (group, bank, row) into RDATA0-3, uncorrected
0x4     TABLE_WRITE_RAW  WDATA0-3 stored as given, check bits included
0x5     RESULT_READ      result-table word at index ADDRESS 9:0 into RDATA0-1
0x6     RESULT_WRITE     WDATA0-1 to the result-table word at index ADDRESS 9:0
0x7     MAP_READ         map entry ADDRESS 5:0 into RDATA0 bits 1:0
0x8     MAP_WRITE        WDATA0 bits 1:0 to map entry ADDRESS 5:0
0x9     AGE_CONFIG       WDATA0 bits 15:0 to the aging interval of every group
0xA     SWEEP            starts a sweep pass in every group whose sweep is idle
0xB     COUNTER_READ     counter ADDRESS 3:0 into RDATA0, 0 for indices 12 to 15
0xC     COUNTER_CLEAR    clears every counter and the ECC alarm
0xD     TABLE_WRITE_IF   as TABLE_WRITE, but only if every addressed word is free or holds the key of
                         its new word; STATUS bit 6 set and nothing written otherwise
======  ===============  ============================================================================

TABLE_WRITE_IF reads the addressed words and writes them in one engine
operation, so no learn can come between its read and its write. An addressed
word is free when it is invalid and correctable. It holds the key of its new
word when it is valid and correctable and equals the new word in type, half bit
and key bits, which are bits 65:6 of a MAC word, 49:6 of an IPv4 word, 119:6 of
the first word and 35:6 of the second word of a double entry. The valid bit of
the new word is not compared, so a new word with valid 0 and the key deletes
the entry only if the slot still holds it. STATUS bits 4 and 5 report the words
that were read.

A command ends at once with STATUS bit 3 set and no effect when its code is not
in the table, when it is a table command with a bank of 8 to 15, or when it is a
TABLE_READ, TABLE_WRITE or TABLE_WRITE_IF with double at an odd bank. The raw
commands ignore double, so a raw command with double at an odd bank acts on
that one bank without an error. A table command waits for the group's engine
(section 4.1). A result-table command takes the result table in a cycle in which
no IPv4, IPv6 or exact-match hit reads it, so it waits while such a hit comes in
every cycle.

5.3 Counters
------------

The counters are 32 bits wide, count every group's events, and wrap. They are
listed in the following table.

=====  ==================  ======================================================
Index  Counter             Counts
=====  ==================  ======================================================
0      learn_added         learns written to a free slot
1      learn_updated       learns that rewrote a dynamic entry
2      learn_static        learns that met a static entry
3      bucket_full         learns dropped for a full bucket
4      refresh_done        refreshes written
5      refresh_dropped     refreshes dropped for a full queue
6      ecc_corrected       corrected words that the sweep writes back or ages out
7      ecc_uncorrectable   uncorrectable words read by the engine
8      aged_out            entries invalidated by the sweep
9      sweep_passes        sweep passes ended, one count for each group
10     lookups             lookups taken
11     hits                lookups that hit
=====  ==================  ======================================================

The ECC alarm is set by an uncorrectable word read by the engine and cleared by
COUNTER_CLEAR and by the core reset.

6 Resets
========

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. It must be held low for at least 16 ``clk`` cycles and 4 ``hclk``
cycles. ``lrn_ready`` falls as soon as ``rst_n`` is asserted, so no learn is
taken in the core reset. ``ahb_hresetn`` is released on an ``hclk`` edge and
must be held low for at least 4 ``hclk`` cycles. An AHB transfer whose address
phase is in the first cycle after ``ahb_hresetn`` rises completes normally.
``hclk`` may stop while no AHB transfer or command is outstanding and both
resets are high; lookups and learns go on.

``key_valid`` is ignored at the first two ``clk`` edges after ``rst_n`` rises. At
the third edge it is taken if ``rst_n`` rose at least one setup time before the
first edge, and ignored otherwise. From the fourth edge on every lookup gets a
result.

7 Resets and the command handshake
==================================

A command passes from the fabric to the core over a request toggle and comes
back over an acknowledge toggle. Both ends of the handshake are reset while
either domain is in reset. The outcome of a reset of one domain alone depends on
the phase of the handshake in which it is asserted. The phases are:

* A, idle after an odd number of commands
* B, after the COMMAND write and before the core takes the command
* C, while the core executes the command
* D, after the core has acknowledged and before the fabric sees it
* E, idle after an even number of commands

The outcome of ``rst_n`` alone is listed in the following table. In every phase
STATUS bit 1 reads 1 from at most 4 ``hclk`` cycles after ``rst_n`` falls until
at most 4 ``hclk`` cycles after the core has left reset. From the cycle after
bit 1 rises busy is 0, and while bit 1 is 1 a COMMAND write or an RDATA read
gets ERROR and starts nothing. The table is
cleared by the init and the map returns to its reset value. IRQ_STATUS bit 1
follows the ECC alarm, which the core reset clears (section 5.3).

=====  ===================================================================================
Phase  Outcome of ``rst_n`` alone
=====  ===================================================================================
A, E   No command runs. IRQ_STATUS bit 0 does not change.
B      The command does not run. Busy clears and IRQ_STATUS bit 0 is not set.
C      The command stops and never runs again. A result-table write may or may not have
       been done. Busy clears and IRQ_STATUS bit 0 is not set.
D      The command has run once. Busy clears. IRQ_STATUS bit 0 is set if the fabric saw
       the acknowledge before the core-reset status, and stays as it was otherwise.
=====  ===================================================================================

``ahb_hresetn`` resets the fabric side, IRQ_STATUS and IRQ_ENABLE, but not the
held words. The core takes no command while it sees ``ahb_hresetn`` low, and a
command that it is running goes on to its end. The outcome of ``ahb_hresetn``
alone is listed in the following table. In every phase busy is 0 after the
reset and IRQ_STATUS bit 0 is not set by the command.

=====  ===================================================================================
Phase  Outcome of ``ahb_hresetn`` alone
=====  ===================================================================================
A, E   No command runs.
B      The command runs once if the core took it before it saw the reset, and not at
       all otherwise.
C, D   The command runs to its end once.
=====  ===================================================================================

Software must treat a command that was outstanding at either reset as not done
and check what it touched. A command written after ``ahb_hresetn`` can meet a
command that is still running in the core. It then waits until that command has
ended and runs once. With both resets asserted together both toggles are
cleared and busy is 0.

8 Meeting requests
==================

The outcome wherever two requests can meet on one address or resource is listed
in the following table. Where the table says either outcome is possible, the
order is free and the testbench must accept both.

=================================  ==============================================================
Requests                           Outcome
=================================  ==============================================================
Lookup and engine write of the     A lookup whose slot comes before the write sees the old word,
same row                           and one whose slot comes after sees the new word. There is no
                                   stall or bypass, and both never share a slot.
Learn and CPU write of the same    If the learn writes first, two copies exist: the learned
key                                dynamic entry in the lowest free bank and the CPU's entry at
                                   its address. Lookups return the lowest-numbered bank until
                                   the next learn of the key, which leaves a static copy and
                                   invalidates every dynamic one, or keeps the lowest-numbered
                                   dynamic copy when none is static. If the CPU writes first,
                                   the learn finds the entry and updates it when dynamic or
                                   counts ``learn_static`` when static. TABLE_WRITE_IF into
                                   the slot that the learn filled finds the key and replaces
                                   the learned word. A learn of another key into the slot makes
                                   TABLE_WRITE_IF fail with STATUS bit 6.
Learn and TABLE_WRITE_IF of the    The command reads and writes in one engine operation, and a
same slot                          learn is another operation, so one of them goes first and
                                   the other sees its result.
Refresh and sweep step of the      If the step runs first, an entry with hit 0 and aged 1 is
same row                           aged out and the refresh then finds it invalid and does
                                   nothing, and one with aged 0 gets aged 1 and the refresh then
                                   makes it fresh. If the refresh runs first, the step finds the
                                   entry fresh and clears its hit bit. The learn that the
                                   ingress pipeline sends for the same source hit adds an aged-out
                                   entry again.
Refresh and a new entry in its     The refresh does not compare the key. If the slot was aged
slot                               out and refilled with a dynamic MAC entry since the lookup,
                                   the new entry gets hit bit 1. A static entry or an entry of
                                   another type is left alone.
Double-entry CPU write and learn   The write takes both banks in one slot. A learn that wrote
                                   into either bank before it is overwritten and stays counted
                                   in ``learn_added``. A learn after it finds neither word free.
                                   The same holds when software reads the pair, a learn fills
                                   it, and software then writes it.
Learn to a full bucket             The learn is dropped and counted in ``bucket_full``. No entry
                                   is replaced.
Single-bit error in a word         The word is corrected on every read. A lookup hits as usual
                                   with ``res_error`` 0, in either word of a double entry too.
                                   The sweep writes the word back corrected.
Uncorrectable error in a word      The word is never a hit and never free. Every lookup of the
                                   bucket gets ``res_error`` 1, and a hit in another bank is
                                   still returned. A double lookup whose entry has the error in
                                   either word is a miss with ``res_error`` 1. The sweep leaves
                                   the word and counts it.
Error arising after an engine      The engine writes the words that it formed from its read, so
read                               a word that it rewrites is written clean.
Map change and traffic             Lookups taken before the MAP_WRITE takes effect use the old
                                   group, and those after it the new one. A learn takes its
                                   group when it leaves the learn path, so learns waiting
                                   during the command may use either group.
Init and requests                  Lookups are answered as a miss with ``res_error`` 0 and read
                                   no bank. ``lrn_ready`` is 0 and table commands wait until
                                   every group has ended its init. Result-table and map commands
                                   run.
``rst_n`` and ``key_valid``        As stated in section 6.
A lookup in every cycle to one     The group's engine gets no slot. Its learns, refreshes,
group                              sweep steps and table commands wait until a free slot comes,
                                   the refresh queue fills and drops, ``lrn_ready`` falls once
                                   the learn path is full, and the AHB command stays busy. No
                                   lookup is delayed.
Result-table command and lookup    The command takes the result table in a cycle in which no
                                   IPv4, IPv6 or exact-match hit reads it, so it waits while
                                   such a hit comes in every cycle. A lookup that reads before
                                   a RESULT_WRITE gets the old word.
CPU read and engine write          The read returns the words as they were at its own read slot.
=================================  ==============================================================

9 Service bounds
================

The lengths of the engine's operations are listed in the following table. An
operation starts at the edge at which the engine chooses it (S), and the
figures hold when no lookup for the group takes a slot. Each slot that a
lookup takes adds one cycle to the operation that needs it.

=====================  ====================================================  ==========
Operation              Bank slots                                            Next at
=====================  ====================================================  ==========
Refresh                read at S+1, write at S+8 (no write unless the word   S+9 (S+7)
                       is a valid, correctable dynamic MAC entry)
Learn                  read at S+1, the k-th changed pair written at S+7+k   S+8+k (S+7)
Sweep row step         read at S+1, the k-th changed pair written at S+7+k   S+8+k (S+7)
MNT_WRITE              write at S+2                                          S+3
MNT_WRITE_IF           read at S+1, write at S+8 (no write if refused)       S+9 (S+7)
MNT_READ               read at S+1, data at S+7                              S+8
MNT_READ_RAW           read at S+1, data at S+3                              S+4
=====================  ====================================================  ==========

A sweep row step that corrected or aged words gives its event pulses one per
cycle, and the engine chooses no new operation until they are out, which adds
at most 8 cycles. The longest operation is therefore 20 cycles with free slots.

The service bound of each requester at the engine is listed in the following
table, in operations and in cycles with free slots.

=============  ==============================================  ====================
Requester      Waits at most                                    Cycles, free slots
=============  ==============================================  ====================
CPU command    the operation in progress                        20
Refresh        three other non-CPU operations                   60, and CPU commands
Learn          three other non-CPU operations, in turn with     60, and CPU commands
               sweep steps
Sweep step     three other non-CPU operations, in turn with     60, and CPU commands
               learns
=============  ==============================================  ====================

Every operation, CPU commands included, counts toward the three operations
after which a waiting refresh goes first. A sweep row-step request that comes
while one is waiting is merged with it. The learn buffer is free again when the
operation of its learn has ended. A CPU command reaches the engine 7 ``clk`` edges
after the request toggles, and busy clears 5 ``hclk`` edges after the
acknowledge toggles, each synchronizer adding one edge when its first stage
misses. In the learn-flood run of the testbench, with 81% of the slots taken by
lookups to the group, the longest CPU command took 58 ``clk`` cycles from the
COMMAND write.
