.. ===========================================================================
.. r10_full_pass.rst   Frozen RTL to GDS and the whole sign-off run
.. ===========================================================================

=================================================
R10 Frozen RTL to GDS and the whole sign-off run
=================================================

1. Run
======

The frozen RTL (commit b8f8ac5) was built from an empty build folder on a
new machine with the flow of commit b5905f8, at 8 threads: synthesis (7
minutes), floorplan and placement (13 minutes), scan stitching, clock tree
and repair (12 minutes) and global routing (10 minutes). Detailed routing
ran at 12 threads with the end iteration of commit 64739a8 (section 3). Placement, the tree and global routing repeated run R09
exactly: placed WNS -21.4 ps and TNS -0.133 ns at SS (``make slack-placed``),
the same 334 setup and 10,832 hold endpoints failing before repair, 78
setup and 12,634 hold buffers inserted, and 1,124,988 um of global route
with no overflow.

2. Gate-level checks on the frozen RTL
======================================

The scan shift simulation passed on the clock-tree database (16 chains,
22,037 flops, 2,936 bits a chain, 224 s), and both of its faults failed the
check as expected. The four-state reset simulation failed on the synthesized
netlist with the testbench of run R06 (9 passed, 6 failed). The cause was
the testbench, not the netlist, as the gate-level checks description
(section 3.2) sets out. Since review row R14 the reset asserts through two
flops, so a reset held at 0 from time 0, which gives the synchronizers no
edge, left the ports X for two samples, and the first register read started
before the register logic left reset. With the resets asserted by an edge,
the ports judged from the second edge and the reads started 7 ``reg_clk``
edges after the release, as the interface specification (section 5)
states, the check passed 15 of 15. The reset fault failed it again once the
fault script named the new reset flop (``u_control.rst``).

3. Detailed routing
===================

The first attempt routed at 8 threads with the end iteration at 20. Pin
access took 9 minutes (583,847 pins, 594 unique instances). The router's
memory grew with the first pass, not with its threads: 21 GB at 10%, 36 GB
at 30% and 44.8 GB at 80% at 8 threads, against 37 GB at 30% at 14 threads
in run R06. A 48 GB swap file was added at 39 GB to keep the kernel from
stopping the run. The first pass took 40 minutes and ended with 37,242
markers, most of them on M2, as the router's own table shows.

.. code-block:: text

   Viol/Layer     M1     M2     M3     V3     M4     V4     M5
   EOL             0   1450    181      0    119      0      9
   Metal Spacing 296    752   1698      0    610      0     56
   Recheck        43   9013   5442      0   1157      0    126
   Short           0   2347    429     30    390     72     51
   eolKeepOut      0  10569    730      0    696      0     39

The second pass had reached 30% after 12 minutes with 27,082 markers, so
twenty passes would have taken most of a day. The run was stopped and
detailed routing was started again from the same global route at 12
threads with the end iteration at 2 (commit 64739a8), which runs passes 0,
1 and 2. The passes took 26, 31 and 13 minutes and left 37,242, 3,671 and
2,350 markers, with 70 minutes for the whole step and a peak of 47.7 GB
(4 GB of it in swap). The routed block has 845,665 um of signal wire and
1,597,855 vias, and 200,179 filler and decap cells were placed after it.

.. code-block:: text

   Viol/Layer     M1     M2     M3     V3     M4     V4     M5
   CutSpcTbl       0      0      0     40      0     12      2
   EOL             0    152     11      0     25      0      5
   Metal Spacing 103     28    223      0     71      0      1
   Recheck        12    286    202      0     19      0      0
   Rect Only       0      0      0      0    120      0      0
   Short           0     55     43      0      6     28      0
   eolKeepOut      0    729     49      0    112      0     15

4. Finishing and streaming
==========================

The flow's final report stopped in its own drop analysis with PSM-0069
(check connectivity failed on VDD), after it had written the final
database, DEF, netlist and SPEF. Every M1 and M2 rail was reported cut off.
The grid had VIA23, VIA34 and VIA45 stacks from M2 to M5, V5 arrays from M5
to M6 and V8 arrays from M8 to M9, but no via between M6 and M8: pdngen had
dropped the M5-to-M8 stacks of ``add_pdn_connect`` without a warning,
because each M5 crossing under a 1.6 um M8 strap also meets an M6 strap of
the other net. The floorplan database of the run shows the same. The GDS
was streamed from the final database by the flow's ``do-gds`` step by hand.

