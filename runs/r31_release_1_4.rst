.. ===========================================================================
.. r31_release_1_4.rst   Release 1.4: make signoff from a clean clone, no swap
.. ===========================================================================

==============================================================
R31 Release 1.4: make signoff from a clean clone, without swap
==============================================================

1. What was run
===============

Run R31 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit e452073, the release commit of Release 1.4, under the same parent
folder as the project, with its build link pointing to an empty folder
and HOME set to an empty folder. Commit e452073 carries the routed ECO's
hold step of commit 31d64c9 (run record R30) and the records of run R30.
No stage was run by hand, and the clone's commit did not change while
the run went on.

The swap file was switched off (``swapoff``) before the run started at
09:18:57 UTC on 2026-12-23 and stayed off until the release run of
section 5 had ended (11:53:37). A sampler read the machine's used memory
and the swap file's size every 15 seconds: 618 samples, each with a swap
size of 0.

One script started ``make signoff`` and, once the sign-off run's check
``parasitics`` had passed, ran ``make handoff``, ``make handoff-check``,
``make handoff-check-faults`` and ``make picture-final`` in the same
clone at NUM_CORES = 3 and a lower priority, beside the sign-off run.
Once both had ended, it ran ``signoff run --release`` alone. No
``--record`` run was made (section 7).

2. Databases and route
======================

Every database up to the finished block equals run R29's (Release 1.3),
and the ECO's equals run R30's, by SHA-1:

.. table::

   ================= ========================================== ======== ==========
   Database          SHA-1                                      Time     Equal to
   ================= ========================================== ======== ==========
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e   09:24:41 R29
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7   09:25:51 R29
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b   09:37:02 R29
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7   09:44:43 R29
   ``routed.odb``    5fa4464c785232939307b6d9fecb7a8dee3acfef   10:29:22 R29
   ``final.odb``     16f8229e4649a73f0349a871451e585f18fb319a   10:35:51 R29
   ``eco.odb``       9a2375c1d3971f0574dacb93311217e6a1a4a4db   10:44:18 R30
   ================= ========================================== ======== ==========

The flow took 1 h 25 min from the start to ``eco.odb`` (R29: 1 h 36 min).
The router's passes left R29's markers (21,713, 3,315, 2,715, 77, 3, 3,
0) and took 1,934 s (R29: 2,447 s):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:03:54, elapsed time = 00:00:24, memory = 22741.51 (MB), peak = 28951.59 (MB)
   Took 1934 seconds: detailed routing through pass 6, clips of 14 for passes 0 to 2

The router's own peak was 28,952 MB, and the machine's used memory
peaked at 29,732 MB during routing (10:11:17) and at 29,294 MB while the
sign-off run and ``make handoff`` ran side by side (11:08:54). The ECO
stage took the same 16 cells from LVT to RVT as in R30.

3. Sign-off run
===============

The whole ``signoff run`` of ``make signoff`` started at 10:44 on
``eco.odb``; each of its checks passed (``routing`` last, after 1,912
s), and it ended with the tool's line:

.. code-block:: text

   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` held the run to ``runs/signoff.csv`` of the release
commit, which carries run R29's figures. The own checks followed with the
lines of run R30 (run record R30, section 6: utilization 50.4%, SLVT
6.20% of 162,128 cells, clock skew 85.0 ps at SS and 51.7 ps at FF, both
path groups passing with ``broadcast`` hold +12.2 ps at FF, 16 chains
shifted, reset check passed), and ``make signoff`` ended at 11:25:19 with
``make signoff: every check passed``, 2 h 6 min after its start.

4. Figures against run R30
==========================

``python3 scripts/compare_reports.py`` with R30's sign-off report as the
old one and R31's as the new one printed:

.. code-block:: text

   run time rtl_simulation_s: 4.95 and 3.083, not compared
   verdicts PASS and PASS; 34 and 34 checks; 94 figures; 38 inputs with hashes
   differs: input build/icov/results/asap7/icov/base_eco/6_final.gds: d13ddb0d77d62b0d -> b859bc6bcf6af013
   REPORTS DIFFER: 1 items

Every verdict, check status and figure is equal, so every figure of the
README's column for R30 holds for R31; the GDS carries its time of
writing (run record R29, section 4). The figures, from the report:

- setup +9.7 ps at SS (0.009653 ns), +252.0 ps in ``shift``;
- hold +28.3, +18.1 and +7.6 ps at SS, TT and FF (0.007579 ns at FF, the
  input ``s_axis_tdata[99]`` against its budget); between registers
  +34.0, +20.9 and +12.0 ps (run record R30, section 5);
- power 95.77 mW at TT; wire length 867,448 um; cell area 24,086 um2;
  outline 68,797 um2.

5. Release bars
===============

``signoff run signoff/icov.toml -D variant=base_eco --release --out
build/signoff/icov-release`` ran alone in R31's clone on R31's database
from 11:25 to 11:53 and ended (the tool's lines):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1678 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, and ``python3
scripts/compare_reports.py`` with R31's own sign-off report printed
``REPORTS EQUAL: every verdict, check status, figure and input hash``.

6. Hand-off views from the clean clone
======================================

``make handoff`` (10:56 to 11:09) built every view and again dropped the
flow's 4 shapes on layer 31/0. ``make handoff-check`` (to 11:17) printed
the same lines as in runs R29 and R30: every arc within 1.0 ps at FF and
SS (inputs within 0.0 ps, outputs within 0.9 ps on setup and on hold),
``LEF CHECK PASS``, ``SDC CHECK PASS`` for both modes (worst setup 9.6
and 252.0 ps, worst hold 28.1 ps) and ``make handoff-check: every view
read back``. ``make handoff-check-faults`` ended with ``HANDOFF CHECK
FAULTS CAUGHT`` at 11:20, and ``make picture-final`` drew
``runs/r21_final.png`` byte for byte.

The views of Release 1.4, by SHA-1:

.. table::

   ======================= ========================================== =====================
   View                    SHA-1                                      Equal to
   ======================= ========================================== =====================
   ``icov.gds``            220ed3ae9432f7ccd1118eb23dab8919b9af6ea2   (date of writing)
   ``icov.lef``            d0815a8ae84385d564ecbf7a4ba82c66a362a782   Releases 1.2 and 1.3
   ``icov.v``              391268511ddba449af27292ee2062cb07e04ccf2   R30
   ``icov_SS.lib``         929e7277c2d7f7933fe627bfddb4af1a23be227f   Release 1.3
   ``icov_TT.lib``         825e00588071ea0d74e7742943b6f90df76b6599   Release 1.3
   ``icov_FF.lib``         b30624ed87d48f697ecc14e1d9be4e78951dd39e   Release 1.3
   ``icov_SS_min.lib``     e48ce3e563823d39fb09e88cb4eda026444df31a   Release 1.3
   ``icov_TT_min.lib``     98c07d9f0cdacb8c3317f2c45182c91c45723d89   Release 1.3
   ``icov_FF_min.lib``     02fdc68cdeee1c526c9be9911d5bd2db161a180b   Release 1.3
   ``icov_SS.spef`` and    53ddf404161038209eb40e46355b3b1208717c68   R30 past its date
   TT, FF                                                             line
   ``icov_func.sdc``       7a5027b0720d4539774549b1142ab09abdaa741b   Release 1.3
   ``icov_shift.sdc``      d92ec37a40c085dfb597c4f38c80bbbce740f124   Release 1.3
   ======================= ========================================== =====================

The SPEF files are one extraction, the same file for the three corners;
R31's differs from R30's only in its ``*DATE`` line (``cmp`` from line 6
on found them equal).

7. The record
=============

``runs/signoff.csv`` still holds run R29's figures (Release 1.3), within
whose bounds R30 and R31 passed the check ``record``. No ``--record`` run
was made on R30's or R31's database, so the file was not rewritten; its
hold slack (0.005612 ns) is Release 1.3's, not Release 1.4's (0.007579
ns).

8. CI on this machine
=====================

After the release run, ``.ci/run`` ran alone from a fresh clone of
commit e452073 with HOME set to an empty folder, from 11:58, and passed
in 564 s (9.4 minutes). Yosys took 297.2 s (its own log), and CI's
sign-off run ended ``SIGNOFF PARTIAL`` with 5 checks passed and none
failed, which is what CI runs for. Only documents changed after that
commit.

9. What was not run
===================

- Routing with ``ROUTE_CLIP_SIZE = 0`` and clip sizes other than 14.
- ``make signoff`` at another thread count than 12.
- Flat timing of the block inside a chip.
- A ``--record`` run (section 7).

10. Verdict
===========

Release 1.4, commit e452073, is signed off: ``make signoff`` from a
clean clone at 12 threads, with an empty build folder and HOME and no
swap file, gave SIGNOFF PASS (29 checks) with every own check passing,
``signoff run --release`` passed with a report equal to the sign-off
run's, and every hand-off view was built and read back. Against Release
1.3 it raises hold between registers at FF from +5.6 to +12.0 ps with
setup unchanged and the same LEF abstract, timing views and SDC files.
