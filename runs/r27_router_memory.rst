.. ===========================================================================
.. r27_router_memory.rst   What holds the router's 47 GB: clips of a batch
.. ===========================================================================

===================================================
R27 What holds the router's 47 GB: clips of a batch
===================================================

1. Question
===========

Detailed routing of the block needed about 47 GB a pass, at 8 and 12
threads alike (run record R13, section 4.1), with glibc's mmap threshold
fixed (R13) and with two malloc arenas (run R26, run record R25, section
9). In R25 the router's own count rose from 5,081 MB before its first pass
to 21,911 MB at 10% of it and 33,029 MB at 20%, and then stayed between
36.8 and 47.8 GB for the rest of the run.

2. Cause, from the router's source
==================================

The router's source (OpenROAD's detailed router, the first-pass loop of
its optimization flow) splits a pass into clips of 7 x 7 global routing
cells, deals them into four interleaved groups so that clips routed
side by side never touch, and cuts each group into batches of at most
1,024 clips. Each clip of a batch is routed by a worker, and every
worker of a batch keeps its data until the whole batch is written back
to the design; the threads only set how many workers run at once. The
memory of a pass therefore follows the clips of one batch and not the
thread count, which is what R10, R13 and R26 saw.

This block's global routing grid is 582 x 363 cells of 0.57 um (the
router's ``GCELLGRID`` lines), so a pass has 84 x 52 = 4,368 clips, each
group about 1,092, and a batch 1,024 clips. In R25 the first batch ends
at 23% of the first pass, and that is where the router's count stopped
rising steeply (33.0 GB at 20%, 36.8 GB at 30% and 40%): about 31 MB a
clip on top of the 5 GB that the design itself takes.

Neither the batch size (a constant of the router's configuration) nor the
clip size is an option of ``detailed_route``. The router's single-step
commands (``detailed_route -single_step_dr``, then ``drt::step_dr`` with a
pass's arguments, and ``drt::step_end``), which its own script describes
as meant for developing the router, take the clip size.

3. Probe
========

``runs/r27_router_clip_probe.tcl`` loads a copy of R25's global route
(``5_1_grt.odb``, byte-equal to R25's), starts the router with the
flow's arguments in single-step mode, and runs its first pass with the
arguments of the router's own first pass (offset 0, 3 maze iterations,
route-shape cost 8, no marker cost, fixed-shape cost 8, decay 0.95, every
net ripped up, guides followed) except for the clip size. Each probe ran
alone at 12 threads through the flow's ``run`` target, from 22:25 and
23:04 on 2026-12-22, and wrote no database.

.. code-block:: text

   Clips of 3:   Completing 10% with 3929 violations.
                 elapsed time = 00:02:49, memory = 31074.59 (MB).
                 Completing 20% with 7295 violations.
                 elapsed time = 00:04:45, memory = 30223.98 (MB).
                 Completing 30% with 10517 violations.
                 elapsed time = 00:06:50, memory = 30671.43 (MB).
   [INFO DRT-0199]   Number of violations = 53485.
   [INFO DRT-0267] cpu time = 05:03:28, elapsed time = 00:29:31, memory = 39034.73 (MB), peak = 43043.15 (MB)

   Clips of 14:  Completing 10% with 0 violations.
                 elapsed time = 00:00:54, memory = 14217.77 (MB).
                 Completing 50% with 3184 violations.
                 elapsed time = 00:04:42, memory = 19491.23 (MB).
   [INFO DRT-0199]   Number of violations = 21713.
   [INFO DRT-0267] cpu time = 01:54:46, elapsed time = 00:10:45, memory = 22069.48 (MB), peak = 26197.81 (MB)

The three first passes are compared in the following table. R25's is the
flow's own, with the router's command.

.. table::

   ============== ======== =========== =========== =========== ===========
   Clip size      Clips    Clips a     Peak (MB)   Pass time   Markers
                           batch                               after
   ============== ======== =========== =========== =========== ===========
   7 (R25)        4,368    1,024       47,754      12:16       30,706
   3              23,474   1,024       43,043      29:31       53,485
   14             1,092    273         26,198      10:45       21,713
   ============== ======== =========== =========== =========== ===========

With clips of 3 the first batch ends at 4% of the pass, and the memory
was flat from 10% to 30% (31.1, 30.2 and 30.7 GB): the memory is held a
batch at a time. A clip of 3 still took about 26 MB, so most of a
clip's memory does not scale with its area, and smaller clips do not
help. With clips of 14 a batch is a whole group of 273 clips, and the
pass needed 26.2 GB, took less time and left fewer markers. Later in
each pass the memory rose again by a few GB (to 41.7 GB at 90% with
clips of 3); the batches there lie over denser parts of the block, and
glibc does not return all freed memory, but that rise was not traced.

4. Fix
======

``flow/detail_route.tcl`` takes the place of the flow's detailed-routing
step in the root Makefile's route stage. It runs the router with the
flow's arguments in single-step mode and gives it the router's own
strategy one pass at a time, with clips of ``ROUTE_CLIP_SIZE`` (14) for
the first three passes, the ones that rip up every net; the later passes
work only around markers and keep the router's own rows. Each step must
print the router's own pass number equal to the pass that the script
meant, or the stage stops. ``ROUTE_CLIP_SIZE = 0`` runs the router's own
command unchanged.

The script does not reproduce one rule of the router's own loop: after
a pass in which a clip was congested, the router widens the clips of its
marker-only passes by 2 cells a pass. The strategy table in the script
is the router's as its public source gives it; the installed router's
own table could not be read from its stripped binary.

Whether the whole route converges with this strategy, its peak, and
whether the block still signs off are judged by run R28.
