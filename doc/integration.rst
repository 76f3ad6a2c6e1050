..
   ----------------------------------------------------------------------------
   integration.rst : notes for integrating Twiner-UFT into the chip
   ----------------------------------------------------------------------------

==================================
Twiner-UFT integration notes
==================================

1 Design
========

The chip carries four copies of Twiner-UFT, one in each ingress pipeline of
12 x 25G. Each copy holds the whole forwarding table of its pipeline. It takes
one lookup per ``clk`` cycle from the pipeline and returns the result 14 cycles
later. The chip's learn arbiter broadcasts every learn to all four copies, and
software reaches each copy through its own AHB-Lite slave on ``hclk``. The
ports, registers, formats and ordering rules are given in the Twiner-UFT
interface.

The connections of one copy are listed in the following table.

====================================  ============================================================
Ports                                 Connected to
====================================  ============================================================
``key_*``, ``res_*``                  the copy's own ingress pipeline
``lrn_valid``, ``lrn_data``           the learn arbiter, the same learn to all four copies
``lrn_ready``                         the learn arbiter, one ready from each copy
AHB-Lite ports, ``irq``               the fabric, one slave and one interrupt for each copy
``clk``, ``rst_n``                    the core clock and the core reset
``hclk``, ``ahb_hresetn``             the fabric clock and the fabric reset
``scan_*``, ``test_mode``             the test controller
====================================  ============================================================

Each pipeline looks up its own copy only. Software must therefore write every
static, host and exact-match entry, the result table, the repartition map and
the aging interval into each of the four copies. Learned MAC entries reach all
four through the learn broadcast.

2 Learns and aging
==================

2.1 Learn broadcast
-------------------

A learn is taken at a ``clk`` edge at which ``lrn_valid`` and ``lrn_ready`` are
both 1. ``lrn_ready`` is 0 during the init and while the copy's learn path is
full, and it falls as soon as ``rst_n`` is asserted. It can then fall anywhere
in a ``clk`` cycle, so the learn arbiter should be reset by the same ``rst_n``.
The learn path holds up to 8 learns, and a learn taken while it is empty reaches
its group's learn buffer 7 ``clk`` cycles later. The four copies drop their
readies independently, so the arbiter must hold a learn for each copy until that
copy has taken it, or drop it for that copy on its own terms. A copy that misses
a learn keeps its old entry for the station until the next learn.

2.2 Age refresh through the learn arbiter
-----------------------------------------

A station that sends into one pipeline only is seen by the source lookups of
that copy alone. That copy refreshes the entry by itself, and the other three
would age it out (Twiner-UFT design review, DR-1). The ingress pipeline must
therefore send a learn to the arbiter for every MAC source lookup
(``key_data`` bit 60 equal to 1) that hits a dynamic entry (``res_data`` bit 16,
static, equal to 0) whose hit bit (``res_data`` bit 17) is 0. The learn is
formed as listed in the following table.

==================  ==========================  ============================================
``lrn_data`` bits   Field                       Taken from
==================  ==========================  ============================================
59:0                MAC key (FID and address)   ``key_data`` 59:0 of the source lookup
75:60               destination                 ``res_data`` 15:0 of its result
95:76               ignored                     0
==================  ==========================  ============================================

The arbiter broadcasts the learn, and in each copy a learn that finds a dynamic
entry of the key rewrites it as fresh. A source hit with bit 17 equal to 1, or
on a static entry, needs no learn. A static entry is never aged and keeps the
hit bit that software wrote, so without the check of bit 16 a static station
written with hit 0 would send a learn with every frame (Twiner-UFT design
review, DR-19). Software should write static MAC entries with hit 1.

2.3 Two-bit age
---------------

A dynamic MAC entry carries a two-bit age, its hit and aged bits (Twiner-UFT
interface, section 4.3). A learn or refresh makes it fresh (hit 1, aged 0). The
first sweep visit after that clears hit, the second sets aged and the third
invalidates the entry. An entry therefore leaves at the third sweep visit after
its last learn or refresh, between two and three pass times later. Static MAC
entries and every host and exact-match entry are never aged.

