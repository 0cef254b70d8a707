.. ===========================================================================
.. verification.rst   Gate-level scan shift and reset checks
.. ===========================================================================

===================================
Queenfish-ICE gate-level checks
===================================

1. Checks
=========

Two simulations of the gate netlist cover what the RTL bench and sign-off do
not see: that every scan chain of the layout shifts, and that the reset brings
the control outputs out of X when every flop and SRAM output starts unknown.
Both run in Icarus Verilog with cell models that ``scripts/cell_models.py``
builds at run time from the kit's TT Liberty (LVT, RVT and SLVT, so the _L,
_R and _SL cells), through Yosys ``read_liberty``. Yosys leaves out the
clock gates, whose statetable it does not read, so the script adds a latch
model for each ICG cell. The SRAMs use the project's own models in
``tb/models``. The checks are listed in the following table.

.. table::

   ============================ ====================================== ==============================
   Command                      Input                                  Passes when
   ============================ ====================================== ==============================
   ``make scan-shift``          stitched database ``SCAN_ODB``         16 chains trace cleanly and
                                (default ``4_1_cts.odb`` of the run)   shift the pattern bit-exact
   ``make scan-shift-full``     the same                               the same, on the whole netlist
   ``make scan-shift-faults``   the same                               both injected faults fail
   ``make reset-check``         gate netlist ``RESET_NETLIST``         section 3.1 holds
                                (default ``build/icov/synth.v``)
   ``make reset-check-fault``   the same                               the injected fault fails
   ============================ ====================================== ==============================

A missing input, a netlist statement the reader does not parse, a cell
without a model, a compile error or a time-out fails the check.

2. Scan shift
=============

2.1 Method
----------

``scripts/scan_netlist.tcl`` writes the netlist of the database without
taps, fill and decaps. The scan swap names its SI tie cell and that cell's
net both ``scan_tie``, which no simulator accepts, so the cell is written as
``scan_tie_cell``. ``scripts/scan_chains.py`` then follows each chain
from ``scan_in[c]`` through buffers and inverters to an SI pin, on through
that flop's QN, and so on until it reaches ``scan_out[c]``. It fails when
any of the following holds:

- ``scan_in`` or ``scan_out`` is not 16 bits wide
- a chain net reaches no SI pin, or more than one
- a chain ends on another chain's ``scan_out``, or visits a flop twice
- a chain holds flops of both ``clk`` and ``reg_clk``, or a flop under a
  ``*_sync`` instance
- a scan flop off the synchronizers is on no chain
- a synchronizer flop's SI is not tied low
- a scan flop's SE does not come from ``scan_en`` through buffers, or its CLK
  from ``clk`` or ``reg_clk`` through buffers and clock gates
- a flop is neither a scan flop nor a DFFASRHQNx1 reset synchronizer stage

The testbench ``tb/scan_shift_tb.sv`` holds mode ``shift``: ``scan_en`` at 1,
``rst_n`` and ``reg_rst_n`` at 1, and both clocks at 10 ns, ``reg_clk`` offset
by 3 ns. Each chain c gets its own random pattern of P = 2 L_max + 8 bits,
where L_max is the longest chain. Bit k enters at the k-th falling edge of the
chain's clock, and at falling edge k + L_c the chain's ``scan_out`` must show
it, inverted when the chain's inversions (one a flop, since SDFHx1 has only
QN, plus its inverters) are odd. Every chain is checked on all P bits. An X
on a checked bit, a wrong bit or fewer than P checks fails the chain.

``make scan-shift`` simulates the shift cone of the netlist: the cells that
``scan_out`` reaches back through SI, CLK and SE of the scan flops, CLK and SE
of the clock gates, and every input of other cells. D of each scan flop and
ENA of each clock gate are left open, so they read X. This is exact while
every SE is 1, because the models then take SI and pass the clock whatever D
and ENA are. An SE that is not 1 shows as X on ``scan_out``. ``make
scan-shift-full`` simulates the whole netlist instead.

2.2 Results
-----------

The check was run on ``4_1_cts.odb`` of run R06 (stitched, after the clock
tree and its repair), whose netlist has 173,095 cells. The trace found the
chains given in the following table. No chain has an inverter, and the 6
synchronizer flops are off the chains with SI on the tie cell.

.. table::

   ======== ========= ======= ========= ========== ===========
   Chain    Clock     Flops   Buffers   Inverters  Inversions
   ======== ========= ======= ========= ========== ===========
   0        clk       1,452   412       0          1,452
   1        clk       1,452   605       0          1,452
   2        clk       1,452   786       0          1,452
   3        clk       1,452   742       0          1,452
   4        clk       1,452   691       0          1,452
   5        clk       1,452   697       0          1,452
   6        clk       1,452   661       0          1,452
   7        clk       1,452   605       0          1,452
   8        clk       1,452   726       0          1,452
   9        clk       1,452   812       0          1,452
   10       clk       1,452   810       0          1,452
   11       clk       1,452   730       0          1,452
   12       clk       1,452   490       0          1,452
   13       clk       1,452   407       0          1,452
   14       clk       1,452   687       0          1,452
   15       reg_clk   77      10        0          77
   ======== ========= ======= ========= ========== ===========

