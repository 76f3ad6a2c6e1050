..
   ----------------------------------------------------------------------------
   R12_eco_equivalence.rst : ECO proven equal to the patched RTL
   ----------------------------------------------------------------------------

=======================================
R12 ECO proven equal to the patched RTL
=======================================

In R11 the sign-off command's equiv check left 489 data registers and 4 SRAM
inputs of the ECO group undecided against the patched RTL synthesized anew.
The ECO's routed netlist keeps the base synthesis's correction logic, and
the new synthesis, which flattens the whole group, built the same SEC-DED
decode and encode logic into other XOR structures, so the proof faced two
unlike networks.

1 Fix
=====

Synthesis now builds the SEC-DED units (``uft_ecc_decode``, eight in each
group, and ``uft_ecc_encode``, two) by themselves with the ports of their
text (``set_keep_hierarchy -ports`` in ``tools/synth.tcl``) and writes the
netlist flat with their paths. They hold no registers, so every register
keeps its name. A tree that differs only in the hit select, as the patched
one does, now rebuilds them gate for gate. The base netlist changed with
this, so the base group was laid out again from synthesis, and the ECO was
made again on the new routed base. The design was not signed off, so the
base could still change. The synthesis estimate is listed in the following
table.

=====================  ========  ===========  ====================
Synthesis of a group   Cells     Area (um2)   Clock, estimate
=====================  ========  ===========  ====================
Flat (R08)             18,135    13,898.4     met by 4 ps
SEC-DED units kept     19,616    13,998.7     met by 2 ps
=====================  ========  ===========  ====================

The ECO script (``flow/eco.py``, ``flow/eco.tcl``) added 29 cells for the
mask and its clones, and its repair added 41 more, resized 99 cells of the
select's cone and removed 11. The flow's timing of the ECO group was
+37.6 ps of setup at SS and +13.8 ps of hold at FF, the same as the base's.

2 Proofs
========

The sign-off command's equiv check on the ECO group now passes::

  PASS  equiv        6 of 6 items passed, 367 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The project's own proof, ``make eco-equiv``, still gave no answer with the
base synthesis's stages as hints (exit 2 after 37 minutes, no relation found
for the hit select's registers). With the stages of the patched RTL's own
synthesis as hints, the equivalence checker proved the routed ECO netlist
equal to the patched RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming inputs
  held at constants: scan_en=0; the run starts from a reset, 4 ticks of clk

The figures before and after are listed in the following table.

==========================================  =====================  ======================
Proof                                       R11                    R12
==========================================  =====================  ======================
Sign-off equiv, ECO group                   undecided (489 + 4)    pass, 6 of 6 items
``make eco-equiv``                          no answer, 36 min      exit 0
``uft_group-eco:equiv`` pending row         ``tool:`` row          removed
==========================================  =====================  ======================

The R11 row blamed the command. Its cause lay in the project's synthesis, so
the ``tool:`` reason was wrong and the row is gone. The full sign-off of both
revisions is the closing run (R16), where both ECO levels pass.