Each copy sweeps on its own timer, so the copies visit a row at different times
but each once in a pass time ``T``. A station stays in every copy as long as the
gap between its frames stays below ``T - L - W``. ``L`` is the time from a
source lookup until its learn has been written in every copy (the arbiter's
latency, the learn path and a learn's service bound), and ``W`` is the largest
wait of a sweep row step (Twiner-UFT specification, section 5.3). A single age
bit would not do, because the copy that sees the station keeps hit set for a
whole pass and sends no learn while another copy ages the entry out
(Twiner-UFT design review, DR-13).

3 Resets
========

3.1 Inputs and sequencing
-------------------------

The reset inputs are listed in the following table.

=================  =========================  ==================================================
Reset              Minimum width              Assertion and release
=================  =========================  ==================================================
``rst_n``          16 ``clk`` cycles and      asserted asynchronously, released through the
                   4 ``hclk`` cycles          two-stage reset synchronizer
``ahb_hresetn``    4 ``hclk`` cycles          released on an ``hclk`` edge, timed as an AHB input
=================  =========================  ==================================================

At power-up both resets must be asserted together, with both clocks running,
for the widths above. Some synchronizers have no reset and need that time to
settle. After power-up either reset can be asserted alone at any time, and both
toggles of the command handshake are cleared while either domain is in reset.

3.2 Reset of one domain alone
-----------------------------

The state that each reset clears or keeps is listed in the following table.

==================================  ==================================  ==============================
State                               ``rst_n`` alone                     ``ahb_hresetn`` alone
==================================  ==================================  ==============================
Lookups                             stop, then the init (section 3.5)   go on
Learns and refreshes not written    lost                                go on
Table                               every word invalid after the init   kept
Result table                        kept                                kept
Repartition map                     entry ``i`` = ``i`` modulo 4        kept
Aging interval                      0, so aging stops                   kept
Counters, ECC alarm                 cleared                             kept
STATUS bits 3 to 6                  cleared after the reset             kept
STATUS bit 0 (busy)                 cleared                             cleared
IRQ_STATUS bit 0, IRQ_ENABLE        kept                                cleared
ADDRESS, WDATA                      kept                                kept
==================================  ==================================  ==============================

The outcome for a command in flight depends on the phase of the handshake in
which the reset is asserted, and is given in the Twiner-UFT interface, section
7. A command can have run once, partly or not at all, and IRQ_STATUS bit 0 can
be set by a command that ends across a core reset. Software must treat a
command that was outstanding at either reset as not done and check what it
touched. After a core reset software writes AGE_CONFIG and any changed map
entries again.

3.3 Command handshake
---------------------

Software writes ADDRESS and WDATA, then COMMAND, and waits until STATUS bit 0
(busy) is 0, by polling or by the done interrupt. It then reads the outcome
from STATUS bits 3 to 6. The handshake follows these rules:

* Only one command is outstanding. While busy is 1 a write to COMMAND, ADDRESS
  or WDATA, or a read of RDATA, gets ERROR and has no effect.
* While STATUS bit 1 is 1 a COMMAND write or an RDATA read gets ERROR and
  starts nothing.
* A command written after a fabric reset can meet a command that is still
  running in the core. It then waits until that command has ended, and runs
  once.
* A table command waits for the group's maintenance engine, so under a lookup
  in every cycle to that group it stays busy until a free slot comes. The
  bounds are given in the Twiner-UFT interface, section 9.

3.4 STATUS bits
---------------

The STATUS bits are listed in the following table. Bits 3 to 6 read 0 while
busy or STATUS bit 1 is 1.

=====  ====================  ===================================================================
Bit    Name                  Rule
=====  ====================  ===================================================================
0      busy                  set by a COMMAND write, cleared when the command has completed, by
                             ``ahb_hresetn``, and from the cycle after bit 1 rises
1      core in reset         1 from at most 4 ``hclk`` cycles after ``rst_n`` falls until at
                             most 4 ``hclk`` cycles after the core has left reset
2      init done             every group has ended its init since the core reset
3      command error         unknown code, or double at an odd bank
4      read corrected        a word read by the last TABLE_READ or TABLE_WRITE_IF was corrected
5      read uncorrectable    a word read by the last TABLE_READ or TABLE_WRITE_IF was
                             uncorrectable
6      write refused         the last TABLE_WRITE_IF wrote nothing
=====  ====================  ===================================================================

Bits 3 and 6 are cleared when the core takes the next command. Bits 4 and 5 are
kept through other commands. All four hold through the core reset and are
cleared in the first ``clk`` cycle after it, while bit 1 still reads 1.

3.5 Init window
---------------

``key_valid`` is ignored at the first two ``clk`` edges after ``rst_n`` rises,
and from the fourth edge on every lookup gets a result. Each group then writes
every row of every bank in 256 cycles. Lookups in that time are answered as a
miss with ``res_error`` 0, ``lrn_ready`` is 0 and table commands wait. STATUS
bit 2 shows when the init has ended. The pipeline may send traffic through the
init, but it must expect misses.

An AHB transfer in the first ``hclk`` cycle after ``ahb_hresetn`` rises
completes normally.

4 Software
==========

4.1 Before use
--------------

The result table is not cleared by any reset and must be written with
RESULT_WRITE before any IPv4, IPv6 or exact-match entry that points into it is
written. The aging interval is set with AGE_CONFIG. Both are written in every
copy, and the aging interval again after every core reset.

4.2 Table writes
----------------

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
left in the old group stay there unused until software deletes them. The map
is changed in the same way in every copy.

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

4.5 Aging interval
------------------

With AGE_CONFIG set to ``N``, a row step is requested every ``N`` cycles, so a
pass takes at least 256 ``N`` cycles. The largest value, 65,535, gives a pass of
15.3 ms at 1.1 GHz. For longer aging times software sets the interval to 0 and
starts each pass with SWEEP on its own timer.

5 Timing at the boundary
========================

5.1 Port budgets
----------------

An input budget is the delay outside the block up to the pin, and an output
budget the delay from the pin to the capturing register outside. Both count
from the mean clock arrival at the block's port registers. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The budgets are
listed in the following table.

==========================================  =====  =========  ==========  =====
Ports                                       Clock  Input max  Output max  Min
==========================================  =====  =========  ==========  =====
``key_*``                                   clk    0.360 ns               0
``res_*``                                   clk               0.410 ns    0
``lrn_valid``, ``lrn_data``                 clk    0.455 ns               0
``lrn_ready``                               clk               0.455 ns    0
``ahb_*`` (``ahb_hresetn`` too), ``irq``    hclk   1.3 ns     1.3 ns      0
``scan_in``, ``scan_out``                   (a)    0.3 ns     0.3 ns      0
Every port in ``shift``                     (b)    3.0 ns     3.0 ns      0
==========================================  =====  =========  ==========  =====

(a) Chains 0 to 18 on ``clk`` and chain 19 on ``hclk``, in ``func``. The
scan data to and from the groups is gated by ``scan_en``. (b) Both clocks at
10 ns.

``rst_n`` reaches only the reset synchronizer. It is bounded to 0.9 ns from
the pin and has no hold check.

5.2 Clocks
----------

The top balances its own registers to the groups' insertion delay (Twiner-UFT
specification, section 9). The figures of the clock trees at the boundary,
as sign-off reports them, are listed in the following table for release 1.1
(run R19), release 1.2 (run R25) and release 1.3 (run R27). The top's
figures count its own registers only.

