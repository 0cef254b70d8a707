.. ===========================================================================
.. r35_input_hold.rst   Layout of the mended RTL from a fresh clone, input hold in the ECO
.. ===========================================================================

======================================================================
R35 Layout of the mended RTL from a fresh clone, input hold in the ECO
======================================================================

1. What was run
===============

Run R35 is ``make build/icov/eco.odb`` and then ``make signoff``, both at
NUM_CORES = 12, in a fresh clone of main under the same parent folder as
the project, with its build link pointing to an empty folder and HOME set
to an empty folder. The clone was made at commit 79ec8a0 (the RTL,
constraints and flow of run R34) and its flow started at 04:20:23 UTC on
2026-12-24, beside the end of run R34's sign-off stage. While it ran,
the clone was moved forward to main three times, each time before the
routed ECO stage began and with only that stage's inputs changed
(``flow/eco.tcl`` and the section Routed ECO of ``flow/config.mk``):
commits f724b62, f3bbacd and 784d579. No stage was run by hand. The
machine has no swap file.

2. Databases and route
======================

Every database up to the finished block equals run R34's by SHA-1 (for
example ``routed.odb`` 600cab4fc7b2abe9 and ``final.odb``
c82dc7547e8a180f, the first 16 digits), so R34's flow figures (run record
R34, section 3) hold for R35. Detailed routing left R34's markers
(20,972, 3,285, 2,795, 55, 7, 7 and 0) and took 4,645 s, with a router
peak of 28,985 MB.

3. The routed ECO, three tries
==============================

Run R34's sign-off failed on hold from the sample input
``s_axis_tdata[53]`` (-5.2 ps at FF; run record R34, sections 5 and 6).
The ECO stage ran three times on R35's finished block:

1. Commit f724b62 inserted a BUFx2 RVT before the port register of each
   path from an input port under 12 ps of hold in the flow's timer. The
   stage stopped at its first ``insert_buffer`` with EST-0104
   (inconsistent parasitics state): the threshold-voltage swaps before it
   leave nets that the estimator marks invalid. The probe on R34's ECO
   start that chose the step had no swaps before it and inserted 27
   buffers.
2. Commit f3bbacd estimated the parasitics again before the step. The
   step inserted the same 27 buffers (worst input hold in the flow's
   timer from +0.55 to +12.75 ps) and passed over the 7 scan inputs whose
   port buffer nets are named like an instance. The router's own
   command, which routes the 54 touched nets, grew to 47.2 GB at 20% of
   its first pass, and the kernel killed it for want of memory (the
   flow's own route stage keeps its first passes at about 29 GB with
   clips of 14, run record R27).
3. Commit 784d579 gives paths from input ports under 12 ps the slower
   flavour of every cell on them instead, which keeps every wire: on 27
   sample-input paths the port buffer went from LVT to RVT and the port
   register from LVT to RVT (54 cells), worst input hold in the flow's
   timer +0.55 to +6.03 ps (``s_axis_tdata[29]``, where no cell has a
   slower flavour left), 12 endpoints left short of the margin (7 scan
   inputs passed over, 5 sample inputs with no slower flavour left), and
   the worst setup unchanged at +1.55 ps. In a probe on R34's sign-off
   database the same kind of swap on the paths under 5 ps at FF had
   raised the worst input hold at FF from -5.2 to +0.3 ps. The stage
   touched no net, so the router did not run.

4. Sign-off
===========

The record file ``runs/signoff.csv`` was renewed on run R34's database
while R35's sign-off stage ran (run record R34, section 6, commit
09a88c6), and the clone was moved to that commit at 09:18, before the
check ``record`` had reported; the sign-off stage had started at
08:36:54 on commit 784d579. The stage ended (the tool's lines):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 3390 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +1.6 ps at SS (0.001554 ns, as R34), +143.1 at
TT and +197.8 at FF; hold +13.6, +7.8 and +0.3 ps at SS, TT and FF; mode
``shift`` setup +258.6 ps; power 95.13 mW at TT; IR drop 1.40%; 0 DRC
markers beyond 66,347 stock ones. Every own check passed (SLVT 6.31% of
159,992 cells, clock skew 102.5 ps at SS and 69.4 ps at FF, both path
groups, 16 chains of 22,014 flops shifted, reset check), and ``make
signoff`` ended with ``make signoff: every check passed`` at 09:51:47.
The own path-group script's design summary at FF, in its own timing,
printed a worst hold of -2.6 ps on 3 endpoints; that line is not one of
its checks, and sign-off's hold at FF is +0.3 ps. The margins are thin:
hold at FF +0.3 ps against the 4 to 6 ps that the sign-off command's
closing guide reports a top's flat timing taking from a block, and setup
+1.6 ps.

5. What was not run
===================

- ``make handoff``, ``make handoff-check`` and ``signoff run --release``
  on R35's database: the session's time ran out, so no hand-off views of
  the mended RTL exist, and no release was made. Release 1.4 stays the
  released block.
- ``.ci/run`` on the commits after 63828d1 (its last run, beside run
  R34): the commits since change the routed ECO, which CI does not run,
  the record file and documents.
- Flat timing of the block inside a chip, other thread counts, and clip
  sizes other than 14.
- The cause of the 5.8 ps by which the flow's timer reads the sample
  inputs' hold better than sign-off was not traced.
