.. ===========================================================================
.. r16_closing_run.rst   make signoff with the scan input and slew fixes
.. ===========================================================================

=======================================================
R16 make signoff with the scan input and slew fixes
=======================================================

1. What was run
===============

Run R16 is ``make signoff`` at NUM_CORES = 12 in a fresh clone of main at
commit 560f359, with its build link pointing to an empty folder and an
empty HOME. No stage was run by hand. The RTL is the frozen one (commit
b8f8ac5), and the synthesis netlist and the placed database are byte for
byte R15's, since both changes act from the tree stage on.

The routed ECO of that commit read -3.77 ps setup at SS on the routed
block (section 5). The run was stopped there, before its sign-off, the
ECO stage was given a setup repair by threshold voltage (commit b11bb72),
the clone was brought to that commit and ``make signoff`` was started
again. Its content stamps left every stage up to the finished block as it
was and ran the ECO stage and everything after it. The block that
sign-off judged therefore comes from the flow of commit b11bb72, whose
stages before the ECO have the same inputs as at 560f359.
``make handoff``, ``make handoff-check`` and ``make picture-final``
followed in the same clone.

2. Changes since run R15
========================

.. table::

   ================================ ============================================ ==========================================
   Change                           Cause in the reports                         Judged at
   ================================ ============================================ ==========================================
   Each scan input passes an        R15's only hold miss: ``scan_in[0]`` to the  Sign-off ``slack`` (section 6)
   HB2xp67 RVT hold buffer placed   first flop of chain 0, -7.2 ps at FF;
   at its chain's first flop        ``scan_in[12]`` at +6.0 ps. The scan
   (``flow/scan_stitch.tcl``)       inputs' data passes only a port buffer, and
                                    shift setup had 261 ps to spare at SS
   The routed ECO gives the driver  R15's electrical miss: one AOI211x1 RVT      ECO stage on R15's routed block, then
   of a pin within 5% of its slew   driving a 55 um routed net, two pins 18.8 ps sign-off ``electrical`` (sections 5, 6)
   limit the next faster threshold  over 320 ps at SS in the flow's extraction
   voltage of the same layout       as in sign-off's
   (``flow/eco.tcl``,
   ``ECO_SLEW_MARGIN = 5``)
   The routed ECO repairs setup by  R16's routed block read -3.77 ps at SS in    ECO stage on R16's routed block
   threshold voltage only, to a     the flow's extraction (3 endpoints), where   (section 5), then sign-off ``slack``
   5 ps margin, and a change of     R15's read +1.12 ps and sign-off agreed
   threshold voltage alone counts   with it to 0.02 ps
   as no change of layout
   (``ECO_SETUP_MARGIN = 5``)
   ================================ ============================================ ==========================================

The slew change was tried first on R15's routed block (``make eco`` on R15's
build): the stage swapped ``_274075_`` from AOI211x1 RVT to LVT, found no
other pin within 5% of its limit, touched no wire, and its report's worst
slew pin was then ``place16676/A`` at 284.2 ps.

.. code-block:: text

   eco: _274206_/A1 near its slew limit, driver _274075_ AOI211x1_ASAP7_75t_R -> AOI211x1_ASAP7_75t_L
   eco: 1 drivers took a faster threshold voltage
   eco: 0 cells added, 0 nets touched, 0 wires removed

On the cause of R15's hold miss, run record R15 (section 6) named the
reference register of the input delays, which the flow fixes at the tree
stage (``u_chan.gen_lane[0].u_lane.in_prb_q[0]``) and sign-off chooses
again (``u_corr.gen_lane[9].u_lane.carry_q[6][1]``). Measured since, with
OpenSTA on R15's routed block and sign-off's extraction at FF, the two
registers' clocks arrive 1.2 ps and 0.0 ps from the mean (216.1 ps), so
the choice explains about 1 ps of the miss. The path's own figures explain
it: the reference's early arrival is 201.2 ps and the capturing flop's
late arrival 236.7 ps, a spread that the 5% derates open on a 220 ps
tree with no common path credited between a reference pin and a register,
while the data passes only a port buffer. Where the flow's earlier view
of +15 ps came from was not traced further. The hold buffer does not
depend on either explanation.

