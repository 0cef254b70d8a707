.. ===========================================================================
.. r06_first_route.rst   Scan chains, clock tree and routing of R04
.. ===========================================================================

==============================================
R06 Scan chains, clock tree and first routing
==============================================

1. Run
======

The placed database of run R04 (RTL of commit 0b944be) was carried through
scan stitching, the clock tree, repair, global and detailed routing and the
finishing steps with the hooks of commit b982e10 and the repair pass limit of
commit 853a3e4 (the SRAMs on the leaf nets, not one level above), at 12
threads through the clock tree and 14 after it. It stopped in detailed
routing, so there is no routed database, GDS or whole sign-off run from it.

2. Scan chains and clock tree
=============================

``cts_pre.tcl`` stitched 21,780 clk flops into chains 0 to 14 of 1,452 flops
and the 77 reg_clk flops into chain 15, leaving the six synchronizer flops
off the chains. The tree builder took 43 seconds with BUFx12 and M5 wire
estimates. It put the 144 clock gates on a tree of their own near the root
and built a separate tree under each gate, then balanced the ungated flops
to the gated ones with chains of delay buffers. The project's clock report
gives the insertion delay at SS from the placement estimate, before repair,
in the following table.

.. table::

   ============= ======= ========== ========== ==========
   Sinks         Count   Min (ps)   Mean (ps)  Max (ps)
   ============= ======= ========== ========== ==========
   Ungated flops 3,369   563        574        648
   Gated flops   18,417  518        566        659
   SRAMs         6       590        628        679
   Clock gates   144     296        473        550
   ============= ======= ========== ========== ==========

The skew over flops and SRAMs is 161 ps. A clock gate's enable is launched by
a flop about 100 ps after the gate's own clock on average, and up to 320 ps
for the channel array's gate, which takes from the stall path's margin. With
the tree built the setup slack at SS fell from -191 ps to -399 ps and 1,594
endpoints failed, most of them between flops under different gates. Two
trials on the same placement changed little: ``-balance_levels`` gave the
same tree, and gates cloned to at most 64 flops each (315 clones) cut the
insertion delay by about 70 ps but left the skew at 161 ps.

Repair after the tree (setup on 10% of the failing endpoints, then hold with
a 15 ps margin at both corners) took 29 minutes, resized 1,023 cells,
inserted 230 setup buffers and 12,111 hold buffers, and ended at -204 ps
setup and -77 ps hold, with 936 hold misses at SS left, 140 of them on the
ring SRAM's write data and most of the rest on scan inputs.

3. Global routing
=================

Pin access took 20 minutes. Global routing with the capacities of
``grt_pre.tcl`` ended with no overflow, 1,131,567 um of wire and the usage
given in the following table.

.. table::

   ====== ========= ====== ====== ====== ====== ======
   Layer  M2        M3     M4     M5     M6     M7
   ====== ========= ====== ====== ====== ====== ======
   Usage  55.0%     35.6%  36.9%  8.0%   10.4%  0.3%
   ====== ========= ====== ====== ====== ====== ======

With routed clock wires 5,138 endpoints missed hold. The flow's hold repair
at global route worked one endpoint at a time: after 93 minutes and 4,225
buffers its total was still -3.4 ns, stuck at -34 ps on the ring SRAM's
write data and moving by less than 0.1 ps every ten passes, so it was
stopped. Global routing was then made again without the flow's repair (the
setting that the configuration now keeps), in 23 minutes with the same
result.

The project's scripts give the timing of that database with the global
route's parasitics in the following table (mode ``func``, scan enable held
at 0).

.. table::

   ======== =============== =============== ============ ============ ==========
   Corner   Setup WNS (ps)  Setup TNS (ns)  Hold WNS     Hold TNS     Skew (ps)
   ======== =============== =============== ============ ============ ==========
   SS       -249            -73.7           -72 ps       -17.5 ns     144
   FF       0               0               -79 ps       -34 ns       93
   ======== =============== =============== ============ ============ ==========

At SS 1,503 endpoints fail setup and 896 fail hold, at FF 1,977 fail hold.
Path group ``broadcast`` has +423 ps of setup slack and ``stall`` -52 ps,
whose worst endpoint is a channel lane's clock gate enable. Both groups
miss hold on scan inputs (-32 ps and -34 ps at FF for ``broadcast``).

4. Detailed routing
===================

Detailed routing at 14 threads spent 11 minutes on pin access and reached
30% of its first pass in 8 minutes, with 6,036 violations so far and 37 GB
in use, on a 47 GB machine without swap that was also placing the next
netlist. It was stopped to keep that placement from running out of memory.
The router's memory grows with its threads, so the Makefile's default of 8
is kept for the next attempt.

5. Diagnosis and next steps
===========================

The clock tree, not the logic, sets most of the misses. The tree builder
treats the 144 clock gates as sinks of their own, places them near the root
and balances the deep trees under them against the ungated flops with delay
buffers, which leaves 144 ps of skew at SS and a gate's clock 100 to 300 ps
ahead of the flops that launch its enable. The next tree needs gates cloned
beside their flops and a balance of the gated branches, judged with
``make clock-report`` at the tree, before any routing. Hold needs a bounded
repair after the tree and an ECO on the routed database, and the ring SRAM's
write data needs room for hold buffers at its pins. The SRAMs now hang one
buffer above their leaf (commit 853a3e4), which was not in this run.

6. Not checked
==============

No routed database exists, so DRC, LVS, antennas, the power grid, IR drop,
power, extraction and the whole sign-off run were not made. The scan shift
and four-state reset simulations ran on this run's clock-tree database
(gate-level checks, sections 2 and 3).
