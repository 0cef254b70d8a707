.. ===========================================================================
.. integration.rst   Queenfish-ICE notes for chip integration
.. ===========================================================================

=====================================
Queenfish-ICE integration notes
=====================================

1. Block
========

Queenfish-ICE (cell ``icov``) is a flat ASAP7 hard macro with six SRAM
macros, clocked by ``clk`` at 943 ps and ``reg_clk`` at 4.0 ns. Its ports,
framing, registers and reset behaviour are given in the interface
specification, and its function in the block specification. It is handed to
the chip as the views in the following table, which ``make handoff`` writes
from the final database into ``build/icov/handoff`` and ``make
handoff-check`` reads back.

.. table::

   ========================= ==================================================
   View                      Content
   ========================= ==================================================
   ``icov.gds``              The streamed block, with the L on the die-area
                             layer 235/0 and the flow's placement-blockage
                             layer removed
   ``icov.lef``              LEF 5.8 abstract: L outline, signal pins, supply
                             pins on M8 and M9, obstructions on M1 to M7
   ``icov.v``                The final netlist
   ``icov_SS.lib``,          Liberty timing view of mode ``func`` at each
   ``icov_TT.lib``,          corner, each written with only that corner loaded
   ``icov_FF.lib``
   ``icov_SS.spef``,         The sign-off extraction at each corner
   ``icov_TT.spef``,
   ``icov_FF.spef``
   ``icov_func.sdc``,        The constraints of each mode, with every clock
   ``icov_shift.sdc``        arrival reference resolved to a register pin, so
                             they read with the netlist alone
   ========================= ==================================================

The views were built from run R16, ``make signoff`` from a clean checkout
that ended with SIGNOFF PASS, and read back (run record R16, section 8).
The LEF check passes, and the SDC of each mode reads clean with the
netlist and SPEF. The timing views match the block on every input arc;
their outputs differ from the netlist and SPEF by more than 1 ps on 171
arcs at SS and 168 at FF, up to 26.0 ps early at SS on ``scan_out[3]``.
A view lumps each output's net into one capacitance on its driver and
leaves out the wire's resistance, so it is early where the driver sits
away from its pin: a scan output's driver stands at its chain's last flop,
up to 231 um from the pin (section 7.2). Main's flow since run R18 puts
each output's buffer beside its pin; its run R20 signed off, and its
views agree with its netlist and SPEF within 0.9 ps on every output at
SS and FF (run record R20). No release holds those views yet, and the
tables below are the release's. Every figure below names its run. Run R10 is the first routed block of the frozen RTL. Its grid was cut off from its M8 and M9
pins (fixed on main since), so its supply pins show only the form of the
abstract, not a working grid. The run record of the R10 hand-off views
gives what the checks found on them.

2. Outline
==========

The block is an L, a box with its north-east corner cut out. The corner
points are given in the following table, in um from the block's origin at
its south-west corner.

.. table::

   ========================= ==============================================
   Item                      Value
   ========================= ==============================================
   Bounding box (LEF SIZE)   331.776 x 207.360
   Notch                     199.152 114.480 to 331.776 207.360
   Outline, counter-         (0, 0) (331.776, 0) (331.776, 114.480)
   clockwise                 (199.152, 114.480) (199.152, 207.360) (0, 207.360)
   Area of the L             56,478.95 um2
   Core                      2.160 um inside every edge of the L
   ========================= ==============================================

The notch belongs to the chip, which may place and route anything there.
The block has no rows, cells, grid or obstruction in it, and the abstract's
obstructions stop at its edges. The sample-stream pins face into the notch
along its two inner edges (section 3), so the sample source, the channel
estimator's SRAM bank of the block specification (section 7), can sit in the
notch against them.

The abstract gives the L on the OVERLAP layer, which the kit's technology LEF
has commented out. A chip technology LEF must define that layer for its tools
to take the L. Without it, OpenROAD warns (ODB-0176) and keeps the bounding
box, but the obstructions, which cover only the L, still leave the notch
open.

