..
   ----------------------------------------------------------------------------
   R02_first_placement.rst : first placement of both levels
   ----------------------------------------------------------------------------

============================
R02 First placement
============================

Both levels were taken through floorplan, pins, grid, scan swap, global
placement, scan stitching and detailed placement at the SS corner, with
the SDC's derates and uncertainty, estimated wires and ideal clocks.

Three floorplan figures were changed from the plan before this run:

* The group outline is 160.92 x 194.40 um, derived from 4,300 um2 of cells
  expected at routing (3,700 um2 placed and about 16% for the clock tree,
  hold and repair). On the plan's 162 x 184 um the placed group already
  stood at 50.6%, with nothing left for the clock tree.
* The top's south strip is 58 um. The result SRAMs block M1 to M4 for
  42 um of it, and at 50 um the wires into the groups' pins above them
  overflowed global routing up to fourfold. The die is 699.2 x 252.45 um
  (aspect 2.77) with channels of 10.15 um.
* The group's placement density is 0.35. At 0.50 the logic crowded the
  spine and the south channels and left the north channels empty; at 0.35
  the worst 5% of horizontal routing demand fell from 1.10 to 0.92 of
  capacity.

The results are listed in the following table.

=============  =========  ==========  ==========  ============
Level          WNS (ps)   TNS (ps)    Hold (ps)   Utilization
=============  =========  ==========  ==========  ============
``uft_group``  -52.6      -1,888      -6.9        47.6%
``uft_top``    -433.6     -7,574      -6.9        74.1%
=============  =========  ==========  ==========  ============

The top's misses came from the RTL and its structure, not from placement:

* ``ahb_hresetn`` into ``u_command.u_sync_fabric_reset``: the 1,300 ps AHB
  input budget counts inside the 900 ps crossing bound (-435 ps);
* ``rst_n`` reached every reset flop through the test bypass of the reset
  synchronizer, which synthesis had built with a consensus term;
* the groups' scan ports, timed in the functional mode against 300 ps
  across 650 um (-400 ps on ``scan_out[14]``);
* the learn FIFO's read mux and the CRC trees in one cycle
  (``u_learn.u_hash.stage2_hash``, -222 ps), and a group's
  ``mnt_learn_ready`` driving the load enable of the learn pipeline
  across the die (-132 ps).

The fixes went into the RTL and were placed again in R03.
