..
   ----------------------------------------------------------------------------
   R25_closing_run_1_2.rst : closing run and release bars of release 1.2
   ----------------------------------------------------------------------------

=====================================
R25 Closing run of release 1.2
=====================================

``make signoff`` ran from a clean checkout of commit ``59b2137``, with
``build/`` a link to an empty folder and an empty ``HOME``, beside the locked
files, from 14:28 to 15:47 UTC on 2026-12-21 (1 hour 19 minutes on 15 cores,
two sign-off levels at a time). It rebuilt both revisions from the RTL, ran
the sign-off command with ``--record`` on the four levels, then the top's
floorplan check and its bad inputs, the own checks of both revisions, the
ECO's frozen check and its bad inputs, the ECO's own proof and ``make
handoff``. The layouts came out as in the trials of R24. Commit ``5ceab13``
holds the figures that the run wrote to ``runs/signoff.csv``.

1 Levels
========

=================  ====================================================================
Level              Verdict and figures
=================  ====================================================================
``uft_group``      ``SIGNOFF PASS uft_group: 28 passed``; setup +68.6 ps at SS, hold
                   +8.4 ps at FF, drop 0.416%, 59.98 mW, clock latency 225.5 ps,
                   skew 21.7 ps, port registers 9.1 ps
``uft_group-eco``  ``SIGNOFF PASS uft_group-eco: 29 passed``; setup +68.6 ps, hold
                   +8.4 ps, 216 cells added or moved, 292 changed, 59.99 mW
``uft_top``        ``SIGNOFF PASS uft_top: 29 passed``; setup +73.5 ps at SS, hold
                   +15.3 ps at FF, drop 1.254%, 270.49 mW, clock latency 567.4 ps,
                   skew 58.1 ps, port registers 25.9 ps, clock slew 27.1 ps
``uft_top-eco``    ``SIGNOFF PASS uft_top-eco: 29 passed``; as ``uft_top``, 270.51 mW
=================  ====================================================================

The top's DRC deck ran on 365 of the die's 1,825 windows, the group's on 68
of 340, as in every run; 222,311 markers of the top and 31,442 of the group
lie in rules that stock blocks break too and are not judged.

The own checks, in the same run::

  floorplan: 7 passed, 0 failed; both bad inputs fail as they should
  FLAT PASS func   SS  setup  wns  63.5 ps   hold  27.4 ps
  FLAT PASS func   FF  setup  wns 238.8 ps   hold   8.0 ps  at u_group1/g_pair[0].u_pair.g_bank[0].raw[6]
  scan: 20 passed (top and groups), reset: 3 passed, targets: 10 passed
  ECO revision: flat timing 4 of 4 (FF hold 8.0 ps), scan 4 and 20 chains, frozen check
  and its 2 bad inputs, own proof EQUIVALENT
  hand-off: both revisions, 20 of 34 files differ as the table expects

2 Release 1.1 and 1.2 side by side
==================================

The counts of ``make cell-classes`` and the clock figures of ``make
clock-figures`` (each corner alone, arrival without derates), on R19's and
R25's routed databases, are listed in the following table. R19's column is
R23's reading of it.

==================================  =====================  =====================  ==============
Figure                              1.1 (R19)              1.2 (R25)              Target
==================================  =====================  =====================  ==============
hold cells, design                  24,040                 6,663                  12,020 at most
hold cell area, design              2,068.9 um2            483.8 um2              1,034.4 um2
hold cells, group and top           4,689 and 5,284        1,082 and 2,335
routed cells, design                136,666                120,713                about 124,000
group registers at SS, FF           336.5, 176.9 ps        229.6, 141.0 ps        250 ps at SS
group skew at SS, FF                57.4, 40.3 ps          20.0, 18.3 ps          35 ps
group port registers, SS, FF        22.5, 14.0 ps          9.3, 9.1 ps            30 ps
group bank leads at SS              -30.4 to 97.5 ps       2.2 to 30.6 ps         0 to 20 ps
group bank leads at FF              -17.6 to 43.0 ps       -0.7 to 21.4 ps        0 to 20 ps
top ``clk`` registers at SS, FF     845.1, 459.1 ps        542.6, 351.5 ps
top ``clk`` skew at SS, FF          99.0, 52.2 ps          53.7, 27.5 ps          60 ps
top port registers, SS, FF          39.8, 23.3 ps          23.4, 10.2 ps          30 ps
top ``hclk`` skew at SS             19.7 ps                7.3 ps                 60 ps
top bank leads at SS                7.7 to 27.0 ps         2.3 to 12.2 ps         0 to 20 ps
top bank leads at FF                -6.4 to 16.0 ps        1.0 to 23.5 ps         0 to 20 ps
sign-off setup, group, top          +21.0, +11.1 ps        +68.6, +73.5 ps        +21.0, +40 ps
sign-off hold, group, top           +13.8, +9.9 ps         +8.4, +15.3 ps         +5 ps
flat timing hold at FF              +10.1 ps               +8.0 ps                +5 ps
power, group and top                60.2, 272.4 mW         59.98, 270.49 mW       1.1's
==================================  =====================  =====================  ==============

