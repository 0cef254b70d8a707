.. ===========================================================================
.. testbench.rst   Queenfish-ICE bench runs and directed cases
.. ===========================================================================

=============================
Queenfish-ICE testbench
=============================

1. Bench
========

The bench ``icov_tb`` drives the sample stream and the register port of
``icov`` and scores every covariance beat, bit for bit, against vectors that
the reference model writes into ``tests/cases`` (``model/gen_cases.py``). Each
run is one plusargs entry of ``design.json`` and stops at its first failure,
with a line that starts ``BENCH FAIL``. Monitors that stay on in every run
check the stream hold rule, the four-phase order of the register port, and the
reset behaviour of the three handshake outputs.

The reset monitors hold the design to the following rules, which the directed
cases of section 3 also exercise.

.. table::

   =============================== ==============================================
   Rule                            Check
   =============================== ==============================================
   Edge-only handshake outputs     ``s_axis_tready`` and ``m_axis_tvalid`` change
                                   only in the time step of a rising ``clk``
                                   edge, ``reg_ack`` only in that of a rising
                                   ``reg_clk`` edge
   Closing after a reset           Each port is closed within 4 edges of its own
                                   clock after its reset falls
   Transfers before closing        Beats taken on those edges are scored, so
                                   they must be correct ones
   Power-on start                  Beats seen on the first two ``clk`` edges of
                                   the power-on reset are not scored, because
                                   the port outputs are defined only from the
                                   second edge and until then hold the random
                                   start of the flops. Later resets are scored
                                   as above
   =============================== ==============================================

2. Runs
=======

The runs are listed in the following table.

.. table::

   ============== ===============================================================
   Run            Contents
   ============== ===============================================================
   workload       The 35 subbands of a 273-PRB carrier at full rate, with the
                  subband and carrier cycle figures
   gaps           Eight subbands with random gaps on both streams (two seeds)
   ringfull       Ring and buffers filled, then released a few beats at a time
   idle_tail      One subband into an idle block
   cold_start     One subband, then a pair, each into an idle block
   core_reset     ``rst_n`` between edges, during traffic, with requests
                  pending and as short pulses, then pulses with no ``clk``
                  edge inside in pass A, pass B and the egress, and pulses
                  while the output ring's stall holds the pipeline
   reg_reset      ``reg_rst_n`` between edges and at each phase of the handshake
   detect         Detection corner cases, hypotheses exactly on the threshold,
                  then a sustained stream of subbands with four detections in
                  one group
   framing        Each framing error of the interface specification, then
                  dropped subbands followed back to back by good ones
   registers      Reset values, masks and aliasing, ``CELL_ENABLE`` masking, then
                  settings written during traffic
   eligible       Ten subbands at full rate with every hypothesis eligible, and
                  the spacing of their last output beats
   ============== ===============================================================

The bench takes the lane count from the plusarg ``+lanes`` (11 if absent) and
derives from it the subband length of 2 B x 96 + 384 cycles, with B =
ceil(32 / LANES) as in the block specification, section 2.4. Reset pulses
and spacing checks are placed with these figures, so that they land in the
same pass at every lane count.

The sign-off bench runs at the default of 11 lanes, since it overrides no
parameter. ``make bench-lanes``, which ``make test`` includes, writes a copy
of the bench whose ``dut`` instance takes ``#(.LANES(16))``, builds it with
Verilator and the options of the sign-off bench, and runs ``eligible`` and
``core_reset`` with ``+lanes=16``. The target fails unless the instance is
substituted exactly once and each run ends on ``BENCH PASS`` within 120 s
with no failure line.

3. Directed cases
=================

Six cases check the rules on dropped subbands, reset assertion, settings
during traffic, the channel SRAM, short reset pulses and the subband spacing.
Their stimulus and checks are given in the following table. Every subband that
the cases send is bit-exact against the model.

