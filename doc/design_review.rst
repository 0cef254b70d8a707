.. ===========================================================================
.. design_review.rst   Review findings on the block plan
.. ===========================================================================

============================
Queenfish-ICE design review
============================

1. Findings
===========

The block plan was reviewed before design work by readers who had no part in
it and worked from the statement of work and the plan alone. Each finding
below was shown with a concrete failing case, and the plan was fixed before
the specification was written. The findings are listed in the following
table, with the bench run or layout run that covers each.

.. table::

   ===== ======================================= ======== ============================================ ======================================
   Ref   Failing case                            Severity Fix                                          Covered by
   ===== ======================================= ======== ============================================ ======================================
   R1    The kit's SRAM models OR each write     high     Own model of each macro type; during a       Bench runs ``ringfull`` and ``gaps``;
         into the old word and drive X while              stall the wrapper keeps chip enable,         gate-level runs with the own models
         disabled, so a stall by chip enable              presents the previous address again and
         loses the read data                              suppresses writes
   R2    After the last subband the fill stall   high     Valid bit on every slot; the fill term sets  Bench runs ``idle_tail`` and
         freezes pass B's tail, so the last               the stall only after 64 cycles without a     ``workload``
         beats wait for the next carrier                  valid slot
   R3    A full-rate subband into an idle        high     Complete flag on each buffer; a subband      Bench run ``cold_start``; assertion
         pipeline is read while the Gold                  starts only when both its buffers are        in the sequencer
         generator still writes its                       complete
         hypothesis buffer
   R4    A reset of one domain alone repeats     high     The core half of the handshake is reset      Bench runs ``core_reset`` and
         or loses a register access                       from the register-port reset; a core reset   ``reg_reset``
                                                          only pauses it
   R5    Ports accept transfers for three        high     DFFASRHQNx1 synchronizers gate the three     Bench runs ``core_reset`` and
         cycles after their reset asserts                 handshake outputs directly; replaced by the  ``reg_reset``; four-state reset run
                                                          fix of R14
   R6    The channel SRAM port cannot carry      high     PRB-major channel passes, only final-list    Bench run ``detect`` (all four in
         pass A in a group-major order                    lanes written, prefetch in free slots        group 0 and all in group 1) and
                                                                                                       ``workload``; assertion in the
                                                                                                       channel array
   R7    In the last batch a lane past index     medium   A lane with LANES b + i of 32 or more is     Bench run ``detect`` (strongest at 33,
         31 reports a hypothesis of the                   idle                                         none at 1)
         other group
   R8    The Gold jump advanced only x2          medium   x1 and every x2 jump by the same N           Model test of the jump against plain
                                                                                                       stepping; bench run ``detect``
                                                                                                       (interferer at a high CRB)
   R9    Size table, lane rule and outline       serious  Size from the first synthesis, outline at    First synthesis run record
         disagreed                                        52% with scan flops at SDFHx1 area
   R10   Path group ``broadcast`` missed the     medium   Both hops start at ``u_broadcast`` and form  Path-group report from placement on
         hop across the L                                 the group
   R11   ``clk`` to ``reg_clk`` crossings        medium   Both directions bounded by 943 ps with hold  signoff timing checks and the early
         timed as synchronous                             removed; ``reg_ack`` and ``reg_rdata`` from  run in CI
                                                          ``reg_clk`` registers
   R12   With one squarer a lane the final list  high     Pass A takes PRBs 0 and 1 together, so the   Bench runs ``workload`` and
         is ready about 24 cycles after the               list is needed from pass A's 25th RE; the    ``detect``
         last correlation read, past the plan's           sequencer waits for it if late
         12, so pass A would wait about 8 cycles
         a subband (968 cycles)
   R13   A subband dropped at its last beat      high     Sample and hypothesis buffer k form pair k.  Assertions ``a_pair_tag`` and
         leaves its Gold job running. The job             A drop cancels the Gold job and frees the    ``a_read_tag`` in the sequencer; model
         completes the hypothesis buffer, the             pair. A first beat waits on                  tests of bad marks; bench run
         next subband reuses the sample buffer,           ``s_axis_tready`` until the generator can    ``framing`` (dropped subbands)
         and the sequencer correlates it against          take its job
         the dropped subband's hypotheses. A
         start that meets a busy generator is
         lost
   R14   A reset assertion reaches               high     The assertion passes two more flops behind   ``make check-port-reset`` on the
         s_axis_tready, m_axis_tvalid and                 the DFFASRHQNx1 stages, the ports close on   synthesized netlist; bench runs
         reg_ack through gates only, so a                 that clock edge and the logic behind them is ``core_reset`` and ``reg_reset``
         neighbour still running can sample a             reset a cycle later
         port that falls in its setup window.
         Timing sign-off and zero-delay
         simulation both pass
   R15   Settings written during traffic reach   high     All settings copied on the edge that accepts Assertions ``a_settings_copy``
         the Gold generator, the detector and             a subband's first beat, kept with its buffer (sequencer), ``a_settings_idle`` (Gold
         the synthesizer of one subband at                pair and used only from that copy            generator) and ``a_settings_held``
         different times, and a CELL_ENABLE                                                            (synthesizer); model tests of the
         write between the group-0 candidates                                                          copy; bench run ``registers``
         and the final list can drop the
         strongest hypothesis
   R16   With four detections in group 1, PRB    high     From PRB 1 on the prefetch has priority and  Bench run ``detect`` (ten full-rate
         7's 16 words of pass A are written               the late sums wait in the lanes' holding     subbands, four in one group);
         during pass B's first PRB beside the 16          registers                                    assertions ``a_fetch_in_time``,
         reads of PRB 1, where the plan counted                                                        ``a_written_first`` and
         all 24 slots free                                                                             ``a_pass_b_gapless`` in the channel
                                                                                                       array
   ===== ======================================= ======== ============================================ ======================================

