..
   ----------------------------------------------------------------------------
   R01_trial_synthesis.rst : first full-size synthesis and the bank count
   ----------------------------------------------------------------------------

======================================
R01 Trial synthesis and the bank count
======================================

The first full-size RTL was synthesized at the SS corner, level by level,
with every SRAM, both hash instances and the read-back lanes in place. The
group was also synthesized with ``BANKS_PER_GROUP`` at 6 and 10 to see how
the size follows the bank count. These unit runs used RVT cells only and a
scratch SDC, so they size the logic and do not time it.

The cell counts are listed in the following table (macros included).

=================  ========  ==========  ==========================
Level              Banks     Cells       Registers
=================  ========  ==========  ==========================
``uft_group``      6         14,424      3,995
``uft_group``      8         17,538      4,868
``uft_group``      10        21,166      5,740
``uft_top``        8         10,854      3,301
=================  ========  ==========  ==========================

The customer's figure of about 105,000 cells counts placed cells, and the
partition estimate of 22,000 cells is of the same kind. The placed
databases of R03 hold 20,728 cells in a group and 18,149 at the top, taps
and macros not counted, which is 101,061 cells in all at 8 banks. At 10
banks a group grows by about a fifth, to roughly 25,000 placed cells, and
the total to about 118,000. The count of 8 is the nearer one, so
``BANKS_PER_GROUP`` stays at 8 and the planned floorplan of two rows of
two pairs stands. No logic was added or removed to approach the figure.

The group has 4,868 registers against the plan's 3,400. Most of the
difference is the 960-bit row store that the sweep and refresh rewrite
from, the three-stage key pipeline beside the banks, and about 270 bits of
read and flag registers for each bank. The outline was derived again for
this count in R02.

Not checked here: timing with wires, which R02 gives.
