.. ===========================================================================
.. r12_merged_flow.rst   Grid fix and R11 tree to global route
.. ===========================================================================

==========================================
R12 Grid fix and R11 tree to global route
==========================================

1. Run
======

The flow of main after the grid fix of run R10 and the clock tree of run
R11 (commit 4560e04 and later, RTL of the freeze, commit b8f8ac5) was run
from the floorplan to global routing in a build folder of its own: floorplan
and placement at 4 threads, the tree at 8 threads (11 minutes) and global
routing at 8 threads (9 minutes). Detailed routing was not run. It is the
first run of the two changes together.

2. Power grid
=============

With M7 straps every 21.6 um joining M6 to M8, the grid has V6 arrays from
M6 to M7 (468 on VDD) and V7 arrays from M7 to M8 (120 on VDD), which the R10
grid lacked. ``check_power_grid`` found VDD and VSS in one piece on the
placed design, where the R10 floorplan failed with PSM-0069. The floorplan
check passed all 17 items and the early sign-off run passed lock,
placement, constrained, exceptions and sdc. The L is used to 50.3%, as in
R10.

3. Clock tree
=============

The tree stage copied the 145 gates into 1,725 (1,580 copies) with 362
enable buffers, and stitched the chains by clock leaf after the tree, with
1,131 hops over 10 um driven by a buffer.

.. code-block:: text

   gate clone: 145 clock gates, 1580 copies added
   gate clone: 362 enable buffers
   Scan stitch: chain lengths 1463 1464 1464 1464 1464 1463 1464 1464 1464 1464 1463 1464 1464 1464 1464 80
   [INFO RSZ-0094] Found 726 endpoints with setup violations.
   [INFO RSZ-0046] Found 2754 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5228 hold buffers.

Before repair setup was -219.5 ps and hold -55.5 ps. Repair ended at
-7.5 ps setup and +14.7 ps hold, the flow's figures over both corners with
placement estimates. The scan shift simulation passed on the tree's
database (16 chains, 22,037 flops, 267 s).

4. Global route
===============

Global routing ended with no overflow and 1,145,327 um of wire, M2 used to
53%, M3 to 37%, M4 to 36% and M5 to M7 to 10% or less. The project's scripts
give the timing with the global route's parasitics in the following table
against run R09, which had the same RTL and placement settings with the old
grid and tree.

.. table::

   ===== ======== =============== =============== ============= =========== ==========
   Run   Corner   Setup WNS (ps)  Setup TNS (ns)  Hold WNS (ps) Hold ends   Skew (ps)
   ===== ======== =============== =============== ============= =========== ==========
   R09   SS       -116            -7.7            -79           828         143
   R12   SS       -41.4           -4.97           -5.9          2           65.7
   R09   FF       0               0               -62           2,196       \-
   R12   FF       0               0               -7.6          9           45.7
   ===== ======== =============== =============== ============= =========== ==========

At SS 341 endpoints fail setup, the worst at the detector's candidate
energy (-41.4 ps, from ``u_detector.limit_q`` as in R10) and a correlator
lane's energy register (-40.1 ps). The path groups meet at both corners:
``broadcast`` at +378.0 ps setup and +33.1 ps hold at SS (+3.4 ps hold at
FF), ``stall`` at +10.5 ps setup at SS, set by a gate copy's enable. The
clock gates' pins now lie 398.6 to 437.5 ps from the root at SS, within
about 40 ps of their flops.

5. Not checked
==============

Detailed routing, the GDS and a sign-off run were not made on this tree, so
the figures rest on global route estimates. The sign-off command's
``equiv`` and ``rtl`` checks have not yet seen the gate copies.
