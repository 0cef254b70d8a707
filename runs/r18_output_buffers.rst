.. ===========================================================================
.. r18_output_buffers.rst   Output buffers beside their pins, to global route
.. ===========================================================================

=====================================================
R18 Output buffers beside their pins, to global route
=====================================================

1. What was run
===============

Run R18 takes the flow of run R16 with one change, each output's buffer
beside its pin, from the tree stage to global route at NUM_CORES = 3. Its
build started from a copy of R16's databases up to placement, which the
content stamps kept, so only the tree stage and the global route ran
(``make cts``, then the flow's own ``do-5_1_grt`` step). It ran beside the
Release 1.0 run (R17), whose NUM_CORES = 12 it left alone. Detailed
routing, the routed ECO, sign-off and the hand-off views were not run.

2. Cause
========

R16's timing views are early on the outputs by up to 26.0 ps at SS and
32.5 ps at FF, 171 of 195 outputs at SS by more than 1 ps (run record R16,
section 8). A view lumps each output's net into one capacitance on its
driver and leaves out the wire's resistance. In R16 each scan output was
driven by a buffer at its chain's last flop, up to 231 um from the pin
(105.7 ps of wire and 352 ps of slew at ``scan_out[3]`` at SS, in the
hand-off netlist and SPEF), and global placement put the other outputs'
buffers up to 51 um from their pins (median of all outputs 33 um).

3. Change
=========

- ``flow/scan_stitch.tcl``: the chain's last QN still passes a buffer
  beside the last flop, and then a second BUFx2 beside the scan output's
  pin, placed as the scan inputs' pin buffers are.
- ``flow/port_buffers.tcl``, sourced in ``flow/cts_post.tcl`` after the
  chains are stitched and before the repair: the buffer that the flow's
  ``buffer_ports`` gave each other output is moved to its pin, inside the
  core; the detailed placement after the repair legalizes it. It reports
  the outputs without a buffer (``m_axis_tuser[15]``, which is tied to 0).

4. Figures
==========

The tree stage's log (``4_1_cts.log``) and the global route's
(``5_1_grt.log``), against R16's.

.. table::

   ========================================== ============= =============
   Figure                                     R16           R18
   ========================================== ============= =============
   Output buffers moved to their pins         \-            179, and 16
                                                            scan output
                                                            buffers added
   Largest distance, driver to output pin     231.2 um      3.2 um
   (tree stage's database; R16: final)        (median 33.2) (median 2.2)
   Hold buffers at the tree                   5,097         5,097
   Setup slack at SS after the tree's repair  +0.48 ps      +0.48 ps
   Global route overflow                      0             0
   Global route wire length                   1,153,849 um  1,153,799 um
   M2 use at global route                     59.09%        59.17%
   Hold buffers at global route               114           119
   Setup slack at SS after the global         +0.218 ps     +0.111 ps
   route's repair (flow's estimate)
   ========================================== ============= =============

The distances are from each output's driving cell's origin to its pin's
centre (``odb``, Manhattan). The change leaves the tree stage's slack and
hold buffers as they were and the global route within 0.11 ps of setup
and 5 hold buffers of R16.

5. Verdict and what was not run
===============================

The change is on main from the commit that adds this record, after commit
a99016a, the commit of the Release 1.0 run; that run's block does not have
it.
Whether it brings the timing views within 1 ps of the block, and whether
the block still signs off with it, is not known: R18 was not routed, and
no ``make signoff`` has run with it.