The floorplan obstructs the notch on every layer. Along its two inner
edges a strip of 0.1 um stays open on that edge's pin layer only (M3 on the
south edge, M4 on the west edge), so that the sample-stream pins do not
touch an obstruction of their own layer; every other layer is obstructed
right to the edge. In run R13, when the strip was open on every layer, the
router ran M2 to M5 wires and their vias through it, up to 0.059 um into
the notch in run R10. In runs R15 and R16, with the strips obstructed, the GDS has
no shape in the notch (``make handoff-check``), so chip shapes there need
only their own layer's spacing from the notch's edges.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a rectangle on the block's edge, 0.4 um deep. The pins
are listed by edge in the following table. Positions are pin centres along
the edge in um, read from the LEF abstract of run R16, which places every
pin on a routing track of its layer.

.. table::

   ================== ============= ===== ======================== ========== ========
   Ports              Edge          Layer Order                    First,     Pitch
                                                                   last       (um)
   ================== ============= ===== ======================== ========== ========
   s_axis_tdata[0:63] notch west,   M4    bit 0 first, northwards  y 116.460, 0.192
                      x = 199.152                                  128.556
   s_axis_tdata       notch south,  M3    tdata[64:127],           x 201.141, 0.144
   [64:127], tuser,   y = 114.480         tuser[0:15], tlast,      212.949
   tlast, tvalid,                         tvalid, tready, east-
   tready                                 wards
   m_axis_tdata,      west,         M4    tdata[0:127],            y 141.276, 0.096
   tuser, tlast,      x = 0               tuser[0:15], tlast,      155.292
   tvalid, tready                         tvalid, tready,
                                          northwards
   Register port      south, y = 0  M5    reg_req, reg_write,      x 126.300, 0.192
                                          reg_addr, reg_wdata,     140.508
                                          reg_ack, reg_rdata,
                                          eastwards
   Clocks and resets  south, y = 0  M5    reg_rst_n, reg_clk, clk, x 142.428, 1.152
                                          rst_n, eastwards         145.884
   Scan               south, y = 0  M5    scan_en, scan_in[0:15],  x 147.612, 0.192
                                          scan_out[0:15],          153.756
                                          eastwards
   ================== ============= ===== ======================== ========== ========

The pins are 0.018 um wide on M3 and 0.024 um on M4 and M5. The abstract
leaves each pin's depth free of obstruction for the layer's spacing on
either side along the edge, so the chip's router reaches it from outside.
``clk`` and ``reg_clk`` are marked USE CLOCK. ``s_axis_tuser[15]`` is read
by nothing and ``m_axis_tuser[15]`` is tied to 0 (interface specification,
sections 2 and 3).

3.2 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, given in the following
table. Each strap is 1.6 um wide, and VSS and VDD alternate with a gap of
1.6 um.

.. table::

   ===== ===== ============ ============================== ======== ====================================
   Net   Layer Direction    Position of the strap's lower  Count    Extent
                            edge (um)
   ===== ===== ============ ============================== ======== ====================================
   VSS   M8    east-west    y = 5.36 + 21.6 k, k = 0 to 9  10       full width south of the notch,
                                                                    x 0 to 198.252 beside it
   VDD   M8    east-west    y = 8.56 + 21.6 k, k = 0 to 9  10       the same
   VSS   M9    north-south  x = 5.36 + 21.6 k, k = 0 to 14 15       full height west of the notch,
                                                                    y 0 to 113.58 below it
   VDD   M9    north-south  x = 8.56 + 21.6 k, k = 0 to 14 15       the same
   ===== ===== ============ ============================== ======== ====================================

The chip's grid joins the block at its M9 straps, from above. The block's
drop analysis feeds each net at those straps, so the chip must reach every
one of them. In run R10 the straps were not yet joined to the grid below
them. M8 and M9 over the block hold nothing but these straps, and the
abstract obstructs neither layer. M1 to M7 are obstructed over the whole L.

4. Power and supply drop
========================

Power at the workload was 95.8 mW at TT in runs R15 and R16 (95.9 mW in R13),
27.0 mW of it the SRAMs in R16. Both are estimates (section 10). The SRAMs'
share is not characterised. It takes for each macro the internal power of its typical
Liberty view, plus 1.5 mW an instance that the sign-off limits add.

