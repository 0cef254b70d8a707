.. ===========================================================================
.. r15_closing_run.rst   make signoff with the tree's port register fixes
.. ===========================================================================

=======================================================
R15 make signoff with the port register fixes
=======================================================

1. What was run
===============

Run R15 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main,
with its build link pointing to an empty folder. The clone was made at
commit 55ecb8b. Its synthesis, floorplan and placement ran once from that
commit. The tree stage was then changed twice while the run went on, and
each time the clone was brought to the new commit and ``make signoff`` was
started again; the content stamps left synthesis, floorplan and placement
as they were and rebuilt the tree stage and everything after it. The block
that sign-off judged therefore comes from the flow of commit aa9b0dc, whose
stages before the tree have the same inputs as at 55ecb8b. The RTL is the
frozen one (commit b8f8ac5), and the synthesis netlist is byte for byte
R13's (SHA-256 87021bb0...).

2. Changes since run R13
========================

.. table::

   ================================ ============================================ ==========================================
   Change                           Cause in the reports                         Judged at
   ================================ ============================================ ==========================================
   Notch strips obstructed on       R13's router put 79 shapes of M2 to M5 and   Hand-off LEF check (section 6)
   every layer but the edge's pin   their vias into the 0.1 um strip that the
   layer                            obstruction left open along the notch's
                                    inner edges
   Port registers moved onto        R13's sign-off: 16 of 553 port registers of  Tree stage and global route (section 3)
   clock nets near the mean         ``clk`` more than 47.2 ps from the mean,
   arrival (``flow/port_skew.tcl``) up to +69.4 ps
   SRAM clock pins on buffers of    The late port registers of R13 all sat       Tree stage and global route (section 3)
   their own                        below one net that also carried two SRAM
                                    clock pins (section 3)
   ================================ ============================================ ==========================================

3. Tree and global route
========================

3.1 Three trees
---------------

The tree stage ran three times on the same placement. Each figure below is
the port registers' clock arrival at SS less the mean over all 21,962
registers of ``clk``, from the midpoint of early and late arrival as the
sign-off command measures it; the tree stage's figures use placement
parasitics, the global route's those of the global route.

.. table::

   ===== ====================================== ============ =============== ============ ==================
   Tree  Port register moves                    Outside      Latest after    Hold buffers Latest at global
                                                -30..+15 ps  the moves       at the tree  route
                                                before moves (tree stage)
   ===== ====================================== ============ =============== ============ ==================
   A     3 rounds, 3 a net, within 25 um        220          +31.3 ps        6,568        not reached
   B     7 rounds, 6 a net, within 40 um        220          +23.8 ps        6,546        +81.7 ps
   C     as B, SRAM clock pins on own buffers   6            within +15 ps   5,108        see below
   ===== ====================================== ============ =============== ============ ==================

Tree A was stopped at global route, since its latest port register, at
+31.3 ps, left little room for the 28 ps by which R13's routed figures had
differed from its tree stage's. Tree B reached global route, where the
port registers ``u_ingress.count_q[0:5]`` read +81.3 to +81.7 ps, and its
router was stopped in its first pass. These registers sit on leaves of
``clknet_5_13_0_clk_regs``, a net of the tree's fifth level. The tree
stage had hung the clock pins of ``u_sample_buf_0`` and ``u_sample_buf_1``
on that net, one level above a leaf, so that the SRAMs clock ahead of their
flops. Each SRAM clock pin is 25 fF, and the pins lie 55 to 80 um from the
net's 16 leaf buffers, so the net carried most of its load on two long
branches, and every flop below it was late. R13's late port registers were
the same flops (``count_q``, ``sample_write_data``), and the placement
estimate at the tree stage had put them near the mean, because it does not
see the route around the SRAMs.

In tree C each SRAM clock pin hangs on a buffer of its own, placed beside
the driver of the net that it used to join and driven from the net above
it, so the SRAM still clocks one level ahead of its flops. Only 6 port
registers then lay outside the window before any move, and hold repair at
the tree needed 1,438 fewer buffers.

