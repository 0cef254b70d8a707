.. ===========================================================================
.. r13_closing_run.rst   make signoff from a clean checkout
.. ===========================================================================

=========================================
R13 make signoff from a clean checkout
=========================================

1. Run
======

Run R13 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main,
with its build link pointing to an empty folder: synthesis, floorplan,
placement, tree, global and detailed routing, the flow's final report and
GDS, the routed ECO, the whole ``signoff run`` in both modes and the own
scripts, with no stage run by hand. The RTL is the frozen one (commit
b8f8ac5). Synthesis was first started alone by ``make synth`` in the same
clone and then restarted after the register arrays fix below; ``make
signoff`` reused that synthesis, since its stamp was unchanged.

2. Changes since run R10
========================

Each change below was made for a miss of run R10's sign-off or of the
review of main at commit 0030b24, and each was judged at the earliest
stage that shows it.

.. table::

   ================================ ============================================ ==========================================
   Change                           Cause in the reports                         Judged at
   ================================ ============================================ ==========================================
   Scan ports on their chain's      ``scan_in[15]`` and ``scan_out[15]`` were    Sign-off timing (section 5)
   clock                            timed on ``clk`` although chain 15 is on
                                    ``reg_clk``: shift setup -2.58 ns
   Pins on tracks                   223 router markers on the off-track          Deck on the floorplan (run record
                                    covariance pins (DRT-0421, DRT-0422)         R12 grid rules), router (section 4)
   Buffer beside each scan input    22 ports met logic with no buffer, the       Tree stage, sign-off electrical
                                    chains being stitched after ``buffer_ports``
   Repair after global route        Setup -41 ps at global route (R12) and 148   Global route (section 3)
                                    slew pins after routing (R10) were left to
                                    a later stage
   Slew and capacitance margins     One flop output 0.3 fF over its limit (R10)  Sign-off electrical
   of 10%
   Gate copies 6 to a leaf within   78 ps clock slew at TT on R12's far copies   Tree stage (section 3)
   20 um
   M2 and M3 kept freer at global   Pass 0's markers mostly on M2; M2 53% used,  Global route trial (section 3)
   route                            M5 to M7 under 10% (R12)
   Register arrays mapped by entry  5,692 flops named by widened words, so the   Sign-off rtl check
   before synthesis's memory passes rtl check found 842 netlist registers
                                    without a partner
   Router to 30 passes              R10 stopped after three passes with 1,815    Router (section 4)
                                    markers
   ECO routes again after DRT-1231  A known stop of incremental routing          ECO stage (section 5)
   ================================ ============================================ ==========================================

3. Placement, tree and global route
===================================

Placement took 16 minutes of global placement and 4 of resizing and
detailed placement. The tree stage (8 minutes) made 1,567 gate copies with
371 enable buffers, stitched 16 chains (15 of 1,463 or 1,464 ``clk`` flops,
one of 80 ``reg_clk`` flops) with 1,169 hops over 10 um driven by a buffer,
and inserted 6,113 hold buffers. The flow's repair at the tree ended at
+0.02 ps setup and +14.79 ps hold.

Clock slew at the clock pins at TT, with the placement estimate of the
tree's wires, is compared in the following table with the tree of run R12.

.. table::

   ======== ===================== ============== ==================
   Run      Copies to a leaf      Worst (ps)     Pins over 55 ps
   ======== ===================== ============== ==================
   R12      10 within 50 um       68.0           20
   R13      6 within 20 um        50.9           0
   ======== ===================== ============== ==================

The layer adjustments were tried first on R12's tree at global route, with
the flow's repair off, before R13 reached that stage. The following table
gives the usage of each layer.

.. table::

   ======= ============= ============== =============
   Layer   R12 (0.55 on  Trial (0.70 on R13 (0.70 on
           M2, 0.40 M3)  M2, 0.45 M3)   M2, 0.45 M3)
   ======= ============= ============== =============
   M2      53.1%         58.6%          59.2%
   M3      36.8%         38.9%          39.1%
   M4      35.7%         41.8%          42.3%
   M5      7.9%          10.5%          10.6%
   M6      9.5%          13.1%          13.2%
   Wire    1,145,327 um  1,147,904 um   1,158,692 um
   ======= ============= ============== =============