The block's static drop is held to 3% of the supply on each rail, from its
M9 straps to every cell, at the workload's power. In runs R13, R15 and R16 the
worst drop was 1.40% (9.8 mV, at ``u_chan_sram`` on VDD in R15 and R16; 1.30% on VSS in R16), which is the share of the chip's drop budget that the
block takes when its M9 straps are held at the supply. A chip that feeds
the straps at a few points, such as bumps, adds the drop along the straps.

5. Clocks
=========

The two clocks are asynchronous to each other, and are given in the
following table. The register port crosses between them by a handshake
through two-flop synchronizers, with address and data held stable across it.
Every crossing is bounded in the constraints by a maximum delay of 943 ps
without clock latency, with its hold check removed.

.. table::

   ========= ================ ============= ========================
   Clock     Period, mode     Period, mode  Uncertainty (setup,
             ``func``         ``shift``     hold)
   ========= ================ ============= ========================
   clk       943 ps           10 ns         28 ps, 8 ps
   reg_clk   4000 ps          10 ns         120 ps, 8 ps
   ========= ================ ============= ========================

The insertion delay from the clock pin to the flops and SRAMs, and its spread
(the skew over those sinks), are given in the following table from ``make
clock-report`` on run R16 with the sign-off extraction. The SRAM clock
pins' load in them comes from the typical views, so they are estimates
(section 10). Each SRAM's clock pin hangs on a buffer of its own one level
above the leaves, so the SRAMs clock slightly ahead of the flops.

.. table::

   ========= ======= ====================== ========== ============================
   Clock     Corner  Insertion, min to max  Skew (ps)  Sinks
                     (ps)
   ========= ======= ====================== ========== ============================
   clk       SS      327.3 to 416.6         89.2       21,962 flops, 6 SRAMs
   clk       FF      202.1 to 257.8         55.7       the same
   reg_clk   SS      72.9 to 75.5           2.6        84 flops
   reg_clk   FF      42.0 to 44.7           2.7        the same
   ========= ======= ====================== ========== ============================

The registers on port paths of ``clk`` lie within 22.5 ps of the mean
arrival at SS (13.8 ps at FF) in run R16, against the 47.2 ps that the port
budgets allow, and those of ``reg_clk`` within 1.2 ps.

The chip's clock tree must balance these insertion delays at the block's
clock pins. Each timing view carries them as the clock pin's minimum and
maximum clock tree path, and its port arcs count from the clock pin
(section 7.2).

6. Resets
=========

Each reset is asynchronous and active low, and enters a two-flop synchronizer
of its own clock that asserts at once and releases on two edges. A reset of
one domain leaves the other working. The outcome of each reset alone is given
in the following table, in rising edges of the reset's own clock, from the
interface specification (section 5).

.. table::

   ========== ======== ========================================== ============
   Reset      Clock    Ports                                      Logic out of
                                                                  reset after
                                                                  the release
   ========== ======== ========================================== ============
   rst_n      clk      ``s_axis_tready`` and ``m_axis_tvalid``    5 edges
                       fall on the second edge and open again
                       within 6 cycles of the release. Subbands
                       not yet sent are lost, and the registers
                       return to their reset values
   reg_rst_n  reg_clk  ``reg_ack`` falls on the second edge. An   7 edges
                       access the core has carried out stands,
                       one in flight is carried out once or not
                       at all
   ========== ======== ========================================== ============

Every port output changes only on an edge of its own clock, also while a
reset asserts, and a pulse shorter than a cycle still gives a full reset. At
power-on the port outputs are defined from the second clock edge while the
reset is held. The constraints bound each reset to its synchronizer by a
maximum delay of 943 ps with no hold check, and the timing views carry a
setup arc of each reset to its clock (section 7.2). Both resets are held
inactive in mode ``shift``.

7. Port timing
==============

7.1 Budgets
-----------

The port budgets of the constraints are given in the following table. They
count from the mean clock arrival at the block's registers, which each
hand-off SDC names as one register's clock pin. In run R16 that arrival was
360.6, 268.8 and 217.3 ps for ``clk`` at SS, TT and FF, and 68.3, 50.4 and
40.1 ps for ``reg_clk``, measured by sign-off (R10: 457.0, 339.4 and
273.1 ps, and 69.7, 51.5 and 40.8 ps).

