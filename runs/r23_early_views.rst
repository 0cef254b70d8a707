.. ===========================================================================
.. r23_early_views.rst   Early timing views for hold on the outputs
.. ===========================================================================

==============================================
R23 Early timing views for hold on the outputs
==============================================

1. Cause
========

``write_timing_model`` gives each output of the block one clock-to-output
table, from its latest path. A chip that reads only that view times hold
on the outputs against the late delay. In the views of Release 1.1 (run
R21), ``make handoff-check`` listed that gap without judging it:

.. code-block:: text

   output hold      195        168.3       177.4                 182.8  m_axis_tdata[18]
   LIBERTY CHECK PASS at SS
   output hold      195         88.9        92.9                 121.4  m_axis_tdata[3]
   LIBERTY CHECK PASS at FF

Hold on ``m_axis_tdata[18]`` taken from the SS view was 182.8 ps
better than the netlist with its SPEF gave.

2. Fix
======

``make handoff`` now writes an early view beside each late one
(``icov_SS_min.lib``, ``icov_TT_min.lib``, ``icov_FF_min.lib``), in the
same session as the late view of its corner
(``scripts/handoff_early_view.tcl``). It is a copy of the late view in
which every output's four tables (``cell_rise``, ``cell_fall`` and their
transitions) hold the earliest arrival and slew at the same loads, each
output loaded at the points of its own index, and the library is named
``icov_SS_min`` and so on. The chip reads it with ``read_liberty -min``
beside the late view's ``read_liberty -max``.

The first version kept the constraints' derates (5% on cells and nets),
and the early view then came out up to 19.1 ps early at FF on
``scan_out[7]``, 5% of its arrival, while the late view agrees with the
block without derates. The script therefore removes the derates
(``unset_timing_derate``) before it measures, so that both views are
free of them and the chip applies its own.

``make handoff-check`` now reads the late view with ``-max`` and the
early one with ``-min``, and judges output hold within 1.0 ps like every
other arc. ``make handoff-check-faults`` adds a fourth broken view: an
early view that holds the late delays, which must fail on output hold.

3. Run
======

``make handoff``, ``make handoff-check`` and ``make handoff-check-faults``
ran at NUM_CORES = 8 on main's build, whose databases are those of run
R20 and, byte for byte from the tree stage on, of the release run R21.
The LEF, the three late views, the netlist and both SDC files came out
equal to R21's byte for byte. ``make handoff`` took 17.5 minutes, the
check 14.5 and the faults 10.

.. code-block:: text

   icov_SS.lib and icov_SS_min.lib against the netlist and SPEF at SS, each port from zero on its own clock, ps
   arc            ports  worst block  worst view  largest view - block  port
   input setup      206        755.4       755.4                   0.0  reg_addr[5]
   input hold       204       -266.4      -266.4                  -0.0  s_axis_tdata[46]
   output setup     195        177.4       177.6                   0.9  m_axis_tdata[15]
   output hold      195        168.3       167.8                  -0.8  m_axis_tdata[15]
   judged within 1.0 ps: every arc
   LIBERTY CHECK PASS at SS
   output hold      195         88.9        88.4                  -0.9  m_axis_tdata[15]
   LIBERTY CHECK PASS at FF
   make handoff-check: every view read back

   error: m_axis_tdata[108] hold: block 475.1 ps, view 643.8 ps
   LIBERTY CHECK FAIL: at SS, 0 arcs in one view only, 195 differing by more than 1.0 ps
   HANDOFF CHECK FAULTS CAUGHT

The gap on output hold is given in the following table.

.. table::

   ======== ======================== ========================
   Corner   Largest gap, R21's views Largest gap, early view
   ======== ======================== ========================
   SS       +182.8 ps                -0.8 ps
   FF       +121.4 ps                -0.9 ps
   ======== ======================== ========================

The TT views were written but are not read back, as before.

4. Input hold in the flow's timer
=================================

Beside this run, a probe timed hold at FF on the database before the
routed ECO, in one session with only the fast corner loaded and the
constraints of mode ``func``. With the flow's extraction and with
sign-off's, it gave the same worst hold, -22.1 ps on ``scan_in[12]`` to
a scan input, where the flow's ECO stage, with both corners loaded,
printed -19.3 ps, and sign-off +7.2 ps (on ``scan_in[6]``, run R21).

.. code-block:: text

                   198.76  198.76   clock network delay (propagated)
                     0.00  198.76 v input external delay
                   239.20  239.20   clock network delay (propagated)
                   8.00  247.20   clock uncertainty
                         -22.10   slack (VIOLATED)

The timer launches the input delay from the clock arrival of its
reference register on the early path, 198.8 ps, while sign-off counts
input delays from the mean clock arrival of the registers, 215.8 ps at
FF in run R21 (integration notes, section 7.1). That is 17.0 ps of the
gap. The rest, about 12 ps, was not traced. The gap makes the flow's
view of the input ports more pessimistic than sign-off's, not less.

5. Not run
==========

No stage of ``make signoff`` ran again, and the views of Release 1.0
and 1.1 stay as released, without early views. The early views were
read back in OpenSTA only.