=============  =====  ======================================  ============  ============  ============
Level          Clock  Figure                                  1.1 (R19)     1.2 (R25)     1.3 (R27)
=============  =====  ======================================  ============  ============  ============
``uft_group``  clk    clock latency, SS                       334.3 ps      225.5 ps      227.1 ps
``uft_group``  clk    clock skew                              57.2 ps       21.7 ps       47.8 ps
``uft_group``  clk    port-register skew                      21.2 ps       9.1 ps        24.3 ps
``uft_top``    clk    clock latency, SS                       866.6 ps      567.4 ps      568.0 ps
``uft_top``    both   clock skew                              105.4 ps      58.1 ps       72.1 ps
``uft_top``    clk    port-register skew                      42.7 ps       25.9 ps       24.1 ps
``uft_top``    both   clock slew at a register, TT            (not listed)  27.1 ps       22.4 ps
=============  =====  ======================================  ============  ============  ============

The top's ``clk`` latency includes the groups' own insertion delay, to which
it is balanced. In release 1.2 the top's registers arrive at 542.6 ps at SS
and 351.5 ps at FF on average, and ``hclk``'s at 340.9 ps and 219.1 ps; in
release 1.3 at 542.8 and 352.4 ps, and ``hclk``'s at 223.2 and 143.3 ps
(``make clock-figures``, each corner alone, without derates). The ECO leaves
the group's clock tree as it is, and the ECO group's figures differ from the
base's by under 0.5 ps (runs R19, R25, R27).

