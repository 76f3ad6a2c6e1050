..
   ----------------------------------------------------------------------------
   integration.rst : notes for integrating Twiner-UFT into the chip
   ----------------------------------------------------------------------------

==================================
Twiner-UFT integration notes
==================================

1 Design
========

Each ingress pipeline carries its own copy of Twiner-UFT. The pipeline presents
one lookup per ``clk`` cycle and receives the result 14 cycles later. The chip's
learn arbiter broadcasts every learn to all four copies. Software reaches each
copy through its own AHB-Lite slave on ``hclk``. The ports, registers and
ordering rules are given in the Twiner-UFT interface, and the port budgets in
the Twiner-UFT specification, section 11.

2 Source hits and learns
========================

A station that sends into one pipeline only is seen by the source lookups of
that copy alone. The other three copies would age it out at their third sweep
visit. The ingress pipeline must therefore send every MAC source lookup that
hits a dynamic entry (``res_data`` bit 16, static, equal to 0) with bit 17 (the
hit bit) equal to 0 to the learn arbiter as a learn of the same key and
destination. The arbiter broadcasts it, and in each copy a learn that finds a
dynamic entry of the key rewrites it as fresh. A source hit with bit 17 equal
to 1, or on a static entry, needs no learn. A static entry is never aged and
keeps the hit bit that software wrote, so without the check of bit 16 a static
station written with hit 0 would send a learn with every frame. Software should
write static MAC entries with hit 1.

The first sweep visit after a learn clears the hit bit in every copy, so a
station is relearned in all four copies before any of them ages it out as
long as the gap between its frames stays below ``T - L - W``. ``T`` is the
sweep pass time, ``L`` the time from a source lookup until its learn has been
written in every copy (the arbiter's latency, the learn path and a learn's
service bound), and ``W`` the largest wait of a sweep row step (Twiner-UFT
specification, section 5.3).

A learn is taken at a ``clk`` edge at which ``lrn_valid`` and ``lrn_ready`` are
both 1. ``lrn_ready`` is 0 during the init and while the learn path is full, so
the arbiter must hold a learn until it is taken or drop it on its own terms.

3 Resets
========

3.1 Sequencing
--------------

The reset inputs are listed in the following table.

=================  =========================  ==============================================
Reset              Minimum width              Release
=================  =========================  ==============================================
``rst_n``          16 ``clk`` cycles and      asynchronous, through the reset synchronizer
                   4 ``hclk`` cycles
``ahb_hresetn``    4 ``hclk`` cycles          on an ``hclk`` edge, timed as an AHB input
=================  =========================  ==============================================

At power-up both resets must be asserted together, with both clocks running,
for the widths above. Some synchronizers have no reset and need that time to
settle. After power-up either reset can be asserted alone at any time. Its
outcome in each phase of the command handshake is given in the Twiner-UFT
interface, section 7. Software must treat a command that was outstanding at
either reset as not done.

An AHB transfer in the first ``hclk`` cycle after ``ahb_hresetn`` rises
completes normally. ``ahb_hresetn`` does not disturb the core, so lookups and
learns go on through a fabric reset.

3.2 Init window
---------------

``key_valid`` is ignored at the first two ``clk`` edges after ``rst_n`` rises,
and from the fourth edge on every lookup gets a result. Each group then writes
every row of every bank in 256 cycles. Lookups in that time are answered as a
miss with ``res_error`` 0, ``lrn_ready`` is 0 and table commands wait. STATUS
bit 2 shows when the init has ended. The pipeline may send traffic through the
init, but it must expect misses.

4 Software
==========

4.1 Before use
--------------

The result table is not cleared by any reset and must be written with
RESULT_WRITE before any IPv4, IPv6 or exact-match entry that points into it is
written. The repartition map returns to entry ``i`` = ``i`` modulo 4 with the
core reset. The aging interval is set with AGE_CONFIG.

4.2 Commands
------------

Software writes ADDRESS and WDATA, then COMMAND, and waits until STATUS.busy is
0, by polling or by the done interrupt. It then checks STATUS bit 3 (command
error), after a table read or TABLE_WRITE_IF bits 4 and 5, and after
TABLE_WRITE_IF bit 6 (write refused). Only one command is outstanding at
a time. A write to COMMAND, ADDRESS or WDATA while busy gets ERROR. A table
command waits for the group's maintenance engine, so under a lookup in every
cycle to that group it stays busy until a free slot comes.

