.. ===========================================================================
.. r09_freeze.rst   Placement of the frozen RTL
.. ===========================================================================

================================
R09 Placement of the frozen RTL
================================

1. Run
======

The RTL of commit b8f8ac5 holds the second review's fixes (design review,
rows R13 to R16), the synthesizer's clamp of the third timing round and the
registered selects of the fourth (run record R07, section 7), with
``LANES`` = 11. It was synthesized (11 minutes), the outline was recomputed
from that synthesis with ``make size``, and the design was floorplanned and
placed at 8 threads (25 minutes).

2. Size and outline
===================

The synthesized netlist has 156,549 cells and 27,388 um2, of which 23,006
um2 are standard cells with the 22,043 flops counted at their SDFHx1 area,
and the six macros take 6,131 um2. At 52% the L needs about 56,500 um2, and
the nearest step of the outline grid is the box 331.776 x 207.360 um (the L
at 51.6% by ``make size``), one step up from the 328.32 x 205.20 um of runs
R04 to R08. The floorplan check passed all 17 items, with the L used to
50.3% at the floorplan once the flow had removed ABC's buffers. The placed
design has 151,733 logic cells, 6.05% of them SLVT, and global placement
ended at a weighted routing congestion of 1.01.

3. Timing
=========

``make slack-placed`` gives the setup slack at SS, with parasitics estimated
from placement and ideal clocks, in the following table against the two
placements before it.

.. table::

   ===== ======== ========= ========= ========== ========== ==========
   Run   Commit   WNS (ps)  TNS (ns)  Endpoints  broadcast  stall
   ===== ======== ========= ========= ========== ========== ==========
   R07   77bff6b  -61       -2.0      106        +580       +131
   R08   54c00f0  -73       -2.8      \-         +584       +164
   R09   b8f8ac5  -21       -0.13     \-         +544       +146
   ===== ======== ========= ========= ========== ========== ==========

The worst slack meets the trial target of -47 ps. The detector's selects,
which set R07 and R08, now pass (+22 ps), and the channel lanes' adds are at
+15 ps. The classes still below zero are the synthesizer's multiplier
operands, at the top of the following list.

.. code-block:: text

   -21.4  u_synth.operand_x_q -> u_synth.gen_multiplier[*].u_multiplier.carry_q
   -20.2  u_synth.operand_x_q -> u_synth.gen_multiplier[*].u_multiplier.sum_q
    14.6  u_chan...u_lane.term_first_q -> u_chan...u_lane.acc_q
    17.9  u_corr...u_lane.square_restart_q -> u_corr...u_lane.energy_q
    21.6  u_detector.limit_q -> u_detector.candidate_energy_q

The early sign-off run on this placement passed lock, placement,
constrained (19 items), exceptions and sdc, with 46,224 timed endpoints.

4. RTL freeze
=============

The RTL is frozen at commit b8f8ac5 with ``LANES`` = 11: 156,549 cells
after synthesis, 151,733 logic cells placed, and the outline box 331.776 x
207.360 um that 52% starting utilization gives. The bench passes 11 of 11
runs on it (15 of 15 items, 960 cycles a subband, 33,860 a carrier),
coverage is 100% of 1,606 lines and 483 branches, and 28 of 30 and 17 of 20
mutants are caught. From here an RTL change needs a reason from a report, a
review or a failing test.

5. Clock tree
=============

After the freeze the tree was built on this placement with the hooks of
the same commit (20 minutes at 8 threads). The project's clock report gives
the insertion delay at SS from the placement estimate, before repair, in the
following table.

.. table::

   ============= ======= ========== ========== ==========
   Sinks         Count   Min (ps)   Mean (ps)  Max (ps)
   ============= ======= ========== ========== ==========
   Ungated flops 3,173   526        551        592
   Gated flops   18,790  471        537        613
   SRAMs         6       532        569        606
   Clock gates   145     257        442        528
   ============= ======= ========== ========== ==========

The skew over flops and SRAMs is 143 ps. With the tree, 334 endpoints
failed setup at SS (-287 ps worst) and 10,832 failed hold before repair.
Repair inserted 78 setup buffers and 12,634 hold buffers and ended at
-63 ps setup and -85 ps hold (the flow's figures over both corners), with
hold still missed within its 15 ps margin (RSZ-0064).

Global routing (22 minutes at 8 threads, without the flow's repair) ended
with no overflow and 1,124,988 um of wire, M2 used to 54%, M3 to 35%, M4 to
36% and M5 to M7 to 7% or less. The project's scripts give the timing with
the global route's parasitics in the following table (mode ``func``, scan
enable held at 0), against run R06.

.. table::

   ===== ======== =============== =============== ============ ============ ==========
   Run   Corner   Setup WNS (ps)  Setup TNS (ns)  Hold WNS     Hold TNS     Skew (ps)
   ===== ======== =============== =============== ============ ============ ==========
   R06   SS       -249            -73.7           -72 ps       -17.5 ns     144
   R09   SS       -116            -7.7            -79 ps       -14.5 ns     143
   R09   FF       0               0               -62 ps       -31.1 ns     \-
   ===== ======== =============== =============== ============ ============ ==========

At SS 360 endpoints fail setup and 828 fail hold, at FF 2,196 fail hold.
Path group ``broadcast`` has +338 ps of setup slack at SS and ``stall``
-10 ps, at a correlator lane's clock gate enable; both groups miss hold on
scan inputs at SS (``broadcast`` -41 ps). The setup misses are set by the
tree's skew between gated branches, as in run R06.

6. Not checked
==============

Hold, the shift mode and the fast corner were not timed at placement.
Detailed routing, the GDS and the whole sign-off run were not made.
