.. ===========================================================================
.. r21_release_1_1.rst   Release 1.1: make signoff from a clean clone
.. ===========================================================================

================================================
R21 Release 1.1: make signoff from a clean clone
================================================

1. What was run
===============

Run R21 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit ba7cbb0, the release commit of Release 1.1, under the same parent
folder as the project (so that the lock check finds the locked limits),
with its build link pointing to an empty folder and HOME set to an empty
folder. Its flow is run R20's, with each output's buffer beside its pin
(run record R18); the commits between 1891e40, which R20 ran, and
ba7cbb0 change only records and documents. No stage was run by hand, and
the clone's commit did not change while the run went on.

One script started ``make signoff`` and, once its three SPEF files were
written, ran ``make handoff``, ``make handoff-check``, ``make
handoff-check-faults`` and ``make picture-final`` in the same clone at
NUM_CORES = 3, beside the sign-off run. A second script started
``signoff run --release`` on the same database once ``eco.odb`` was
written (section 6), beside the sign-off run, at a lower priority
(``nice``). During synthesis and placement a probe of the placer ran
beside R21 at 3 threads, from R21's own synthesis and floorplan (section
7); nothing ran beside detailed routing.

2. Stages
=========

Each database has the SHA-1 of the run that it repeats: synthesis,
floorplan and placement those of the release run R17 (the output buffers
change nothing before the tree stage), and every later stage those of
run R20, which started at the tree stage from R17's placement.

.. table::

   ================= ========================================== ==========
   Database          SHA-1                                      Equal to
   ================= ========================================== ==========
   ``synth.odb``     44467ec4396efc2744803b1f1f7cf1b8762bb04e   R17
   ``floorplan.odb`` d48990159b409af2d366a65cdff5183ca0492ae7   R17
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b   R17
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7   R20
   ``routed.odb``    368fff548da5d616a201a50a839e6f548810de37   R20
   ``final.odb``     63f151653da80f8723624e1f7b18ec854f377370   R20
   ``eco.odb``       a3578c9ed3b4afcb4456c70161234b09b4d1d875   R20
   ================= ========================================== ==========

The router's passes left 30,706, 2,793, 1,436, 15, 1, 1 and 0 markers,
as in R20. Its peak was 47,756 MB by its own count (R20: 47,767) and
48.9 GB by the flow's; its passes took 1 h 29 min, 1 h 44 min with pin
access.

Stage times (UTC, from the flow's logs and the databases' times): start
00:40, synthesis to 00:52 (11 min), floorplan to 00:54, placement to
01:19 (24 min), tree to 01:33, global route to 01:58, detailed routing
to 03:42, the finished block to 03:56, the routed ECO and its finish to
04:14, when the whole ``signoff run`` started.

3. Routed ECO
=============

The stage made R20's one change and no other:

.. code-block:: text

   eco: _168030_/A2 near its slew limit, driver place13169 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   eco: 1 drivers took a faster threshold voltage
   worst slack max 7.00
   worst slack min -19.30
   eco: 0 cells added, 0 nets touched, 0 wires removed
   eco: every untouched net keeps its wires (162732 nets)

As in R20, the hold figure of -19.3 ps is the flow's view with several
corners loaded; sign-off's is in section 4.

4. Sign-off and own checks
==========================

