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

5. Not checked
==============

Hold, the shift mode and the fast corner were not timed at placement. The
clock tree and global routing of this placement were started after the
freeze; detailed routing, the GDS and the whole sign-off run were not made.