The pattern was 2,912 bits a chain, shifted in 4,366 cycles of each clock
(43.7 us simulated). All 16 chains passed with no wrong bit and no X. The
runs are given in the following table, each on one thread. The first models
kept the unused second state register of every flop and let an unknown clock
gate enable pass the clock (section 2.3).

.. table::

   ============================= ========= ======= ============ ======== ==========
   Run                           Netlist   Cells   Simulation   Total    Result
   ============================= ========= ======= ============ ======== ==========
   R16 ``6_final.odb`` (ECO)     cone      27,846  \-           235 s    16 passed
   R15 ``6_final.odb`` (ECO)     cone      27,838  \-           286 s    16 passed
   R13 ``6_final.odb`` (ECO)     cone      28,006  \-           280 s    16 passed
   R12 ``4_1_cts.odb``           cone      27,662  \-           267 s    16 passed
   R10 ``6_final.odb``           cone      35,661  \-           269 s    16 passed
   R10 ``4_1_cts.odb``           cone      35,661  197 s        224 s    16 passed
   R06 ``4_1_cts.odb``           cone      35,494  379 s        426 s    16 passed
   R06 ``4_1_cts.odb``           whole     173,095 2,028 s      2,103 s  16 passed
   R06, first models             whole     173,095 2,452 s      2,526 s  16 passed
   R04 placed, first models      cone      22,717  541 s        \-       16 passed
   R04 placed, first models      whole     156,084 2,090 s      \-       16 passed
   ============================= ========= ======= ============ ======== ==========

Run R10 is the frozen RTL (commit b8f8ac5) after its clock tree and repair,
169,234 cells. Its 16 chains hold 22,037 scan flops, 1,463 or 1,464 on each
``clk`` chain and 80 on the ``reg_clk`` chain, so its pattern was 2,936 bits
a chain, shifted in 4,402 cycles. Every chain passed with no wrong bit and
no X, and both faults of section 2.3 failed the check as expected. The
routed block of R10 gave the same. Run R12 stitches the chains after the
tree by clock leaf, with buffers on long hops (the tree of run R11), and
passed with the same chain lengths.

The R04 rows are the placed database of run R04, stitched by the flow's own
stitch script outside the flow. Its chains are those of R06 without the
buffers that the clock tree and repair added. With the unused flop registers
removed from the models, the R04 cone simulated in 274 s.

2.3 Faults
----------

``make scan-shift-faults`` writes two broken copies of the netlist and
passes only when the check fails on each for the expected reason. The
results on run R06 are given in the following table.

.. table::

   ======= ============================================ ==========================================
   Fault   Change in the copy                           Outcome
   ======= ============================================ ==========================================
   skip    The 102nd flop of chain 3 takes its SI from  Trace fails: after 100 flops chain 3
           the 101st flop's SI net, so the 101st flop   reaches 2 SI pins, and 1,352 scan flops
           is bypassed                                  are on no chain
   gate    SE of the snapshot clock gate of correlator  Simulation fails: chains 0 to 5 show X
           lane 0, the first gate behind chain 0's      on all 2,912 checked bits, 10 passed and
           flops from position 700 on, is tied low      6 failed
   ======= ============================================ ==========================================

With the first clock gate model (``GCLK = CLK & latch``) the gate fault
passed all 16 chains, because an X enable gives a gated clock that steps
from 0 to X, which the flop models take as a rising edge. The model now
holds the gated clock at X while the latched enable is unknown, so the flops
behind it stop.

3. Reset
========

3.1 Method
----------

``tb/reset_tb.sv`` runs ``clk`` at 943 ps and ``reg_clk`` at 4.0 ns with
``scan_en`` at 0 and the stream and register inputs idle. Every flop and SRAM
output starts at X, since neither the models nor the testbench set them.
Both resets start at X and fall 0.1 ns in, ahead of the first clock edge, so
that the synchronizers' asynchronous reset sees an edge as at power-on.
``rst_n`` is then held low for 8 ``clk`` cycles and ``reg_rst_n`` for 4
``reg_clk`` cycles, and the run lasts 400 ``clk`` cycles. The register
reads start 7 ``reg_clk`` edges after the release of ``reg_rst_n``, when the
interface specification (section 5) has the register logic out of reset.