Demand on M2 fell from 370,409 to 256,122 (31%), and its usage rose only
because its resource was cut. Every run ended with no overflow.

Global routing with the flow's repair took 17 minutes. Repair of the
global route's parasitics fixed 26 slew pins and ended as follows.

.. code-block:: text

   [INFO RSZ-0094] Found 244 endpoints with setup violations.
       final |       0 |     402 |       29 |      0 |    12 |    +0.0% |   -5.261 |     -797.3 |       -8.9 |      2 | u_corr.gen_lane\[1\].u_lane.energy_q\[44\]$
   [INFO RSZ-0046] Found 296 endpoints with hold violations.
       final |       0 |     348 |            0 |    +0.1% |  15.000 |   0.000 | u_corr.gen_lane[1].u_lane.sum_q[6][13]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 348 hold buffers.

4. Detailed routing
===================

4.1 Memory
----------

Before the run, the router's first pass was started on R12's global route at
12 threads with glibc's mmap threshold fixed at 128 kB
(``MALLOC_MMAP_THRESHOLD_``), to see whether heap fragmentation made a
pass need 47 GB. It did not change the growth, so the trial was stopped at
10% of the pass.

.. code-block:: text

   R10, 12 threads:   Completing 10% with 0 violations.
                      elapsed time = 00:02:16, memory = 22046.82 (MB).
   Trial, 12 threads: Completing 10% with 0 violations.
                      elapsed time = 00:02:30, memory = 21845.05 (MB).

R10's first attempt at 8 threads reached the same peak as its 12-thread
restart, so the need does not follow the thread count either. A likely
cause, not confirmed here, is that the router holds up to 1,024 workers of
a batch until they are written back, a batch size that its command does not
expose. No setting of the flow was found that lowers the peak, so the build
needs a swap file on a 48 GB machine, as the README states.

4.2 Passes
----------

The router ran 7 passes in 51 minutes at 12 threads and ended with no
marker, where run R10 had stopped after its third pass. Its passes are
compared in the following table.

.. table::

   ====== ================ ============ ================ ============
   Pass   R10 markers      R10 minutes  R13 markers      R13 minutes
   ====== ================ ============ ================ ============
   0      37,242           26           31,796           19
   1      3,671            31           2,744            21
   2      2,350            13           1,449            8
   3      (stopped)                     26               3
   4                                    2                0.2
   5                                    2                0
   6                                    0                0.4
   ====== ================ ============ ================ ============

Pass 0's markers by rule and layer are given in the following table. The
M4 rect-only markers of the off-track pins are gone, and M2 carries fewer
of every kind since the global router left it freer.

.. table::

   ================== ========= ========= ========= ========= ========= =========
   Rule               R10 M2    R13 M2    R10 M3    R13 M3    R10 M4    R13 M4
   ================== ========= ========= ========= ========= ========= =========
   End-of-line keep   10,569    9,081     730       455       696       932
   Recheck            9,013     7,803     5,442     5,405     1,157     1,359
   Short              2,347     1,566     429       309       390       328
   Metal spacing      752       599       1,698     1,383     610       240
   End-of-line        1,450     1,060     181       114       119       144
   Rect only          0         0         0         4         220       0
   ================== ========= ========= ========= ========= ========= =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1449.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 26.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:36:54, elapsed time = 00:50:43, memory = 41367.39 (MB), peak = 47623.27 (MB)
   Total wire length = 874676 um.
   Total number of vias = 1580694.

R10's 1,815 markers after its third pass lay over the whole L in 20 um
tiles of 0 to 95, with no cluster at the lane arrays, the SRAM channels or
the hold buffers, except on the west edge: 365 lay within 21 um of it, at the
covariance pins (120 M4 rect-only, 71 M4 end-of-line keep-out, 53 M4
spacing, 28 V4 cut shorts), where every pin stood between two M4 tracks.

