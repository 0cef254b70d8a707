.. ===========================================================================
.. r22_ci_placer_modes.rst   CI placement without timing and routability modes
.. ===========================================================================

=====================================================
R22 CI placement without timing and routability modes
=====================================================

1. Cause
========

CI runs the flow to global placement and judges the placed database by
the early run (constraints, exceptions and taps, with ideal clocks and no
parasitics) and by the reset-path, floorplan and SLVT checks. None of
these depends on the quality of the placement. Yet global placement was
the longest part of CI: ``.ci/run`` from a fresh clone of commit ba9eacd
took 41.2 minutes, 19.9 of them in global placement (README, CI), and
CI's own run for the landing of commit 544da5e took 32.3 minutes
(1,938 s).

The placer ran in both of its extra modes. In run R21 (12 threads) the
step ``3_3_place_gp`` took 17 min 52 s, of which ``global_placement``
took 1,005 s over 1,247 iterations:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 632.659 um^2 (+2.62%)
   [INFO GPL-1001] Global placement finished at iteration 1247
   Took 1005 seconds: global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -timing_driven ...

2. Probes
=========

Both probes started from R21's own floorplan database, side by side at 7
threads each, with the supply hook that CI runs after global placement.
Their times are given in the following table.

.. table::

   ============================ ============ ============ ================
   Placer modes                 Iterations   Placer (s)   ``3_3`` step
   ============================ ============ ============ ================
   Timing and routability (R21) 1,247        1,005        17 min 52 s
   (12 threads)
   Timing only                  447          650          11 min 47 s
   Neither                      447          100          2 min 36 s
   ============================ ============ ============ ================

The two repairs of the timing mode cost about 550 s, and the routability
mode the rest. On the database placed with neither mode, the floorplan
check passed every item (its legalization moved cells by 0.3 um on
average and 21.7 um at most), and ``signoff run --early`` passed lock,
placement, constrained, exceptions and sdc with the same figures as an
early run on R21's own global placement, with both modes (46,222 timed
endpoints, 16 exceptions, 1,456 excepted endpoints). The taps were
judged by 147,236 of 147,604 cells there and by 152,235 of 152,487 on
R21's placement.

3. Fix
======

CI's flow variant ``base_gp`` now runs the placer with
``GPL_TIMING_DRIVEN = 0`` and ``GPL_ROUTABILITY_DRIVEN = 0`` (Makefile,
``GP_SETTINGS``, which the variant's content stamp includes). The full
flow's placement, and every database of ``make signoff``, are unchanged.

CI's placed database now differs from the flow's in two ways that its
checks do not see: it has none of the buffers of the timing mode's
repair, so the supply hook after global placement has no new cell to
connect there, and its SLVT share (6.45% of 147,560 cells) is that of
synthesis rather than of the repaired placement. The full flow's
floorplan check and SLVT share in ``make signoff`` judge the flow's own
placement.

4. CI from a fresh clone
========================

``.ci/run`` ran on a fresh clone of commit 55e36fa with an empty HOME,
alone on the 15 cores, and passed in 17.5 minutes (1,052 s). Its parts
are given in the following table, from the flow's logs and a time stamp
on every line of the run's output.

.. table::

   ======= ======================================= ========== ==========
   Phase   Part                                    Start      Took
   ======= ======================================= ========== ==========
   1       Model tests, vector check, function     0:00       6 min 12 s
           checks (``signoff``, 7 threads)
   1       Synthesis (Yosys 9 min 26 s, ABC 431 s) 0:00       10 min 9 s
   1       Floorplan (four steps)                  10:09      1 min 59 s
   1       Global placement (placer 90 s)          12:08      2 min 58 s
   2       Early run, beside the reset-path,       15:06      2 min 24 s
           floorplan and SLVT checks
   ======= ======================================= ========== ==========

The flow lane sets the time, and synthesis, one thread for ABC, is now
more than half of it. In run R14 Yosys alone took 505 s, and in R21 671 s,
so the machine's speed moves CI by a few minutes either way. CI's own run
at the landing of this change was not yet known when this record was
written.

5. Not run
==========

The probe with the timing mode alone was not taken further. The full
flow keeps both modes, and the placer without its routability mode was
not judged at global route for the full flow (run record R21, section 7).
