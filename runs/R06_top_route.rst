..
   ----------------------------------------------------------------------------
   R06_top_route.rst : routed top behind the routed groups' views
   ----------------------------------------------------------------------------

==========================
R06 Routed top
==========================

The top was taken through the clock tree, routing and the GDS merge behind
the routed group's views (LEF, and Liberty for SS, TT and FF, each written
in a session with one corner loaded). The tree balances the top's
registers to the groups' insertion delay, which the views carry.

The first tries decided the floorplan and the router settings:

* With the plan's strip of 58 um and the routed groups' views, the first
  detailed-route pass met 76,000 markers, so the strip is now 72 um and the
  die 699.19 x 266.49 um.
* With a quarter of each layer held back, global routing left 42,789 tracks
  of overflow and failed. With no hold-back, 33 tracks were left over,
  all on one detour, and the detailed router closed them.

The flow's figures at each stage are listed in the following table (ps).

===================  ================  =========
Stage                SS WNS / TNS      FF hold
===================  ================  =========
Clock tree           +21.1 / 0         +15.0
Global route         -111 / -10,325    -19.2
After repair         -84.2 / -3,743    +15.0
Routed, final        -100.6 / -100.6   +13.4
===================  ================  =========

Detailed routing took 20.7 minutes and left one violation, which a second
pass cleared. Of the 296 SRAM input pins, 49 carry hold cells.

The remaining setup miss is on the long paths from the top's dispatch
registers to the groups (``u_dispatch.mnt_learn_key`` and ``mnt_cmd_data``
into ``u_group0``), about 600 um with 577 ps of buffers in one cycle. The
top's clock tree is long, 549 to 875 ps of latency at SS with 326 ps of
skew, because the top's registers are balanced to the groups' insertion
delay. The fix planned is in the RTL: a copy of the learn and command
registers for each group, placed beside its pins, in place of one register
in the strip. It changes the frozen RTL, with this report as its reason, and
was not made in this run.

Not run on this layout: the sign-off command (it runs in R07) and the
top's IR drop.
