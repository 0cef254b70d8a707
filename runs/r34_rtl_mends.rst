.. ===========================================================================
.. r34_rtl_mends.rst   Layout of the mended RTL
.. ===========================================================================

==================================================================
R34 Layout of the mended RTL, preselection at 16 lanes only
==================================================================

1. Why
======

Main mends two RTL faults after Release 1.4. Commit 6971963 resets the
valid bits of the slot tags in the broadcast registers, so that a pulse
of ``rst_n`` with no ``clk`` edge inside leaves no slot from before the
reset in the channel array. Commits aa6392c, 8ba870f and f34e190 give the
detector a preselection of four eligible lanes a pass, behind input
registers of its own, so that at 16 lanes a subband takes 768 cycles
whatever the number eligible. Built at 11 lanes as well, the
preselection cost 55 to 60 ps of setup slack in two layouts (run record
R32 and R33), so commit f34e190 builds it only where the last batch holds
more than 10 lanes. The 11-lane block is then Release 1.4's with the
reset mend, which removes the correlator lanes' two-cycle tag clear.

2. What was run
===============

Run R34 is ``make signoff`` at NUM_CORES = 12 on commit f34e190, in a
worktree of main with an empty build folder and no swap file on the
machine. It started at 00:27:52 UTC on 2026-12-24. Before its sign-off
stage began, the worktree was moved to commit 2ebf3cf, whose RTL,
constraints and flow files equal f34e190's and which carries the bench's
final expectations, so that ``signoff run`` judged the final bench. No
stage was run by hand. ``.ci/run`` from a fresh clone of commit 63828d1
with an empty HOME ran beside it, from 00:36:23 to 00:57:49, and passed.

3. Flow
=======

Synthesis gave 154,278 cells and 27,200 um2. The flow's worst setup
slack at SS is given in the following table.

.. table::

   ================================== ========= ========= =============================================
   Step                               WNS (ps)  TNS (ns)  Worst endpoint
   ================================== ========= ========= =============================================
   Detailed placement (unit_slack)    -22.8     -0.08     ``u_synth`` multiplier sums
   Tree, before repair                -180.7    \-        \-
   Tree, after setup repair           -8.1      -0.80     ``u_chan.residual_sum_q[5][27]``
   Global route, after repair         -19.4     -1.05     ``u_chan.residual_sum_q[5][27]``, 5 endpoints
   ================================== ========= ========= =============================================

The global route's wirelength was 1,128,696 um, against 1,238,079 um in
run R32.

4. Routing and sign-off
=======================

Detailed routing started at about 01:56 UTC and ended at about 03:07
with no marker after 7 passes (20,972, 3,285, 2,795, 55, 7, 7 and 0
markers), at a router peak of 28.8 GB without swap. The routed ECO then
read, in the flow's timer at every corner:

::

   worst slack max 1.55
   worst slack min -16.73
   eco: setup 1.55 ps to u_corr.gen_lane[8].u_lane.snapshot_q[6][20]$_DFF_P_/D, no cell on the path has a faster flavour
   eco: 12 cells took a slower threshold voltage for hold
   eco: 0 cells added, 0 nets touched, 0 wires removed

Setup at SS was met by 1.6 ps in the flow's timer, against +9.6 ps in
Release 1.4's. The hold figure of -16.7 ps is the flow's, whose input
paths read about 25 ps worse than the sign-off command's (run record
R30, section 5); it was not read at sign-off.

5. Not run
==========

The sign-off stage's ``signoff run`` started at about 03:35 UTC. By
03:48, when the session had to end, these checks had passed: lock, size,
placement, structure, design, bench (16 of 16 items), coverage, equiv,
mutants (the five survivors of the testbench description, section 6)
and crossings. The timing, routing, power, IR, DRC, LVS and gate-level
checks and the own checks of ``make signoff`` had not reported, so none
of those figures exists for the mended RTL. ``make handoff`` was not
run. Main is therefore not signed off, and Release 1.4 stays the
signed-off block.