The group's figures equal R23's: its layout did not change after R23.

The hold cells by class, from ``make hold-paths`` on R25's databases (SS,
TT and FF each alone; "free" counts the endpoints that keep 5 ps at every
corner without their hold cells)::

  uft_group
  class                ends  cells  delay  slack   skew derate   crpr  spare SS  spare TT  spare FF   free
  input ports           516    787   42.2   20.5    4.3    7.3    0.0     -13.2     -17.9     -21.7     10
  output ports            1      1   26.7   40.6    9.4   10.0   -4.1      39.3      30.2      13.9      1
  scan links            295    295   17.6   22.6    6.5    8.6   -6.4      32.4      15.7       4.9    175

  uft_top
  input ports           259    667   72.7   38.7   -1.3   13.6    0.0     -65.7     -39.7     -34.1     10
  output ports           56    207   70.6   71.3   14.9   23.7  -13.2      88.5      13.6       0.8      8
  partition outputs      83    299   67.2  106.1  137.1   15.8  -15.6      98.9      59.5      38.9     83
  register inputs       348    392   15.8   38.2    3.4   12.8  -25.3      65.4      38.6      22.4    348
  scan links            631    871   23.3   33.1    4.0    9.4  -27.2      43.1      22.3       9.8    537

At the top 986 of the 1,377 endpoints behind hold cells would keep 5 ps at
every corner without them: the trim takes cells only off paths with less
than 100 ps of setup, and the hold fix pads every end under 10 ps at one
corner. These cells are within the target (6,663 against 12,020) and were
not taken off.

3 Review findings
=================

DR-26, the flow's figures against sign-off's on the routed top: the hold
fix stage, with SS, TT and FF loaded in one session on the extracted routes,
read +77.6 ps of setup at SS and +17.0 ps of hold at FF; sign-off, each
corner alone, read +73.5 ps and +15.3 ps.

DR-27, hold at FF of the group alone against flat timing: the group's worst
endpoint ``g_pair[0].u_pair.g_bank[0].raw[6]/SI`` has +8.4 ps alone in
sign-off and +8.0 ps flat (``u_group1``), 0.4 ps worse. The flat check's
worst hold path is now in a group, not at the top.

4 Release bars
==============

``signoff run --release`` ran on this build from a clean checkout of
``5ceab13``, each level with its own ``--out``, from 15:52 to 17:18 UTC::

  SIGNOFF PASS uft_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_group-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS uft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS uft_top-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at each level against the figures of ``5ceab13``.

Release 1.1's ECO top, whose release run had been stopped twice by lack of
memory, was run again in the same session on a new build of ``269298a``
with R19's figures (those of ``a307ad5``) in ``runs/signoff.csv``: the ECO
group's own run gave ``SIGNOFF PASS uft_group-eco: 30 passed`` with its
record check, and the ECO top's release run ``SIGNOFF PASS uft_top-eco: 30
passed``. A first try had failed levels and record only, as the ECO group's
own run was not yet there.

5 Open
======

* The banks' clock leads miss their band of 0 to 20 ps in three banks. In
  the group, ``g_pair[2]``'s even bank hangs directly on the upper tree net
  ``clknet_1_0__f_clk`` with a lead of 25.4 ps at SS and 16.9 ps at FF on
  the clock tree stage's estimates, because no branch source within reach
  came early enough at both corners once its repeaters were counted; routed,
  the lead is 30.6 ps and 21.4 ps, and the trim can only take delay cells
  off, which makes a lead larger. At the top, ``u_result.g_bank[0]`` takes a
  branch from the clock port with 15 delay cells: 2.3 ps at SS and 23.5 ps
  at FF, because the chain's ratio of SS to FF delay lies above the tree's
  (R23, R24). ``g_pair[3]``'s odd bank, on a leaf net, leads by 2.2 ps at
  SS and trails by 0.7 ps at FF. The other 9 banks lie within the band at
  both corners.
* A trial after R25 gave the group the top's tap settings of R24 (direct
  taps within 30 um, branches starting with a repeater at their source),
  from the group's synthesis on. Its clock tree stage stopped: no tree net
  lies within 30 um of ``g_pair[2]``'s even bank, and no branch source came
  early enough at both corners under the branch's first guess of 0.8 ps/um
  at SS, so the bank got neither a tap nor a branch. The settings were not
  kept. This is the third attempt at the group's bank leads, after the fits
  at SS and FF against each bank's own registers (R21) and the trim's
  removal of surplus delay cells after routing (R18, R21).
* The scan chains were not ordered again after the tree.
* The top's tree is the tree builder's, not a trunk planned from the west
  clock pin; it meets the skew and port targets (R24).