.. table::

   ===================== =========== ===============================================
   Case                  Run         Stimulus and check
   ===================== =========== ===============================================
   Dropped subband       framing     Set ``dropped``, in three chunks sent back to
                                     back at full rate. CRB 0 without its tlast,
                                     then CRBs 8, 16 and 24. CRB 32 cut at beat 100
                                     by the first beat of CRB 40, then CRB 48. A
                                     legal pair, CRBs 56 and 64, into an idle block,
                                     where the first beat of CRB 64 meets a busy Gold
                                     generator. DROPS and FRAME_ERROR are checked
                                     after each chunk
   Reset between edges   core_reset  ``rst_n`` falls 0.3 of a period after a
                                     ``clk`` edge, once with input beats moving and
                                     an output beat stalled, once with output beats
                                     moving. The outputs are sampled 10 ps after
                                     the fall and 20 ps before the next edge, the
                                     port must close within 4 edges, and after the
                                     release STATUS, SUBBANDS and DROPS read 0
   Reset between edges   reg_reset   ``reg_rst_n`` falls 0.3 of a period after a
                                     ``reg_clk`` edge, once with ``reg_ack`` high
                                     and ``reg_rdata`` holding a read, once with a
                                     read request that the master holds through the
                                     reset and that must be acknowledged after it
                                     with the right data
   Settings in traffic   registers   Set ``switch``. New NID_c, CELL_ENABLE and
                                     THRESHOLD are written after the first beat of
                                     CRB 8 is taken and before CRB 16 is offered,
                                     new DMRS_SYMBOLS and COV_SHIFT after the first
                                     beat of CRB 24, and CELL_ENABLE alone 400
                                     cycles after the last output beat of CRB 40,
                                     which lands in the group-1 passes of CRB 48,
                                     whose top candidate is in the disabled cell.
                                     DETECTED must still show the earlier list
                                     after that write
   Channel SRAM          detect      Set ``sustained``, ten subbands at full rate,
                                     each with four detections all in group 1 or
                                     all in group 0. From the second subband on,
                                     the gap between last output beats must not
                                     exceed 960 cycles
   Pulse in a subband    core_reset  Set ``reset``, one subband into an idle block,
                                     then a pulse of ``rst_n`` that falls 0.3 ns after
                                     a ``clk`` edge and rises 0.15 ns later. It comes
                                     2 B x 96 + 78 cycles after the last input beat
                                     is taken (a group-1 block of pass A), 2 B x 96
                                     + 354 cycles after it (first RE of PRB 5 in
                                     pass B), or 118 cycles after the first output
                                     beat (egress, after pass B). Two subbands
                                     follow at full rate as the port reopens, then
                                     SUBBANDS, DROPS and STATUS are checked
   Pulse in a stall      core_reset  The sink holds ``m_axis_tready`` low while ten
                                     subbands are offered, until the input has
                                     stopped for a subband's length plus 192
                                     cycles. The ring is then full and the pipeline
                                     stalled. One pulse as above follows, and in a
                                     second round one that holds one ``clk`` edge,
                                     from 0.3 ns after an edge to 0.3 ns after the
                                     next. The sink is ready from the pulse on, and
                                     two subbands follow as above
   Eligible spacing      eligible    Set ``eligible``, the first ten carrier
                                     subbands under THRESHOLD 0 and CELL_ENABLE
                                     0xFF, at full rate with the sink always ready.
                                     From the third subband on, the gap between
                                     last output beats must equal 2 B x 96 + 384
                                     cycles, with the 2 cycles that 11 lanes wait
                                     for the final list on top (962 at 11 lanes,
                                     768 at 16)
   ===================== =========== ===============================================

The generator checks that each case can show its fault. A subband after a drop
or a cut gives other covariance words when it is correlated against the
dropped subband's sequences, and each subband of the ``switch`` set gives
other words under the settings on the other side of its write.

4. Results on the current RTL
=============================

The cases were run with ``signoff run signoff/icov.toml --only
lock,design,bench`` on the RTL of commit f6aa4c4. The results are given in the
following table. The three failing runs are listed in ``signoff/pending``.

.. table::

   ======================== ====== ====================================================
   Case                     Result First failure line, or what was seen
   ======================== ====== ====================================================
   Dropped subband          pass   First beats taken at +0, 193, 424 and 1390 cycles in
                                   the first chunk
   Reset, ``core_reset``    fail   ``s_axis_tready or m_axis_tvalid changed 0.283 ns after a clk edge (rst_n 0)``
   Reset, ``reg_reset``     fail   ``reg_ack changed 1.200 ns after a reg_clk edge (reg_rst_n 0)``
   Settings in traffic      fail   ``covariance beat mismatch on switch subband 1 beat 0``,
                                   received with no detection, as under the new
                                   CELL_ENABLE
   Channel SRAM             pass   Longest gap 960 cycles over the ten subbands
   ======================== ====== ====================================================

Because a run stops at its first failure, the later parts of the three
failing runs were not reached. They were run once from a local copy of the
bench that was not committed. With the edge-only checks taken out, both reset
runs passed. Carrying on after a mismatch, ``registers`` mismatched on
subbands 1, 2 and 3 of the ``switch`` set (the COV_SHIFT write reaches
subband 2, still in flight). Started at subband 4 of the set, it passed, so
the late CELL_ENABLE write into the group-1 passes of CRB 48 does not change
that subband on this RTL. On the RTL of commit d17d349 every run passes
(section 6).