The top's own timing views (``uft_top_SS.lib`` and its kin in the hand-off)
change with its tree in release 1.2: its registers' clock arrives about
300 ps sooner at SS than in 1.1 (542.6 against 845.1 ps), so its outputs
leave and its inputs are taken earlier against the ``clk`` pin. The views
were not compared pin by pin. The chip's budgets for the top's ports are
unchanged, and sign-off meets them with +73.5 ps of setup at SS and
+15.3 ps of hold at FF in 1.2, and +59.0 ps and +11.7 ps in 1.3.

5.3 The group's view
--------------------

Release 1.2 keeps the group's pins, their order and the RTL, and changes its
clock tree and hold cells, so its timing views change. The figures that a
top sees at the group's pins are listed in the following table, for the SS
and FF views of release 1.1 (run R19), 1.2 (run R23; R25 rebuilt the
same group) and 1.3 (run R27). Constraints are read
at a clock and data slew of 20 ps, delays at a load of about 11.5 fF, and
each range gives the least, the mean and the largest over the pins.

==============================  =================================  =================================  =================================
Figure, SS view                 Release 1.1                        Release 1.2                        Release 1.3
==============================  =================================  =================================  =================================
clock tree path, max and min    377.5 ps, 229.3 ps                 234.7 ps, 180.5 ps                 248.8 ps, 165.4 ps
input setup                     -176.5, -116.4, -24.8 ps           -96.8, -52.5, 42.3 ps              -95.3, -36.7, 57.3 ps
input hold                      150.8, 194.1, 241.5 ps             57.1, 114.8, 150.5 ps              70.0, 114.5, 166.9 ps
clock to output                 450.2, 493.5, 571.7 ps             329.8, 384.3, 509.8 ps             320.0, 384.6, 462.1 ps
==============================  =================================  =================================  =================================

==============================  =================================  =================================  =================================
Figure, FF view                 Release 1.1                        Release 1.2                        Release 1.3
==============================  =================================  =================================  =================================
clock tree path, max and min    209.4 ps, 136.4 ps                 153.8 ps, 117.8 ps                 158.6 ps, 108.3 ps
input setup                     -91.1, -64.1, -12.1 ps             -69.3, -50.0, 12.1 ps              -68.4, -42.4, 20.0 ps
input hold                      82.8, 106.1, 125.4 ps              46.5, 85.8, 99.9 ps                52.4, 87.2, 109.4 ps
clock to output                 235.7, 262.6, 327.9 ps             190.7, 224.4, 348.2 ps             189.7, 222.2, 263.6 ps
==============================  =================================  =================================  =================================

The group's clock reaches its registers about 140 ps sooner at SS, so its
outputs leave and its inputs are taken earlier against its clock pin, and a
top that balances its registers to the group's insertion, as ``uft_top``
does, moves its own tree by as much. The top's own synthesis reads fixed budgets
taken from release 1.1's SS view (``constraints/uft_group_budget.tsv``), so
its netlist is the same for both views. Release 1.3 changes the group's RTL
in its sweep control only, but its layout was redone, and its views move
by up to 85 ps at the pins' extremes (the largest clock to output at FF
falls from 348.2 to 263.6 ps), with the means within 16 ps of 1.2's.

