.. ===========================================================================
.. r11_clock_tree.rst   Clock tree with gate copies and leaf-ordered chains
.. ===========================================================================

=======================================================
R11 Clock tree with gate copies and leaf-ordered chains
=======================================================

1. Run
======

The clock tree stage was rebuilt on the placement of run R10 (frozen RTL
b8f8ac5, 151,733 placed cells, 145 clock gates over 18,790 of the 22,043
flops). The reference is the R10 tree, built by the flow at commit b5905f8
(12 minutes at 8 threads). The trials used 4 threads on a copy of the R10
build folder and were judged at the tree stage only, with parasitics
estimated from placement. Nothing here was routed.

2. The R10 tree
===============

2.1 Structure
-------------

The tree builder treats the clock pins of the 145 gates (all ICGx1) as
macro sinks of ``clk``, four to a buffer within 168 um, builds a separate
H-tree under every gate and then balances the trees by their mean arrival
with chains of BUFx12.

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0037] Total number of delay buffers: 111

A gated flop sits 10 to 17 cells below the clock port, with up to 10 delay
buffers on its path. Inside one gate's subtree the flops spread little (7 ps
at the median, 60 ps for the 2,193 flops of ``u_chan``), but the means of the
subtrees range from 493 ps to 602 ps. The skew of 143 ps is therefore set by
the balancing between subtrees, not by the subtrees themselves. The deepest
subtree, under ``u_chan.u_clock_gate``, gets no delay buffer, so its gate is
clocked at 257 ps, 240 ps ahead of its flops.

Paths between two subtrees share only the top two or three buffers of
about 550 ps of insertion. The 5% derates of ``func.sdc`` then act on
almost the whole clock path, and clock reconvergence pessimism gives back
only 15 to 25 ps. The worst setup path before repair (-287 ps) runs from
``u_detector.limit_q`` under the product gate, clocked at 561 ps, to
``u_detector.candidate_energy_q`` under the detector gate, clocked at 461 ps
in the derated capture path.

2.2 Hold before repair
----------------------

The flow counts 10,832 hold endpoints within the 15 ps margin before
repair. They are split by pin in the following table.

.. table::

   ====== ======== ======== ======== ========== ===============
   Corner Total    SI       D        SRAM pins  Worst (ps)
   ====== ======== ======== ======== ========== ===============
   FF     10,835   8,557    1,779    499        -78 (SI)
   SS     5,376    4,214    854      308        -108 (SI)
   ====== ======== ======== ======== ========== ===============

Four in five are shift paths, where QN of one flop drives SI of the next
through a wire of 1.5 um at the median. Of the 22,021 shift hops, 13,216 join
flops on different leaf nets, and 8,404 of those fail the margin at FF
against 144 of the 8,805 hops within a leaf. The early clock arrivals at
the two flops of a failing hop differ little (2 ps at the median at FF,
-35 to +57 ps), so the misses come from the derated uncommon clock path of
two branches that part near the root. The chains were stitched by location
before the tree, so a shift hop crosses to another subtree wherever the
flops of two gates interleave.

3. Fixes
========

3.1 Chains by clock leaf
------------------------

``scan_stitch.tcl`` now runs after the tree, from ``cts_post.tcl``. The
flops of one leaf net follow each other, each time to the nearest flop left
on that leaf, and the leaves are walked by their centres in a serpentine of
10 um bands. The rules of the chains are unchanged (16 chains, chain 15 for
``reg_clk`` and no synchronizer flop on a chain). On the R10 tree, hops
between leaves fall from 13,216 to about 2,240, one for each leaf, and the
scan wire computed from the cell locations grows from about 49 to 67 mm.

SDFHx1 has only QN, so the next SI and its wire load the functional output.
The first version of the new chains ended a chain on
``u_synth.acc_real_sum_q[10]``, whose QN then drove ``scan_out`` and took
215 ps instead of 95 ps, and set the worst setup path after repair
(``u_synth.sum_real_q[49]``, -93 ps). Every ``scan_out`` and every hop over
10 um (1,138 of them) is now driven by a BUFx2 beside the flop.

3.2 Gate copies at the leaves
-----------------------------

``gate_clone.tcl`` runs ahead of the tree. It halves each gate's flops at
the median of the longer side until a cluster holds at most 20 flops within
40 um (half the box perimeter), and gives every cluster its own ICGx4 at its
centre, on the gate's clock, enable and test enable. The enables of the
copies get a tree of BUFx4, eight pins to a buffer. Without it,
``repair_design`` strung a dozen BUFx2 along one enable, 575 ps, and the
gate enables failed setup by up to 281 ps.

