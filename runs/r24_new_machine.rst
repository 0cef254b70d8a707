.. ===========================================================================
.. r24_new_machine.rst   make signoff of main on a replaced machine
.. ===========================================================================

============================================
R24 make signoff of main on a replaced machine
============================================

1. Run
======

The machine was replaced between sessions, so no database of R20 to R23
was left. Run R24 is ``make signoff`` at NUM_CORES = 12 in a fresh clone
of main at commit d336542 (the early timing views of run R23), beside
the project under the same parent folder, with its build link pointing
to an empty folder and HOME set to an empty folder. A swap file of
48 GB was added first (README, what the build needs). One script
started ``make signoff`` and, once the sign-off run's three SPEF files
were written, ran ``make handoff``, ``make handoff-check``, ``make
handoff-check-faults`` and ``make picture-final`` in the same clone at
NUM_CORES = 3. No stage was run by hand.

2. Databases
============

Every database of the flow equals run R21's (and so R20's from the tree
stage on), by SHA-1:

.. table::

   ================= ========================================== ===== ==========
   Database          SHA-1                                      Time  Equal to
   ================= ========================================== ===== ==========
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e   11:38 R21
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7   11:41 R21
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b   11:59 R21
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7   12:11 R21
   ``routed.odb``    368fff548da5d616a201a50a839e6f548810de37   14:03 R21
   ``final.odb``     63f151653da80f8723624e1f7b18ec854f377370   14:14 R21
   ``eco.odb``       a3578c9ed3b4afcb4456c70161234b09b4d1d875   14:31 R21
   ================= ========================================== ===== ==========

Times are UTC on 2026-12-22; the run started at 11:28. The flow took
3 h 03 min to ``eco.odb`` against R21's 3 h 34 min on the earlier
machine. The router's passes left 30,706, 2,793, 1,436, 15, 1, 1 and 0
markers, as in R21, and its peak
was 47,800.51 MB by its own count (R21: 47,756), so the swap file is
still needed.

3. Sign-off run
===============

The whole ``signoff run`` started at 14:31 on ``eco.odb``. By 15:15 it
had printed, as in R21 (the tool's lines):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  placement    4 of 4 items passed, 149 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  crossings    8 of 8 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  grid         7 of 7 items passed, 782 s
   PASS  gatesim      22 of 22 items passed, 1237 s
   PASS  lvs          7 of 7 items passed, 1448 s
   PASS  macros       19 of 19 items passed, 1494 s
   PASS  parasitics   3 of 3 items passed, 1610 s
   PASS  electrical   13 of 13 items passed, 1610 s
   PASS  slack        39 of 39 items passed, 1619 s
   PASS  corners      11 of 11 items passed, 1622 s
   PASS  power        4 of 4 items passed, 1628 s
   PASS  rtl          7 of 7 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  ir           2 of 2 items passed, 2186 s

It went on to (the tool's lines):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3918 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make signoff`` ended at 15:56 with ``make signoff: every check
passed`` after the own checks. R24 thus gives SIGNOFF PASS on a database
equal to R21's byte for byte. Its figures were not compared one by one
with R21's in this record.

4. Hand-off views from a clean checkout
========================================

``make handoff`` (14:35 to 15:03) built every view from R24's
database, the early views of run R23 among them, from the clean clone.
``make handoff-check`` gave at SS (the tool's lines):

.. code-block:: text

   output setup     195        177.4       177.6                   0.9  m_axis_tdata[15]
   output hold      195        168.3       167.8                  -0.8  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at SS

and at FF:

.. code-block:: text

   output setup     195        498.9       499.4                   0.9  m_axis_tdata[15]
   output hold      195         88.9        88.4                  -0.9  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at FF

with ``LEF CHECK PASS``, ``SDC CHECK PASS`` for both modes (worst setup
+7.0 ps in ``func`` and +258.3 ps in ``shift`` at SS, worst hold
+30.5 ps, from the netlist and SPEF) and ``make handoff-check: every
view read back``, at 15:17: the figures of run R23 on R20's database.
So the early views build and pass from a clean checkout.

5. Faults and picture
=====================

``make handoff-check-faults`` ended with ``HANDOFF CHECK FAULTS
CAUGHT``, the early view that is the late one renamed among its broken
views, and ``make picture-final`` ended with exit status 0, at 15:25.
Global route had no overflow (``Total ... 0 /  0 /  0``).