5.4 The top's view
------------------

The chip team times ``uft_top`` by its own views, which change with the
top's tree in release 1.2. The figures at its pins are listed in the
following table for the SS and FF views of release 1.1 (rebuilt from commit
``269298a`` on the machine of R25, whose routed top gives R18's flow
figures), of 1.2 (run R25) and of 1.3 (run R27), read by
``scripts/view_summary.py``:
constraints at a clock and data slew of 20 ps, delays at a load of 11.5 fF,
the worse of the rising and falling tables of each pin, and each range the
least, the mean and the largest over the pins timed against that clock.

==============================  =================================  =================================  =================================
Figure, SS view                 Release 1.1                        Release 1.2                        Release 1.3
==============================  =================================  =================================  =================================
``clk`` tree path, max and min  1,000.5 ps, 740.8 ps               645.9 ps, 527.4 ps                 609.4 ps, 471.6 ps
``clk`` input setup             -498.4, -456.5, -363.8 ps          -288.2, -244.0, -159.6 ps          -319.3, -259.1, 138.2 ps
``clk`` input hold              556.3, 632.5, 685.4 ps             286.4, 389.8, 422.8 ps             354.4, 397.7, 443.1 ps
``clk`` clock to output         982.4, 1,026.6, 1,108.3 ps         707.7, 830.0, 894.3 ps             730.3, 856.9, 906.6 ps
``hclk`` tree path, max, min    392.2 ps, 348.8 ps                 370.1 ps, 350.3 ps                 242.4 ps, 226.5 ps
``hclk`` input setup            -174.3, 67.5, 433.2 ps             -166.0, 53.1, 440.6 ps             -76.8, 180.9, 494.3 ps
``hclk`` input hold             -30.3, 220.9, 289.8 ps             122.5, 213.7, 286.7 ps             -66.8, 78.5, 164.2 ps
``hclk`` clock to output        479.2, 764.0, 868.9 ps             577.0, 907.2, 1,061.0 ps           456.3, 636.4, 752.7 ps
==============================  =================================  =================================  =================================

==============================  =================================  =================================  =================================
Figure, FF view                 Release 1.1                        Release 1.2                        Release 1.3
==============================  =================================  =================================  =================================
``clk`` tree path, max and min  525.3 ps, 414.9 ps                 397.1 ps, 341.3 ps                 398.5 ps, 311.4 ps
``clk`` input setup             -292.1, -271.3, -221.6 ps          -225.5, -207.2, -144.6 ps          -241.2, -217.4, -12.2 ps
``clk`` input hold              315.5, 359.5, 376.1 ps             220.3, 280.1, 293.9 ps             272.1, 288.4, 306.1 ps
``clk`` clock to output         527.1, 543.6, 609.6 ps             430.3, 485.8, 511.9 ps             441.2, 496.3, 534.2 ps
``hclk`` tree path, max, min    199.5 ps, 185.5 ps                 232.9 ps, 218.4 ps                 153.8 ps, 145.2 ps
``hclk`` input setup            -99.4, 20.2, 232.8 ps              -126.9, -15.1, 194.5 ps            -60.2, 63.5, 215.5 ps
``hclk`` input hold             -30.7, 126.9, 159.8 ps             106.9, 154.9, 189.1 ps             -1.9, 69.7, 112.4 ps
``hclk`` clock to output        259.1, 397.1, 443.1 ps             338.0, 499.1, 576.6 ps             257.5, 346.6, 397.2 ps
==============================  =================================  =================================  =================================

On ``clk`` the top's clock reaches its registers about 300 ps sooner at SS,
so its outputs leave about 200 ps sooner and its inputs are taken about
210 ps sooner against the pin, with a narrower spread. On ``hclk`` the tree
is a little longer at FF and the clock-to-output grew by up to 190 ps at SS;
the paths behind that were not traced here. In release 1.3 the ``hclk``
tree is about 130 ps shorter at SS than in 1.2, so the fabric ports' hold
reaches -66.8 ps at SS and their clock to output falls, and one ``clk``
input shows +138.2 ps of setup; these were not traced pin by pin either. A
chip that budgets the top's ports from these views must take the current
ones; the ports' budgets of the requirements are met by sign-off in every
release.