3. Tree and global route
========================

The tree stage took the same placement as R15 and made the same port
register moves (6 registers, 4 clock gate copies, the latest after the
moves -24.4 ps from the mean). With the scan inputs' hold buffers its hold
repair inserted 5,097 buffers (R15: 5,108) and ended at +0.48 ps setup and
+14.72 ps hold in its own timing, as R15's did.

Global routing with the flow's repair took 13 minutes and ended with no
overflow on any layer (1,153,849 um before repair; M2 59.1% used). The
repair ended at +0.218 ps setup in the flow's timing, resized 329 cells
(297 of them by threshold voltage) and inserted 49 buffers and 114 hold
buffers (R15: 118).

4. Detailed routing
===================

The router ran at 12 threads to its own end, 8 passes in 49 minutes, with
a peak of 48.9 GB (the swap file held the rest).

.. table::

   ====== ========== ==========
   Pass   R15        R16
   ====== ========== ==========
   0      31,117     31,332
   1      2,626      2,569
   2      1,261      1,249
   3      23         48
   4      6          10
   5      6          7
   6      0          7
   7      \-         0
   ====== ========== ==========

The routed wire is 870,063 um (R15: 869,997 um).

5. Routed ECO
=============

The ECO stage ran three times on the same routed block. Its view is the
flow's: the flow's extraction at SS and FF in one session, with the
constraints that the flow wrote at the tree stage.

.. table::

   ======= ================================== ============================== =========================================
   Try     Setup repair                       Flow's view after the stage    Sign-off
   ======= ================================== ============================== =========================================
   560f359 none                               setup -3.77 ps (3 endpoints),  not run (stopped before it)
                                              hold -18.26 ps
   b11bb72 the resizer's threshold-voltage    setup +7.96 ps, hold -18.26 ps slack and electrical pass (setup +10.3 ps,
           move, inside the incremental                                      hold +8.7 ps); routing, LVS and
           global route: 3 OA222x2 RVT to                                    parasitics fail on 17 nets with no wire
           SLVT
   d257fc4 own loop with ``replace_cell``,    setup +8.12 ps, hold -18.26    section 6
           before the incremental global      ps, every one of 162,702 wired
           route: the same 3 cells to LVT     nets kept
   ======= ================================== ============================== =========================================

No pin came within 5% of its slew limit on R16's routed block, so the
slew step swapped nothing. The second try's failure came from the order
of the stage. The stage opened the incremental global route before any
repair, and a cell whose master changes inside it marks its nets dirty;
the end of the incremental route then tore up their wires, and no
detailed routing followed since no cell was added or moved:

.. code-block:: text

   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco: 0 cells added, 0 nets touched, 0 wires removed
   fail opens: 17 of 162719 signal nets open: _012105_ (_216285_/A2 on M1 at 249.797 40.905 um does not reach _216339_/A), ...

All 17 nets are nets of the three swapped cells (``_277607_``,
``_277667_``, ``_277678_``). Moving the incremental route after the repair
then made the resizer's move stop the stage with a segmentation fault in
the global router's callback (``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``), in the flow's session and in a plain one.
The third try swaps with ``replace_cell``, which timed the same three
cells to +8.12 ps with LVT where the resizer had taken SLVT. The stage now
also stops when a net that it did not touch has lost its wires; on a copy
of the stage with the old order that stop fired on the 17 nets.

.. code-block:: text

   eco: setup -3.77 ps, _277607_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[2]$_DFF_P_/D
   eco: setup -0.17 ps, _277678_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[9]$_DFF_P_/D
   eco: setup 3.23 ps, _277667_ OA222x2_ASAP7_75t_R -> OA222x2_ASAP7_75t_L on the path to u_detector.candidate_energy_q[8]$_DFF_P_/D
   eco: 3 cells took a faster threshold voltage for setup
   eco: every untouched net keeps its wires (162702 nets)

The flow's view of hold (-18.26 ps) is its two-corner session's, which in
R15 read -48.57 ps where sign-off read -7.2 ps; sign-off judges hold one
corner a session on its own extraction (section 6).

