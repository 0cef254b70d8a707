.. ===========================================================================
.. r20_output_buffers_routed.rst   Output buffers beside their pins, signed off
.. ===========================================================================

===========================================================
R20 Output buffers beside their pins, routed and signed off
===========================================================

1. What was run
===============

Run R20 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit 1891e40, whose flow places each output's buffer beside its pin
(run record R18), with HOME set to an empty folder. Its build folder
started from a copy of the release run R17's synthesis, floorplan and
placement (``synth.odb``, ``floorplan.odb``, ``placed.odb``, their flow
results and logs, and their content stamps); the stamps of those stages
came out equal in the clone, so ``make`` began at the tree stage, the
first stage that the change touches. It is not a run from an empty build
folder, and so not a release run. No stage was run by hand. ``make
handoff``, ``make handoff-check`` and ``make picture-final`` ran beside
the sign-off run at NUM_CORES = 4 once its SPEF files were written, and
``make handoff-check-faults`` at NUM_CORES = 2 after them.

Beside R20's sign-off ran ``signoff run --release`` on R17's database
(section 7), at a lower priority (``nice``).

2. Stages
=========

The tree stage and the global route repeat R18's and R19's figures, which
ran at 3 threads: 179 output buffers moved to their pins and 16 scan
output pin buffers added, 5,097 hold buffers and +0.48 ps setup at the
tree; 1,153,799 um, 0 overflow, 119 hold buffers and +0.111 ps at the
global route. Detailed routing, against R17:

.. table::

   ====== ========== ==========
   Pass   R17        R20
   ====== ========== ==========
   0      31,332     30,706
   1      2,569      2,793
   2      1,249      1,436
   3      48         15
   4      10         1
   5      7          1
   6      7          0
   7      0          \-
   ====== ========== ==========

The routed wire is 870,084 um (R17: 870,063). The router's peak was
47,767 MB by its own count and 48.9 GB by the flow's; its passes took
1 h 27 min, 1 h 41 min with pin access (R17: 1 h 44 min beside run R19),
and nothing ran beside it.

.. table::

   ================= ==========================================
   Database          SHA-1
   ================= ==========================================
   ``placed.odb``    99489a78b313f4739c150599701db97b7184ba0b (R17's)
   ``cts.odb``       928d64ff1553a3efdcec163d3cf9bf228ebd31e7
   ``routed.odb``    368fff548da5d616a201a50a839e6f548810de37
   ``final.odb``     63f151653da80f8723624e1f7b18ec854f377370
   ``eco.odb``       a3578c9ed3b4afcb4456c70161234b09b4d1d875
   ================= ==========================================

Stage times (UTC): tree 19:00 to 19:15, global route to 19:40, detailed
routing to 21:21, the finished block to 21:35, the routed ECO and its
finish to 21:55, when the whole ``signoff run`` started.

3. Routed ECO
=============

.. code-block:: text

   eco: _168030_/A2 near its slew limit, driver place13169 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   eco: 1 drivers took a faster threshold voltage
   worst slack max 7.00
   worst slack min -19.30
   eco: 0 cells added, 0 nets touched, 0 wires removed
   eco: every untouched net keeps its wires (162732 nets)

No cell took a faster threshold voltage for setup, since the flow's own
timing gave +7.0 ps. Its hold figure, -19.3 ps, is the flow's view with
several corners loaded (R17: -18.3 ps, where sign-off read +8.3 ps);
sign-off's figure is in section 4.

4. Sign-off and own checks
==========================

The whole ``signoff run`` of ``make signoff`` started at 21:55 and took
about 1 h (its routing check 3,560 s), beside the hand-off views and the
``--release`` run of section 7. It ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3560 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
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

Against R17: setup at SS +7.0 ps (R17 +8.1), at TT +167.5 (+170.5) and
at FF +231.7 (+240.5); hold +30.5, +19.0 and +7.2 ps at SS, TT and FF
(+31.1, +19.0, +8.3), the worst at FF now on ``scan_in[6]``, whose R16
figure was +8.4 ps; shift setup +258.3 ps (+262.8); port register skew
21.5, 16.4 and 13.2 ps (22.5, 17.2, 13.8); clock slew 47.2 ps (47.5);
worst slew 289.3 ps (291.9); IR drop 1.40% and 1.30% (the same); power
95.8 mW (the same); DRC 0 beyond 66,916 stock markers (66,787); 162,156
placed cells without fill (162,126) and 24,086 um2 of cells (24,081);
870,085 um of wire (870,064). ``runs/signoff.csv`` was not rewritten:
each recorded figure lies within its 2%, and the record stays R16's.

The own checks of ``make signoff`` followed:

.. code-block:: text

   VT SHARE PASS: SLVT 6.20% of 162128 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   clk      skew over flops and SRAMs 86.2 ps (insertion 325.1 to 411.3)
   clk      skew over flops and SRAMs 53.3 ps (insertion 201.2 to 254.5)
   PATH GROUPS PASS
   SCAN CHAINS PASS: 16 chains, 22036 flops
   SCAN SHIFT PASS in 349 s
   RESET CHECK PASS in 44 s
   make signoff: every check passed

The path groups give, at SS, ``broadcast`` +334.1 ps setup (on
``scan_out[11]``, which now passes its pin buffer; R17 +404.9) and +31.2
ps hold, ``stall`` +36.9 and +70.0 ps (R17 +55.8 and +69.9); at FF,
``broadcast`` +472.2 and +9.1 ps, ``stall`` +395.5 and +31.5 ps.
``make signoff`` ended at 23:12, 4 h 11 min after it started at the
tree stage.

5. Output drivers
=================

The distance from each output's driving cell to its pin (cell origin to
the pin's centre, Manhattan, read from the final database with an odb
query that was not kept):

