.. ===========================================================================
.. rtl_register_names.rst   Register names and the rtl check
.. ===========================================================================

=================================
Register names and the rtl check
=================================

1. Finding on R10
=================

The whole sign-off run on R10 left the check ``rtl`` open, while ``equiv``
and ``gatesim`` passed on the same netlist. Every register that failed lies
in an unpacked register array or in the logic that such an array feeds.

.. code-block:: text

   registers  fail  1306 of 22715 registers' next states differ from the RTL
   note: 12 registers of the RTL have no partner: u_gold.position_q[3], u_chan.scale_real_q[4], ...
   note: 842 registers of the final netlist have no partner: u_chan.magnitude_q[0][16], ...

The slang front end makes every unpacked register array a memory. In 37 of
them (``u_chan.magnitude_q``, ``residual_sum_q`` and ``tree_q``,
``u_ingress.u_energy.square_rows_q``, and ``sum_q``, ``carry_q`` and
``snapshot_q`` of the 11 correlator lanes), all entries are written in the
same cycle, so synthesis merged the writes into wide ports and widened the
words to two for each array (``u_chan.magnitude_q`` went from 8 words of 16
bits to 2 words of 64). The flops were then named by the widened word. The
RTL's ``magnitude_q[1][0]`` became ``magnitude_q[0][16]``, and the
netlist's ``magnitude_q[1][0]`` held the RTL's ``magnitude_q[4][0]``. The
check's own read of the RTL maps each array entry by entry, and in the R10
netlist 5,692 flops had names that this read does not contain.

2. Fix
======

``flow/synth_canonicalize.tcl`` (``SYNTH_CANONICALIZE_TCL``) maps the arrays
to flops right after the front end, one word for each entry, before synth's
memory passes run. The resynthesized netlist is compared with R10's in the
following table.

.. table::

   ========================================= =========== ============
   Figure                                    R10         With the fix
   ========================================= =========== ============
   Cells                                     156,549     157,242
   Area (um2)                                27,388      27,456
   Flops                                     22,047      22,046
   Flops not named in the check's RTL read   5,692       4
   ========================================= =========== ============

The four flops left are the stages of the two reset synchronizers, which
the RTL instantiates as kit cells.

3. Nets named like their buffer
===============================

Taken through the clock tree, the fixed flow gave a database whose netlist
the check could not read.

.. code-block:: text

   final.v:741590: ERROR: Failed to detect width for identifier \u_gold.nid_q[106]$_DFF_P__scan_hop!

The long-hop and scan-port buffers of ``scan_stitch.tcl`` and the enable
buffers of ``gate_clone.tcl`` drove nets with their own names (1,572 nets).
A database keeps nets and instances apart, but Verilog has one namespace
for both. These buffers came in after R10, and R12's global route database
holds 1,508 such nets. In the trial build the buffers' nets were given
names ending in ``_net``. On main the routed ECO renames every net named
like an instance in the same way before it writes the block, so that run
R13, whose tree was already built, is covered too, and ``make check-names``
fails on any net named like an instance.

4. Result
=========

The fixed flow was run from synthesis to the clock tree in a build folder
of its own, at 2 threads, and ``signoff run --only rtl`` judged its
synthesized netlist and its tree database. The results are given in the
following table.

.. table::

   =========================== ================= ================= =================
   Item                        R10, routed       Fix, synthesized  Fix, clock tree
   =========================== ================= ================= =================
   Registers not proved        1,306 of 22,715   0 of 22,714       0 of 22,714
   Left to random runs         53                22                11
   Random runs (64 x 20,000)   not run           0 differences     0 differences
   Netlist flops without RTL   842               0                 0
   RTL registers without flop  12                12                12
   Clocks and resets proved    22,073            22,052            22,052
   =========================== ================= ================= =================

Both runs of the fix passed every item but ``pending/*``, which asks for
the ``icov:rtl`` row to be removed. The row stays while the build of record
is R10. The tree database carries the scan swap, 1,567 gate copies, 371
enable buffers and 6,381 hold buffers.

5. Not checked
==============

The fixed flow was not routed. The tree database was judged as the final
one under that name in its build folder, so the repair after global route,
the routed ECO and finishing are not covered. ``equiv``, ``gatesim`` and
timing were not run on it. The 12 RTL registers without a flop
(``u_chan.scale_real_q[4:0]``, ``scale_imag_q[4:0]`` and
``u_gold.position_q[3:2]``) were not examined, because the check passes
with them.
