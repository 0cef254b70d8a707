.. ===========================================================================
.. r12_grid_rules.rst   Design rules of the R10 and R12 grids
.. ===========================================================================

===================================
R12 Design rules of the power grid
===================================

1. Markers of run R10
=====================

The sign-off command's ``drc`` check of run R10 left 268 markers in eight
rules that stock blocks do not break. The check runs the flow's KLayout deck
on windows that cover about a fifth of the die, so the counts are a sample.
Each marker was looked up in R10's GDS and in the router's own marker list,
and the classes are given in the following table.

.. table::

   ============ ======= ================================== ============================================
   Rule         Markers Place                              Cause
   ============ ======= ================================== ============================================
   M6.W.2       136     M5 straps under M8 straps,         M5-to-M8 via stacks of the old grid. Their
                        such as (13.26, 27.76)             M6 landing is 1.536 um tall, the limit 0.64.
   V7.M7.EN.1   60      end cuts of the same stacks        M7 landing 0.032 um wide, the end cut flush.
   M4.AUX.3     28      west edge, x under 0.41 um,        Router jogs onto the ``m_axis_tdata`` pins,
                        y 142 to 148 um                    which lay 12 nm off the M4 tracks.
   M4.S.1       4       west edge                          the same pins
   M4.S.2       16      west edge, pin ends at x = 0.4 um  the same pins (21 nm to the next wire end)
   M5.S.2       6       west edge                          the same pins
   V4.S.1-2-3   2       west edge                          the same pins (cuts 12 nm apart)
   V5.S.1-2-3   1       west edge                          the same pins
   M4.AUX.3     2       (186.06, 59.95)                    Router wire abutting the M4 landing of an
                                                           M2-to-M5 stack (router's Short/M4 on VSS).
   M4.S.1       4       (89.05, 179.56), (213.25, 69.40)   Router wires 6 nm from such landings
                                                           (router's Metal Spacing/M4 on VDD).
   M4.S.2       6       (53.04, 127.55), (57.22, 47.96),   Router line ends 20 to 32 nm apart on one
                        (184.68, 77.39)                    track.
   V4.S.1-2-3   3       (88.48, 44.15), (147.11, 53.05),   Router V4 cuts 24 nm apart on adjacent
                        (167.96, 97.86)                    tracks.
   ============ ======= ================================== ============================================

The grid accounts for 196 markers, the off-track pins for 57 and the router
for 15. The router's six markers at the M2-to-M5 stacks are in its own list
after its last pass, so they are unrepaired router faults and not a fault
of the grid, whose landings are legal to the technology LEF.

2. Current grid
===============

The grid of ``flow/pdn.tcl`` since commit 5671821 has no M5-to-M8 stack.
M7 straps join M6 to M8 with V6 and V7 arrays at a cut pitch of 0.078 um,
and V8 arrays at 0.114 um. Three databases with this grid were streamed the
way the flow's ``do-gds`` step does (a DEF written beside the results, then
``def2stream.py`` with the generated ``klayout.lyt``), and the deck was run
on the whole die with M4 to M9 and V4 to V8 kept. The deck's lower layers
were left out because the whole GDS took over 11 GB in the deck. The
results are given in the following table.

.. table::

   ====================================== =========== =========== =========== ===========
   Database                               V4.M5.AUX.2 V5.M6.AUX.2 V6.M7.AUX.2 V7.M8.AUX.2
   ====================================== =========== =========== =========== ===========
   R12 floorplan                          2           2           28          147
   R12 global route (placed, with tree)   2           2           28          147
   Floorplan of commit df40bd4            2           2           28          147
   ====================================== =========== =========== =========== ===========

No other rule of M4 to M9 or V4 to V8 has a marker, and the four AUX.2
rules are among those that stock blocks break. The floorplan of commit
df40bd4 was made from R12's synthesized netlist, and the deck gave the
same counts there with ``deep`` and tiling taken out, as the sign-off
command runs it. The same two steps found 190 M6.W.2 markers in the west
100 um of R10's GDS, so they do see the old stacks. They found no
V7.M7.EN.1 there, so R10's 60 markers of that rule may come from the sign-off
check's windows cutting the stacks.

All 406 signal pins of that floorplan lie on their layer's tracks, where
all 406 of the R12 floorplan did not. ``check_power_grid`` found VDD and VSS
in one piece on R12's global route. On the floorplan it failed with
PSM-0069 on both nets because of the 43 tie cells that the floorplan leaves
stacked at the core's corner until placement. With those cells unplaced it
found both nets in one piece (PSM-0040).

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3. Not checked
==============

No database with the current grid has been routed in detail, so the pin
class and the router's classes can only be judged after routing. The
lower-layer rules were not run on these databases. pdngen leaves out 137
M4-to-M5 vias (PDN-0110) where M5 straps cross the edge of
``u_sample_buf_0`` (x = 148.48 um) and ``u_chan_sram`` (x = 18.79 um), as in
R10 and R12. These leave no marker, and the other straps over those SRAMs
are joined.
