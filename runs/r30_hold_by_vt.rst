.. ===========================================================================
.. r30_hold_by_vt.rst   Routed ECO: hold between registers by threshold voltage
.. ===========================================================================

=====================================================================
R30 Routed ECO: hold between registers raised by threshold voltage
=====================================================================

1. Why
======

Release 1.3 (run R29) signed off with hold +5.6 ps at FF, on a path
between two registers of a correlator lane
(``u_corr.gen_lane[2].u_lane.snapshot_q[6][8]`` to ``snapshot_q[5][8]``).
The sign-off command's closing guide ('signoff help closing', ASAP7)
reports that in flat timing at a top, hold inside a block read 4 to 6 ps
worse than in the block alone, and says to leave that margin in the
block. In R29's sign-off report six endpoints at FF were under 10 ps:
four between registers (+5.6, +6.7, +7.9 ps, and +10.1 ps for the next)
and three from input ports (``s_axis_tdata[99]`` +7.6 ps, ``scan_in[6]``
+8.2 ps, ``m_axis_tready`` +9.9 ps).

2. The change
=============

Commit 31d64c9 adds a step to the routed ECO (``flow/eco.tcl``, hold by
threshold voltage) after the setup step. While a path that starts at a
register is short of ``ECO_HOLD_VT_MARGIN`` (12 ps) at any corner in the
flow's timer, the cell on that path whose output has the most setup
slack, at least ``ECO_HOLD_VT_SETUP_FLOOR`` (50 ps), takes the next
slower flavour of the same layout (SLVT to LVT, LVT to RVT). A swap that
lowers the block's worst setup slack is undone, and an endpoint whose
path has no such cell left is passed over and named in the log. Every
wire is kept: the flavours of a cell share one layout, so the stage's
later steps count the cell as untouched and route nothing. Paths from
input ports are left out, since their hold rests on the constraints'
budgets (section 5).

Trials on R29's database, each a script that loads the ECO's start and
runs the stage's steps up to this one, found two things:

- A search with ``find_timing_paths -from [all_registers]`` leaves its
  filter on the timer: the worst setup slack then read -2,174.66 ps
  (TNS -608.7 ns) where it was +9.61 ps, so that the check against a
  lower setup slack compared two wrong figures. The step therefore
  searches all paths and drops those whose startpoint is an input port.
- Reading a path's points after another timing query (a pin's setup
  slack) crashed OpenROAD (signal 11 in ``PathExpanded::expand``). The
  step reads the points first.

3. What was run
===============

Run R30 is ``make signoff`` at NUM_CORES = 12 on commit 31d64c9 in a
worktree of main, with its build link pointing to a copy of run R29's
build folder and HOME set to an empty folder. The content stamps found
only the ECO stage's inputs changed (``inputs changed:
build/icov/stamps/eco.sha``), so ``make`` redid the routed ECO and the
whole ``signoff run`` and every own check; no stage was run by hand. The
run started at 08:26:16 UTC on 2026-12-23. Beside the sign-off run, once
its check ``parasitics`` had passed, ``make handoff``, ``make
handoff-check``, ``make handoff-check-faults`` and ``make picture-final``
ran at NUM_CORES = 3 and a lower priority. The swap file was on; the
sampler saw no swap used (section 6).

4. The ECO stage
================