The tree is then built for ``clk`` and ``reg_clk`` only (``-clk_nets``), so
a copy's net is one leaf net with the copy as the last cell above its flops.
The copies are the sinks of the macro tree, clustered ten to a buffer within
50 um. The tree builder balanced the macro tree against the register tree
itself and found no delay buffer needed.

.. code-block:: text

   gate clone: 145 clock gates, 1584 copies added
   gate clone: 363 enable buffers
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 50.0 um.
   [INFO CTS-0036]  inserted 0 delay buffers

4. Results
==========

The clock report at SS, before repair, is given in the following table
for the R10 tree and for ``make cts`` with the gate copies, which gave the
same tree at commits a9cb871 and 5ae991c.

.. table::

   ============= ========== ==================== ====================
   Sinks         Count      R10 tree (ps)        Gate copies (ps)
   ============= ========== ==================== ====================
   Ungated flops 3,173      526 to 592           410 to 477
   Gated flops   18,790     471 to 613           411 to 478
   SRAMs         6          532 to 606           416 to 491
   Clock gates   145, 1,729 257 to 528           382 to 428
   Skew                     143                  81
   ============= ========== ==================== ====================

The timing figures are the flow's, over both corners, in the following
table. The chain trial re-stitched the unrepaired R10 tree and ran the
flow's two repair commands on it in a session of its own. The last two
columns are ``make cts`` at commits a9cb871 and 5ae991c, the first while the
main run was routing.

.. table::

   ================================== ========= ======= =========== =================
   Figure                             R10 tree  Chains  Copies and  Copies, chains
                                                only    chains      and scan buffers
   ================================== ========= ======= =========== =================
   Setup WNS before repair (ps)       -287      -151    -225        -145
   Setup TNS before repair (ns)       -24.9     -12.9   -33.6       -19.9
   Setup endpoints                    334       327     753         603
   Hold WNS before repair (ps)        -117      -97     -65         -65
   Hold TNS within margin (ns)        -112.4    -47.5   -20.2       -20.3
   Hold endpoints                     10,832    3,769   2,765       2,818
   Setup buffers                      78        32      34          2
   Setup WNS after setup repair (ps)  -29       -112    -93         +0.4
   Hold buffers                       12,634    9,233   5,237       5,314
   Setup WNS after repair (ps)        -63       -112    -93         -25
   Hold WNS after repair (ps)         -85       +15     +14.9       +14.7
   Run time (min)                     12 at 8   \-      13 at 4     9 at 4
   ================================== ========= ======= =========== =================

.. code-block:: text

   Scan stitch: 1138 hops over 10 um driven by a buffer
   [INFO RSZ-0046] Found 2818 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5314 hold buffers.
   worst slack max -24.79
   worst slack min 14.70

With the chains by leaf, hold closes within its margin, and 1,606 SI
endpoints are left at FF on the R10 tree against 1,666 on D and 502 on SRAM
pins. With the gate copies as well, the hold buffers fall to 41% of R10's,
and the worst hold endpoints before repair are SRAM write data pins
(``u_hyp_buf_1``, -65 ps).

Setup after repair was worse than R10's in both runs with the first version
of the new chains, set by the chain end on ``u_synth.acc_real_sum_q[10]``
(section 3.1). With the scan buffers, setup repair reaches +0.4 ps with 2
buffers, and the hold buffers leave -25 ps against R10's -63 ps. The worst
setup endpoint before repair is now the enable of a gate copy
(``u_corr.gen_lane[9].u_lane.u_snapshot_gate.u_icg_local_1``, -145 ps).
The scan buffers add 1,154 cells to the 5,314 hold buffers, against 12,634
hold buffers on the R10 tree.

With the gate copies, the gate clock pins are clocked about 40 ps ahead of
the flops on average (406 against 448 ps), the mean insertion of the gated
flops falls from 537 to 448 ps, and no delay buffer is left in the tree.
Setup before repair has more failing endpoints than on the R10 tree (603
against 334) but a smaller worst miss, and the setup repair ends with no
failing endpoint, against 44 on the R10 tree.

``make scan-shift`` passed on the final ``4_1_cts.odb`` (commit 5ae991c),
with all 16 chains traced through the gate copies and shifted bit-exact in
278 s.

.. code-block:: text

   SCAN CHAINS PASS: 16 chains, 22037 flops
   16 passed, 0 failed
   SCAN SHIFT PASS

5. Not checked
==============

The machine's memory was taken by the main run's detailed routing for most
of the afternoon, so the split of the final run's setup and hold endpoints
by pin was not run, and each fix has one full run. The gate copies were
not proved equivalent to the single gates. The cluster sizes of the copies (20
flops, 40 um) and of the macro tree (10, 50 um) were not varied. The fast
corner's clock report, the shift mode and global routing were not run on
either fix.
