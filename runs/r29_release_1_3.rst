.. ===========================================================================
.. r29_release_1_3.rst   Release 1.3: make signoff from a clean clone, no swap
.. ===========================================================================

==============================================================
R29 Release 1.3: make signoff from a clean clone, without swap
==============================================================

1. What was run
===============

Run R29 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit 760f221, the release commit of Release 1.3, under the same parent
folder as the project (so that the lock check finds the locked limits),
with its build link pointing to an empty folder and HOME set to an empty
folder. Commit 760f221 carries the route stage of run R28 (its first
three router passes in clips of 14, ``flow/detail_route.tcl``) with the
comment and log-line changes of commit 4c903f8, which R28 had not run.
No stage was run by hand, and the clone's commit did not change while
the run went on.

The swap file of 48 GB was switched off (``swapoff``) before the run
started at 03:04:43 UTC on 2026-12-23 and stayed off until ``make
signoff`` had ended, so the flow, the routed ECO, the whole sign-off run
and every own check ran on the machine's 47 GB of memory alone. A sampler
read the machine's used memory, the swap file's size and its use every
15 seconds (569 samples up to that point, each with a swap size of 0).

One script started ``make signoff`` and, once the sign-off run's check
``parasitics`` had passed (so that its three SPEF files were written),
ran ``make handoff``, ``make handoff-check``, ``make
handoff-check-faults`` and ``make picture-final`` in the same clone at
NUM_CORES = 3 and a lower priority, beside the sign-off run. Once ``make
signoff`` had ended, the script switched the swap file on again and
started ``signoff run --release`` and, a minute later, ``signoff run
--record``, each in a folder of its own (sections 5 and 7).

2. Databases and route
======================

Every database up to the global route equals run R25's (Release 1.2),
and every later one equals run R28's, by SHA-1:

.. table::

   ================= ========================================== ======== ==========
   Database          SHA-1                                      Time     Equal to
   ================= ========================================== ======== ==========
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e   03:10:11 R25
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7   03:11:26 R25
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b   03:22:16 R25
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7   03:29:05 R25
   ``5_1_grt.odb``   366dd93d50dc418c63cf062cecf25d24201dd548   \-       R25, R28
   ``routed.odb``    5fa4464c785232939307b6d9fecb7a8dee3acfef   04:21:33 R28
   ``final.odb``     16f8229e4649a73f0349a871451e585f18fb319a   04:30:01 R28
   ``eco.odb``       d14ce76fe2d15f39ee88cd592f037e4047dbb6ee   04:41:09 R28
   ================= ========================================== ======== ==========