5. Checks seen failing
======================

Each new check was seen to fail once, on the current RTL or on a bad input, as
given in the following table.

.. table::

   ========================== ================================================= ==============================================================
   Check                      Bad input                                         Failure line
   ========================== ================================================= ==============================================================
   Edge-only outputs          Current RTL                                       See section 4
   Settings in traffic        Current RTL                                       See section 4
   Subband after a drop       Expected words of CRB 8 replaced by those from    ``covariance beat mismatch on dropped subband 1 beat 0``
                              the sequences of CRB 0
   DROPS after a chunk        Expected DROPS of the first chunk lowered by 1    ``register 0x07 reads 00000006, expected 00000005``
   Sustained subband length   Bound lowered to 959 cycles                       ``sustained subband 1, four in group 1, took 960 cycles``
   Late write timing          Set ``switch`` started at CRB 48, so the write    ``switch row 7: DETECTED 009ba58e, so the write came after``
                              is timed from output beats that never came        ``the final list``
   Threshold edge             Mutants 2 and 29 of the draw                      ``covariance beat mismatch on detect subband 16 beat 0``
   Floor after a pulse        Mutant 94 of the draw                             ``covariance beat mismatch on reset subband 0 beat 0``
   Power-on start             RTL copy whose egress raises ``m_axis_tvalid``    ``extra covariance beat tuser 0000 tlast 0``
                              for one beat from the tenth ``clk`` edge after
                              the power-on release
   Pulse in pass A            RTL of commit 7eb63e8, 11 and 16 lanes            ``Assertion failed in icov_tb.dut.u_chan.a_final_first``
   Pulse in pass B            RTL of commit 7eb63e8, 11 and 16 lanes, run       ``Assertion failed in icov_tb.dut.u_chan.a_fetch_in_time``
                              without the pulse in pass A
   Pulse in the egress        RTL of commit 7eb63e8, 11 and 16 lanes, run       ``Assertion failed in icov_tb.dut.u_chan.a_fetch_in_time``
                              without the pulses before it
   Eligible spacing           RTL of commit 7eb63e8, 16 lanes                   ``eligible subband 2 took 776 cycles, expected 768 at 16 lanes``
   ``make bench-lanes``       RTL of commit 7eb63e8                             ``make bench-lanes: failed: eligible core_reset``
   ========================== ================================================= ==============================================================

On that RTL the pulses in pass B and the egress fail only on the cycle given
in section 3 and on the one before it, which gives ``covariance beat mismatch
on reset subband 0 beat 0``. The pulse in pass A fails anywhere from 2 B x 96 +
66 to 2 B x 96 + 88 cycles after the last input beat.

6. Mutants
==========

The mutants check of ``signoff run signoff/icov.toml --only
lock,design,bench,coverage,mutants`` on commit d17d349 left 4 of the 30
mutants drawn over all modules and 4 of the 20 drawn in control logic alive.
Two cases were added for them, as given in the following table.

.. table::

   ===================== =========== ===============================================
   Case                  Run         Stimulus and check
   ===================== =========== ===============================================
   Threshold edge        detect      Config 13 sets THRESHOLD to 24.0 (0x1800).
                                     Group 0 carries one hypothesis (23, then 8)
                                     through a channel that is constant over each
                                     block and spans the sample range on every
                                     antenna, and group 1 is zero. Then S = 24 A in
                                     every block and 256 E_h equals THRESHOLD x
                                     E_tot exactly, so the hypothesis is detected.
                                     Its twin has one group-1 sample of 1, which
                                     raises E_tot by one, and detects nothing. An
                                     error of either sign in E_tot changes the
                                     list of one subband of the pair
   Floor after a pulse   core_reset  The reset subband is drawn so that no
                                     diagonal entry saturates under the reset
                                     values, so each PRB's white floor reaches the
                                     output. It follows each of the 12 short
                                     ``rst_n`` pulses
   ===================== =========== ===============================================

The outcome for each survivor is given in the following table. The five
mutants marked equivalent were argued from the RTL, as set out below. The
check's own proof did not decide them, so they remain survivors.