The slew step of the first change was tried on R15's block inside the
incremental global route as well, so the AOI211x1 of section 2 would have
lost its wires in the same way; that block was not signed off again.

6. Sign-off
===========

The whole ``signoff run`` of ``make signoff`` on the block of section 5
took 46 minutes and ended as follows.

.. code-block:: text

   SIGNOFF PASS icov: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty for this run: its two rows (slack and
electrical, from R15) had nothing under them in the first sign-off of
section 5, and were removed in commit d257fc4. Lock was not applicable
only because the clone's parent folder holds no locked limits; ``signoff
lock`` passes in the project. ``record`` passed against the figures that
R15's run wrote into ``runs/signoff.csv``.

.. code-block:: text

   pass setup/func/SS: 0.00812 ns (at least 0), u_detector.limit_q[1]$_DFFE_PP_/QN to u_detector.candidate_energy_q[12]$_DFF_P_/D
   pass hold/func/FF: 0.008326 ns (at least 0), m_axis_tready to u_egress.beat_q$_SDFFE_PP0P_/D
   pass port_skew/func/SS/clk: 0.02252 ns (at most 0.04715), u_egress.word_q[202]$_DFFE_PP_/CLK at 0.3381, mean 0.3606; 0 of 555 port registers over
   pass slew/func/SS: 0 pins over; worst u_synth.u_offdiag_gate.u_icg_local_2/SE 0.2919 ns (at most 0.32)
   pass opens: 0 of 162719 signal nets open

.. table::

   ============================= ================= =================
   Check or figure               R15               R16
   ============================= ================= =================
   Setup at SS, TT, FF (func)    +1.1, +169.9,     +8.1, +170.5,
                                 +231.3 ps         +240.5 ps
   Setup at SS (shift)           +261.2 ps         +262.8 ps
   Hold at SS, TT, FF            -2.8, -4.4,       +31.1, +19.0,
                                 -7.2 ps           +8.3 ps
   Hold on a scan input at FF    -7.2 ps           +8.4 ps
                                 (``scan_in[0]``)  (``scan_in[6]``)
   Port register skew, SS        20.8 ps, 0 over   22.5 ps, 0 over
   Clock slew at TT              48.0 ps           47.5 ps
   Slew pins over 320 ps at SS   2                 0 (worst 291.9 ps)
   IR drop, VDD and VSS          1.40%, \-         1.40%, 1.30% (9.8 mV)
   Power at TT                   95.8 mW           95.8 mW
   DRC beyond stock blocks       0 (66,864 stock)  0 (66,787 stock)
   Placed cells without fill     162,124           162,126
   Cell area                     24,081 um2        24,081 um2
   Routed wire                   869,997 um        870,063 um
   ============================= ================= =================

A second whole run on the same database, ``signoff run
signoff/icov.toml -D variant=base_eco --out build/signoff/icov-record
--record``, beside the hand-off checks and a CI run, gave the same
figures, wrote ``runs/signoff.csv`` from them and ended as follows.

.. code-block:: text

   SIGNOFF PASS icov: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst hold is now a functional input, ``m_axis_tready`` to
``u_egress.beat_q``, at +8.3 ps at FF; it stood at +7.8 ps in R15. The
worst scan input is ``scan_in[6]`` at +8.4 ps at FF, through its port
buffer and hold buffer to ``u_corr.gen_lane[7].u_lane.in_sample_q[32]``;
``scan_in[0]`` is not among the 20 worst hold paths of sign-off's report
at FF. The hold margin left on the input ports is therefore about 8 ps at
FF, less than the 22 ps by which R15's tree-stage view and sign-off
differed on ``scan_in[0]``.

7. Own checks
=============

The own checks of ``make signoff`` all passed on R16's block, and the
target ended ``make signoff: every check passed``.

.. code-block:: text

   VT SHARE PASS: SLVT 6.19% of 162098 cells, limit 32%
   PASS  utilization            50.4% of the L's 56479 um2 (target 52%, within 3 points)
   FLOORPLAN CHECK PASS
   SCAN CHAINS PASS: 16 chains, 22036 flops
   SCAN SHIFT PASS in 235 s
   RESET CHECK PASS in 24 s

