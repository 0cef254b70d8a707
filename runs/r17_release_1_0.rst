.. ===========================================================================
.. r17_release_1_0.rst   Release 1.0: make signoff from a clean clone
.. ===========================================================================

================================================
R17 Release 1.0: make signoff from a clean clone
================================================

1. What was run
===============

Run R17 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit a99016a, the release commit, under the same parent folder as the
project (so that the lock check finds the locked limits), with its build
link pointing to an empty folder and HOME set to an empty folder. pytest
was installed first, as ``.ci/run`` installs it. No stage was run by
hand, and the clone's commit did not change while the run went on.
``make handoff``, ``make handoff-check`` and ``make picture-final`` ran
in the same clone, started by a second script beside the sign-off run
once its SPEF files were written (section 5); the script that started
``make signoff`` was stopped before its own hand-off steps, and ``make
signoff`` itself ran on to its end.

Two earlier attempts of this run, from clean clones of the same commit,
were cut off when their machine was shut down, the second at detailed
routing, after its synthesis, floorplan and placement had given the
same SHA-1 as below. Their build folders went with their machines; R17
started again from an empty build folder on a new machine.

Beside R17 ran run R19 at 3 threads (tree stage and global route, then
its view probes) and a ``.ci/run`` from a fresh clone of commit c957afe
at ``CI_CORES = 3`` (passed, 2,738 s). R19's global
route and probes overlapped R17's detailed routing, whose 47 GB then
spilled into the swap file; the router took 1 h 29 min for its passes
against R16's 49 min, with the same markers per pass.

2. Stages
=========

The stages repeat R16's figures: the tree
(5,097 hold buffers, +0.48 ps setup in the flow's timing), global route
(1,153,849 um, 0 overflow, 114 hold buffers, +0.218 ps) and detailed
routing, to the marker:

.. table::

   ====== ========== ==========
   Pass   R16        R17
   ====== ========== ==========
   0      31,332     31,332
   1      2,569      2,569
   2      1,249      1,249
   3      48         48
   4      10         10
   5      7          7
   6      7          7
   7      0          0
   ====== ========== ==========

The routed wire is 870,063 um in both. The router's peak was 47,583 MB
by its own count and 48.7 GB by the flow's.

The databases' SHA-1, for a later run to compare:

.. table::

   ================= ==========================================
   Database          SHA-1
   ================= ==========================================
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b
   ``cts.odb``       faf0f3a8025638d2bcd3a4f8a492346caa5c8a3e
   ``routed.odb``    761faaa63d08bc7e799ea55c97889c70a56ed6ea
   ================= ==========================================

Stage times (wall clock, from the flow's logs): synthesis 14 min,
floorplan 3 min, placement 31 min, tree 16 min, global route 24 min,
detailed routing 1 h 44 min with its pin access, the finished block 2
min. The flow's final report, the routed ECO and its finish then ran to
16:35, and the whole ``signoff run`` started at 16:35 (UTC).

3. Routed ECO
=============

The stage ran once and made the changes of R16's third try, and no
other:

.. code-block:: text

   eco: 0 drivers took a faster threshold voltage
   eco: setup -3.77 ps, _277607_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[2]$_DFF_P_/D
   eco: setup -0.17 ps, _277678_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[9]$_DFF_P_/D
   eco: setup 3.23 ps, _277667_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[8]$_DFF_P_/D
   eco: 3 cells took a faster threshold voltage for setup
   eco: 0 cells added, 0 nets touched, 0 wires removed
   eco: every untouched net keeps its wires (162702 nets)

``eco.odb`` has SHA-1 b4a3b38b8ea152d73322aaf746f4c2534eb51a2c.

4. Sign-off and own checks
==========================

The whole ``signoff run`` of ``make signoff`` took 1 h 17 min (R16: 46
min), its routing check alone 75 min, beside the hand-off views and a CI
run, and ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 4491 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against R16's 28 checks, ``lock`` passed here, since the clone lies
beside the locked limits, and ``record`` held the run to the figures of
``runs/signoff.csv``. ``python3 scripts/compare_reports.py
runs/signoff.csv build/signoff/icov/report.json`` then compared the 15
recorded figures with the run's, each at the decimals that the record
shows, and found them equal (``REPORTS EQUAL: every recorded figure``).
Its first version compared the unrounded figures and reported five
differences that were only the record's rounding (``cell_area_um2``
24081.1 against 24081.11532, and so on); it was changed to round, and it
still fails on a report whose power figure is 95.9 mW and on one whose
wire is 870,062.4 um.

.. code-block:: text

   pass setup/func/SS: 0.00812 ns (at least 0), u_detector.limit_q[1]$_DFFE_PP_/QN to u_detector.candidate_energy_q[12]$_DFF_P_/D
   pass hold/func/FF: 0.008326 ns (at least 0), m_axis_tready to u_egress.beat_q$_SDFFE_PP0P_/D
   pass port_skew/func/SS/clk: 0.02252 ns (at most 0.04715), u_egress.word_q[202]$_DFFE_PP_/CLK at 0.3381, mean 0.3606; 0 of 555 port registers over
   pass slew/func/SS: 0 pins over; worst u_synth.u_offdiag_gate.u_icg_local_2/SE 0.2919 ns (at most 0.32)
   pass opens: 0 of 162719 signal nets open

Every figure of the README's table that the run gives equals R16's: setup
+8.1, +170.5 and +240.5 ps at SS, TT and FF, +262.8 ps in shift; hold
+31.1, +19.0 and +8.3 ps; port register skew 22.5, 17.2 and 13.8 ps;
clock slew 47.5 ps at TT; worst slew 291.9 ps; IR drop 1.40% (9.8 mV);
power 95.8 mW; DRC 0 beyond 66,787 stock markers; 162,126 placed cells
without fill; 24,081 um2 of cells; 870,064 um of wire; 22 of 22
gate-level items, 15 of 15 bench items, mutants 93.3% and 85.0%,
coverage 100% and 100%.

The own checks of ``make signoff`` followed:

.. code-block:: text

   VT SHARE PASS: SLVT 6.19% of 162098 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   clk      skew over flops and SRAMs 89.2 ps (insertion 327.3 to 416.6)
   clk      skew over flops and SRAMs 55.7 ps (insertion 202.1 to 257.8)
   PATH GROUPS PASS
   SCAN CHAINS PASS: 16 chains, 22036 flops
   SCAN SHIFT PASS in 457 s
   RESET CHECK PASS in 70 s
   make signoff: every check passed

The clock report and the path groups give R16's figures (skew 89.2 ps at
SS and 55.7 ps at FF; ``broadcast`` +404.9 and +31.1 ps, ``stall`` +55.8
and +69.9 ps at SS; ``broadcast`` +502.6 and +9.5 ps, ``stall`` +404.2
and +31.4 ps at FF). ``make signoff`` ended at 18:11, 5 h 25 min after
it started.

