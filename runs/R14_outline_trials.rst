..
   ----------------------------------------------------------------------------
   R14_outline_trials.rst : three top floorplans for an outline nearer 3:1
   ----------------------------------------------------------------------------

=======================================
R14 Top floorplans nearer three to one
=======================================

The frozen die is 699.19 x 266.49 um, an aspect of 2.62, where the
requirements ask for a rectangle about three times as wide as it is tall.
The 72 um south strip is set by the four 42 um result banks, which stand
upright under the groups' pin rows and block M1 to M4 there (specification,
section 8.2). A narrower strip shortens the die without growing its area,
so three floorplans with a 44 or 50 um strip were judged at global route.
Each ran with ``make trial-top TRIAL_SETTINGS=flow/settings/trials/NAME.tcl``
on the netlist and group views of the build, through placement, clock tree,
global route and the route stage's repair on global routes
(``flow/global_route.tcl``).

1 Trials
========

**Banks in the west column** (``uft_top_west_results``). The four banks
stand stacked in a 50 um west column beside the AHB and command logic, and
the strip is 50 um. Global routing ended with no overflow, and 6.2% of the
die above 100% of what detailed routing can fill. Setup missed by 418 ps
after repair, on every path between the merge registers and the banks. The
banks took their clock 630 ps ahead of the merge registers, which drive
them from the middle of the die::

  Startpoint: u_merge.g_return[3].payload[9]$_DFF_P_
  Endpoint: u_result.g_bank[0].u_bank.u_macro
                           1296.871 1296.871   clock network delay (propagated)
                            664.774 1573.774   clock network delay (propagated)
                                     -418.173   slack (VIOLATED)

**Banks turned on their side** (``uft_top_turned_results``). The banks
stand turned clockwise (R270) in one row along the south edge under the
result pins, pins up, and block M1 to M4 for 17 um. The strip is 50 um, and
a macro grid of M6 straps crosses the banks' M4 supply pins, which then run
north to south. Global routing ended with no overflow and 4.3% of the die
above 100%, and setup missed by 4.3 ps after repair on the command unit's
read-back mux, where detailed routing usually gains 20 ps or more. The
heat map (``flow/congestion_picture.tcl``) showed the strip's crowding under
the groups' pin rows, as in the upright floorplan. Detailed routing then
stopped before its first pass::

  [ERROR DRT-0073] No access point for u_group0/mnt_rdata[99] (uft_group).
  568 pins have none (fakeram_256x64/addr_in[0] E: 4, ...

All 139 pins of each bank had none. A bank's M4 pins lie on its edge, and
its LEF obstructs M4 over the whole bank, so a pin on a horizontal edge can
be reached neither along M4 nor by a via from M5 without metal over the
obstruction. With the banks moved 8 nm so that their pins stand on M4
tracks, ``pin_access`` still found none. The kit's SRAM view can only be
used upright. (The other 12 pins of the list belonged to the groups and
came from their abstract; see R13.)

**Turned banks, narrower strip** (``uft_top_turned_wide_west``). As the
second, with a 44 um strip and a 37 um west column, aspect 2.98. The area
next to the bank row reached 129% of what detailed routing can fill, and
setup missed by 118 ps on the key broadcast to the farthest group, whose
wires went round it (``u_hash.out_key[131]`` to ``u_group3/req_key[131]``).

2 Result
========

The results are listed in the following table, with the upright floorplan
of this revision for comparison. Slack is the flow's at SS after the repair
on global routes.

==========================  ===============  ======  ==========  =========  =========  =============
Floorplan                   Die (um)         Aspect  Area (um2)  Over 100%  SS setup   Outcome
==========================  ===============  ======  ==========  =========  =========  =============
Upright banks, 72 um strip  699.19 x 266.49  2.62    186,328     3.2%       +22.8 ps   routed, R16
Banks in west column        724.25 x 244.62  2.96    177,167     6.2%       -418.2 ps  timing
Turned banks, 50 um strip   699.19 x 244.62  2.86    171,036     4.3%       -4.3 ps    no pin access
Turned banks, 44 um strip   711.29 x 238.41  2.98    169,578     6.2%       -117.8 ps  timing
==========================  ===============  ======  ==========  =========  =========  =============

No trial reached a routed top, so the frozen outline stays at 2.62, and the
aspect stands in ``signoff/pending`` with these figures. What limits it is
the banks' height under the groups: the strip itself carries its wires at
50 um once the banks block less of it, as both 50 um trials showed. The read-
back lanes were not narrowed in the RTL, because the strip's horizontal
capacity was not what failed in any trial. Not tried: a clock tap for banks
in the west column balanced to the merge registers, whose read side would
then face the same skew against the bank's own read registers.
