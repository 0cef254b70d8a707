.. ===========================================================================
.. r07_timing.rst   Third timing round, the synthesizer's clamp
.. ===========================================================================

===============================================
R07 Third timing round, the synthesizer's clamp
===============================================

1. Cause
========

The flow maps the whole flat netlist in one ABC run with the speed script,
which sets no delay target of its own (a unit gave the same slack with and
without the flow's -D 943). The measurements below are read as follows.
ABC's target becomes the delay of the slowest cone it can build anywhere
in the design, and area recovery then lets every other cone grow towards
that delay. The carry ripples of MAJ cells seen in runs R04 and R05 are
this area recovery, not yosys's adder mapping, and rewriting one adder in
the RTL cannot hold against it. Each unit synthesized alone with the flow's yosys and ABC
settings comes out far faster than inside the flat netlist, as given in the
following table (worst slack at SS without wires, with the functional
constraints' uncertainty and derates).

.. table::

   ================= ============ ============ ==================
   Unit              Alone (ps)   Flat (ps)    Placed in R04 (ps)
   ================= ============ ============ ==================
   icov_detector     +366         +16          -191
   icov_corr_lane    +413         -7           -65
   icov_chan_lane    +474         -3           -74
   icov_synth        +108         -7           -37
   icov_chan_array   +207         +19          -89
   icov_energy_meter +543         +25          -23
   ================= ============ ============ ==================

The slowest cone alone is the synthesizer's round and clamp, whose 52-bit
increment ahead of the range check maps as a chain of twelve OR4 cells. In
the flat R04 netlist its class (``offdiag_shifted_q`` to ``offdiag_q``) is
the worst one, at -6.9 ps, and every other unit was relaxed to within
about 30 ps of it.

2. Fix
======

The clamp takes its range check from the AND and OR reductions of the
unrounded value and of a 17-bit increment of its low bits (commit 77bff6b).
A SAT proof showed the new function equal to the old one for every value
and shift, and the bench passes bit-exact at 960 cycles a subband. No other
RTL changed.

3. Measure before placement
===========================

``make slack-synth`` reports the worst slack by unit and by register-pair
class of the synthesized netlist in 30 seconds, at SS with the functional
constraints and no wires. Against run R04 it reads as follows.

.. code-block:: text

   R04 netlist     wns -6.9    broadcast 695.0   stall 312.5
   77bff6b         wns +118.2  broadcast 695.0   stall 313.7

      118.2  u_corr...u_lane.square_restart_q  -> u_corr...u_lane.energy_q[*]
      132.3  u_chan.scale_imag_q[*]           -> u_chan.write_imag_q[*]
      141.5  u_chan...u_lane.term_carry_q[*]  -> u_chan...u_lane.acc_q[*]
      147.4  u_detector.candidate_energy_q[*] -> u_detector.lane_hyp[*]

Placement costs each class a different amount. Between the R04 netlist and
the R04 placement the detector's lane select lost 189 to 207 ps, the channel
array's residual tree 107 ps, the lanes' adds 59 to 76 ps and the
synthesizer 30 to 60 ps. These losses added to the new netlist's slacks
predicted about -41 ps for the detector's lane select and more than +40 ps
elsewhere.

4. Placement
============

The netlist of commit 77bff6b (155,280 cells, 27,183 um2 after synthesis,
against 155,858 cells for run R04) was placed with the outline and settings
of run R04 at 4 threads. Synthesis took 14 minutes and the floorplan and
placement 53. Global placement ended at a weighted routing congestion of
1.01, as in run R04. The design area after placement is 28,924 um2, and
SLVT cells are 6.45% of the 151,386 logic cells (``make vt-share``). The
slack was measured with ``make slack-placed``, which gives the R04 figures
exactly when run on the R04 database, and is given in the following table.

.. table::

   ======================== ========= ========= ========== ========== ==========
   Database                 WNS (ps)  TNS (ns)  Endpoints  broadcast  stall
   ======================== ========= ========= ========== ========== ==========
   R04 global placement     -204      -19.9     552        +546       +85
   R04 detailed placement   -191      -17.5     555        +547       +86
   R07 global placement     -69       -2.2      108        +489       +134
   R07 detailed placement   -61       -2.0      106        +580       +131
   ======================== ========= ========= ========== ========== ==========

The classes that still fail after detailed placement are these:

.. code-block:: text

   -61.0  u_detector.candidate_energy_q[*] -> u_detector.lane_hyp[*]
   -37.7  u_chan.launch_lane_q[*]          -> u_chan.scale_real_q[*]
   -22.9  u_detector.candidate_energy_q[*] -> u_detector.list_energy_q[*]
    -9.3  u_chan.launch_lane_q[*]          -> u_chan.scale_imag_q[*]
    -8.7  u_detector.candidate_energy_q[*] -> u_detector.lane_valid[*]
    -3.9  u_corr...u_lane.square_restart_q -> u_corr...u_lane.energy_q[*]

The target of -47 ps is missed by 14 ps. The detector's lane select came
out at -61 ps against the -41 ps predicted. Its worst path still spends
about 400 ps in a ripple of nine MAJ cells for the 48-bit compare and then
about 480 ps in the rank select behind buffers of fanout 12 to 18. The
channel array's lane select into the scale registers lost 190 ps to
placement (+152.7 ps before, -37.7 ps after) against 123 ps in run R04, so
the losses of section 3 are not stable from run to run. These two selects
are the paths to work on next.

5. What was tried and not kept
==============================

A one-hot select of the detector's lane options (in place of the encoded
rank) was faster when the detector was synthesized alone (+399 ps against
+366 ps, before the unit script renamed cells) but the whole netlist with it came out at +51.2 ps instead of
+118.2 ps, with the loss spread over the channel lanes, correlator lanes
and synthesizer, which it does not touch. It was not placed and not kept.
The flat ABC run therefore moves by tens of picoseconds with any change of
the RTL, and a change must be judged on the whole netlist, not on its unit.

6. Not checked
==============

The floorplan check (``make check-floorplan``) passed all 17 items, with the
L used to 51.1%, and the early sign-off run passed placement, constrained,
exceptions and sdc (lock not applicable in the work tree). Hold, the shift
mode and the fast corner were not timed. The clock
tree, routing and the sign-off run were not made. The bench was run on the
RTL (15 of 15 items, 960 cycles a subband), but the mutant and coverage runs
of ``make test`` were not.

The per-unit losses to placement in section 3 come from one run and are
estimates. The unit synthesis of ``scripts/synth_unit.sh`` gives different
slacks for the same RTL after a change of cell names alone (+294 ps against
+346 ps for the synthesizer), so unit figures below about 50 ps of
difference were not taken as results.

7. Next round, not placed
=========================

The two failing selects were taken out of the cycle of their compare and
of their fan-out in the RTL of commits d937bdb, 103be7c and f6fc376. The
detector ranks each candidate against its list one cycle before it inserts
it. Four 48-bit compares against the list and one against the candidate
ahead of it end in a 4-bit rank register (``ranked_above_q``), and the list
insertion and the lane select of the published list take their select from
that register. The final list is therefore valid one cycle later. The
sequencer now waits on the detector's ``final_ready``, which is high from
the last insertion, so the waits of the block specification, section 8, are
unchanged. The channel array selects the sums to scale with a one-hot
register of lane and antenna (``launch_select_q``), loaded together with
``launch_lane_q``, in place of a decode of the two binary registers behind
a high fan-out.

The bench (``signoff run --only lock,design,bench``) passed 15 of 15 items
after each of the three commits, at 960 cycles a subband and 33,860 cycles a
carrier. The detector was also simulated against that of commit 58bb0c4 with
random energies, ties, thresholds of 0 and stall cycles, over 3,000 subbands.
Every publish of lanes, flags and list came exactly one active cycle later,
and ``final_ready`` equalled the old ``final_valid`` on every cycle. The same
comparison failed on three broken copies of the new detector. That
comparison is not part of the project's tests, and the mutant and coverage
runs of ``make test`` were not made.

Both netlists were synthesized with ``make synth`` and timed with ``make
slack-synth``. Commit 58bb0c4, with the units merged since commit 77bff6b,
came out at +99.5 ps against +118.2 ps. Its worst classes were the
correlator lanes' energy sums (+99.5 ps), the channel lanes' accumulators
(+112.1 ps), the synthesizer (+112.5 ps), the channel array's
``launch_lane_q`` to ``scale_imag_q`` (+114.7 ps) and the detector's
``candidate_energy_q`` to ``lane_hyp`` (+125.7 ps). The worst slack into each endpoint of the two selects is
given in the following table, at SS with the functional constraints and no
wires.

.. table::

   ============================== ============ ============
   Endpoint                       58bb0c4 (ps) f6fc376 (ps)
   ============================== ============ ============
   ``u_detector.lane_hyp``        +125.7       +202.7
   ``u_detector.lane_valid``      +129.1       +204.8
   ``u_detector.list_energy_q``   +216.9       +625.6
   ``u_detector.list_index_q``    +229.8       +616.0
   ``u_detector.ranked_above_q``  \-           +199.7
   ``u_chan.scale_real_q``        +135.0       +222.8
   ``u_chan.scale_imag_q``        +114.7       +220.9
   ============================== ============ ============

The whole netlist is given in the following table.

.. table::

   ============================== ============ ============
   Figure                         58bb0c4      f6fc376
   ============================== ============ ============
   WNS, group ``clk`` (ps)        +99.5        +151.0
   Group ``broadcast`` (ps)       +695.0       +695.0
   Group ``stall`` (ps)           +315.2       +309.0
   Standard cells                 155,226      156,543
   Flops                          21,974       22,047
   ============================== ============ ============

The worst classes of commit f6fc376 are now the correlator lanes' energy
sums (+151.0 ps), the channel lanes' accumulators (+152.5 ps), the channel
array's energy sums (+153.9 ps), the synthesizer (+165.4 ps) and the
detector's eligibility compare and pick (``limit_q`` to
``candidate_energy_q``, +167.4 ps). The netlist of commits d937bdb and
103be7c alone, without ``final_ready``, came out at +106.4 ps with the same
select endpoints within 21 ps of those above, so most of the rise in WNS
between the two is the flat ABC run's spread (section 5) and not the
change.

The new netlist was not placed. In run R07 placement cost the detector's
lane select 208 ps and the channel array's lane select 190 ps. If the new
selects lost as much, the detector's would end near -5 ps and the channel
array's near +30 ps. Both now start at a register and no longer drive the
compare's buffer tree, so a smaller loss is expected but not measured. The
eligibility compare and pick, which did not fail in R07, may come next.