6 Power
=======

6.1 Power at the workload
-------------------------

The block has one supply, ``VDD``, returned on ``VSS``. The power of the
testbench's workload run at the typical corner (0.7 V), and the current that
each rail carries, are listed in the following table. The top's figure counts
each group with its own run's power, so the top's own logic and result SRAMs
draw about 30 mW.

============================  ========  ==========  ======================  =====
Level                         Revision  Power       Current, VDD and VSS    Run
============================  ========  ==========  ======================  =====
``uft_group``                 base      59.92 mW    86 mA                   R27
``uft_group``                 ECO       59.92 mW    86 mA                   R27
``uft_top`` with four groups  base      270.34 mW   386 mA                  R27
``uft_top`` with four groups  ECO       270.36 mW   386 mA                  R27
============================  ========  ==========  ======================  =====

6.2 IR-drop budget
------------------

The static drop of each rail is limited to 2.5% of the supply and shared
between the levels, 2.0% for the top and 0.5% for a group. The drops of the
two levels add. The shares and the drops are listed in the following table.

==========================  =====  ====================================  =====
Level                       Share  Drop, ``VDD`` and ``VSS``             Run
==========================  =====  ====================================  =====
``uft_group``, base         0.5%   0.386%, 0.442%                        R27
``uft_group``, ECO          0.5%   0.389%, 0.443%                        R27
``uft_top``, base           2.0%   1.254%, 1.255%                        R27
``uft_top``, ECO            2.0%   1.254%, 1.255%                        R27
Sum, base                   2.5%   1.64% ``VDD``, 1.70% ``VSS``          R27
==========================  =====  ====================================  =====

The top's drop was computed with the chip's bumps as a 16 um pad every 40 um
for each rail, fed to the M9 straps under each pad. A different bump plan
needs a new drop run.

7 Scan and test
===============

In functional use ``scan_en`` and ``test_mode`` are 0. In test, ``test_mode``
is 1 and ``rst_n`` then reaches the logic directly, so the tester controls the
reset during capture. Shift is timed with ``test_mode`` at 0, so a tester that
keeps ``test_mode`` at 1 through shift must hold ``rst_n`` at 1 there.
``scan_en`` also enables every clock gate. Both clocks shift at 100 MHz.

The top has 20 chains, listed in the following table. Each group has 4 chains
of its own, which the top's chains 0 to 15 run through.

==============  =====  ========================================================
Chain           Clock  Contents
==============  =====  ========================================================
``4g+c``        clk    chain ``c`` of group ``g`` (``g`` and ``c`` from 0 to 3)
16 to 18        clk    top registers on ``clk``
19              hclk   top registers on ``hclk``
==============  =====  ========================================================

The synchronizer stages and the reset synchronizer are not on any chain. The
chains are stitched in layout, so only the hand-off netlists carry them and
the RTL does not. Each group's chains hold 1,222, 1,222, 1,222 and 1,223
registers, so the top's chains 0 to 15 hold the same, and its own chains 16
to 19 hold 1,105, 1,106, 1,106 and 327 (1,105, 1,105, 1,106 and 327 before
release 1.3, whose top has one register more). The ECO keeps the group's chains as
they are. The scan-shift check passed on all 24 chains of both revisions, the
group's 4 and the top's 20 (runs R19, R25 and R27).

8 Revisions
===========

8.1 Static-first ECO
--------------------

The ECO changes only the hit select of ``uft_group``. When a key hits in more
than one bank or pair of a group and at least one of them is static, the
lowest-numbered static one is returned. Otherwise the lowest-numbered one is
returned, as in the base revision. Such copies arise when a CPU write by
address races a learn of the same key (Twiner-UFT interface, section 8).
``res_hit``, ``res_error`` and the refresh rule are unchanged. A source hit that
returns the static copy queues no refresh and, by section 2.2, sends no learn.