.. table::

   ===================================== ================= =================
   Figure                                R15               R16
   ===================================== ================= =================
   Skew over flops and SRAMs, SS         85.7 ps           89.2 ps
   Insertion, SS                         330.5 to 416.2 ps 327.3 to 416.6 ps
   Skew over flops and SRAMs, FF         54.7 ps           55.7 ps
   Insertion, FF                         202.9 to 257.5 ps 202.1 to 257.8 ps
   ``reg_clk`` skew, SS and FF           2.6, 2.6 ps       2.6, 2.7 ps
   ``broadcast`` setup and hold, SS      +387.9, +35.1 ps  +404.9, +31.1 ps
   ``stall`` setup and hold, SS          +28.6, +68.7 ps   +55.8, +69.9 ps
   ``broadcast`` setup and hold, FF      +492.9, +11.5 ps  +502.6, +9.5 ps
   ``stall`` setup and hold, FF          +395.4, +30.8 ps  +404.2, +31.4 ps
   ===================================== ================= =================

8. Hand-off views
=================

``make handoff`` built every view from R16's database and the sign-off
command's SPEF, and ``make handoff-check`` read them back. The LEF check
passes, and the netlist, SPEF and the SDC of each mode read clean in
OpenSTA (``SDC CHECK PASS`` for both modes: +8.1 ps setup and +31.1 ps hold
at SS in ``func``, +262.8 ps setup in ``shift``). The timing views match
the block on every input arc, but not on the outputs, as in R15:

.. code-block:: text

   outline  SIZE 331.776 x 207.360 um, OVERLAP and GDS 235/0 the L less the notch 199.152 114.480 to 331.776 207.360; GDS layers in the notch: 0
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   LEF CHECK PASS
   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        754.5       754.5                   0.0  reg_addr[3]
   input hold       204       -264.7      -264.7                  -0.0  scan_in[10]
   output setup     195        190.9       191.7                  26.0  scan_out[3]
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 171 differing by more than 1.0 ps
   LIBERTY CHECK FAIL: at FF, 0 arcs in one view only, 168 differing by more than 1.0 ps
   make handoff-check: failed: liberty-SS liberty-FF

The run records R13 and R15 gave the cause as the wire from an output's
driver to its port, which ``write_timing_model`` would leave out. That
does not hold for the largest difference: on R15's block, with sign-off's
extraction at SS, the wire from ``scan_out[3]``'s driver to its port adds
0.0 ps (OpenSTA, ``report_checks -to scan_out[3]``), while the view is
26.1 ps early there. The cause is not known, and the Liberty item stays
open.

A later reading of R16's own hand-off views (OpenSTA, ``icov.v`` with
``icov_SS.spef``, the constraints of ``handoff_check_liberty.tcl``,
``report_checks -to scan_out[3]``) does show the wire. The port is driven
by ``u_chan.gen_lane[3].u_lane.acc_q[41]$_DFF_P__scan_hop``, a BUFx3 at the
chain's last flop, 180 um from the pin; its output is at 439.4 ps, and the
wire adds 105.7 ps, with 352 ps of slew at the port, for 545.1 ps. The
view, whose tables are indexed by the net's total capacitance (the pin's
19.1 fF plus the 10 fF load), gives 519.1 ps. The views lump each output's
net into one capacitance on its driver and leave out the wire's
resistance. Of the 16 scan outputs, 14 are driven from 63 to 231 um away
and differ by 4.6 to 26.0 ps at SS; the covariance outputs' buffers stand
up to 51 um from their pins and differ by up to 6.0 ps. The 0.0 ps reading
above does not hold on these files.

9. What was not run
===================

- A second ``make signoff`` from a clean clone of a release commit
  (Release 1.0).
- The routed ECO's setup and hold repair with routing of the change
  (``ECO_REPAIR = 0``).
- A whole sign-off of R15's block after the slew step of section 2: that
  step then ran inside the incremental global route and would have left
  the swapped cell's nets without wires (section 5).
