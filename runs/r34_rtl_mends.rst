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

5. Sign-off
===========

The sign-off stage's ``signoff run`` started at about 03:35 UTC and was
stopped at 03:48, when the session had to end, after lock, size,
placement, structure, design, bench (16 of 16 items), coverage, equiv,
mutants (the five survivors of the testbench description, section 6)
and crossings had passed. In the next session the worktree was made
again at commit 79ec8a0, whose RTL, constraints and flow equal f34e190's,
with its build link on R34's kept build folder, and ``make signoff`` at
NUM_CORES = 12 started at 04:18:03 UTC on 2026-12-24. Every stage's
content stamp matched, so no flow stage ran, and the whole ``signoff
run`` ran on R34's ECO database beside the flow of run R35. It ended
(the tool's lines):

.. code-block:: text

   FAIL  slack        33 of 39 items passed, 1336 s
           fail hold/func/FF: -0.005207 ns (at least 0), s_axis_tdata[53] to u_ingress.sample_write_data[53]$_DFF_P_/D; 4 of 46446 endpoints miss, by 0.015 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 8.4888e+05, recorded as 8.6745e+05 (within 1.73e+04)
   SIGNOFF FAIL icov (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The slack check's other misses are the same path at SS (-2.0 ps) and TT
(-1.7 ps), in both modes. Every other check passed, the routing check
last after 3,939 s. Setup at SS was +1.55 ps (sign-off, 0.001554 ns),
equal to the flow's; hold between registers was not the worst. The own
checks of ``make signoff`` all passed (vt-share: SLVT 6.31% of 159,992
cells; floorplan: 49.9% utilization; clock report: skew over flops and
SRAMs 102.5 ps at SS and 69.4 ps at FF; path groups: ``broadcast`` hold
+35.2 ps at SS and +12.9 ps at FF, ``stall`` setup +65.4 ps at SS; 16
scan chains, 22,014 flops, shifted; reset check passed), and ``make
signoff`` ended with ``make signoff: failed: signoff`` at 05:40:17.

6. The two misses
=================

The hold miss is a path from an input port against its budget: the port
``s_axis_tdata[53]`` reaches the port register through its port buffer
alone (``input165``, BUFx2 LVT, 15.4 ps at FF), and the port register's
clock arrives 22.4 ps after the clock at the mean arrival that the
constraints count the budget from. The routed ECO leaves paths from input
ports alone (run record R30, section 5). A probe on R34's sign-off
database, with sign-off's extraction and constraints, read 53 input
paths under 10 ps at FF, all of them sample inputs to ``u_ingress``, and
found that the RVT flavour of the port buffers on the paths under 5 ps
raises the worst from -5.2 to only -2.0 ps at FF. A second probe in the
flow's timer, on the ECO's starting database, read the same paths in the
same order, 5.8 ps better than sign-off at FF (+0.55 ps on
``s_axis_tdata[53]``) and 6.6 ps better at SS. Commit f724b62 therefore
adds a step to the routed ECO that puts a buffer before the register on
each path from an input port under 12 ps of hold in the flow's timer; run
R35 routed it.

The record miss is the wire length, 2.1% under Release 1.3's, whose
figures ``runs/signoff.csv`` holds; the bound is 2%. The new RTL
synthesizes 2,964 fewer cells (154,272 against 157,236 in sign-off's
count), and the new layout's wires are shorter. ``signoff run
--record`` with ``--only size,placement,routing,power,parasitics,slack,
constrained,exceptions,bench``, the checks whose figures the file holds,
ran on R34's database from about 07:52 to 08:38 and rewrote the file
(commit 09a88c6); its own verdict was SIGNOFF FAIL on slack, the same
hold miss. Its figures are R34's: they hold for run R35, whose databases
up to the finished block are R34's, except where R35's ECO moves them.

7. Not run
==========

``make handoff`` was not run on R34's database, and no ECO was run on
it by hand.