.. table::

   ==================== ================================== ========= =============== ======
   Interface            Ports                              Clock     Delay outside,  Load
                                                                     min and max     (fF)
                                                                     (ps)
   ==================== ================================== ========= =============== ======
   Sample stream        ``s_axis_tdata``, ``tuser``,       clk       0, 330          4
                        ``tlast``, ``tvalid`` in,
                        ``s_axis_tready`` out
   Covariance stream    ``m_axis_*`` out,                  clk       0, 470          10
                        ``m_axis_tready`` in
   Register port        ``reg_req``, ``reg_write``,        reg_clk   0, 1800         10
                        ``reg_addr``, ``reg_wdata`` in,
                        ``reg_ack``, ``reg_rdata`` out
   Scan chains 0 to 14  ``scan_en``, ``scan_in[0:14]``,    clk       0, 283          10
                        ``scan_out[0:14]``
   Scan chain 15        ``scan_in[15]``, ``scan_out[15]``  reg_clk   0, 1200         10
   Every port, mode     as above                           as above  0, 3000         4, and
   ``shift``                                                                         10 on
                                                                                     scan_out
   ==================== ================================== ========= =============== ======

Every input is driven by a BUFx2_ASAP7_75t_L in the constraints, and the
load is on each output.

7.2 Timing views
----------------

Each timing view holds, for every input, a setup and a hold arc to its clock
pin and, for every output, a clock-to-output arc as a table over the total
capacitance of the output's net, the pin's own capacitance included. The
largest arc of each kind in run R16's views, those handed off, is given in
the following table, in ps from the clock pin, with the clock-to-output at
the load of section 7.1 plus the pin's own capacitance, as OpenSTA reads
it. ``scripts/view_arcs.py`` generated the table from the three views.

.. table::

   ==================== =============== ============== ============== ==============
   Ports                Arc             SS             TT             FF
   ==================== =============== ============== ============== ==============
   Sample stream inputs setup, hold     160.5, 256.7   102.5, 196.0   91.5, 164.9
   ``m_axis_tready``    setup, hold     -79.9, 207.8   -74.6, 178.0   -70.6, 160.9
   Register inputs      setup, hold     250.4, -8.9    172.5, 0.6     132.5, 6.9
   ``scan_in[0:14]``    setup, hold     -47.5, 216.8   -48.5, 177.1   -46.3, 155.0
   ``scan_in[15]``      setup, hold     57.3, -28.9    34.2, -10.0    21.7, -2.3
   ``rst_n``            setup           -277.9         -213.1         -176.5
   ``reg_rst_n``        setup           -42.2          -30.0          -25.8
   ``s_axis_tready``    clock to output 723.3          513.3          394.9
   Covariance outputs   clock to output 664.2          498.4          403.8
   Register outputs     clock to output 223.9          157.4          119.4
   ``scan_out[0:14]``   clock to output 588.2          441.3          358.1
   ``scan_out[15]``     clock to output 237.6          162.9          120.2
   ``clk`` pin          clock tree path 253.3 to 371.8 199.2 to 286.8 168.2 to 238.8
   ``reg_clk`` pin      clock tree path 53.5 to 65.7   40.1 to 47.1   32.5 to 37.4
   ==================== =============== ============== ============== ==============

The views were written from the constraints without their driving cells and
carry no derate, so the chip applies its own. ``scan_en`` has no arc, because
mode ``func`` holds it at 0, and mode ``shift`` has no view. The views have
these limits, which ``make handoff-check`` measured on run R16 against the
netlist with its SPEF, each port timed from zero against its own clock:

* The input setup and hold arcs agree with the netlist within 0.001 ps at
  SS and FF.
