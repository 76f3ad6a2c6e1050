..
   ----------------------------------------------------------------------------
   R15_cell_count.rst : routed cell count by class and what repair adds
   ----------------------------------------------------------------------------

=================================================
R15 Routed cell count by class and repair's share
=================================================

The requirements estimate about 105,000 placed cells. R10 routed 133,091,
1.27 times that and 32,000 more than at placement. ``make cell-classes``
(``scripts/cell_classes.py``) now puts every standard cell of a level's DEF
into one class, from the cell LEFs, the Liberty and the names that each flow
step gives its cells, and traces the clock nets for the tree. It fails on a
cell that no rule explains (``tests/cases/cell_classes_unknown_master.sed``
is seen to fail). Taps, fill and macros are not counted as cells.

1 Count
=======

The count of the layouts of this revision (the group routed at 10:16 and
the top at 10:54 on the closing run's commit, the same databases that the
closing run rebuilt) is listed in the following table. The design's totals
count the top's own cells and four times the group's.

================  ========  ========  ========  ===========  =========
Class             Placed    Routed    Added     Group        Top
================  ========  ========  ========  ===========  =========
Registers         23,213    23,213    0         4,889        3,657
Clock gates       129       129       0         27           21
Clock tree        0         2,081     +2,081    436          337
Hold cells        0         24,138    +24,138   4,689        5,382
Repair buffers    19,164    21,174    +2,010    3,084        8,838
Rebuilt logic     0         1,199     +1,199    217          331
Port buffers      0         1,553     +1,553    365          93
Scan enable tree  380       156       -224      28           44
Spares and ties   144       144       0         34           8
Logic             64,259    63,042    -1,217    13,677       8,334
**Cells**         107,289   136,829   +29,540   27,446       27,045
================  ========  ========  ========  ===========  =========

The placed design is 1.02 times the estimate and the routed one 1.30
times. Hold repair adds most of the difference: 24,138 cells, of which 65%
in the group end on register inputs, 28% on scan links, which hold in the
shift mode needs, and 3% on SRAM inputs.

2 What no limit asks for
========================

Two kinds of the repair's cells serve no limit of the specification:

* The router buffers resets, nets into blocks and wires over hardened
  blocks against crosstalk. The sign-off has no crosstalk analysis and no
  limit on it. The top's route stage buffered 1,946 nets so (1,994 of its
  repair buffers), and the group none.
* Hold repair pads ends that already meet the 15 ps margin, for coupling and
  variation that the constraints' derates already cover: 759 ends in the
  group and 429 at the top.

Both were turned off in the route stage (a hook of the place-and-route
tool), with a repair of slew and capacitance after the port buffers, which
ten top ports then needed. On the route stage's repair alone they took the
group from 27,446 to 26,149 cells and the top from 27,045 to 21,859, and
the design to 126,455. The full flow then gave::

  group  SS setup WNS +39.471  FF hold WNS +10.643   routed, 0 violations
  top    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 44723.
         router violations: 62978

The top was then run with its own repair as before and the group's new
views. It overflowed the same way (63,107 tracks after repair, SS setup
-203 ps on global routes): the top synthesized against the smaller group's
views placed into a strip whose first global route overflowed 28,103 tracks
at the third pass, against 416 for the netlist of R13. The top's strip
routes at the edge of its capacity, so a 0.4% smaller top netlist moved it
from routable to not. Both changes were taken back before the closing run,
which rebuilds the layouts of R13. The routed count stays 136,829.

3 Not done
==========

The group's padding and the top's crosstalk buffers are not taken out in
the signed-off revision. A run with the group's change alone and a top
that routes needs the strip's margin first (see R14 and the pending row of
the outline). Neither the design nor its function was cut for the count.