.. code-block:: text

   port skew: round 1, 632 port registers of clk, mean arrival 408.0 ps, 6 outside -30 to +15 ps
   port skew: round 2, 632 port registers of clk, mean arrival 408.1 ps, 0 outside -30 to +15 ps
   port skew: 6 registers moved, 4 clock gate copies added
   port skew: after the moves, worst -24.4 ps at u_ingress.sample_write_data\[16\]$_DFF_P_, 0 outside the window
   [INFO RSZ-0032] Inserted 5108 hold buffers.
   worst slack max 0.48
   worst slack min 14.72

3.2 Global route
----------------

Global routing with the flow's repair took 14 minutes and ended with no
overflow (1,153,849 um). Its repair ended at +0.109 ps setup in the flow's
timing and inserted 118 hold buffers, against 348 in R13 and 429 on tree B.
With the global route's parasitics, the port registers of ``clk`` lay
between -24.9 and +13.5 ps of the mean at SS (555 registers; own
measurement with the sign-off command's arrival procedures, in the form of
``flow/port_skew.tcl``), where tree B's had reached +81.7 ps.

4. Detailed routing
===================

The router ran at 12 threads to its own end, 7 passes in 55 minutes, with
a peak of 48.9 GB (the swap file held the rest).

.. table::

   ====== ========== ==========
   Pass   R13        R15
   ====== ========== ==========
   0      31,796     31,117
   1      2,744      2,626
   2      1,449      1,261
   3      26         23
   4      2          6
   5      2          6
   6      0          0
   ====== ========== ==========

The routed wire is 869,997 um (R13: 874,676 um).

5. Routed ECO
=============

The ECO stage's repair stays off (``ECO_REPAIR = 0``, run record R13,
section 5), so the stage filled the block (199,548 filler cells) and
renamed 1,522 nets that the tree stage's buffers had named after
themselves. Before the fill it reported, with the flow's constraints and
extraction at both corners, +1.12 ps setup and -48.57 ps hold; sign-off,
one corner a session with its own extraction, found the hold misses
below.

6. Sign-off
===========

The whole ``signoff run`` of ``make signoff`` took 41 minutes and ended as
follows.