.. table::

   ================= =========================== ===================
   Database          Largest                     Median of 196
                                                 outputs
   ================= =========================== ===================
   R17 ``eco.odb``   231.5 um, ``scan_out[8]``   34.1 um
                     (BUFx3)
   R20 ``eco.odb``   2.9 um,                     2.6 um
                     ``m_axis_tuser[15]``
                     (its tie cell)
   ================= =========================== ===================

6. Hand-off views
=================

``make handoff`` built every view, and ``make handoff-check`` read each
back and passed, the timing views among them:

.. code-block:: text

   LEF CHECK PASS
   icov_SS.lib against the netlist and SPEF at SS, each port from zero on its own clock, ps
   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        755.4       755.4                   0.0  reg_addr[5]
   input hold       204       -266.4      -266.4                  -0.0  s_axis_tdata[46]
   output setup     195        177.4       177.6                   0.9  m_axis_tdata[15]
   output hold      195        168.3       177.4                 182.8  m_axis_tdata[18]
   LIBERTY CHECK PASS at SS
   output setup     195        498.9       499.4                   0.9  m_axis_tdata[15]
   output hold      195         88.9        92.9                 121.4  m_axis_tdata[3]
   LIBERTY CHECK PASS at FF
   SDC CHECK PASS for mode func
   SDC CHECK PASS for mode shift
   make handoff-check: every view read back

Against R17, where 171 outputs at SS and 168 at FF differed by more than
1 ps (up to 26.0 and 32.5 ps on ``scan_out[3]``), every output's
clock-to-output in the views is now within 0.9 ps of the netlist and
SPEF. The output hold row is not judged: a view holds one clock-to-output
table per output, its latest, so the earliest change of an output is not
in it (integration notes, section 7.2); with the buffers at the pins that
gap is up to 182.8 ps at SS and 121.4 ps at FF (R16: 172.7 and 109.5).
``make handoff`` again dropped 4 shapes on layer 31/0 (the flow's
placement blockages) from the GDS.

``make handoff-check-faults`` then ran the same checks on three broken
views, and each failed for its reason:

.. code-block:: text

   error: the OVERLAP outline of the LEF is not the L
   error: m_axis_tready setup: block 986.810974, view none
   error: matches nothing: get_ports no_such_port
   HANDOFF CHECK FAULTS CAUGHT

``make picture-final`` drew ``runs/r20_final.png``; at this scale it
shows the same block as R16's picture.

7. Release bars on Release 1.0
==============================

``signoff run signoff/icov.toml -D variant=base_eco --release --out
build/signoff/icov-release`` ran in R17's clone of the release commit
a99016a, on R17's database, from 21:21 to 22:23 (UTC), beside R20. It
ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3639 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``"release": true``, and ``python3
scripts/compare_reports.py`` found it equal to R17's own sign-off report
in every verdict, check status, figure and input hash (``REPORTS EQUAL``),
and equal to ``runs/signoff.csv``. Release 1.0 thus passes the release
bars. The tag ``v1.0`` was written before this run and still says that
they were not run.

8. Verdict and what was not run
===============================

Main's flow with each output's buffer beside its pin signs off: SIGNOFF
PASS with every own check passing, and its timing views now pass ``make
handoff-check``, which closes the views' output miss of R16 and R17 on
main. Setup at SS and hold at FF each lost about 1 ps against R17 and
stay positive (+7.0 and +7.2 ps).

Not run:

- ``make signoff`` of this flow from an empty build folder. R20 reused
  R17's synthesis, floorplan and placement, whose stamps were equal; the
  flow repeats exactly at a fixed thread count (R16 and R17 gave the same
  databases), but no run shows it for this flow from synthesis.
- A release of this flow: Release 1.0 stays commit a99016a with R17's
  views. A later release would need the run above from a clean clone of
  its commit.
- ``signoff run --release`` on R20's database.
- The routed ECO's setup and hold repair with routing of the change
  (``ECO_REPAIR = 0``), as in R16 and R17.
