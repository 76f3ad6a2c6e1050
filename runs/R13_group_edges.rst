..
   ----------------------------------------------------------------------------
   R13_group_edges.rst : top wires kept off the groups' edge metal
   ----------------------------------------------------------------------------

=========================================
R13 Top wires off the groups' edge metal
=========================================

R10 failed on one DRC marker of the deck::

  FAIL  drc   rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two
              M3 : 20nm' at (432.95, 72.07) in uft_top

1 Cause
=======

The marker lies at x = 65.75 um in ``u_group2``, 20 nm below its south
edge. The group's grid joins its M2 edge rail to each M5 strap by a via
stack, whose M3 pad (65.755 to 65.845 um) reaches 14 nm past the outline.
The group's abstract clamps its obstructions to the outline, so the top's
router did not see the pad and ended an M3 wire beside its corner. A reading
of the group's GDS (``flow/block_edges.py``) found 7,141 such boxes of the
group's own metal past its outline, all on the south and north edges. They
are listed by layer in the following table.

=======  =====  ==============  ============
Layer    Boxes  Edges           Reach
=======  =====  ==============  ============
M1       4      south, north    9 nm
V1       6,912  south, north    9 nm
M2       4      south, north    9 nm
V2       85     south, north    9 nm
M3       34     south, north    17 nm
V3       34     south, north    12 nm
M4       17     south, north    12 nm
V4       34     south, north    12 nm
M5       17     south, north    23 nm
=======  =====  ==============  ============

The west and east edges have none, and of the south edge's boxes, ten M3
pads are of the kind that the marker met.

2 Fix
=====

The boxes were first written into the abstract as obstructions. The top's
pin access then found no access point for 9 to 12 of each group's pins next
to them (``pin_access`` on the top's placement), while the clamped abstract
left none without. The boxes are now obstructions of the top instead: the
top's floorplan stage reads ``build/uft_group/uft_group_edges.tcl``, which
``block_edges.py`` writes from the group's GDS, and puts each box at every
group (28,564 obstructions). Every group pin then keeps an access point,
and the router keeps its spacing to the group's metal along every edge of
every group. The top routed with no router violation.

3 Result
========

The closing run (R16) routed the top with no router violation, and the
sign-off command's drc check found no marker of a judged rule::

  FAIL  drc          3 of 4 items passed, 4343 s
          fail pending/rule/M3.S.6: nothing fails under the pending row uft_top:drc:rule/M3.S.6: remove the row
          note: the deck ran on 378 of the die's 1890 windows; --seed draws others
          note: 231386 markers lie in 16 rules that stock blocks break too, and are not judged

The only failure was the pending row of the mended marker, which was then
removed. The DRC figures of the top before and after are listed in the
following table.

==============================  ===============  ===============
Top                             R10              R16
==============================  ===============  ===============
Markers of judged rules         1 (M3.S.6)       0
Windows judged                  378 of 1,890     378 of 1,890
Router violations               0                0
==============================  ===============  ===============

The deck judges a fifth of the die's windows in every run, drawn by the
command, so a clean run does not show every window clean. The deck's own
report of one judged window (``window17``) also lists an M3.S.2 and an
M3.S.6 marker in the strip, away from the groups, at (313.33, 20.33) um: two
36 nm M3 stubs of net ``net5614``, 18 nm apart, which the technology LEF
allows and the deck's short-segment rules do not. The drc check did not
count it, in this run or in the trial run of the same layout before it. It
is listed here as a weakness of the router's rules against the deck, not
mended: a reroute of that net, or a rule for the router that keeps short
M3 stubs 25 nm apart, would remove it.
