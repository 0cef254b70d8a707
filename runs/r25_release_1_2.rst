.. ===========================================================================
.. r25_release_1_2.rst   Release 1.2: make signoff from a clean clone
.. ===========================================================================

================================================
R25 Release 1.2: make signoff from a clean clone
================================================

1. What was run
===============

Run R25 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit 8e4dda0, the release commit of Release 1.2, under the same parent
folder as the project (so that the lock check finds the locked limits),
with its build link pointing to an empty folder and HOME set to an empty
folder. The machine had been replaced again since run R24, so no
database was left, and a swap file of 48 GB was added first (README,
what the build needs). The flow is Release 1.1's: the commits between
ba7cbb0 and 8e4dda0 change records, documents, CI's placement (run R22)
and ``make handoff``, which adds an early timing view per corner (run
R23), and none of them changes a stage of ``make signoff``. No stage was
run by hand, and the clone's commit did not change while the run went
on.

One script started ``make signoff`` and, once the sign-off run's three
SPEF files were written, ran ``make handoff``, ``make handoff-check``,
``make handoff-check-faults`` and ``make picture-final`` in the same
clone at NUM_CORES = 3, beside the sign-off run. A second script started
``signoff run --release`` on the same database once the sign-off run
had begun (section 5). Nothing ran beside detailed routing.

2. Databases
============

Every database equals run R21's (and R24's), by SHA-1:

.. table::

   ================= ========================================== ===== ==========
   Database          SHA-1                                      Time  Equal to
   ================= ========================================== ===== ==========
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e   17:16 R21, R24
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7   17:18 R21, R24
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b   17:30 R21, R24
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7   17:38 R21, R24
   ``routed.odb``    368fff548da5d616a201a50a839e6f548810de37   18:30 R21, R24
   ``final.odb``     63f151653da80f8723624e1f7b18ec854f377370   18:36 R21, R24
   ``eco.odb``       a3578c9ed3b4afcb4456c70161234b09b4d1d875   18:45 R21, R24
   ================= ========================================== ===== ==========

Times are UTC on 2026-12-22; the run started at 17:11, so the flow took
1 h 34 min to ``eco.odb`` on this machine (R24: 3 h 03 min, R21: 3 h 34
min, on earlier machines). Global route ended with no overflow
(``Total ... 0 /  0 /  0``, M2 at 59.17%). The router's pin access took
5 min 04 s, and its passes 33 min 21 s, leaving 30,706, 2,793, 1,436,
15, 1, 1 and 0 markers, as in R21 and R24. Its own count gave memory of
5,081 MB before pass 0, 21,911 MB at 10% of pass 0, 33,029 MB at 20%
and a peak of 47,757.42 MB (R21: 47,756; R24: 47,800.51), so the swap
file is still needed. Two readings of ``free`` showed 1 GB of swap in
use during pass 0 and 5 GB while the sign-off run, the release run and
the hand-off checks ran side by side; swap use was not sampled
otherwise.

3. Sign-off run
===============

