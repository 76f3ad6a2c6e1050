..
   ----------------------------------------------------------------------------
   R22_closing_run_1_2_drop.rst : first closing run of 1.2, group drop missed
   ----------------------------------------------------------------------------

=================================================
R22 First closing run of 1.2: the group's drop
=================================================

``make signoff`` ran from a clean checkout of commit ``21bd148``, with an
empty ``build/`` and ``HOME``, from 09:56 UTC. It rebuilt both revisions from
the RTL; the routed group, its views, the ECO group and the top came out byte
for byte as in the trials of R21 (``6_final.def`` and ``uft_group_SS.lib``
compared by checksum). Both group levels failed one check::

  FAIL  ir           1 of 2 items passed, 1858 s
          fail drop/VDD: 0.50357 % (at most 0.5), 3.53 mV at sram_clock_buffer_7 (142.533, 194.13)
  SIGNOFF FAIL uft_group (not signed off): 27 passed; failed: ir
  SIGNOFF FAIL uft_group-eco (not signed off): 28 passed; failed: ir

Every other check of both group levels passed. The two top levels were
stopped at 11:23 UTC, because their views were about to change; by then
they had passed 20 and 19 checks and failed none.

1 Cause
=======

The worst node is the same as release 1.1's, the bank clock buffer beside
the east bank of the north row (``g_pair[3].u_pair.u_bank_odd``), where the
M5 strap over the bank's halo stops 1.8 um short of the top row. There
release 1.1's RVT BUFx4 drew
15.6 uW and the node dropped 0.472%. The SLVT BUFx4 of 1.2 draws 16.6 uW
(internal power 3.06 uW against 2.03 uW), and the node dropped 0.504%.
Nothing else within 8 um of the node draws power.

2 Fix
=====

Three bank buffers were tried on the group, each through the whole flow and
sign-off's drop check alone:

===============  ==================  ===========================  ==============
Bank buffer      Power at the node   Drop, VDD                    Leads, CTS
===============  ==================  ===========================  ==============
BUFx4, SLVT      16.6 uW             0.504% (this run)            -13.8 to 17.8
BUFx4, RVT       not measured        not measured                 -38.2 to 37.0
BUFx2, SLVT      15.2 uW             0.461%                       -31.2 to 29.8
BUFx3, SLVT      16.4 uW             0.416%, at another node      -7.5 to 25.4
===============  ==================  ===========================  ==============

The leads are the banks' at SS as the clock-tree stage fits them. The BUFx3
is narrower, stands 54 nm further east and drops 0.394% itself; the worst
node moves to the south row's east buffer (0.416%). Commit ``f35f56e`` takes
the BUFx3, and the closing run is made again as R23.