The stage ran from 08:26 to 08:34 (R29: 11 minutes). Its log, in the
order printed (shortened to the cells' names):

.. code-block:: text

   eco: 1 drivers took a faster threshold voltage
   eco: hold -1.77 -> 6.71 ps at u_hyp_buf_0.last_addr_q[5]$_DFF_P_/SI, ...sum_q[7][20] SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (setup slack at its output 595.3 ps)
   eco: hold -1.26 -> 7.05 ps at u_corr.gen_lane[9].u_lane.snapshot_q[6][17]$_DFF_P_/SI, u_hyp_buf_0.last_addr_q[2] ... (538.7 ps)
   eco: hold 5.61 -> 13.62 ps at u_corr.gen_lane[2].u_lane.snapshot_q[5][8]$_DFF_P_/D, ...snapshot_q[6][8] ... (772.7 ps)
   eco: hold 6.69 -> 16.02 ps at u_corr.gen_lane[2].u_lane.sum_q[7][11]$_DFF_P_/SI, u_chan.sample_q[99] ... (602.0 ps)
   eco: hold 6.71 ps at u_hyp_buf_0.last_addr_q[5]$_DFF_P_/SI, no cell on the path has a slower flavour and 50 ps of setup slack
   eco: hold 7.05 ps at u_corr.gen_lane[9].u_lane.snapshot_q[6][17]$_DFF_P_/SI, no cell on the path has a slower flavour and 50 ps of setup slack
   eco: hold 7.86 -> 17.06 ps at u_corr.gen_lane[2].u_lane.sum_q[5][20]$_DFF_P_/SI ... (569.9 ps)
   ...  (eleven more registers, from 8.30 to 11.95 ps, each to 16.9 to 21.5 ps)
   eco: 2 register endpoints stay short of the 12 ps hold margin
   eco: 16 cells took a slower threshold voltage for hold
   eco: 0 cells added, 0 nets touched, 0 wires removed
   eco: every untouched net keeps its wires (162732 nets)

Each of the 16 cells is a launching scan flop, SDFHx1 from LVT to RVT,
and the hold slack of the path judged grew by 6.7 to 9.8 ps.
The flow's worst setup slack stayed at +9.61 ps. The first two paths and
the two endpoints passed over run through nets that are named like an
instance (a scan hop's buffer): the flow's extraction file names such a
net like the instance, the timer does not find its pins (STA-1652), and
the flow times it without its wire. Sign-off had +30.9 and +24.5 ps
there in R29, so those two swaps were not needed, and the two endpoints
are not short of the margin in sign-off.

The databases up to ``final.odb`` are R29's (SHA-1 of ``routed.odb``
5fa4464c..., ``final.odb`` 16f8229e...); ``eco.odb`` is new
(9a2375c1d3971f0574dacb93311217e6a1a4a4db).

5. Sign-off run
===============

The whole ``signoff run`` of ``make signoff`` started at 08:34 on
``eco.odb`` and ended (the tool's lines):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  grid         7 of 7 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  crossings    8 of 8 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  gatesim      22 of 22 items passed, 662 s
   PASS  electrical   13 of 13 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  macros       19 of 19 items passed, 695 s
   PASS  slack        39 of 39 items passed, 697 s
   PASS  corners      11 of 11 items passed, 697 s
   PASS  power        4 of 4 items passed, 698 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 880 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  exceptions   3 of 3 items passed, 1192 s
   PASS  constrained  19 of 19 items passed, 1193 s
   PASS  clocks       16 of 16 items passed, 1193 s
   PASS  sdc          23 of 23 items passed, 1193 s
   PASS  routing      6 of 6 items passed, 1905 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS icov: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``python3 scripts/compare_reports.py`` with R29's release-run report as
the old one and R30's as the new one found the same verdicts, checks and
94 figures, and these changes (the script's lines, shortened):

.. code-block:: text

   differs: figure hold_slack_func_FF_ns: 0.005612 -> 0.007579
   differs: figure hold_slack_func_TT_ns: 0.015612 -> 0.018112
   differs: figure hold_slack_shift_FF_ns: 0.005612 -> 0.007579
   differs: figure hold_slack_shift_TT_ns: 0.015612 -> 0.018112
   differs: figure leakage_power_mw: 0.9788206505162932 -> 0.9787821381590177
   differs: figure power_mw: 95.7694150053756 -> 95.76805498945927
   differs: figure port_skew_ns: 0.020732067480193073 -> 0.02073182355887443
   ...  (clock arrivals and power parts in their seventh digit)
   differs: input .../base_eco/6_final.gds: 28e7b5df415b5bdd -> d13ddb0d77d62b0d
   differs: input .../base_eco/6_final.odb: c359a5141c118875 -> a2b0b05453dc3d92
   REPORTS DIFFER: 24 items

Setup is unchanged (+9.653 ps at SS, +252.0 ps in ``shift``), and so is
hold at SS (+28.3 ps). In the sign-off command's own timing at FF
(``timing/func/FF/sta.tsv``), the worst hold between registers rose from
+5.6 ps to +12.0 ps
(``u_chan.gen_lane[2].u_lane.gen_next[2].next_q[44]`` to
``gen_next[3].next_q[44]``, a scan input), and no register endpoint is
under 12 ps (11 were in R29). The block's worst hold at FF, +7.6 ps, is
now the input port ``s_axis_tdata[99]`` against its budget, as before the
change; at TT it rose from +15.6 to +18.1 ps (a port too), and between
registers at TT it is +20.9 ps.

Paths from input ports were left alone. Their hold at FF is set by the
constraints' minimum input delay against the block's clock, which a top
replaces with its own paths, and the flow's timer reads them up to 29 ps
worse than sign-off. That difference was traced in a trial on R29's
database: the flow read ``scan_in[6]`` at -16.84 ps where sign-off has
+8.18 ps, because the net from ``scan_in_6_port_buffer`` to
``scan_in_6_delay`` is named like its driver and got no wire in the flow
(0.37 fF and 11.0 ps on the buffer, 20.7 ps on the delay cell), where
sign-off's extraction gives it 9.2 fF (18.9 and 37.9 ps). Both timers
launch the path from the same register's clock arrival (199.6 and 199.5
ps). On ``s_axis_tdata[99]``, whose nets are not named like an
instance, the two agree within 0.1 ps (+7.67 ps in the flow, +7.58 ps in
sign-off); the other ports were not compared one by one.

6. Own checks, views and memory
===============================

The own checks of ``make signoff`` (the scripts' lines):

.. code-block:: text

   VT SHARE PASS: SLVT 6.20% of 162128 cells, limit 32%
   FLOORPLAN CHECK PASS
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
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
   broadcast  hold        12.2  u_broadcast.east_sample[65]$_DFF_P_/D
   stall      setup      403.9  u_detector.u_clock_gate.u_icg_local_10/ENA
   stall      hold        31.7  u_ingress.write_index_q$_SDFFE_PP0P_/SI
   PATH GROUPS PASS
   scan shift: 16 chains, pattern of 2936 bits, longest chain 1464, seed 69070
   SCAN SHIFT PASS
   RESET CHECK PASS
   make signoff: every check passed

The clock lines are ``make clock-report`` at SS and FF, and the path
groups SS and FF, in that order; against R29 only the hold of
``broadcast`` at FF changed (+11.6 to +12.2 ps). ``make signoff`` ended
at 09:15:53, 49 min 37 s after its start.

``make handoff`` built every view and again dropped the flow's 4 shapes
on layer 31/0. ``make handoff-check`` passed (``LEF CHECK PASS``,
``LIBERTY CHECK PASS`` at FF and SS with every arc within 1.0 ps, the
same figures as R29's, ``SDC CHECK PASS`` for both modes with worst
setup 9.6 and 252.0 ps and worst hold 28.1 ps, and ``make handoff-check:
every view read back``), and ``make handoff-check-faults`` ended with
``HANDOFF CHECK FAULTS CAUGHT``. The LEF abstract, the six timing views
and both SDC files equal Release 1.3's byte for byte (SHA-1 as in run
record R29, section 6): the swapped flops are not port registers. The
netlist (391268511ddba449af27292ee2062cb07e04ccf2), the SPEF
(225e8c375b0bdb290e278129d1d623ee09c1adcf, one file for the three
corners) and the GDS (e9bf9bfc2aabacd96d4d228278dcf10d3f532b12) differ.
``make picture-final`` drew ``runs/r21_final.png`` byte for byte.

A sampler read the machine's used memory and its swap every 15 seconds
(199 samples): the peak was 27,138 MB (08:56:50, the sign-off run beside
``make handoff``), and no sample saw swap in use.

7. Verdict
==========

Commit 31d64c9 signs off: ``make signoff`` restarted from the routed ECO
on R29's databases gave SIGNOFF PASS (29 checks) and every own check
passed, with hold between registers at FF raised from +5.6 to +12.0 ps,
setup unchanged at +9.7 ps at SS, and the hand-off timing views
unchanged.