* The clock-to-output is the latest path at each load. It is early by up
  to 26.0 ps at SS and 32.5 ps at FF at the budgeted load in R16's views,
  most on the scan outputs; 171 of 195 outputs at SS differ by more than
  1 ps, and none is late. The view lumps each output's net into one
  capacitance on its driver (the pin's capacitance in the view) and leaves
  out the wire's resistance. On ``scan_out[3]`` at SS, read in OpenSTA from
  the hand-off netlist and SPEF, the wire from the driver, a BUFx3 at the
  chain's last flop 180 um from the pin, adds 105.7 ps and brings the slew
  at the port to 352 ps; the view gives 519.1 ps at the port where the
  block gives 545.1 ps. Fourteen of the 16 scan outputs' drivers stand 63 to
  231 um from their pins (``scan_out[0]`` 34 um, ``scan_out[15]`` 14 um), and the buffers of the other outputs up to 51 um (median of
  all outputs 33 um). The chip should time the scan outputs, and any
  output where a few ps count, with the netlist and SPEF. In run R20,
  from main's flow with each output's buffer beside its pin (at most
  2.9 um away), every output of the views was within 0.9 ps of the
  netlist and SPEF at SS and FF. Earlier records
  (R13, R15) named the same wire; the reading of 0.0 ps for it on R15 does
  not hold on R16's hand-off netlist and SPEF.
* A view holds one clock-to-output table per output, so the earliest change
  of an output is not in it. Hold at the chip on the outputs, taken from the
  FF view, is optimistic by up to 109.5 ps (172.7 ps at SS) in R16's views. The chip should
  time hold on these ports with the netlist and SPEF, or add that margin.

8. Scan
=======

Scan flops are swapped in and stitched in the layout into 16 chains. Chains 0
to 14 are on ``clk`` and chain 15 on ``reg_clk``. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The chain lengths of run R16 are given in
the following table, from its scan shift simulation.

.. table::

   ================= ========= ===========================
   Chains            Clock     Flops (run R16)
   ================= ========= ===========================
   0, 3, 7, 11       clk       1,463 each
   1, 2, 4 to 6,     clk       1,464 each
   8 to 10, 12 to 14
   15                reg_clk   80
   ================= ========= ===========================

``scan_en`` high makes every flop shift and every clock gate pass its clock.
Mode ``shift`` holds it at 1 and both resets inactive, and runs both clocks at
10 ns. A pattern needs 1,464 shift cycles of ``clk``. Mode ``func`` holds
``scan_en`` at 0. Scan shift was simulated on the routed block of run R16
with a pattern of 2,936 bits shifted through all 16 chains and no bit
lost (gate-level checks, section 2).

9. SRAMs, keep-outs and blockages
=================================

The six SRAMs are the kit's fakeram macros, placed as in the following table
(um). Each has a halo of 2 um without rows, and its supply pins on M4 are
joined by the M5 straps that cross them.

.. table::

   ======================== ================= ====== =========================
   Instance                 Macro             Orient Box
   ======================== ================= ====== =========================
   u_ring_sram.u_macro      fakeram7_64x256   MY     2.160 158.400
                                                     35.410 205.200
   u_chan_sram.u_macro      fakeram7_128x64   MY     2.160 116.640
                                                     18.880 138.240
   u_sample_buf_0.u_macro   fakeram_256x128   R0     148.432 121.200
                                                     165.152 205.200
   u_sample_buf_1.u_macro   fakeram_256x128   R0     180.272 121.200
                                                     196.992 205.200
   u_hyp_buf_0.u_macro      fakeram_256x64    R0     217.152 70.320
                                                     233.872 112.320
   u_hyp_buf_1.u_macro      fakeram_256x64    R0     248.992 70.320
                                                     265.712 112.320
   ======================== ================= ====== =========================

Inside the block, soft placement blockages fill the three channels between
macros that stand side by side, and a hard placement blockage covers the
notch from its core edge, 2.16 um inside the notch's edges. None of these
reaches the chip, which sees the abstract alone.

The kit ships no layout for the fakeram macros, so the GDS holds them as
empty cells of the macros' names. The chip must merge the SRAMs' own layout,
whose pins and obstructions must match the fakeram LEF, before DRC and LVS at
its level.

10. Estimates
=============

The SRAMs have typical Liberty views and abstract layout views only. The
figures that rest on them are estimates, and are listed in the following
table.

.. table::

   ============================== ===============================================
   Figure                         Rests on
   ============================== ===============================================
   Timing through an SRAM at SS   the typical view, with a 10% derate on its arcs
   and FF (no port arc passes     (block specification, section 4)
   through one, run R10)
   Clock insertion and skew       the SRAM clock pins' load from the typical view
   SRAMs' power, 27.0 mW of       internal power of the typical view plus 1.5 mW
   95.8 mW (R16)                  an instance
   Supply drop                    the power above
   DRC and LVS of the block       the SRAMs as abstracts, with no layout inside
   ============================== ===============================================