The whole ``signoff run`` of ``make signoff`` ran from 04:14 to 05:40
(its routing check 5,167 s; R20: 3,560 s), beside the
hand-off views and the ``--release`` run of section 6. It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 5167 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   pass setup/func/SS: 0.007002 ns (at least 0), u_detector.limit_q[1]$_DFFE_PP_/QN to u_detector.candidate_energy_q[2]$_DFF_P_/D
   pass hold/func/FF: 0.007152 ns (at least 0), scan_in[6] to u_corr.gen_lane[7].u_lane.in_sample_q[32]$_DFF_P_/SI
   pass setup/shift/SS: 0.25829 ns (at least 0), u_bridge.access_addr[3]$_DFFE_PP_/QN to u_regfile.nid[234]$_SDFFE_PP0P_/D
   pass port_skew/func/SS/clk: 0.021491 ns (at most 0.04715), u_egress.word_q[202]$_DFFE_PP_/CLK at 0.3358, mean 0.3573; 0 of 555 port registers over
   pass slew/func/TT: 47.21 ps (at most 60), u_gold.symbol_q$_SDFFE_PP0P_/CLK; 0 of 22046 pins over
   pass slew/func/SS: 0 pins over; worst _168030_/A2 0.2893 ns (at most 0.32)
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass drop/VDD: 1.3966 % (at most 3), 9.78 mV at u_chan_sram.u_macro (10.52, 127.44)
   pass opens: 0 of 162749 signal nets open
   pass setup_slack_ns: 0.007002, recorded as 0.00812 (within 0.0189)
   pass hold_slack_ns: 0.007152, recorded as 0.008326 (within 0.0189)
   pass wire_length_um: 8.7008e+05, recorded as 8.7006e+05 (within 1.74e+04)

