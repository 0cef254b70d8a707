.. ===========================================================================
.. r32_detector_preselect.rst   Preselection at 11 lanes, two stopped layouts
.. ===========================================================================

==================================================================
R32 and R33 Layouts with the preselection at 11 lanes, stopped
==================================================================

1. Why
======

Two RTL faults were mended after Release 1.4. A pulse of ``rst_n`` with no
``clk`` edge inside left a slot from before the reset in the channel
array (commit 6971963: the valid bits of the broadcast slot registers are
reset), and at 16 lanes the detector's one insertion a cycle made a
subband with every hypothesis eligible take 776 cycles instead of 768
(commit aa6392c: where a batch holds more than 8 lanes, only the four
eligible lanes of largest energy are inserted, one comparator for each
pair of lanes). The block had to be laid out again from the changed RTL.

2. What was run
===============

Run R32 is ``make signoff`` at NUM_CORES = 12 on commit aa6392c, in a
worktree of main with an empty build folder. It started at 22:12:00 UTC
on 2026-12-23 and was stopped at 23:27:46, in the global route stage,
after the flow's repair following global route had finished.

3. What it showed
=================

Synthesis gave 163,839 cells and 28,258 um2 (Release 1.4: 157,236 cells),
so the preselection at 11 lanes, 55 comparators of 45 bits with their
counts, costs about 6,600 cells. The flow's worst setup slack at SS is
given in the following table, with the worst endpoint at each step.

.. table::

   ================================== ========= ========= =============================================
   Step                               WNS (ps)  TNS (ns)  Worst endpoint
   ================================== ========= ========= =============================================
   Detailed placement (unit_slack)    -94.3     -6.46     ``u_synth.offdiag_shifted_q``
   Tree, before repair                -179.2    \-        a correlator lane's snapshot clock gate
   Tree, after setup repair           -54.6     -1.03     ``u_corr.gen_lane[2].u_lane.energy_q[33]``
   Tree, after hold repair            -56.7     \-        \-
   Global route, after repair         -55.1     -0.97     ``u_corr.gen_lane[2].u_lane.energy_q[37]``
   ================================== ========= ========= =============================================

At placement the new path from the lanes' energies to the detector's
``pending_q`` stood at -32.9 ps, and the correlator lanes' path from
``square_sum_q`` to ``energy_q`` at -68.4 ps. On the tree's database
with placement parasitics, that lane path (lane 2, bit 37) runs 27 cells
through the 45-bit adder and ends in an XOR2x2 whose net to the energy
register carries 13.7 fF with 79 ps of slew, where the other nets of the
path carry 0.5 to 5 fF except the first:

::

     2   13.7   79.2   60.5 1086.6 ^ _233207_/Y (XOR2x2_ASAP7_75t_SL)
                90.3   16.2 1102.7 ^ u_corr.gen_lane[2].u_lane.energy_q[37]$_DFF_P_/D
                             -29.1   slack (VIOLATED)

Each lane's energy register fed the ten comparators of its lane in the
detector besides the pick multiplexer, so the placer moved the registers
towards the detector and away from their adders. The repair after global
route did not move the worst slack (-55.13 to -55.13 ps over its last
iterations), and since the earlier releases closed from about 0 ps at
global route (runs R18 and R19), the run was stopped rather than routed.

4. Run R33: input registers
===========================

Commit 8ba870f registers the energies and their pass tags in the
detector, beside the comparators, where the preselection is built (11
and 16 lanes then). Each energy bit of a lane then has one load, and the
comparators start from registers of their own, at the cost of one cycle.

Run R33 is ``make signoff`` at NUM_CORES = 12 on that commit, in the same
worktree with another empty build folder. It started at 23:31:03 UTC and
was stopped at about 00:35 on 2026-12-24, after the tree stage. Synthesis
gave 163,500 cells and 28,302 um2. The figures are given in the following
table.

.. table::

   ================================== ========= ========= =============================================
   Step                               WNS (ps)  TNS (ns)  Worst endpoint
   ================================== ========= ========= =============================================
   Detailed placement (unit_slack)    -135.0    -11.18    ``u_synth.offdiag_shifted_q``
   Tree, before repair                -321.7    \-        \-
   Tree, after setup repair           -59.9     -1.22     ``u_corr.gen_lane[0].u_lane.energy_sum_q[44]``
   Tree, after hold repair            -59.9     \-        \-
   ================================== ========= ========= =============================================

At placement the lanes' adder paths improved to -34.9 ps and the
detector's path to ``pending_q`` stood at -25.3 ps, while the
synthesizer's shift paths fell to -135 ps (they reached +13.5 ps after
the tree's repair). The worst path after the tree stays inside a
correlator lane, from ``square_sum_q[0]`` to ``energy_sum_q[44]``, and
has no long net left; its launch clock arrives at 253.3 ps and its
capture clock at 205.4 ps, so 47.9 ps of the -45.2 ps (placement
parasitics) are clock skew between the lane's sum and energy gates. The
detector's path from its input registers to ``pending_q`` read -18.0
ps with 31.2 ps of such skew.

5. Decision
===========

Release 1.1's flow stood at +0.48 ps after the tree's repair (run R18),
and the releases closed from about 0 ps at global route. With -55 and
-60 ps in two layouts of the preselection at 11 lanes, and time for one
more layout only, commit f34e190 builds the preselection only where the
last batch holds more than 10 lanes, which of 11 to 16 lanes is 16. The
11-lane block keeps Release 1.4's detector, and its wait of 1 or 2
cycles with 9 or 10 eligible in the last batch stays a listed miss. Run
R34 lays out that commit.

6. Not checked
==============

Neither run's placement was drawn, and the placed slack and clock skew
of Release 1.4's flow were not at hand for comparison (its build folders
were on a replaced machine). Whether the skew of R33's lane paths comes
from the preselection's area or from the placement's variation alone was
not separated. No figure of either run beyond the tables above was read.
