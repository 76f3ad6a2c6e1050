..
   ----------------------------------------------------------------------------
   R03_placement_after_fixes.rst : placement after the RTL timing fixes
   ----------------------------------------------------------------------------

==================================
R03 Placement after the RTL fixes
==================================

Each miss of R02 was fixed where it arose:

* ``ahb_hresetn`` is registered on ``hclk`` before it crosses into ``clk``,
  so the crossing starts at a flop;
* the reset synchronizer's test bypass is written as an OR with the
  synchronized reset, which has no consensus term, so ``rst_n`` reaches
  only the synchronizer in the functional mode;
* scan data to and from the groups is gated by ``scan_en``, so in the
  functional mode those wires carry a constant;
* the learn FIFO head is registered ahead of the hash, and a group's learn
  ready only clears its own valid;
* the group registers its reset pin before the fan-out of about 4,900
  flops, and the command data words are registered in the strip.

The results are listed in the following table. The worst setup slack is
positive at both levels, and the worst negative hold is left to the clock
tree step.

=============  ==================  ==========  ==========  ============  ==============
Level          Worst setup (ps)    TNS (ps)    Hold (ps)   Utilization   Placed cells
=============  ==================  ==========  ==========  ============  ==============
``uft_group``  +33.7               0           -9.2        47%           20,728
``uft_top``    +21.2               0           -6.5        74%           18,149
=============  ==================  ==========  ==========  ============  ==============

The compare-to-select paths into ``u_hit_select`` have +114.4 ps of setup
slack, above the 100 ps kept for the ECO. Placed cells exclude taps and
macros. The SLVT share is 10.6% of the group's placed cells and 3.6% of the
top's.

Lines from the group's report::

  u_hit_select.rsp_payload[6]$_DFF_P_/D   835.9  721.4  114.4 (MET)
  u_hit_select.rsp_payload[4]$_DFF_P_/D   835.9  719.7  116.2 (MET)

Not checked in this run: clock tree, routing and the fast corner.