Pass 3 is the one that run R10 never reached. The markers that R10 left
were therefore not a sign of an unroutable block, but of a router stopped
early. The whole routing stage, antenna checks included, took 59 minutes
with a peak of 48.8 GB, of which about 11 GB was in swap.

5. Routed ECO
=============

The flow's final report on the routed block found both supplies in one
piece (PSM-0040), where run R10 had stopped at PSM-0069. Its own drop
analysis, at SS with the flow's vectorless power of 306 mW, read 8.6% on
VDD and 9.3% on VSS. That is not the sign-off figure, which uses the
workload's power at TT.

The ECO stage read the flow's extraction and gave, with the flow's
constraints at both corners, a worst setup slack of +7.6 ps and a worst
hold slack of -52.4 ps. Its hold repair inserted 2 buffers and resized 2
cells, ending at +5.1 ps with its 5 ps margin. Routing the change failed
three times, each in pass 0, on a pin of a flop that the repair had not
touched.

.. code-block:: text

   [INFO RSZ-0046] Found 10 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -52.427 | -153.346 | u_chan.gen_lane[1].u_lane.acc_q[79]$_DFF_P_/SI
       final |       2 |       2 |            0 |    +0.0% |   5.126 |   0.000 | u_corr.gen_lane[5].u_lane.sum_q[1][7]$_DFF_P_/SI
   eco: 7 cells added, 14 nets touched, 0 wires removed
   [ERROR DRT-1231] Pin u_synth.operand_y_q\[24\]$_DFF_P_/SE does not have access point

The first stop ended the stage, because the Tcl error carries only the
message's number. The stage now tees the router's output to find the pin,
removes its net's wires and routes again. The second try stopped the same
way, and so did a third with the new and resized cells legalized two sites
from their neighbours. The flop's neighbours in the routed block are a
clock gate below it and a gap of 0.756 um to its west, where the fill had
been. The cause was not found within the run's time. The repair is
therefore left off (``ECO_REPAIR = 0``), and the stage fills the block and
renames 1,572 nets that the tree stage's buffers had named after
themselves, which sign-off's netlist read would otherwise stop on. The
block that sign-off judged is the routed block of section 4 with those two
changes.

6. Sign-off
===========

The whole ``signoff run`` of ``make signoff`` took 42 minutes and ended as
follows.

.. code-block:: text

   SIGNOFF FAIL icov (not signed off): 24 passed; failed: gatesim, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable only because the clone's parent folder holds no
locked limits; ``signoff lock`` passes in the project. The classes that run
R10 left open are compared in the following table.

.. table::

   ============== ================================== =====================================
   Check          R10                                R13
   ============== ================================== =====================================
   rtl            1,306 registers unproved           pass
   grid           VDD cut off from M8 and M9         pass
   ir             not computed                       pass, 1.40% (9.8 mV)
   routing        1,815 markers, 102 shorts          pass, 0 markers
   drc            268 markers in 8 rules             pass, 0 (67,018 stock markers)
   lvs            56 shorts, VDD open                pass
   electrical     148 slew pins, 22 ports unbuffered pass
   slack          setup -32.8 ps, hold -69.6 ps      setup +7.6 ps, hold -8.6 ps at FF
                  SS, shift -2.58 ns                 (3 endpoints, one path), shift met
   clocks         slew 69.6 ps, port skew 53.8 ps    slew 44.0 ps, port skew 69.4 ps
   gatesim        pass                               fail on the synthesized netlist, seed 1
   ============== ================================== =====================================

Every hold miss starts at ``scan_in[4]`` and ends at the SI pin of
``u_chan.gen_lane[1].u_lane.acc_q[79]``, the first flop of chain 4, through
the port buffer that the tree stage now puts beside each scan input.

