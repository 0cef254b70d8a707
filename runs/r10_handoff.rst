.. ===========================================================================
.. r10_handoff.rst   Hand-off views of run R10, written and read back
.. ===========================================================================

=================================================
R10 Hand-off views, written and read back
=================================================

1. Run
======

``make handoff`` and ``make handoff-check`` were run on the final database
of run R10 (``6_final.odb``, its GDS and netlist) with sign-off's SPEF at SS,
TT and FF, all openroad and sta sessions at 2 threads, while the closing run
went on. A build folder of its own linked R10's files under the names that
the Makefile expects, and ``make -o`` kept the ECO stage from running. The
views took 14 minutes and their checks 19, on a machine shared with the
closing run. The constraints are those of
main at commit df40bd4, newer than the ones R10 was signed with. R10's grid
is cut off from its M8 and M9 pins, so its supply pins show only that the
abstract is written, not a working grid.

Three faults of the flow's or the kit's views were met and worked around on
the way. ``write_abstract_lef`` gives the bounding box and obstructs the
notch, so the abstract is written by ``scripts/abstract_lef.tcl``. The
flow's GDS has its die box on 235/0 and its placement blockages on an
unnamed layer (31/0), both over the notch, so the hand-off GDS carries the L
on 235/0 and drops 31/0. The kit's clock gates have a ``when`` condition on
their clock arcs that OpenSTA drops with ``scan_en`` at 1, which left 36,029
endpoints of mode ``shift`` unconstrained and chose the reference register
among ungated flops only. The timing sessions of the hand-off and its checks
read the SEQ libraries from copies without that condition, as sign-off does.

2. Abstract against the GDS
===========================

The LEF check compares the abstract with the hand-off GDS in KLayout. The
outline, every signal pin (by name, layer and rectangle) and the supply
straps agree, and no obstruction touches the notch. The check fails on two
faults of R10's routing, which the abstract cannot hide.

.. code-block:: text

   outline  SIZE 331.776 x 207.360 um, OVERLAP and GDS 235/0 the L less the notch 199.152 114.480 to 331.776 207.360; GDS layers in the notch: 5
   pins     406 signal pins, 0 LEF shapes not in the GDS, 0 GDS shapes not in the LEF
   supply   M8 VDD 10, VSS 10 straps; M9 VDD 15, VSS 15 straps, equal to the GDS pin shapes
   error: GDS shapes in the notch on 20/0, 40/0, 30/0, 35/0, 25/0
   error: GDS metal outside the LEF's obstructions and pins: M4 0.007 um2 in 7 shapes

The first is M2 to M4 wiring and V2 and V3 cuts up to 0.059 um inside the
notch, near its inner corner and over the notch-south pins. The floorplan
obstructs the notch from 0.1 um off its inner edges, and the router used
that strip. The second is seven M4 wires within 0.004 to 0.012 um of a
covariance or sample pin, closer than the layer's spacing. They lie beside
pins that R10 placed off their tracks, where its router left markers too
(223 on the covariance pins alone). A pin's cut in the obstructions is one spacing wide on each
side. A first try with one track each side left 0.13 um2 of wires on M3 to
M5 outside the obstructions and pins.

3. Timing views against the netlist
===================================

Each view was timed in OpenSTA in a one-instance wrapper, and the netlist
with its SPEF on the same terms: every data port from zero against its own
clock, no derate, no crossing, the constraints' loads.

.. code-block:: text

   icov_SS.lib against the netlist and SPEF at SS, each port from zero on its own clock, ps
   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        853.2       853.2                  -0.0  reg_wdata[29]
   input hold       204       -433.1      -433.1                  -0.0  s_axis_tuser[4]
   output setup     195        110.9       112.7                  18.3  scan_out[8]
   output hold      195        165.2       174.6                 166.2  m_axis_tdata[10]
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 169 differing by more than 1.0 ps

The inputs agree within 0.01 ps at SS and FF. The outputs do not.
``write_timing_model`` builds each clock-to-output table from the driver's
delay over the load and leaves out the resistance of the wire from the
driver to the port, so the view is early by up to 18.3 ps at SS and 24.1 ps
at FF at the budgeted load (169 and 165 outputs more than 1 ps early). It
also holds one table for each output, the latest path, so the earliest change
of an output is up to 166.2 ps (SS) and 97.2 ps (FF) before what the view
gives. The integration notes (section 7.2) carry both limits. The check
stays failing on the outputs until the views carry the wire's delay.

4. Constraints with the netlist and SPEF
========================================

Each hand-off SDC was read by sta with the hand-off netlist and SPEF alone,
beside the kit's Liberty, with every query of the SDC watched.

.. code-block:: text

   icov.v, icov_SS.spef and icov_func.sdc at SS, mode func
   unmatched queries      0
   check_setup            clean
   unannotated drivers    0, beside 1827 that drive no load
   worst setup            -32.8 ps, 34 endpoints below zero
   worst hold             -69.6 ps, 706 endpoints below zero
   SDC CHECK PASS for mode func

.. code-block:: text

   icov.v, icov_SS.spef and icov_shift.sdc at SS, mode shift
   unmatched queries      0
   check_setup            clean
   unannotated drivers    0, beside 1827 that drive no load
   worst setup            235.0 ps, 0 endpoints below zero
   worst hold             -69.6 ps, 706 endpoints below zero
   SDC CHECK PASS for mode shift

Mode ``func`` gives sign-off's setup figure of R10 (-32.8 ps, 34
endpoints) and its worst hold (-69.6 ps, at 706 endpoints against 703), from
the reference registers that at_mean_arrival chose with all three corners
loaded, ``u_synth.diag_raw_q[2][36]`` for ``clk`` and
``u_bridge.reg_rdata[20]`` for ``reg_clk``, in both modes. Mode ``shift``
meets setup, where sign-off's run on R10 missed by 2.58 ns at
``scan_in[15]``, because the constraints of commit df40bd4 time chain 15's
ports on ``reg_clk``. The 1,827 drivers without parasitics drive nothing:
1,810 dummy loads of the tree, 16 unused read bits of the channel SRAM and
the unread ``s_axis_tuser[15]``. The first read of shift, with the kit's
clock gate condition, found 36,029 unconstrained endpoints (section 1).

5. Faults
=========

``make handoff-check-faults`` plants one fault for each check: the abstract
with its bounding box as outline, a view with one setup arc turned into a
hold arc, and an SDC line naming a port that does not exist. Each check
failed for the reason planted, on the outline, on ``m_axis_tready``'s setup
arc found in one view only, and on the query that matches nothing.

.. code-block:: text

   error: the OVERLAP outline of the LEF is not the L
   error: m_axis_tready setup: block 1051.597534, view none
   error: matches nothing: get_ports no_such_port
   HANDOFF CHECK FAULTS CAUGHT

The SDC check had first stopped on the planted line with a Tcl error of its
own, because OpenSTA's warning for an empty query cannot find its SDC line
through the check's wrapper. The wrapper now queries with ``-quiet``.

6. Not run
==========

The views were not read into a chip-level flow, and no other tool than
OpenROAD, OpenSTA and KLayout read them. The TT view was written but not
timed against the netlist. The SDC was read at SS only. The GDS of the
SRAMs is empty, since the kit ships none, so no DRC or LVS of the hand-off
GDS was run. The layout picture was drawn from the same database (README).