.. table::

   ======== ================================================ =====================================
   Mutant   Change                                           Outcome
   ======== ================================================ =====================================
   2        Energy meter, bit 4 of one 3:2 sum stuck at 0    Caught by the threshold edge, detect
                                                             subband 16
   29       Energy meter, partial product of bits 5 and 14   Caught by the threshold edge, detect
            of one square stuck at 0                         subband 16
   94       Channel array, ``energy_valid_q`` reset to 1     Caught by the floor after a pulse,
                                                             reset subband 0
   12       Synthesizer, bit 1 of ``diag_index_q`` inverted  Equivalent, argument 1
   18       Correlator lane 1, energy-sum clock gate on the  Equivalent, argument 2
            inverted clock
   96       Channel lane 3, next register of antenna 1       Equivalent, argument 3
            loads during a stall
   98       Correlator lane 5 decodes every pass as a        Equivalent, argument 4
            correlation pass
   102      Synthesizer, ``word_high_ready_q`` set after     Equivalent, argument 5
            reset and never cleared
   ======== ================================================ =====================================

Mutant 94 makes ``total_valid_q`` pulse on the edge after a reset. When a
group-1 block end is still in the residual tags at that edge, a stray
residual strobe sets the synthesizer's ``floor_ready_q``. PRB 0 of the next
subband then takes a stale floor, because its own residual arrives two cycles
after its diagonal sums. The old reset subband saturated every diagonal
entry, which hid the floor.

With the two cases the same command on commit 14c4dd7 draws the same
mutants. It catches 28 of 30 over all modules and 17 of 20 in control logic,
and every bench run passes with no mutant on. The 11 runs took 8.0 s together,
as before.

With the pulses in a subband and in a stall and the ``eligible`` run, the same
command on commit 63828d1 catches 28 of 30 and 17 of 20, with the five
survivors of the following table (the synthesizer's ``diag_index_q`` drawn
as number 11), and every line and branch is covered. The
12 runs took 6.8 s together, ``core_reset`` 1.5 s of it.

The arguments are as follows.

1. ``diag_index_q`` is read only by two compares with 3. With bit 1 of its
   output inverted, the value w read steps to (w + 1) xor 2, so from the idle
   value 2 it reads 2, 1, 0 and 3 where it read 0, 1, 2 and 3. It reaches 3 in
   the same cycle, so ``diag_busy_q`` and ``diag_sum_last_q`` are unchanged.
2. ``energy_sum_q`` is then written on the falling edge of ``clk``, half a
   cycle early, with the enable and operands of the same cycle, since these
   come from rising-edge registers. Its only other reader is ``energy_q``,
   whose gate is enabled by ``square_last_q`` and so never in a cycle in which
   ``energy_sum_q`` is written. Only the timing of the path changes.
3. During a stall the channel SRAM wrapper repeats its last access as a read
   and drops writes, and the fetch tags hold. The next register reloads the
   word that it takes on the first edge after the stall in any case.
4. Only lane 0's ``energy_valid`` leaves the correlator array. Lane 5 also
   sums in passes A and B, so its ``energy_q`` and report registers change
   after each channel pass. The detector reads them only in the cycles after
   lane 0's ``energy_valid``, and by then lane 5 has rewritten both from the
   correlation pass that just ended, its energy restarted at PRB 0.
5. The off-diagonal half of a word is complete 3 cycles after the PRB's last
   product step. The diagonal half waits for ``diag_ready_q`` and then takes
   7 cycles from ``floor_start``, so it is complete 8 cycles after that step
   at the earliest. ``word_high_ready_q`` is therefore set whenever
   ``word_low_ready_q`` is, and ``word_send`` is unchanged. Both registers are
   behind the same clock gate, so a stall keeps the order.

7. Not checked
==============

The following points are not covered by the bench.

- The closing bound of 4 edges was not seen to fail, because the current RTL
  closes every port at once and no RTL that closes late was available.
- The exact closing and reopening latencies are not checked. The bench still
  expects the ports to reopen within 6 ``clk`` cycles of the release.
- A beat that the sample port takes between a reset's fall and the port's
  closing cannot be seen inside the block. The bench checks only that no
  framing error, count or covariance beat follows from it.
- A beat on the first two ``clk`` edges of the power-on reset is not
  checked at all, whatever its value.
- Whether a first beat waits for the Gold generator is not visible at the
  ports. The bench records the cycles at which first beats are taken and
  checks the outputs.
- A register write carried out in the same cycle as a first beat is not
  aimed at.
- The pulses in a stall were not seen to fail. On the RTL of commit 7eb63e8
  the ring's stall holds the pipeline at one phase of a PRB, and with 0 to 17
  beats taken before the sink holds, no stall point left a slot that an
  assertion or a covariance word shows. They stay in the run.