5. Hand-off views
=================

``make handoff`` and ``make handoff-check`` ran beside the sign-off run,
from the SPEF files that it had written at 16:36, and ``make
picture-final`` after them; each at NUM_CORES = 4. ``make handoff``
built every view (GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist and an SDC for each mode). ``make handoff-check`` read each of
them back, with the results of R16:

.. code-block:: text

   outline  SIZE 331.776 x 207.360 um, OVERLAP and GDS 235/0 the L less the notch 199.152 114.480 to 331.776 207.360; GDS layers in the notch: 0
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   LEF CHECK PASS
   output setup     195        190.9       191.7                  26.0  scan_out[3]
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 171 differing by more than 1.0 ps
   output setup     195        506.4       511.2                  32.5  scan_out[3]
   LIBERTY CHECK FAIL: at FF, 0 arcs in one view only, 168 differing by more than 1.0 ps
   SDC CHECK PASS for mode func
   SDC CHECK PASS for mode shift
   make handoff-check: failed: liberty-SS liberty-FF

The timing views match the block on every input arc and differ on the
outputs, as in R16, for the cause that run record R16 (section 8) gives:
the views lump each output's net into one capacitance on its driver.
The release's views carry that miss. The flow on main places a buffer
beside each output pin since run R18, which the release commit does not
have; it has not been routed (run records R18 and R19). ``make handoff``
also dropped 4 shapes on layer 31/0, which the kit's layer table does not
name, from the GDS, as in R16.

``make picture-final`` drew the same picture as R16's, byte for byte
(``runs/r16_final.png``).

6. What was not run
===================

- ``signoff run --release`` (the release bars): a whole run takes about
  an hour here, and did not fit before the session's hand-in.
- ``make handoff-check-faults`` in this clone.
- The routed ECO's setup and hold repair with routing of the change
  (``ECO_REPAIR = 0``), as in R16.
- A routed block with the output buffers of run R18.