The flow took 1 h 36 min from the start to ``eco.odb``. Global route
ended with no overflow (``Total ... 0 /  0 /  0``, M2 at 59.17%). The
router's pin access took 5 min 11 s, and its passes left the markers of
R28 (the router's lines):

.. table::

   ====== ============== ============== ==============
   Pass   Markers        R29 time       R28 time
   ====== ============== ============== ==============
   0      21,713         11:11          8:45
   1      3,315          10:14          10:25
   2      2,715          8:33           9:58
   3      77             3:57           5:10
   4      3              0:13           0:16
   5      3              0:07           0:08
   6      0              0:30           0:38
   ====== ============== ============== ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:04:49, elapsed time = 00:00:30, memory = 22879.77 (MB), peak = 29005.58 (MB)
   Took 2447 seconds: detailed_route through pass 6, clips of 14 for passes 0 to 2

The router's own peak was 29,006 MB (R28: 28,646 MB). The machine's used
memory peaked at 29,694 MB during routing (04:05:50) and at 32,792 MB
(04:56:12) while the sign-off run and ``make handoff`` ran side by side;
no sample had a swap file to use.

3. Sign-off run
===============

The whole ``signoff run`` of ``make signoff`` started at 04:41 on
``eco.odb`` and ended (the tool's lines, in the order printed):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  bench        15 of 15 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  crossings    8 of 8 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  grid         7 of 7 items passed, 670 s
   PASS  electrical   13 of 13 items passed, 802 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  slack        39 of 39 items passed, 814 s
   PASS  corners      11 of 11 items passed, 814 s
   PASS  gatesim      22 of 22 items passed, 839 s
   PASS  power        4 of 4 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  macros       19 of 19 items passed, 1164 s
   PASS  exceptions   3 of 3 items passed, 1406 s
   PASS  constrained  19 of 19 items passed, 1407 s
   PASS  clocks       16 of 16 items passed, 1407 s
   PASS  sdc          23 of 23 items passed, 1407 s
   PASS  routing      6 of 6 items passed, 2054 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` held the run to ``runs/signoff.csv`` of the release
commit, which carries run R25's figures. The own checks followed, and
``make signoff`` ended at 05:27:03 with ``make signoff: every check
passed`` (the scripts' lines):

.. code-block:: text

   VT SHARE PASS: SLVT 6.20% of 162128 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   clk      skew over flops and SRAMs 85.0 ps (insertion 325.5 to 410.5)
   reg_clk  skew over flops and SRAMs 2.3 ps (insertion 72.8 to 75.1)
   clk      skew over flops and SRAMs 51.7 ps (insertion 201.2 to 252.9)
   reg_clk  skew over flops and SRAMs 2.3 ps (insertion 42.0 to 44.2)
   broadcast  setup      334.2  scan_out[11]
   broadcast  hold        34.0  u_corr.gen_lane[6].u_lane.in_sample_q[111]$_DFF_P_/D
   stall      setup       33.4  u_corr.gen_lane[10].u_lane.u_sum_gate.u_icg_local_24/ENA
   stall      hold        70.7  u_ingress.write_index_q$_SDFFE_PP0P_/SI
   PATH GROUPS PASS
   broadcast  setup      471.7  scan_out[11]
   broadcast  hold        11.6  u_broadcast.east_sample[71]$_DFF_P_/D
   stall      setup      403.9  u_detector.u_clock_gate.u_icg_local_10/ENA
   stall      hold        31.7  u_ingress.write_index_q$_SDFFE_PP0P_/SI
   PATH GROUPS PASS
   scan shift: 16 chains, pattern of 2936 bits, longest chain 1464, seed 69070
   SCAN SHIFT PASS
   RESET CHECK PASS

The clock lines are ``make clock-report`` at SS and at FF, and the two
blocks of path groups are SS and FF, in that order. ``make signoff`` took
2 h 22 min from its start.

4. Figures against run R28
==========================

``python3 scripts/compare_reports.py`` with R28's sign-off report as the
old one and R29's as the new one printed:

.. code-block:: text

   run time rtl_simulation_s: 6.926 and 7.122, not compared
   verdicts PASS and PASS; 34 and 34 checks; 94 figures; 38 inputs with hashes
   differs: input build/icov/results/asap7/icov/base_eco/6_final.gds: f35274ecbb93a6b3 -> 28e7b5df415b5bdd
   REPORTS DIFFER: 1 items

Every verdict, check status and figure is equal, so every figure of the
README's column for R28 holds for R29 at the decimals it gives. The two
GDS files differ in 1,392 bytes. A short Python reading of their records
(not part of the project) found the same 21,855,839 records in each and
equal contents once the dates of the 232 library and structure headers
(BGNLIB, BGNSTR) were left out: the flow writes the time of writing into
the GDS, 01:22 for R28 and 04:41 for R29. Among the figures that the
README's table gives, from the report and the own checks above:

- setup at SS +9.7 ps (``setup/func/SS`` 0.009653 ns), at TT +165.7 ps
  and at FF +229.3 ps (items ``setup/func/TT`` and ``setup/func/FF``;
  the report's figure ``setup_slack_func_FF_ns`` is 0.221549 ns); shift
  setup +252.0 ps;
- hold +28.3, +15.6 and +5.6 ps at SS, TT and FF;
- port register skew 20.7, 15.5 and 12.6 ps at SS, TT and FF, 0 of 555
  over; clock slew 48.3 ps at TT; clock skew 85.0 ps at SS (insertion
  325.5 to 410.5) and 51.7 ps at FF;
- worst slew 297.3 ps at SS, no pin over a slew or capacitance limit;
- power 95.77 mW at TT, 27.05 mW of it the SRAMs; IR drop 1.40% on VDD
  (9.78 mV) and 1.30% on VSS (9.08 mV), both at ``u_chan_sram``;
- router markers 0 after 7 passes; sign-off's ``routing``: 0 of 162,749
  signal nets open, 0 shorts, 0 violations;
- wire length 867,448 um; SLVT 6.20% of 162,128 cells; 50.4% of the L
  used.

5. Release bars
===============

``signoff run signoff/icov.toml -D variant=base_eco --release --out
build/signoff/icov-release`` ran in R29's clone on R29's database after
``make signoff`` had ended, at a lower priority, beside the record run
of section 7.

It ran from 05:27 to 06:31 and ended (the tool's lines):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3848 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, and ``python3
scripts/compare_reports.py`` with R29's own sign-off report printed:

.. code-block:: text

   run time rtl_simulation_s: 7.122 and 4.953, not compared
   verdicts PASS and PASS; 34 and 34 checks; 94 figures; 38 inputs with hashes
   REPORTS EQUAL: every verdict, check status, figure and input hash

Release 1.3 thus passes the release bars. With the swap file on again,
the release and record runs side by side filled the memory (47,242 MB
used at 05:40) and used up to 5,027 MB of swap (05:57), so two whole
sign-off runs do not fit beside each other on this machine without
swap; that is after ``make signoff`` and no part of what it needs. Each ran more slowly beside the other (its ``routing``
check took 3,848 s against 2,054 s in the sign-off run alone).

6. Hand-off views from the clean clone
======================================

``make handoff`` (04:54 to 05:07) built every view from R29's database
and again dropped the flow's 4 shapes on layer 31/0 from the GDS
(``handoff_gds: dropped layer 31/0, 4 shapes, not in the kit's layer
table``). ``make handoff-check`` (to 05:16) gave at FF (the tool's
lines):

.. code-block:: text

   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        811.2       811.2                   0.0  reg_addr[5]
   input hold       204       -176.6      -176.6                  -0.0  s_axis_tdata[110]
   output setup     195        501.3       501.8                   0.9  m_axis_tdata[15]
   output hold      195         88.8        88.3                  -0.9  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at FF

and at SS:

.. code-block:: text

   input setup      206        754.2       754.2                  -0.0  reg_addr[5]
   input hold       204       -265.7      -265.7                  -0.0  s_axis_tdata[84]
   output setup     195        183.3       183.5                   0.9  m_axis_tdata[15]
   output hold      195        168.3       167.8                  -0.9  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at SS

with ``LEF CHECK PASS``, ``SDC CHECK PASS`` for both modes (worst setup
9.6 ps in ``func`` and 252.0 ps in ``shift``, worst hold 28.1 ps, from
the netlist and SPEF in OpenSTA) and ``make handoff-check: every view
read back``. The output hold lines time the early views. ``make
handoff-check-faults`` ended with ``HANDOFF CHECK FAULTS CAUGHT`` at
05:21, and ``make picture-final`` drew ``runs/r21_final.png`` byte for
byte (SHA-1 e513bdf1...; the picture shows cells, macros and pins, which
R29 shares with R21). ``python3 scripts/view_arcs.py`` on R29's views
printed the arc table that section 7.2 of the integration notes now
gives.

The views of Release 1.3, by SHA-1 (the three SPEF files are one
extraction, the same file, as in R25):

.. table::

   ======================= ==========================================
   View                    SHA-1
   ======================= ==========================================
   ``icov.gds``            e9ffddc816fed1bdf2764d1dd40e877aa4416462
   ``icov.lef``            d0815a8ae84385d564ecbf7a4ba82c66a362a782
   ``icov.v``              e2534878da122a0398dd5949c33aa108d9069573
   ``icov_SS.lib``         929e7277c2d7f7933fe627bfddb4af1a23be227f
   ``icov_TT.lib``         825e00588071ea0d74e7742943b6f90df76b6599
   ``icov_FF.lib``         b30624ed87d48f697ecc14e1d9be4e78951dd39e
   ``icov_SS_min.lib``     e48ce3e563823d39fb09e88cb4eda026444df31a
   ``icov_TT_min.lib``     98c07d9f0cdacb8c3317f2c45182c91c45723d89
   ``icov_FF_min.lib``     02fdc68cdeee1c526c9be9911d5bd2db161a180b
   ``icov_SS.spef`` and    15fd41ca5a07d6bb437701f165c4de6169a120b5
   TT, FF
   ``icov_func.sdc``       7a5027b0720d4539774549b1142ab09abdaa741b
   ``icov_shift.sdc``      d92ec37a40c085dfb597c4f38c80bbbce740f124
   ======================= ==========================================

The LEF abstract equals Release 1.2's byte for byte (run record R25,
section 6): outline, pins and obstructions are unchanged. Every other
view differs from Release 1.2's, since the wires differ; the GDS also
carries its date of writing.

7. The record
=============

``runs/signoff.csv`` held run R25's figures (Release 1.2), within whose
2% R28 and R29 passed the check ``record``. Since the command writes the
record only from a run of its own, ``signoff run signoff/icov.toml -D
variant=base_eco --record --out build/signoff/icov-record`` ran in R29's
clone on R29's database from 05:28 to 06:32, beside the release run, at a
lower priority. It ended (the tool's lines):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3854 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icov: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``python3 scripts/compare_reports.py`` found its report equal to R29's
sign-off report but for the check ``record`` (``pass -> n/a``), and the
new ``runs/signoff.csv`` equal to R29's sign-off report in each of its 15
figures (``REPORTS EQUAL: every recorded figure``). Against R25's record
it changes setup slack from 0.007002 to 0.009653 ns, hold slack from
0.007152 to 0.005612 ns, power from 95.7932 to 95.7694 mW and wire from
870,085 to 867,448 um; the other eleven figures are the same. The file
is committed after the release commit, so Release 1.3 itself carries
R25's record.

8. CI on this machine
=====================

After the release and record runs, ``.ci/run`` ran alone from a fresh
clone of main at commit 915b7e2 (this record's first commit, with the
new record), with HOME set to an empty folder, from 06:43 and passed in
809 s (13.5 minutes). Yosys took 421.8 s (its own log), the model tests
passed (64), and CI's sign-off runs ended ``SIGNOFF PARTIAL`` with 5
checks passed and none failed, which is what CI runs for.

9. What was not run
===================

- Routing with ``ROUTE_CLIP_SIZE = 0`` (the router's own command through
  ``flow/detail_route.tcl``), and clip sizes other than 14.
- ``make signoff`` at another thread count than 12.
- Flat timing of the block inside a chip.

10. Verdict
===========

Release 1.3, commit 760f221, is signed off: ``make signoff`` from a
clean clone at 12 threads, with an empty build folder and HOME and no
swap file, gave SIGNOFF PASS (29 checks) with every own check passing,
``signoff run --release`` passed with a report equal to the sign-off
run's, and every hand-off view was built and read back. The route stage
of run R28 is thus shown from a clean checkout, and the machine's 47 GB
served the whole of ``make signoff`` without swap (router peak 29.0 GB,
machine peak 32.8 GB).