``python3 scripts/compare_reports.py`` on R20's report and R21's found
every verdict, check status and figure equal, and one difference among
the 38 input hashes: the flow's ``6_final.gds``, whose header dates
differ (the databases are equal, section 2). Against ``runs/signoff.csv``
(R16's record) it reports the five figures that R20 also moved, each
within the 2% that the check ``record`` allows: setup +7.0 ps (recorded
+8.1), hold +7.2 ps (+8.3), 24,086 um2 of cells (24,081), 95.8 mW
(95.777 recorded, 95.793 run) and 870,085 um of wire (870,064). The
record was not rewritten. Every figure of the README's table that the
run gives equals R20's.

The own checks of ``make signoff`` followed, with R20's figures:

.. code-block:: text

   VT SHARE PASS: SLVT 6.20% of 162128 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   clk      skew over flops and SRAMs 86.2 ps (insertion 325.1 to 411.3)
   reg_clk  skew over flops and SRAMs 2.5 ps (insertion 73.1 to 75.7)
   clk      skew over flops and SRAMs 53.3 ps (insertion 201.2 to 254.5)
   reg_clk  skew over flops and SRAMs 2.6 ps (insertion 42.1 to 44.6)
   PATH GROUPS PASS
   PATH GROUPS PASS
   SCAN CHAINS PASS: 16 chains, 22036 flops
   SCAN SHIFT PASS in 382 s
   RESET CHECK PASS in 61 s
   make signoff: every check passed

The path groups give, at SS, ``broadcast`` +334.1 ps setup and +31.2 ps
hold, ``stall`` +36.9 and +70.0 ps; at FF, ``broadcast`` +472.2 and
+9.1 ps, ``stall`` +395.5 and +31.5 ps. ``make signoff`` ended at
05:57, 5 h 18 min after it started from the empty build folder.

The distance from each output's driver to its pin was not measured again:
``eco.odb`` is R20's byte for byte, so R20's figures hold (largest
2.9 um, median 2.6 um; run record R20, section 5).

5. Hand-off views
=================

``make handoff`` ran from 04:18 to 05:02 (UTC) and built every view (GDS,
LEF, Liberty and SPEF at SS, TT and FF, the netlist and an SDC for each
mode); ``make handoff-check`` read each back by 05:19 and passed:

.. code-block:: text

   outline  SIZE 331.776 x 207.360 um, OVERLAP and GDS 235/0 the L less the notch 199.152 114.480 to 331.776 207.360; GDS layers in the notch: 0
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   LEF CHECK PASS
   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        815.1       815.1                   0.0  reg_addr[7]
   input hold       204       -174.5      -174.5                  -0.0  s_axis_tdata[67]
   output setup     195        498.9       499.4                   0.9  m_axis_tdata[15]
   output hold      195         88.9        92.9                 121.4  m_axis_tdata[3]
   LIBERTY CHECK PASS at FF
   input setup      206        755.4       755.4                   0.0  reg_addr[5]
   input hold       204       -266.4      -266.4                  -0.0  s_axis_tdata[46]
   output setup     195        177.4       177.6                   0.9  m_axis_tdata[15]
   output hold      195        168.3       177.4                 182.8  m_axis_tdata[18]
   LIBERTY CHECK PASS at SS
   SDC CHECK PASS for mode func
   SDC CHECK PASS for mode shift

The LEF, the three timing views, the netlist and both SDC files are byte
for byte R20's; each SPEF differs from R20's only in its date line, and
the GDS only in the dates of its library and structure headers (its
22,349,781 records compared one by one, those dates left out, by a short
Python reading that was not kept). As in
R20, the output hold row is not judged: a view carries one
clock-to-output table per output, its latest (integration notes, section
7.2). ``make handoff`` again dropped the flow's 4 shapes on layer 31/0
from the GDS. ``make handoff-check-faults`` then failed on each of its
three broken views for its reason (``HANDOFF CHECK FAULTS CAUGHT``), and
``make picture-final`` drew R20's picture byte for byte
(``runs/r21_final.png``). ``scripts/view_arcs.py`` on R21's views gave the
arc table of the integration notes (section 7.2) unchanged.

6. Release bars
===============

``signoff run signoff/icov.toml -D variant=base_eco --release --out
build/signoff/icov-release`` ran in R21's clone on R21's database from
04:15 to 05:38 (UTC), beside R21's own sign-off run. It ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4988 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, and ``python3
scripts/compare_reports.py`` found it equal to R21's own sign-off report in every verdict, check
status, figure and input hash (``REPORTS EQUAL``). Release 1.1 thus
passes the release bars.

7. The placer without its routability mode
==========================================

The placer's routability mode took 864 of R21's 1,247 placer iterations
(1,005 s at 12 threads; 1,064 s at 8 threads in the fresh-clone CI run
of the README) and ended with:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 44.98 (+0.19%)

So its nine rounds kept almost no inflation. A probe ran the placement
stage again from R21's synthesis and floorplan with
``GPL_ROUTABILITY_DRIVEN=0`` at 3 threads, beside R21's placement and
tree stage:

.. table::

   ================================ ================== ==================
   Figure                           R21 (mode on,      Probe (mode off,
                                    12 threads)        3 threads)
   ================================ ================== ==================
   Placer iterations                1,247              447
   ``global_placement`` time        1,005 s            776 s
   Timing-driven area added         +1.88%             +1.90%
   Wire after detailed placement    608,719 um         612,107 um
   ================================ ================== ==================

The two times ran at different thread counts beside other work, so they
give the saving only roughly. The probe then ran a global route on both
placed databases (before the tree, with the flow's layer adjustments,
where the clock nets are still unbuffered and the scan tie net has 22,043
pins); both were still in their rounds against overflow after 21 minutes
and were stopped before R21's detailed routing began, so the congestion
of the probe's placement was not measured. The flow
keeps the mode; judging it needs the tree stage and global route of the
probe's placement, which did not fit beside this run.

8. Verdict and what was not run
===============================

Release 1.1, commit ba7cbb0, is signed off: ``make signoff`` from a clean
clone of it gave SIGNOFF PASS with every own check passing, ``signoff run
--release`` on its database passed, and its hand-off views pass ``make
handoff-check``. It repeats run R20 database for database, so the flow
repeats exactly from synthesis at 12 threads for this flow as it did for
Release 1.0's (R16 and R17). The tag ``v1.1`` on commit ba7cbb0 gives
this verdict.

Not run:

- The routed ECO's setup and hold repair with routing of the change
  (``ECO_REPAIR = 0``), as in R16, R17 and R20.
- The probe's placement (section 7) through the tree stage and global
  route.
- ``make signoff`` at another thread count.