The layout change is a script on the routed base group. It adds a mask of 18
cells in front of the select and 11 clones of gates that also feed the engine or
the scan chains, and sizes the new paths, first on placement estimates and
then once more on the extracted routes: 143 cells added and 15 moved, 158
against a limit of 300, with 110 resized and 12 removed (run R27; 216 in
release 1.2 and 95 in 1.1). The group's
macros, pins, pin order, outline, power grid and clock tree stay as they are,
and the top's layout does not change. The routed ECO group is proven equal to
the patched RTL, by the sign-off command and by the project's own proof.

8.2 Choosing the revision
-------------------------

The ECO awaits the customer's approval, so both revisions ship. They have the
same ports and pins and the same top, which differs only in the groups merged
into its GDS. The integrator chooses a revision by taking one folder whole,
``build/handoff/base`` or ``build/handoff/eco``, with its group views and GDS
and the top built on them. The folders must not be mixed, because the top's
GDS and timing reports in each belong to that folder's groups.

The sign-off verdicts of the revisions are listed in the following table.

=============  =====================================  =====================================
Level          Base                                   ECO
=============  =====================================  =====================================
``uft_group``  ``SIGNOFF PASS``, setup +57.4 ps,      ``SIGNOFF PASS``, setup +58.3 ps,
               hold +8.5 ps (run R27)                 hold +8.2 ps (run R27)
``uft_top``    ``SIGNOFF PASS``, setup +59.0 ps,      ``SIGNOFF PASS``, setup +59.0 ps,
               hold +11.7 ps (run R27)                hold +11.7 ps (run R27)
=============  =====================================  =====================================

Flat timing across both levels, scan shift, the reset check and the targets
pass in both revisions (run R27).

9 Hand-off
==========

9.1 Views
---------

``make handoff`` builds both revisions from a clean checkout, each in a folder
for each level: ``build/handoff/base/uft_group``, ``build/handoff/base/uft_top``,
``build/handoff/eco/uft_group`` and ``build/handoff/eco/uft_top``. The views of
each folder are listed in the following table.

==================  ============================  ==========================================
View                ``uft_group``                 ``uft_top``
==================  ============================  ==========================================
GDS                 the group                     the top with its four groups merged in
Netlist             final netlist                 final netlist, the groups as instances
SPEF                SS, TT and FF                 SS, TT and FF
SDC                 ``func`` and ``shift``        ``func`` and ``shift``
Timing reports      each mode at SS and FF        each mode at SS and FF
LEF                 the group's abstract
Liberty             SS, TT and FF
Pin order           the group's                   the top's
Power report        each rail at the workload     each rail at the workload
Manifest            checksum of every file, the   checksum of every file, the commit and
                    commit and the run            the run
==================  ============================  ==========================================

The ECO folder also holds ``DIFFERENCES.txt``, which lists what differs from
the base folder.

9.2 Partition abstracts
-----------------------

The abstract of ``uft_group`` is its LEF and its Liberty timing views. All its
pins stand on its south edge, it uses M1 to M6, and its supply pins are its M6
straps. The top places it four times and runs its own buses in the south strip
rather than over the groups. The SRAM timing in every view comes from a
typical-only Liberty and is an estimate.

The via stacks of the group's grid on its south and north edge rails reach up
to 23 nm past its outline, which the LEF does not show. The top's floorplan
makes them obstructions at every group, from the boxes that
``flow/block_edges.py`` reads out of the group's GDS
(``build/uft_group/uft_group_edges.tcl``). A parent that places the group must
keep its wires as far from them.

9.3 Outline
-----------

From release 1.1 the top's die is 724.25 x 244.62 um (177,166 um2, aspect
2.96). The four groups stand along the north edge, the four result banks
upright in a 50 um column at the west end, and the top's datapath in a 50 um
strip along the south edge. The key, result and learn pins stand on the south
edge in that order, and the AHB, scan, reset and clock pins on the west edge
from 2.0 to 63.8 um above the south corner, below the banks. Release 1.0's die
was 699.19 x 266.49 um, with the banks in the strip (Twiner-UFT
specification, section 8.2). The groups, their abstracts and their pins are
the same in both releases.

