.. ===========================================================================
.. r19_view_estimate.rst   Timing views against the block at global route
.. ===========================================================================

===================================================
R19 Timing views against the block at global route
===================================================

1. What was run
===============

Run R19 asks whether the output buffers of run R18 bring the timing
views within 1 ps of the block, before a detailed routing is spent on
it. It ran in a fresh clone of main at commit 78b13bc (R18's flow) at
NUM_CORES = 3, beside the Release 1.0 run (R17), from a copy of R17's
databases up to placement, which the content stamps kept. ``make cts``
and the flow's own ``do-5_1_grt`` step ran; detailed routing, the routed
ECO, sign-off and ``make handoff`` were not run.

A probe script, not kept in the project, then did at SS and at FF what
``make handoff-check`` does for the timing views, with the global
route's parasitic estimate in place of the extraction: in one OpenROAD
session it read the database, estimated the parasitics from the global
route, wrote them as SPEF and wrote the timing view from the same
session; then the project's view check timed the view and the netlist
with that SPEF in OpenSTA against the same constraints, and the
project's comparison counted the arcs more than 1 ps apart. It ran on
R19's global route (output buffers beside their pins) and on R17's
(R16's flow, without them).

2. Figures
==========

R19's tree stage and global route repeat R18's: 179 output buffers
moved to their pins (``m_axis_tuser[15]``, tied to 0, has none), 6 port
registers moved and 4 clock gate copies added at the tree, 1,153,799 um
of global route and 119 hold buffers at global route, as in R18.

Arcs of the timing view against the block, view minus block slack, in
ps; 196 output arcs and 208 input arcs at each corner:

.. table::

   ======== ============ ================ =============== ==============
   Corner   Global route Outputs over     Output mean,    Inputs over
                         1 ps             min             1 ps
   ======== ============ ================ =============== ==============
   SS       R17 (R16's   195              -40.7, -212.2   65
            flow)
   SS       R19 (output  195              -37.8, -200.2   65
            buffers)
   FF       R17          195              -21.2, -171.3   19
   FF       R19          195              -17.8, -101.9   19
   ======== ============ ================ =============== ==============

3. Verdict
==========

At global route the view is late against the block on nearly every
output, by about 40 ps at SS, in both flows alike, where R16's routed
views were early on outputs by up to 26.0 ps (run record R16, section
8). The difference between the two flows, 3 ps of mean, is small beside
that common offset, whose cause lies in how the estimate is written and
read back, not in the layout; its cause was not traced. The comparison
at global route therefore cannot judge the output buffers, and the probe
script was not added to the project. Whether the buffers bring the views
within 1 ps stays unknown until a block with them is routed and
``make handoff-check`` runs on it, which this session did not do.
