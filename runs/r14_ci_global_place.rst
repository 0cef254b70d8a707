.. ===========================================================================
.. r14_ci_global_place.rst   CI to global placement, parts side by side
.. ===========================================================================

==============================================
R14 CI to global placement, parts side by side
==============================================

1. Run
======

``.ci/run`` was run on a fresh clone of commit e07bc9c (RTL of the freeze,
commit b8f8ac5) with an empty home folder, ``CI=true`` and ``CI_CORES=4``.
Run R13 used 12 threads of the same 15 cores throughout, so the machine
was loaded beyond its cores. The run passed in 28.6 minutes (1,714 s).
Run R08, which placed the block in full and ran its parts one after
another, took 57 minutes.

CI now stops at global placement (the flow's ``3_3_place_gp``) in flow
variant ``base_gp``, and runs in two phases whose thread counts add up to
``CI_CORES``. They are given in the following table.

.. table::

   ======= ==================================================== ============ =============
   Phase   Part                                                 4 cores      15 cores
   ======= ==================================================== ============ =============
   1       Model tests, vector check, then ``signoff run``      2            7
           (lock, design, bench, coverage, mutants)
   1       Synthesis, floorplan, global placement               2            8
   2       ``signoff run --early`` on the placed database       3            14
   2       Reset-path check, floorplan check, SLVT share, in    1            1
           turn
   ======= ==================================================== ============ =============

2. Times
========

The time of each part is given in the following table, from the run's log
with a time stamp on every line and from the flow's own logs. Start is
given in minutes and seconds from the first line of the log.

.. table::

   ======= =============================== ======== ==========
   Phase   Part                            Start    Took (s)
   ======= =============================== ======== ==========
   1       Model tests                     0:00     3
   1       Vector check                    0:03     10
   1       Function checks (``signoff``)   0:13     894
           bench, coverage (side by side)           119, 125
           mutants                                  893
   1       Synthesis                       0:01     539
           Yosys alone                              505
   1       Floorplan (four steps)          9:00     153
   1       Global placement                11:33    814
           ``3_1`` and ``3_2`` (no-ops)             32
           ``3_3_place_gp``                         777
   2       Early run                       25:07    206
   2       Reset-path check                25:07    18
   2       Floorplan check                 25:25    22
   2       SLVT share                      25:47    4
   ======= =============================== ======== ==========

The tests lane ended at 15:08 and the flow lane at 25:07, so the flow lane
sets the time. Global placement ran at 143% of one core on its 2 threads.
The summed memory of the run's processes peaked at 4.1 GB, in phase 2.
Phase 1 was sampled in full only from its 17th minute on.

The run was not repeated on CI's own 15 cores. In run R12, at 4 threads,
``3_3_place_gp`` took 9.6 minutes, and in run R10, at 12 threads, Yosys
took 6.0 minutes and the floorplan 1.3. With those figures and phase 2 as
here, a 15-core run would take about 21 minutes. This has not been
measured.

3. Checks at global placement
=============================

Timing-driven global placement keeps the buffers of its repair, and the
flow connects their supply pins only after detailed placement. On the
``3_3_place_gp.odb`` of run R12 the floorplan check failed with 10,430
supply pins off their nets. CI now runs the same ``global_connect`` hook
(``flow/supply_connect.tcl``) after global placement in its own variant,
and the check found 0.

Port buffers sit on their pins at the notch's edges after global
placement, and 16 instances (R12) or 23 (R14) overlapped the notch. With
``PLACED_STAGE=global`` the floorplan check legalizes the database in
memory with ``detailed_placement`` (5 s) before judging the notch, and
nothing is written back. All 17 items passed, the legalization among
them. On a copy of R12's database with one row run on under the notch and
the notch blockage removed, ``notch_cells`` failed with 4 instances after
legalization, beside ``notch_rows`` and ``notch_blockage``.

The early run judged taps by the rows and by 151,654 of the 151,907 cells,
those that lie on a row:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 16 s
           note: only taps were judged, by the rows and by the 151654 of 151907 cells that lie on one
   PASS  constrained  19 of 19 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 206 s
   PASS  sdc          23 of 23 items passed, 206 s

No row lies over 30 um from a tap, so any cell that detailed placement
puts on a row meets the rule as well. The SLVT share was 6.04% of 151,863
cells, counted before the resizer's repair (R10 after routing: 6.53%).

4. Not checked
==============

- The 15-core time, which is only estimated above.
- Resizing and detailed placement (``3_4`` and ``3_5``) are no longer run
  in CI, so a fault that only they show is found by the full build alone.
  The legalization in the floorplan check runs ``detailed_placement`` with
  no cell padding, improvement or mirroring.
- The 253 cells off the rows were not judged one by one for taps.
- ``lock`` was not applicable in both ``signoff`` runs, since the clone's
  parent folder holds no ``shared/lock``.
- A failed test stops CI only once the flow lane has ended, because make
  waits for the running part.