.. code-block:: text

   fail hold/func/FF: -0.008563 ns (at least 0), scan_in[4] to u_chan.gen_lane[1].u_lane.acc_q[79]$_DFF_P_/SI; 3 of 46530 endpoints miss, by 0.015 ns in all
   fail port_skew/func/SS/clk: 0.069386 ns (at most 0.04715), u_ingress.count_q[2]$_SDFFE_PP0P_/CLK at 0.4321, mean 0.3627; 16 of 553 port registers over

The gate-level bench failed in the 11 runs of seed 1 on the synthesized
netlist, at the first clk edge of the power-on reset, and passed the 33
other runs and all 44 on the final netlist.

.. code-block:: text

   BENCH FAIL extra covariance beat tuser 192a tlast 0 (test cold_start, 1.415 ns, cycle 1)

The bench scored a beat while the outputs were still those of the random
start, which the interface specification (section 5) leaves undefined
until the second edge of the power-on reset. The bench was fixed to skip
beats on those two edges only, and a copy of the RTL with one stray beat
after the release still fails it. The ``record`` check compared the run
with R10's figures, which R13 moved (hold from -69.6 to -8.6 ps, power from
102.9 to 95.9 mW, wire from 845,665 to 874,676 um).

6.1 Second whole run
--------------------

With the bench fixed (commit f3425d0), ``signoff run --record`` was run
again on the same database, in an output folder of its own. It took 37
minutes and wrote ``runs/signoff.csv`` from R13's figures.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 776 s
   SIGNOFF OPEN icov (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

6.2 Hand-off views
------------------

``make handoff`` then built every view from R13's database and ``make
handoff-check`` read them back, with the following result.

.. code-block:: text

   error: GDS shapes in the notch on 20/0, 50/0, 40/0, 30/0, 35/0, 25/0
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   LEF CHECK FAIL: 1 differences
   LIBERTY CHECK FAIL: at FF, 0 arcs in one view only, 163 differing by more than 1.0 ps
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 166 differing by more than 1.0 ps
   SDC CHECK PASS for mode func
   SDC CHECK PASS for mode shift

The pins now lie on their tracks, and no router wire comes near one, where
R10 had seven. The router still uses the 0.1 um strip at the notch's edges
that the floorplan leaves free, and the timing views still leave out the
wire from each output's driver to its port (run record R10 hand-off views).

7. Own checks
=============

``make signoff`` ran the own checks on the block after its ECO stage, with
sign-off's extraction where they time it. All passed, as given in the
following table.

.. table::

   =============================== ============================================
   Check                           Result
   =============================== ============================================
   SLVT share                      6.16% of 163,312 cells (at most 32%)
   Floorplan and scan              17 items, 50.4% of the L used
   Clock report, SS                130.7 ps over flops and SRAMs (insertion
                                   329.8 to 460.5 ps); reg_clk 1.4 ps
   Clock report, FF                99.8 ps (insertion 198.4 to 298.2 ps)
   Path groups, SS                 broadcast +529.9 ps setup, +39.2 ps hold;
                                   stall +58.5 ps setup, +110.0 ps hold
   Path groups, FF                 broadcast +716.7 ps setup, +14.3 ps hold;
                                   stall +412.9 ps setup, +50.0 ps hold
   Scan shift                      16 chains, 22,036 flops, no mismatch
                                   (280 s)
   Four-state reset simulation     pass on the final netlist (47 s)
   =============================== ============================================

8. Time and memory
==================

At NUM_CORES = 12, synthesis took 9 minutes, floorplan and placement 27,
the tree 12, global routing with its repair 17, detailed routing 59 (peak
48.8 GB with swap), the final report and GDS 11, and the last ``make
signoff``, from the ECO stage on, 65 minutes: ECO and its final report 19,
sign-off 42 and the own checks 12. The three failed ECO tries cost about
55 minutes in between.

9. Not done
===========

The routed ECO's repair did not run (section 5), so the block is the router's
output with fill. The port register
skew has no fix yet. A ``make signoff`` at a later commit rebuilds only the
ECO stage and sign-off, since a comment in the ECO section of the flow's
settings changed after the run (commit 275f817).