A CPU write by address (TABLE_WRITE) overwrites whatever the slot holds. A
learn can fill a slot between a software read and the software write that
follows, and a plain write then loses that learned entry, while the copy that
sees the station's frames keeps it with its hit bit set and sends no new
learn. Software should therefore add, change and delete entries with
TABLE_WRITE_IF, which writes only if the slot is still free or still holds the
key of the new word, and reports STATUS bit 6 otherwise. After a refusal
software reads the bucket again and chooses another slot.

4.3 Changing the repartition map
--------------------------------

A map entry sends the keys of one type and one hash value to a group. Before
software changes an entry, it must move the entries that the change affects:

1. Copy every affected entry into a free slot of its bucket in the new group
   with TABLE_WRITE_IF. The rows do not depend on the group, so the bucket is
   the same rows of the new group's banks. A refused write means that the
   slot was taken since software read it, and software reads the bucket again
   and chooses another free slot. If the bucket has no free slot, the map
   entry must not be changed.
2. Switch the map entry with MAP_WRITE.
3. Delete the copies in the old group with TABLE_WRITE_IF, each with valid 0
   and the entry's key, so that a key learned into the slot since is kept.

Lookups and learns in flight during the change may use either group, and both
groups hold the entries until step 3, so no lookup misses. Learned MAC entries
may instead be left to age out in the old group, and the stations are learned
again in the new one. Host and exact-match entries are never aged, so those
left in the old group stay there unused until software deletes them.

4.4 Interrupts
--------------

``irq`` is a level on ``hclk`` and is 1 while any enabled IRQ_STATUS bit is 1.
The bits are listed in the following table.

=====  ============  ==================================================================
Bit    Event         Clearing
=====  ============  ==================================================================
0      command done  write 1 to the bit
1      ECC alarm     follows the core's alarm, cleared by COUNTER_CLEAR
=====  ============  ==================================================================

The ECC alarm is set when the engine reads an uncorrectable word. Software reads
``ecc_uncorrectable`` (counter 7) and can locate the word with table reads.
IRQ_STATUS and IRQ_ENABLE are cleared by ``ahb_hresetn``.

4.5 Aging
---------

With AGE_CONFIG set to ``N``, a row step is requested every ``N`` cycles, so a
pass takes at least 256 ``N`` cycles. The largest value, 65,535, gives a pass of
15.3 ms at 1.1 GHz. A dynamic MAC entry leaves the table at the third sweep
visit after its last refresh or learn, so it stays between two and three pass
times. Host and exact-match entries are never aged. For longer aging times software sets the interval to 0 and
starts each pass with SWEEP on its own timer.

5 Scan and test mode
====================

In functional use ``scan_en`` and ``test_mode`` are 0. In test,
``test_mode`` is 1 and ``rst_n`` then reaches the logic directly, so the tester
controls the reset during capture. ``scan_en`` also enables every clock gate.
Both clocks shift at 100 MHz. The chains are listed in the following table.

==============  ===============================================================
Chain           Contents
==============  ===============================================================
``4g+c``        chain ``c`` of group ``g`` (``g`` and ``c`` from 0 to 3)
16 to 18        top registers on ``clk``
19              top registers on ``hclk``
==============  ===============================================================

The synchronizer stages and the reset synchronizer are not on any chain.

6 Hand-off
==========

6.1 Views
---------

The block is handed over in two revisions, base and ECO, and both ship until the
ECO is approved. The views are listed in the following table. The top-level
Makefile builds them from a clean checkout.

=============================  ==================================================
View                           Levels
=============================  ==================================================
GDS                            ``uft_top`` with the groups merged in
LEF                            ``uft_group`` and ``uft_top``
Liberty, slow and fast         ``uft_group`` and ``uft_top``
Netlist                        ``uft_group`` and ``uft_top``, base and ECO
SPEF                           ``uft_group`` and ``uft_top``
SDC, ``func`` and ``shift``    ``uft_group`` and ``uft_top``
Pin order                      ``uft_top``
=============================  ==================================================

6.2 Partition abstracts
-----------------------

The abstract of ``uft_group`` is its LEF and its Liberty timing views. All its
pins stand on its south edge, it uses M1 to M6, and its supply pins are its M6
straps. The top places it four times and runs its own buses in the south strip
rather than over the groups. The SRAM timing in every view comes from a
typical-only Liberty and is an estimate.
