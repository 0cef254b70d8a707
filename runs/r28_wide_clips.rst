.. ===========================================================================
.. r28_wide_clips.rst   make signoff with the first passes in clips of 14
.. ===========================================================================

=====================================================
R28 make signoff with the first passes in clips of 14
=====================================================

1. Run
======

Run R27 found that the router's memory follows the clips of one batch
and that clips of 14 x 14 cells took its first pass from 47.8 to 26.2 GB
(run record R27). Commit bb4a5d0 put that into the route stage
(``flow/detail_route.tcl``, ``ROUTE_CLIP_SIZE = 14``), and commit ac41392
mended the stage's own check of the router's pass numbers (section 2).
Nothing else of the flow changed since Release 1.2 (commit 8e4dda0).

Run R28 is ``make signoff NUM_CORES=12`` on commit ac41392 in the
repository's own build folder, which had been filled with a copy of run
R25's build folder, so that ``make`` restarted from the stage whose
inputs changed: the route stage's content stamp changed, the stages
before it did not, and the route stage, the final stage, the routed ECO,
the whole ``signoff run`` and every own check ran again. The swap file of
48 GB stayed on, and a sampler read the machine's used memory and used
swap every 15 seconds.

2. First try
============

The first try (commit bb4a5d0, from 23:22 on 2026-12-22) routed passes 0
to 4 and stopped after pass 4, with 3 markers left, on the stage's own
check: the router names its fifth pass "guides tiles", and the check's
pattern took only a one-word pass name. Its router peak was 28,582 MB.
Commit ac41392 takes a name of several words, and the run was started
again from the route stage at 00:11.

3. Route
========

The global route was byte-equal to R25's (``5_1_grt.odb``, SHA-1
366dd93d50dc418c63cf062cecf25d24201dd548), with no overflow. The router's
passes are compared with R25's in the following table (the router's
lines).

.. table::

   ====== ============== ============== ============== ==============
   Pass   R25 markers    R25 time       R28 markers    R28 time
   ====== ============== ============== ============== ==============
   0      30,706         12:16          21,713         8:45
   1      2,793          13:31          3,315          10:25
   2      1,436          5:03           2,715          9:58
   3      15             2:03           77             5:10
   4      1              0:05           3              0:16
   5      1              0:00           3              0:08
   6      0              0:17           0              0:38
   ====== ============== ============== ============== ==============

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:06:16, elapsed time = 00:00:38, memory = 23051.08 (MB), peak = 28646.17 (MB)
   Took 2425 seconds: detailed routing in 6 passes, clips of 14 for passes 0 to 2

The stage's last line gave the index of its last pass as a count: the
router ran 7 passes, 0 to 6 (commit 4c903f8 words it "through pass"). The router reached no marker after 7 passes, as in
R25, in 2,425 s against R25's 2,348 s, with a peak of 28,646 MB against
47,757 MB. The machine's used memory peaked at
29,458 MB (29,308 MB in the second try) and no swap was used at any sample. The routed block has
867,448 um of wire and 1,535,496 vias, against 870,084 um and 1,572,476
in R25.

4. Sign-off
===========

The whole ``signoff run`` in ``make signoff`` gave **SIGNOFF PASS**:
29 checks passed, and frozen, antenna, rebuilt, levels and faults were not
applicable, as in R25. Its ``routing`` check (sign-off's own) passed all
6 items in 2,186 s: 0 of 162,749 signal nets open, 0 shorts, 0
violations. The ``record`` check passed all 17 items against
``runs/signoff.csv``, which holds R25's figures (Release 1.2). Every own
check of ``make signoff`` passed (floorplan and scan, clock report, path
groups, scan shift through 16 chains of 22,036 flops, four-state reset
simulation, SLVT share), and ``make signoff`` ended with "every check
passed" at 02:08, 1 h 57 min after its start at 00:11.

The figures that moved against R25 are given in the following table
(sign-off's report, own checks for the clock and path-group rows). The
placement, the tree and every cell are R25's; only the wires changed,
and the ECO again swapped one driver's threshold voltage.

.. table::

   ================================== ================== ==================
   Figure                             R25 (8e4dda0)      R28 (ac41392)
   ================================== ================== ==================
   Setup slack at SS, ``func``        +7.0 ps            +9.7 ps
   Setup slack at TT and FF, outputs  +166.7, +220.4 ps  +165.7, +221.5 ps
   included
   Hold slack at SS, TT and FF        +30.5, +19.0,      +28.3, +15.6,
                                      +7.2 ps            +5.6 ps
   Setup slack at SS, ``shift``       +258.3 ps          +252.0 ps
   Worst hold endpoint at FF          ``scan_in[6]`` to  a correlator
                                      a lane's scan      lane's
                                      input              ``snapshot_q[6][8]``
                                                         to ``[5][8]``
   Clock skew over flops and SRAMs    86.2 ps (SS),      85.0 ps (SS),
                                      53.3 ps (FF)       51.7 ps (FF)
   Port register skew                 21.5 ps            20.7 ps
   Clock slew at TT                   47.2 ps            48.3 ps
   Worst slew at SS                   289.3 ps           297.3 ps
   Power at the workload (TT)         95.79 mW           95.77 mW
   Static IR drop, VDD and VSS        1.40%, 1.30%       1.40%, 1.30%
   Wire length                        870,085 um         867,448 um
   Vias                               1,572,476          1,535,496
   Stock DRC markers                  66,916             66,580
   Path groups at SS: broadcast       +334.1, +31.2 ps   +334.2, +34.0 ps
   setup, hold; stall setup, hold     +36.9, +70.0 ps    +33.4, +70.7 ps
   Path groups at FF: broadcast       +472.2, +9.1 ps    +471.7, +11.6 ps
   setup, hold; stall setup, hold     +395.5, +31.5 ps   +403.9, +31.7 ps
   ================================== ================== ==================

Hold at FF is 1.5 ps smaller, on a path between two registers of one
correlator lane, where R25's worst lay on a scan input port. The guide of
the sign-off command reports that flat timing at a top read hold inside
a block 4 to 6 ps worse than the block alone; R28's +5.6 ps is within
that range and R25's +7.2 ps above it. This was not timed at a top here.

5. What was not run
===================

- The route stage after commit 4c903f8, which changed only its
  comments and one log line; its content stamp counts them.
- ``make signoff`` from a clean clone of ac41392; R28 restarted from
  the route stage on a copy of R25's build folder, whose earlier stages
  the content stamps held equal.
- ``make handoff`` and ``make handoff-check`` on R28's database, and
  ``signoff run --release``; Release 1.2's views remain R25's.
- ``signoff run --record``: ``runs/signoff.csv`` keeps R25's figures,
  which R28's lie within.
- A route with ``ROUTE_CLIP_SIZE = 0`` through ``flow/detail_route.tcl``
  (the router's own command in the new script), and any clip size other
  than 14 past the first pass.
- Routing without the swap file switched off; no swap was used at any
  sample.

6. Verdict
==========

Main at commit ac41392 signs off with the router's first three passes in
clips of 14: SIGNOFF PASS and every own check, with the router's peak at
28.6 GB against 47.8 GB, so the build no longer needs a swap file on a
48 GB machine. Release 1.2 (commit 8e4dda0, run R25) is unchanged; main's
block differs from it in its wires and is no release.