The judged outputs are those that the interface specification defines
outside a transfer: ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack``.
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` hold meaning only
while ``m_axis_tvalid`` is high, ``reg_rdata`` only while ``reg_ack`` is high,
and ``scan_out`` only in mode ``shift``, so these are reported but not judged.
The check passes when all of the following hold:

- the three judged outputs are never X at a falling edge of their clock
  from the second edge on, since the interface specification (section 5)
  defines the port outputs from the second edge of their clock in reset
- ``s_axis_tready`` and ``m_axis_tvalid`` are low in reset, and ``reg_ack``
  is low at the end of ``reg_rst_n``
- ``s_axis_tready`` is high within 6 ``clk`` cycles of the release
- reads of ID, STATUS, THRESHOLD and SUBBANDS are acknowledged within 8
  ``reg_clk`` cycles and return 0x49434F56, 0, 0x00000400 and 0
- at the end ``s_axis_tready`` is high and ``m_axis_tvalid`` low

Icarus reports ``$isunknown`` of a concatenation of nets as 1 when no bit is
unknown, so the testbench tests each output on its own.

3.2 Results
-----------

The results are given in the following table, on one thread each.

.. table::

   ================================ ========= ========= ============================
   Netlist                          Cells     Time      Result
   ================================ ========= ========= ============================
   R04 ``1_2_yosys.v`` (synthesis)  155,858   53 s      15 passed, 0 failed
   R06 ``4_1_cts.odb`` netlist      173,095   67 s      15 passed, 0 failed
   R10 ``1_2_yosys.v`` (frozen RTL) 156,549   22 s      15 passed, 0 failed
   R10 ``6_final.v`` (routed)       169,200   43 s      15 passed, 0 failed
   R13 ``6_final.v`` (routed, ECO)  163,346   47 s      15 passed, 0 failed
   R15 ``6_final.v`` (routed, ECO)  162,169   46 s      15 passed, 0 failed
   R16 ``6_final.v`` (routed, ECO)  162,126   24 s      15 passed, 0 failed
   ================================ ========= ========= ============================

The R04 and R06 rows come from the testbench before the reset changes of
design review row R14, which held both resets low from time 0 and judged
every sample. On the frozen RTL's netlist that testbench failed with 9
passed and 6 failed. The outputs were X at the first two samples, because
a reset that is 0 from time 0 gives no edge, so the synchronizers only
reset on the first clock edge. The ID read then started in the first
``reg_clk`` cycle after the release, was not acknowledged within 8 cycles,
and the late acknowledge was taken for the STATUS read. Both are faults of
the testbench against the interface specification, which the changes of
section 3.1 remove.

On the synthesized netlist ``s_axis_tready`` rose 5 ``clk`` cycles after the
release, and the ID read was acknowledged after 7 ``reg_clk`` cycles. At the
end 15 of 16 ``m_axis_tuser`` bits and all 128 ``m_axis_tdata`` bits were
still X, as the datapath registers have no reset, and ``m_axis_tlast`` was 0.
The R06 netlist gave the same, and 12 of the 16 ``scan_out`` bits were X,
since the last flop of those chains has no reset.

3.3 Fault
---------

``make reset-check-fault`` ties the reset input of the gate that forms D of
the egress valid flop (``u_egress.word_valid_q``) to 0 in a copy, which
removes that flop's reset. The reset input is found as the pin whose net
comes from QN of ``u_control.rst`` through buffers and an odd number of
inverters. Before the changes of design review row R14 the egress was reset
from ``u_control.reset_pipe_q[1]``, and that was the script's default. In
the R04, R06 and R10 netlists the gate is an AOI21 with the reset on pin B.
``m_axis_tvalid`` was then X from ``clk`` cycle 13 on (389 of 401 samples on
R04, 388 of 400 on R10), and the check failed with 11 passed and 4 failed on
R04, R06 and R10.

4. Limits
=========

Both simulations use zero delays, so they show function only. Shift timing,
hold on the chains and the capture cycle are left to static timing and were
not simulated. The SRAMs are not on the chains and are not tested by the
shift. The reset check judges three outputs and four register reads, not
the internal state, so a flop whose X never reaches them goes unseen. The
reset fault targets flops by name, so a renamed register needs the script's
``--flop`` and ``--reset-flop`` options.

5. Other checks of the project
==============================

The remaining targets that the sign-off command does not measure are held by
short scripts, listed in the following table. Each fails when its input is
missing or cannot be read. ``make signoff`` runs them after the whole
sign-off run, on the final database and the parasitics that sign-off
extracted.

.. table::

   ========================= =================================== ===============================================
   Command                   Measures                            Seen to fail on
   ========================= =================================== ===============================================
   ``make check-floorplan``  utilization of the L, outline,      a moved pin; repair buffers with unconnected
                             notch, pin sides, macro             supplies
                             orientation, layers, scan swap
   ``make vt-share``         SLVT share of the logic cells,      a copy of the database swapped to SLVT
                             at most 32%
   ``make check-port-reset`` no path from a reset port to a      the netlist of run R04 (30 paths)
                             handshake output without a clock
                             edge
   ``make clock-report``     insertion delay and skew by sink    a database with one flop's clock pin
                             group, at SS and FF                 disconnected
   ``make path-groups``      worst setup and hold slack of       the clock-tree database of run R06 before
                             ``broadcast`` and ``stall`` at SS   repair (stall -139 ps)
                             and FF
   ========================= =================================== ===============================================

Flat timing across a hierarchy does not apply. The block is one flat level
with no hardened partition, so the sign-off command's own timing of the
final netlist already covers every path.
