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
   ``icov_TT.lib``,          corner, each written with only that corner
   ``icov_FF.lib``           loaded, with the latest clock-to-output
   ``icov_SS_min.lib``,      Early view of each corner: the same view with
   ``icov_TT_min.lib``,      the earliest clock-to-output, for
   ``icov_FF_min.lib``       ``read_liberty -min`` (since run R23, in
                             Releases 1.2 and 1.3; Release 1.0 and 1.1
                             have none)
   ``icov_SS.spef``,         The sign-off extraction at each corner
   ``icov_TT.spef``,
   ``icov_FF.spef``
   ``icov_func.sdc``,        The constraints of each mode, with every clock
   ``icov_shift.sdc``        arrival reference resolved to a register pin, so
                             they read with the netlist alone
   ========================= ==================================================

The views of Release 1.3 were built from run R29, ``make signoff`` from
a clean clone of the release commit that ended with SIGNOFF PASS, and
read back (run record R29, section 6, which gives each view's SHA-1).
The LEF check passes, the SDC of each mode reads clean with the netlist
and SPEF, and the timing views agree with the netlist and SPEF within
0.1 ps on every input arc, within 0.9 ps on every output's
clock-to-output and, in the early views, within 0.9 ps at SS and FF on
every output's hold. Release 1.3 is Release 1.2's block, placement and
clock tree (runs R25 and R29 share every database up to the global
route) with other wires: its router ran its first three passes in
larger clips (run records R27 and R28), and its LEF abstract equals
Release 1.2's byte for byte, so outline, pins and obstructions are
unchanged, while its timing views and SPEF differ by a few ps (section
7.2). Run R29 repeats the databases of run R28 byte for byte. Each
output's buffer stands beside its pin, at most 2.9 um away (run record
R20, section 5). Release 1.2's views come from run R25, which repeats
the databases of run R21, the release run of Release 1.1, so Release
1.1's views come from the same block as Release 1.2's and lack only the
early views. Release 1.0's views, from run R17's database, differ on
the outputs by more than 1 ps on 171 arcs at SS and 168 at FF, up to
26.0 ps early on ``scan_out[3]``, because their output drivers stood up
to 231 um from the pins (run record R17, section 5, and section 7.2
below); a chip that takes Release 1.0 should time its outputs with the
netlist and SPEF. The tables below are Release 1.3's, and every figure
names its run: a figure of run R29 was measured on Release 1.3's
database, and a figure of an earlier run is given only where Release
1.3's placement, tree or abstract makes it the same (the outline, pins,
macros and scan chains), or where the text says so.