The whole ``signoff run`` of ``make signoff`` started at 18:45 on
``eco.odb`` and ended (the tool's lines, in the order printed):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  bench        15 of 15 items passed, 90 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 344 s
   PASS  crossings    8 of 8 items passed, 517 s
   PASS  lvs          7 of 7 items passed, 564 s
   PASS  macros       19 of 19 items passed, 725 s
   PASS  gatesim      22 of 22 items passed, 729 s
   PASS  electrical   13 of 13 items passed, 748 s
   PASS  parasitics   3 of 3 items passed, 759 s
   PASS  corners      11 of 11 items passed, 766 s
   PASS  slack        39 of 39 items passed, 767 s
   PASS  power        4 of 4 items passed, 781 s
   PASS  drc          3 of 3 items passed, 1214 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  exceptions   3 of 3 items passed, 1664 s
   PASS  clocks       16 of 16 items passed, 1664 s
   PASS  constrained  19 of 19 items passed, 1664 s
   PASS  sdc          23 of 23 items passed, 1664 s
   PASS  routing      6 of 6 items passed, 2303 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks followed, and ``make signoff`` ended at 19:34 with
``make signoff: every check passed`` (the scripts' lines):

.. code-block:: text

   VT SHARE PASS: SLVT 6.20% of 162128 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   clk      skew over flops and SRAMs 86.2 ps (insertion 325.1 to 411.3)
   clk      skew over flops and SRAMs 53.3 ps (insertion 201.2 to 254.5)
   broadcast  setup      334.1  scan_out[11]
   broadcast  hold        31.2  u_broadcast.east_sample[71]$_DFF_P_/D
   stall      setup       36.9  u_corr.gen_lane[10].u_lane.u_sum_gate.u_icg_local_24/ENA
   stall      hold        70.0  u_ingress.write_index_q$_SDFFE_PP0P_/SI
   PATH GROUPS PASS
   broadcast  setup      472.2  scan_out[11]
   broadcast  hold         9.1  u_broadcast.east_sample[71]$_DFF_P_/D
   stall      setup      395.5  u_detector.u_clock_gate.u_icg_local_10/ENA
   stall      hold        31.5  u_ingress.write_index_q$_SDFFE_PP0P_/SI
   PATH GROUPS PASS
   scan shift: 16 chains, pattern of 2936 bits, longest chain 1464, seed 69070
   SCAN SHIFT PASS
   RESET CHECK PASS

The two clock lines are ``make clock-report`` at SS and at FF, and the
two blocks of path groups are SS and FF, in that order.

4. Figures against the README
=============================

Each figure of the README's targets table for Release 1.1 (run R21) was
read from R25's sign-off report (its figures and the text of its items)
and from the own checks above, and every one is equal at the decimals
that the table gives:

- setup at SS +7.0 ps (``setup/func/SS`` 0.007002 ns), at TT +167.5 and
  at FF +231.7 ps (items ``setup/func/TT`` and ``setup/func/FF``); shift
  setup +258.3 ps;
- hold +30.5, +19.0 and +7.2 ps at SS, TT and FF, the worst at FF on
  ``scan_in[6]``;
- port register skew 21.5, 16.4 and 13.2 ps, 0 of 555 over; clock slew
  47.2 ps at TT; clock skew 86.2 ps at SS (insertion 325.1 to 411.3) and
  53.3 ps at FF;
- worst slew 289.3 ps at SS, no pin over a slew or capacitance limit,
  no port without its buffer;
- power 95.8 mW, 27.0 mW of it the SRAMs; IR drop 1.40% on VDD and
  1.30% on VSS;
- router markers 0 after 7 passes; 66,916 stock DRC markers and no
  other; no open;
- 157,236 synthesized cells, 162,156 placed cells without fill, SLVT
  6.20% of 162,128; 68,797 um2 outline, 50.4% of the L used;
- bench 15 of 15 items, gate-level bench 22 of 22, 960 and 33,860
  cycles, mutants 93.3% and 85.0%, coverage 100% and 100%;
- path groups as in the table at SS and FF; scan shift through 16
  chains; the four-state reset check passed.

The table's last row is section 6's.

5. Release bars
===============

The second script first started ``signoff run signoff/icov.toml -D
variant=base_eco --release --record``, to write ``runs/signoff.csv``
from the release run as well. The command refused it at once (the
tool's line):

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff run signoff/icov.toml -D variant=base_eco --release --out
build/signoff/icov-release`` then ran in R25's clone on R25's database
from 18:57 to 19:39, beside the sign-off run and the hand-off checks, at
a lower priority (``nice``). It ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2523 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, and ``python3
scripts/compare_reports.py`` with R25's own sign-off report printed:

.. code-block:: text

   run time rtl_simulation_s: 3.7279999999999993 and 5.241, not compared
   verdicts PASS and PASS; 34 and 34 checks; 94 figures; 38 inputs with hashes
   REPORTS EQUAL: every verdict, check status, figure and input hash

Release 1.2 thus passes the release bars.

6. Hand-off views from the clean clone
======================================

``make handoff`` (18:49 to 19:05) built every view from R25's database,
with the early views of run R23, and again dropped the flow's 4 shapes on
layer 31/0 from the GDS. ``make handoff-check`` (to 19:15) gave at SS
(the tool's lines):

.. code-block:: text

   input setup      206        755.4       755.4                   0.0  reg_addr[5]
   input hold       204       -266.4      -266.4                  -0.0  s_axis_tdata[46]
   output setup     195        177.4       177.6                   0.9  m_axis_tdata[15]
   output hold      195        168.3       167.8                  -0.8  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at SS

and at FF:

.. code-block:: text

   input setup      206        815.1       815.1                   0.0  reg_addr[7]
   input hold       204       -174.5      -174.5                  -0.0  s_axis_tdata[67]
   output setup     195        498.9       499.4                   0.9  m_axis_tdata[15]
   output hold      195         88.9        88.4                  -0.9  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at FF

with ``LEF CHECK PASS``, ``SDC CHECK PASS`` for both modes (worst setup
7.0 ps in ``func`` and 258.3 ps in ``shift``, worst hold 30.5 ps, from
the netlist and SPEF) and ``make handoff-check: every view read back``:
the figures of runs R23 and R24. ``make handoff-check-faults`` ended with
``HANDOFF CHECK FAULTS CAUGHT`` at 19:19, and ``make picture-final``
drew ``runs/r21_final.png`` byte for byte (SHA-1 e513bdf1...). ``python3
scripts/view_arcs.py`` on R25's views printed the arc table of the
integration notes (section 7.2) unchanged.

The views of Release 1.2, by SHA-1, so that a copy can be matched to
this run (the three SPEF files are one extraction, the same file):

.. table::

   ======================= ==========================================
   View                    SHA-1
   ======================= ==========================================
   ``icov.gds``            e1e1e672aa9c3339c0d1916c3d7d33e6d4dde7a8
   ``icov.lef``            d0815a8ae84385d564ecbf7a4ba82c66a362a782
   ``icov.v``              21d5584c9ad8ef3f2889839b7e6cd84e7aa1af02
   ``icov_SS.lib``         6951b8ddd511e608f02103ec6addde8a130daf5f
   ``icov_TT.lib``         5333d8d6e9bc342bddb9687de3fe427d26fde620
   ``icov_FF.lib``         243ec9922e2df6ca4458999ac144c018476433ae
   ``icov_SS_min.lib``     aea36662622a526e0a198e16bef0f556d3846ed8
   ``icov_TT_min.lib``     6a7f6a4a5c4f591e9c09a119741a3f386d0e9818
   ``icov_FF_min.lib``     e863579e4408670dfd3910bf4cd2a8279639ad34
   ``icov_SS.spef`` and    f8d93f3e365e441b8f92d975eaad9fac34f47eb9
   TT, FF
   ``icov_func.sdc``       b1176fd98aa3aae6560f001803845bd5b5458162
   ``icov_shift.sdc``      4d8fb6ce64fdfd0fc681e193b94ed1e2b6200962
   ======================= ==========================================

The views of runs R21, R23 and R24 were not hashed, so these are not
compared with theirs file by file.

7. The record
=============

``runs/signoff.csv`` held run R16's figures, within whose 2% R21 and R25
passed the check ``record``. Since the command will not write the record
from a release run (section 5), ``signoff run signoff/icov.toml -D
variant=base_eco --record --out build/signoff/icov-record`` ran in R25's
clone on R25's database from 19:52 to 20:26, alone after ``make
signoff``, at a lower priority. It ended (the tool's lines):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2011 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icov: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``python3 scripts/compare_reports.py`` found its report equal to R25's
sign-off report but for the check ``record`` (``pass -> n/a``), and the
new ``runs/signoff.csv`` equal to R25's sign-off report in each of its 15
figures (``REPORTS EQUAL: every recorded figure``). Against R16's record
it changes setup slack from 0.00812 to 0.007002 ns, hold slack from
0.008326 to 0.007152 ns, cell area from 24,081.1 to 24,086.5 um2, power
from 95.777 to 95.7932 mW and wire from 870,064 to 870,085 um; the other
ten figures are the same. The file is committed after the release
commit, so Release 1.2 itself carries R16's record.

8. CI on this machine
=====================

After the record run, ``.ci/run`` ran alone from a fresh clone of main
at commit 891ffd8 (the new record included), with HOME set to an empty
folder, and passed in 736 s (12.3 minutes), from 20:27 to 20:39: Yosys
took 6 min 46 s (its own log), the database of synthesis was written at
20:34, that of the floorplan at 20:35 and that of global placement at
20:37. The model tests passed (64), and both of CI's sign-off runs, the
one of ``--only lock,design,bench,coverage,mutants`` and the early run on
the placed database, ended ``SIGNOFF PARTIAL`` with 5 checks passed and
none failed, which is what CI runs for; neither runs the check
``record``, so the new record does not change CI. CI's own run for
the landing of commit 8e4dda0, on the machine before this one, had
taken 1,716 s (28.6 minutes, over the 20 aimed at; its stages were not
seen).

9. Run R26: a probe of the router's memory
==========================================

The router's own count in R25 (section 2) rose from 5,081 MB before pass
0 to 21,911 MB at 10% of it and stayed above 43 GB through pass 6, which
had 1 marker to repair. Memory that stays while later passes route
only a few small regions could be data the router keeps, or memory that
glibc's per-thread arenas keep after it is freed; run record R13,
section 4.1, had changed glibc's mmap threshold, not its arenas. Run
R26, a probe, ran the router's step alone (the flow's ``do-5_2_route`` at 12 threads)
on a copy of R25's global route, with ``MALLOC_ARENA_MAX=2``, from 21:06.
Against R25 (the router's lines):

.. code-block:: text

   R25, pin access:    cpu time = 01:00:17, elapsed time = 00:05:04, memory = 2316.18 (MB)
   Probe, pin access:  cpu time = 04:31:57, elapsed time = 00:43:53, memory = 2312.72 (MB)
   R25, pass 0:        Completing 10% with 0 violations.
                       elapsed time = 00:01:10, memory = 21910.86 (MB).
   Probe, pass 0:      Completing 10% with 0 violations.
                       elapsed time = 00:07:17, memory = 21695.07 (MB).

With two arenas the router needed the same memory, within 1%, and ran
six to nine times slower, so the arenas do not hold the memory and are no
fix. The probe was stopped at 22:01, between 10% and 20% of pass 0. What holds
the memory was not found; the README keeps the swap file.

10. Verdict and what was not run
================================

Release 1.2, commit 8e4dda0, is signed off: ``make signoff`` from a clean
clone of it gave SIGNOFF PASS with every own check passing, ``signoff run
--release`` on its database passed, and its hand-off views, the early
views among them, pass ``make handoff-check``. It repeats runs R21 and
R24 database for database on a third machine. The tag ``v1.2`` on commit
8e4dda0 gives this verdict.

Not run:

- The routed ECO's setup and hold repair with routing of the change
  (``ECO_REPAIR = 0``), as in R16, R17, R20, R21 and R24.
- ``make signoff`` at another thread count.
- Detailed routing without the swap file, and the probe of section 9
  past 10% of pass 0.