2. Later changes
================

Finding R12 arose while the specification was written. It changes the order
of channel pass A and has not yet had an independent review of its own.

Findings R13 and R15 came from a later reading of the plan, and each was then
checked on the RTL. The RTL already avoided R13, since the Gold job was
cancelled on a drop and a first beat waited for the generator, but the
specification stated neither rule. R15 held in the RTL, where the detector
took THRESHOLD and CELL_ENABLE at its first correlation read and the
synthesizer read COV_SHIFT live. The detector held both for the whole
subband, so a write between the group-0 candidates and the final list could
not change the list. The settings copy was added to fix the rest.

Findings R14 and R16 came from a later reading of the plan against the
statement of work. R14 replaces the fix of R5, so the ports still close within
two cycles of a reset, but on a clock edge (interface specification,
section 5). ``make check-port-reset`` traces the synthesized netlist at SS
with the set and clear arcs enabled, which timing leaves off. On the netlist
of run R04 it found 20 paths from ``rst_n`` to ``s_axis_tready``, 5 to
``m_axis_tvalid`` and 5 from ``reg_rst_n`` to ``reg_ack`` that pass no clock
edge, and on the netlist of the new RTL (155,830 cells) none. It also fails
when it cannot trace a reset through its synchronizer, so an empty result
cannot come from disabled arcs.

R16 needed no change to the RTL, whose prefetch already took priority over
the late writes. In the bench's ``detect`` run, with a monitor bound to the
channel array for that run only, each subband with four detections in group 1
writes 17 words during pass B, the last in its 73rd cycle, and each PRB's
words are in the next registers at least 2 cycles before its first RE. The
budget is derived in the block specification, section 8. Each new assertion
failed once on a copy of the RTL with a planted fault: ``a_written_first``
when PRB 0 was fetched after two pass A blocks instead of three,
``a_port_read`` when a read went to the macro as a write, and
``a_pass_b_gapless`` when the sequencer left every other pass B slot idle.

3. Findings on the routed block
===============================

A review of main at commit 0030b24, after the first routed run (R10), gave
the findings in the following table. Their figures are R10's. Each fix was
taken into run R13, ``make signoff`` from a clean checkout, unless the
table says otherwise, and the run or check in the last column covers it.