Release 1.4 (commit e452073, tag ``v1.4``, release run R31; first shown
on commit 31d64c9 by run R30, whose databases R31 repeats) changes
only the routed ECO: 16 launching scan flops take the RVT flavour of the
same layout, so that hold between registers at FF is at least +12.0 ps
in sign-off (+5.6 ps in Release 1.3). That leaves the 4 to 6 ps that
the sign-off command's closing guide reports flat timing at a top to
take from hold inside a block; flat timing was not run here. Its LEF
abstract, its six timing views and both SDC files equal Release 1.3's
byte for byte, and its netlist, SPEF and GDS differ (run record R31,
section 6, gives each view's SHA-1). Its sign-off
report differs from R29's only in hold, in power (95.77 mW at TT, as
R29's at the decimals given) and in the clock arrivals and port skew in their seventh digit
(run record R30, section 5), so the figures of run R29 in the tables
below hold for it at the decimals they give.

Run R10 is the first routed block of the frozen RTL. Its
grid was cut off from its M8 and M9 pins (fixed on main since), so its
supply pins show only the form of the abstract, not a working grid. The run record of the R10 hand-off views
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
the notch in run R10. In runs R15, R16, R21 and R29, with the strips obstructed, the GDS has
no shape in the notch (``make handoff-check``), so chip shapes there need
only their own layer's spacing from the notch's edges.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a rectangle on the block's edge, 0.4 um deep. The pins
are listed by edge in the following table. Positions are pin centres along
the edge in um, read from the LEF abstract of run R21 (the same as R16's; run R29's
abstract equals run R25's byte for byte), which places every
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

Power at the workload was 95.8 mW at TT in run R29 (95.77 mW), as in runs
R15, R16 and R21 (95.9 mW in R13), 27.0 mW of it the SRAMs in R16, R21 and
R29 (27.05 mW in R29). Both are estimates (section 10). The SRAMs'
share is not characterised. It takes for each macro the internal power of its typical
Liberty view, plus 1.5 mW an instance that the sign-off limits add.

The block's static drop is held to 3% of the supply on each rail, from its
M9 straps to every cell, at the workload's power. In run R29 the worst drop
was 1.40% on VDD (9.78 mV) and 1.30% on VSS (9.08 mV), both at
``u_chan_sram``, as in runs R16 and R21 (1.40% on VDD in R13 and R15),
which is the share of the chip's drop
budget that the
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
clock-report`` on run R29 with the sign-off extraction. The SRAM clock
pins' load in them comes from the typical views, so they are estimates
(section 10). Each SRAM's clock pin hangs on a buffer of its own one level
above the leaves, so the SRAMs clock slightly ahead of the flops.

.. table::

   ========= ======= ====================== ========== ============================
   Clock     Corner  Insertion, min to max  Skew (ps)  Sinks
                     (ps)
   ========= ======= ====================== ========== ============================
   clk       SS      325.5 to 410.5         85.0       21,962 flops, 6 SRAMs
   clk       FF      201.2 to 252.9         51.7       the same
   reg_clk   SS      72.8 to 75.1           2.3        84 flops
   reg_clk   FF      42.0 to 44.2           2.3        the same
   ========= ======= ====================== ========== ============================

The registers on port paths of ``clk`` lie within 20.7 ps of the mean
arrival at SS (15.5 ps at TT, 12.6 ps at FF) in run R29 (R21: 21.5 and
13.2 ps at SS and FF; R16: 22.5 and 13.8 ps), against the 47.2 ps that the port
budgets allow, and those of ``reg_clk`` within 1.1 ps.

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
hand-off SDC names as one register's clock pin. In run R29 that arrival was
356.1, 265.4 and 214.5 ps for ``clk`` at SS, TT and FF, and 68.1, 50.3 and
39.9 ps for ``reg_clk``, measured by sign-off (R21: 357.3, 266.6 and
215.8 ps, and 68.5, 50.5 and 40.1 ps; R16: 360.6, 268.8 and
217.3 ps, and 68.3, 50.4 and 40.1 ps).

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
late view (``icov_SS.lib``) gives each output its latest path, and the
early view (``icov_SS_min.lib``) its earliest, with every other arc the
same. A chip reads both for each corner, for example ``read_liberty -max
icov_FF.lib`` and ``read_liberty -min icov_FF_min.lib``, so that hold on
the outputs uses the early view. The largest arc of each kind in the
views of Release 1.3 (run R29) is given in the following table, with
the smallest clock-to-output of the early views, in ps from the clock
pin, at the load of section 7.1 plus the pin's own capacitance, as
OpenSTA reads it. ``scripts/view_arcs.py`` generated the table from the
six views of run R29. Release 1.2's views (run R25, the same table as
the views of run R23) differ from it by up to 5.9 ps in any entry, on the
clock-to-output of ``s_axis_tready`` at SS (737.4 ps in Release 1.2),
since only the wires changed.

.. table::

   ==================== =============== ============== ============== ==============
   Ports                Arc             SS             TT             FF
   ==================== =============== ============== ============== ==============
   Sample stream inputs setup, hold     160.8, 257.7   110.1, 199.0   103.8, 168.6
   ``m_axis_tready``    setup, hold     -71.0, 205.7   -79.8, 176.0   -76.7, 159.0
   Register inputs      setup, hold     247.7, -9.2    169.3, 0.0     128.8, 6.4
   ``scan_in[0:14]``    setup, hold     -46.1, 215.0   -51.1, 175.3   -45.6, 153.7
   ``scan_in[15]``      setup, hold     57.5, -29.1    34.5, -10.3    22.0, -2.7
   ``rst_n``            setup           -278.2         -213.0         -176.3
   ``reg_rst_n``        setup           -42.6          -30.1          -25.5
   ``s_axis_tready``    clock to output 731.5          517.5          397.3
                        earliest        518.6          381.8          302.6
   Covariance outputs   clock to output 678.6          505.5          413.2
                        earliest        431.8          324.9          262.4
   Register outputs     clock to output 224.7          156.7          119.1
                        earliest        175.8          126.0          96.3
   ``scan_out[0:14]``   clock to output 651.9          487.2          390.1
                        earliest        485.4          355.4          280.8
   ``scan_out[15]``     clock to output 266.1          182.1          133.9
                        earliest        252.0          173.7          129.1
   ``clk`` pin          clock tree path 253.6 to 367.5 199.4 to 282.3 168.0 to 234.6
   ``reg_clk`` pin      clock tree path 53.2 to 65.2   40.0 to 46.7   32.4 to 36.9
   ==================== =============== ============== ============== ==============

The views were written from the constraints without their driving cells and
carry no derate, so the chip applies its own. ``scan_en`` has no arc, because
mode ``func`` holds it at 0, and mode ``shift`` has no view. The views have
these limits, which ``make handoff-check`` measured on runs R21, R23, R25
and R29 against the netlist with its SPEF, each port timed from zero against its
own clock:

* The input setup and hold arcs agree with the netlist within 0.1 ps at
  SS and FF.
* The clock-to-output is the latest path at each load, and agrees with
  the netlist within 0.9 ps at SS and FF on every output at the budgeted
  load. The view lumps each output's net into one capacitance on its
  driver (the pin's capacitance in the view) and leaves out the wire's
  resistance, which is small here because each output's buffer stands
  beside its pin, at most 2.9 um away (run record R20, section 5).
  Release 1.0's views, from run R17, are early by up to 26.0 ps at SS
  and 32.5 ps at FF at the budgeted load, most on the scan outputs, whose
  drivers stood at their chains' last flops up to 231 um from the pins:
  on ``scan_out[3]`` at SS the wire from a BUFx3 180 um away added
  105.7 ps and brought the slew at the port to 352 ps (run records R16,
  section 8, and R17, section 5). A chip that takes Release 1.0 should
  time its outputs with the netlist and SPEF.
* The early views of runs R23 and R25 (Release 1.2) agree with the
  netlist on every output's hold within 0.8 ps at SS and 0.9 ps at FF,
  and those of run R29 (Release 1.3) within 0.9 ps at SS and FF.
  They were computed without the constraints' derates, like the late
  views.
* Release 1.0 and 1.1 have no early view. Hold at the chip on the outputs,
  taken from their late views alone, is optimistic by up to 121.4 ps at
  FF (182.8 ps at SS) in Release 1.1's views (Release 1.0's: 109.5 and
  172.7 ps). A chip that takes either release should time hold on these
  ports with the netlist and SPEF, or take Release 1.2, whose block is
  Release 1.1's (run R25), or Release 1.3.

8. Scan
=======

Scan flops are swapped in and stitched in the layout into 16 chains. Chains 0
to 14 are on ``clk`` and chain 15 on ``reg_clk``. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The chain lengths of run R29 are given in
the following table, from its scan shift simulation (the same as run
R21's).

.. table::

   ================= ========= ===========================
   Chains            Clock     Flops (run R29)
   ================= ========= ===========================
   0, 3, 7, 11       clk       1,463 each
   1, 2, 4 to 6,     clk       1,464 each
   8 to 10, 12 to 14
   15                reg_clk   80
   ================= ========= ===========================

``scan_en`` high makes every flop shift and every clock gate pass its clock.
Mode ``shift`` holds it at 1 and both resets inactive, and runs both clocks at
10 ns. A pattern needs 1,464 shift cycles of ``clk``. Mode ``func`` holds
``scan_en`` at 0. Scan shift was simulated on the routed block of run R29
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
   95.8 mW (R29)                  an instance
   Supply drop                    the power above
   DRC and LVS of the block       the SRAMs as abstracts, with no layout inside
   ============================== ===============================================