M7 straps every 21.6 um now join M6 to M8 (commit 4560e04). On a placement
with that grid, ``check_power_grid`` found VDD and VSS in one piece, and the
floorplan check and the early sign-off run passed. An attempt to join M6
and M8 directly, with each M8 strap laid over an M6 strap of its own net,
stopped in pdngen (PDN-0179, remaining channels on M6).

5. Whole sign-off run
=====================

``signoff run signoff/icov.toml -D variant=base --record`` took 47 minutes
and gave SIGNOFF FAIL. Ten checks passed, among them bench, coverage,
mutants, size, design, sdc, constrained and exceptions. Nine checks had
nothing failing but a row of ``signoff/pending`` written before the run
(gatesim, equiv, placement, macros, antenna, power, corners, parasitics and
record), which the command counts as a failure. The open items are given in
the following table.

.. table::

   =========== ===================================================================
   Check       Result
   =========== ===================================================================
   slack       func setup -32.8 ps at SS (34 endpoints), hold -69.6 ps at SS,
               -60.4 ps at TT and -53.8 ps at FF (703, 1,188 and 1,960
               endpoints); shift setup -2.58 ns at ``scan_in[15]``
   clocks      port register skew 53.8 ps (limit 47.2 ps), clock slew 69.6 ps
               at TT (limit 60 ps) at 29 pins
   electrical  148 pins over 320 ps of slew at SS, one pin 0.3 fF over its
               capacitance, 22 ports without a buffer
   routing     1,815 markers in 22 rules and 102 shorts
   drc         268 markers in 8 rules, on 143 of 714 windows
   lvs         56 shorts, VDD open from its M8 pins
   grid        VDD cut off from its pins (section 4)
   ir          not computed, VDD not in one piece
   rtl         1,306 of 22,715 registers not proved against the RTL
   structure   tuser bit 15 of both streams, constant and unread by design
   crossings   3,246 crossings without a ``[[crossing]]`` entry
   =========== ===================================================================

The drop analysis feeds each supply at its M9 pin straps. No ``[power]``
sources are given, so the command takes its default for a block, which is
the design's own feed, because the chip joins the block's grid there from
above. VSS was analysed over its 39 M9 pin shapes, and VDD was not, since it
was cut off.

The gate-level bench passed on the synthesized and the final netlist, the
final netlist was proved equal to the synthesized one, and power at the
workload was 102.9 mW at TT (27.1 mW of it the SRAMs' estimate). The
``[[crossing]]`` and ``[[allow]]`` entries added after the run list every
crossing by its scheme and the tuser bits, and ``--only crossings,structure``
passed both checks on the same database but for the old pending rows.
``signoff/pending`` now holds the open items with these figures.

A second whole run on the same database, with those entries and the new
pending list (``signoff run signoff/icov.toml -D variant=base``, 46
minutes), gave SIGNOFF OPEN: 20 checks passed, structure and crossings
among them, and rtl, grid, routing, ir, drc, lvs, slack, clocks and
electrical are open with the figures above. Antenna, frozen, rebuilt,
levels and faults do not apply, and record passed against the figures of
the first run.

6. The project's own checks
===========================

On the final database and netlist, with the sign-off command's SPEF, the
project's checks gave the following.

.. table::

   ========================= ====================================================
   Check                     Result
   ========================= ====================================================
   Scan shift                passed, 16 chains, 22,037 flops (269 s)
   Four-state reset          passed, 15 of 15 (43 s)
   SLVT share                6.53% of 169,200 cells
   Clock report at SS        skew 136.8 ps over flops and SRAMs, insertion
                             418.5 to 555.3 ps, clock gates 215.9 to 483.1 ps
   Clock report at FF        skew 99.9 ps, insertion 250.1 to 349.9 ps
   Path groups at SS         broadcast setup +356.6 ps, hold -24.5 ps (scan
                             input); stall setup +26.5 ps, hold +84.8 ps
   Path groups at FF         broadcast setup +481.2 ps, hold -24.5 ps (scan
                             input); stall setup +402.9 ps, hold +39.5 ps
   ========================= ====================================================

7. Not run
==========

The routed ECO stage was not run on the block, so the database is the
flow's own. The clock tree of run R11 and the grid fix were not routed.
DRC ran on 143 of the 714 windows, as the command chooses at this size.
The hand-off views (``make handoff``) were written only from the placed
database, to try the script.