.. code-block:: text

   SIGNOFF FAIL icov (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``clocks`` failed only because every item under its pending row now
passes (the command asks for the row's removal): the port register skew
of ``clk`` is 20.8 ps at SS, 15.4 ps at TT and 12.2 ps at FF against
47.2 ps, with 0 of 555 port registers over. ``electrical`` failed on two
pins of one net at SS, which R13 did not have:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _274206_/A1 0.3388 ns (at most 0.32), _274075_/Y 0.3379 ns (at most 0.32)

``_274075_`` is an AOI211x1 in RVT at (217.0, 40.8) um, and its only load
``_274206_`` stands 55 um east. The flow's repair at global route saw the
net within its limit; the routed net is slower. The routed ECO, whose
repair is off, is the stage that would mend it.

Hold misses on one endpoint in both modes at every corner:

.. code-block:: text

   fail hold/func/FF: -0.007235 ns (at least 0), scan_in[0] to u_chan.gen_lane[3].u_lane.acc_q[60]$_DFF_P_/SI; 1 of 46530 endpoints miss, by 0.007235 ns in all

The path at FF: the reference register of the scan inputs is clocked at
201.2 ps, the data passes the port buffer and reaches the SI pin at
237.5 ps, and ``acc_q[60]`` is clocked at 236.7 ps through a gate copy
that the port register moves made for it alone. R13's miss was on
``scan_in[4]`` by 8.6 ps at FF.

The flow's repair at global route had left every endpoint at least 15 ps
clear in its own timing. The constraints' input delays count from the
register whose clock arrives nearest the mean, and the flow wrote that
register into its SDC at the tree stage, from placement parasitics:
``u_chan.gen_lane[0].u_lane.in_prb_q[0]``. Sign-off chooses it again on
its own extraction: ``u_corr.gen_lane[9].u_lane.carry_q[6][1]``. Every
later stage of the flow therefore timed the input ports against a
different reference, and the scan inputs, whose data passes only a port
buffer, are the first to show it. Two fixes follow from this, neither run
yet: the flow's repair stages read the constraints again so that the
reference is chosen on their own parasitics, and each scan input's data
path takes a delay cell, for which the shift mode's setup has 261 ps to
spare at SS.

Setup is met in both modes at every corner: +1.1 ps at SS (R13: +7.6),
+169.9 ps at TT and +231.3 ps at FF in mode ``func``, +261.2 ps at SS in
mode ``shift``. The SS path runs from ``u_detector.limit_q[1]`` to
``u_detector.candidate_energy_q[4]``, as in R10.

.. table::

   ===================== ================= =================
   Check or figure       R13               R15
   ===================== ================= =================
   Port register skew    69.4 ps, 16 over  20.8 ps, 0 over
   at SS
   Hold, worst           -8.6 ps at FF,    -7.2 ps at FF,
                         3 endpoints       1 endpoint
   Setup at SS           +7.6 ps           +1.1 ps
   Clock slew at TT      44.0 ps           48.0 ps
   Slew pins at SS       0                 2
   IR drop               1.40%             1.40% (9.8 mV)
   Power at TT           95.9 mW           95.8 mW
   DRC                   0 (67,018 stock)  0 (66,864 stock)
   Placed cells          163,340           162,124
   Cell area             24,166 um2        24,081 um2
   ===================== ================= =================

``record`` passed, since R15's figures stay within the tolerances of those
that R13 recorded. With the pending rows brought up to date (slack and
electrical listed with R15's figures, the clocks row removed), a second
whole run on the same database, ``signoff run signoff/icov.toml -D
variant=base_eco --out build/signoff/icov-rerun --record``, took 41
minutes, wrote ``runs/signoff.csv`` from R15's figures and ended as
follows.

.. code-block:: text

   SIGNOFF OPEN icov (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable in both runs only because the clone's parent
folder holds no locked limits; ``signoff lock`` passes in the project.

7. Own checks
=============

The own checks of ``make signoff`` all passed on R15's block: the SLVT
share (6.19% of 162,096 cells), the floorplan and scan check (50.4% of the
L used), the clock report, the path groups, the scan shift through the 16
chains, and the four-state reset simulation.

.. table::

   ===================================== ================= =================
   Figure                                R13               R15
   ===================================== ================= =================
   Skew over flops and SRAMs, SS         130.7 ps          85.7 ps
   Insertion, SS                         329.8 to 460.5 ps 330.5 to 416.2 ps
   Skew over flops and SRAMs, FF         99.8 ps           54.7 ps
   ``broadcast`` setup and hold, SS      +529.9, +39.2 ps  +387.9, +35.1 ps
   ``stall`` setup and hold, SS          +58.5, +110.0 ps  +28.6, +68.7 ps
   ``broadcast`` setup and hold, FF      +716.7, +14.3 ps  +492.9, +11.5 ps
   ``stall`` setup and hold, FF          +412.9, +50.0 ps  +395.4, +30.8 ps
   ===================================== ================= =================

8. Hand-off views
=================

``make handoff`` built every view from R15's database and the sign-off
command's SPEF, and ``make handoff-check`` read them back. The LEF check,
which failed on R13 with router shapes in the notch on six layers, passes.

.. code-block:: text

   outline  SIZE 331.776 x 207.360 um, OVERLAP and GDS 235/0 the L less the notch 199.152 114.480 to 331.776 207.360; GDS layers in the notch: 0
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   LEF CHECK PASS

The netlist, SPEF and the SDC of each mode read clean in OpenSTA, with
+1.1 ps setup and -3.4 ps hold on one endpoint at SS (``SDC CHECK PASS``
for both modes). The timing views match the block on every input arc, but
not on the outputs:

.. code-block:: text

   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        762.9       762.9                  -0.0  reg_addr[0]
   input hold       204       -269.2      -269.2                  -0.0  s_axis_tdata[8]
   output setup     195        197.9       198.6                  26.1  scan_out[3]
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 173 differing by more than 1.0 ps
   LIBERTY CHECK FAIL: at FF, 0 arcs in one view only, 169 differing by more than 1.0 ps

Each view is written in a session of its own corner from constraints
without driving cells. ``write_timing_model`` leaves out the wire from an
output's driver to its port, so the views' outputs are early by up to
26.1 ps at SS and 32.5 ps at FF, on ``scan_out[3]``, and they carry no
earliest change of an output. This stays open, as in R13.
