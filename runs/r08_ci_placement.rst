.. ===========================================================================
.. r08_ci_placement.rst   CI from a fresh clone, and its clock tree
.. ===========================================================================

==========================================
R08 CI from a fresh clone, and its tree
==========================================

1. Run
======

``.ci/run`` was run on a fresh clone of commit 54c00f0 with an empty home
folder. That commit holds the RTL of the second review's fixes (settings
copied at each first beat, ports closed from flops after a synchronized
reset assertion) and of the third timing round. The run passed in 57
minutes (3,437 s): model tests, vector check, lock, design, bench (15 of 15
items), coverage (3 of 3), mutants, synthesis, floorplan and placement at 8
threads on the outline 328.32 x 205.20 um, the reset-path check, the
floorplan check (17 items), the SLVT share and the early sign-off run.

2. Placement
============

The placed design has 151,517 logic cells, 5.81% of them SLVT, and uses the
L to 51.2%. ``make slack-placed`` gives the figures in the following table
against runs R04 and R07, at SS with parasitics estimated from placement
and ideal clocks.

.. table::

   ===== ========= ========= ========== ==========
   Run   WNS (ps)  TNS (ns)  broadcast  stall
   ===== ========= ========= ========== ==========
   R04   -191      -17.5     +547       +86
   R07   -61       -2.0      +580       +131
   R08   -73       -2.8      +584       +164
   ===== ========= ========= ========== ==========

Only the detector fails. Its classes are listed below, worst first.

.. code-block:: text

   -72.6  u_detector.list_energy_q -> u_detector.lane_hyp
   -48.7  u_detector.list_energy_q -> u_detector.list_energy_q
   -23.7  u_detector.limit_q       -> u_detector.candidate_energy_q
   -10.0  u_detector.list_energy_q -> u_detector.lane_valid

The channel array's lane select, which failed in R07, passes at +7 ps, and
the detector's worst paths now start at ``list_energy_q`` rather than
``candidate_energy_q``. Both selects are registered in the next RTL (run
record R07, section 7), which run R09 places.

3. Clock tree
=============

The tree was built on this placement with the hooks of the same commit,
which hang each SRAM one buffer above its leaf. The project's clock report
gives the insertion delay at SS from the placement estimate, before repair,
in the following table.

.. table::

   ============= ======= ========== ========== ==========
   Sinks         Count   Min (ps)   Mean (ps)  Max (ps)
   ============= ======= ========== ========== ==========
   Ungated flops 3,173   538        552        604
   Gated flops   18,717  472        548        623
   SRAMs         6       538        571        599
   Clock gates   145     263        453        546
   ============= ======= ========== ========== ==========

The skew over flops and SRAMs is 151 ps (161 ps in R06). The SRAMs now sit
19 ps behind the mean flop, against 54 ps in R06. With the tree, setup at SS
was -209 ps and hold -112 ps before repair, with 600 failing setup endpoints
(1,594 in R06).

Repair after the tree took 18 minutes: 122 setup buffers and 12,648 hold
buffers, ending at -147 ps setup and -83 ps hold (the flow's figures over
both corners), with hold still missed within its 15 ps margin (RSZ-0064).
Setup is 62 ps better than R06's after repair, hold 6 ps worse. Global
routing was not run on this tree.

4. Not checked
==============

This run's RTL is one commit short of the frozen RTL, whose placement is run
R09. Hold before the tree, the shift mode and the fast corner at placement
were not timed.