.. table::

   ===== ======================================= ======== ============================================ ======================================
   Ref   Failing case                            Severity Fix                                          Covered by
   ===== ======================================= ======== ============================================ ======================================
   L1    The router stopped after three passes   high     Pins on tracks, M2 and M3 kept freer at      Router log and sign-off ``routing``
         with 1,815 markers and 102 shorts; a             global route, and up to 30 passes: R13's     in R13 (run record R13, section 4);
         pass needed 47 GB                                router reached 0 markers at its 7th pass.    run records R27 (cause), R28 (peak
                                                          The 47 GB is the 1,024 clips of a batch      28.6 GB, SIGNOFF PASS) and R29
                                                          that the router keeps (R27); the route       (Release 1.3, no swap file)
                                                          stage drives its first three passes in
                                                          clips of 14 (R28: 0 markers after 7
                                                          passes, peak 28.6 GB, no swap used; R29
                                                          from a clean clone with the swap file
                                                          off, peak 29.0 GB)
   L2    Setup at SS -32.8 ps routed, with the   high     Repair after global route switched back on   Sign-off ``slack`` in R13: setup
         flow's repair after global route                 (R13 meets setup); the routed ECO runs in    +7.6 ps at SS; in R16 +8.1 ps
         switched off and the ECO never run               ``make signoff`` and repairs setup by        (run record R16, section 5)
                                                          threshold voltage only, which keeps every
                                                          wire; its routed repair stays off after
                                                          three DRT-1231 stops
   L3    Hold at SS, TT and FF -69.6, -60.4 and  high     The R11 tree with leaf-ordered chains and    Sign-off ``slack`` in R13: -8.6 ps at
         -53.8 ps, 1,960 endpoints at FF                  repair after global route; each scan input   FF on 3 endpoints; in R15: -7.2 ps
                                                          passes a hold buffer at its chain's first    at FF on 1 endpoint; in R16: pass,
                                                          flop; since 31d64c9 the routed ECO raises    +8.3 ps at FF (run record R16); in R30
                                                          hold between registers to 12 ps by           +12.0 ps between registers at FF (run
                                                          threshold voltage (run R30)                  record R30)
   L4    Mode ``shift`` -2.58 ns at              high     Each scan port constrained against the       Sign-off ``slack`` and ``crossings``
         ``scan_in[15]``: chain 15's ports timed          clock of its own chain in both SDCs; the     in R13
         against ``clk``                                  crossing entry for ``scan_out[15]`` dropped
   L5    Clock slew 69.6 ps at TT against 60,    medium   Gate copies clustered 6 to a leaf within     Sign-off ``clocks`` in R13: slew
         port register skew 53.8 ps against 47.2          20 um (R12's far copies read 78 ps at TT);   44.0 ps passes; in R15: slew
                                                          each SRAM clock pin on a buffer of its own,  48.0 ps, port register skew 20.8 ps,
                                                          and port registers moved onto clock nets     both pass (run record R15, section 3)
                                                          near the mean arrival after the tree
   L6    148 pins over the slew limit, one over  medium   Slew and capacitance margins of 10%, repair  Sign-off ``electrical`` in R13
         its capacitance, 22 ports without a              after global route, a buffer beside each     (pass); in R15 two pins of one
         buffer                                           scan input pin; the routed ECO gives a       routed net 18.8 ps over; in R16
                                                          faster threshold voltage to the driver of    pass, worst 291.9 ps (run record
                                                          any pin within 5% of its slew limit          R16). R16 and R17 left 14 scan
                                                                                                       outputs' buffers 63 to 231 um from
                                                                                                       their pins; main's flow puts each
                                                                                                       output's buffer beside its pin,
                                                                                                       signed off in R20 and in Release
                                                                                                       1.1's run R21 (run records R20
                                                                                                       and R21)
   L7    Grid cut off from M8 and M9, IR drop    high     M7 straps (earlier commit 4560e04); the      Sign-off ``grid``, ``ir``, ``drc``
         not computed, 268 DRC markers in 8               deck's markers traced to the old via         and ``lvs`` in R13; run record R12
         rules, LVS shorts                                stacks, off-track pins and router leftovers  grid rules
   L8    Sign-off ``rtl``: 1,306 registers       high     Register arrays mapped to flops by entry     Sign-off ``rtl`` in R13; run record
         unproved, 842 netlist registers                  before synthesis's memory passes; nets       "Register names and the rtl check"
         unpaired                                         named like an instance renamed in the ECO
   L9    Path groups ``broadcast`` and ``stall``  medium   Leaf-ordered chains and the routed ECO       ``make path-groups`` in R13 and R15
         not shown non-negative at SS and FF
         routed
   L10   CI took 57 minutes against 20           medium   CI stops at global placement and runs its    Run records R14 and R22: 17.5
                                                          parts side by side with pinned threads; its  minutes from a fresh clone of 55e36fa
                                                          placer runs without its timing and           alone on the machine (41.2 before,
                                                          routability modes                            from ba9eacd); CI's own run for the
                                                                                                       landing of 8e4dda0 28.6 minutes, over
                                                                                                       the aim; 12.3 minutes from a fresh
                                                                                                       clone of 891ffd8 alone on R25's
                                                                                                       machine (run record R25, section 8)
   L11   ``make signoff`` never ran to its end   high     Run R13 from a clean checkout, no stage by   Run records R13 and R15 (run to their
                                                          hand; the ECO retries after DRT-1231; R16    end, SIGNOFF OPEN), R16, R17, R21,
                                                          ran to its end with every check passing,     R24 and R25 (SIGNOFF PASS, every own
                                                          and R17 and R21 from clean clones of the     check passed; R25 is Release 1.2's
                                                          release commits                              release run), R28 and R29 (Release
                                                                                                       1.3's release run)
   L12   The README picture showed mostly the    low      Picture drawn from the database: cells by    ``make picture-final``
         M8 and M9 straps                                 unit, macros and pins, no grid
   ===== ======================================= ======== ============================================ ======================================
