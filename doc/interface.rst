.. ===========================================================================
.. interface.rst   Queenfish-ICE ports, framing, registers and resets
.. ===========================================================================

=====================================
Queenfish-ICE interface specification
=====================================

1. Ports
========

The ports of ``icov`` are listed by interface in the following table. All
stream and register signals are sampled on the rising edge of their clock.

.. table::

   =================== ===== ====== ======== ==================================
   Port                Dir   Width  Clock    Description
   =================== ===== ====== ======== ==================================
   clk                 in    1               Core clock, 943 ps
   rst_n               in    1      async    Core reset, active low
   reg_clk             in    1               Register clock, 4.0 ns
   reg_rst_n           in    1      async    Register-port reset, active low
   s_axis_tdata        in    128    clk      Four antennas of 16-bit I and Q
   s_axis_tuser        in    16     clk      Subband framing
   s_axis_tlast        in    1      clk      Last beat of a subband
   s_axis_tvalid       in    1      clk      Beat valid
   s_axis_tready       out   1      clk      Beat accepted
   m_axis_tdata        out   128    clk      Eight covariance entries
   m_axis_tuser        out   16     clk      Subband framing
   m_axis_tlast        out   1      clk      Last beat of a subband
   m_axis_tvalid       out   1      clk      Beat valid
   m_axis_tready       in    1      clk      Beat accepted
   reg_req             in    1      reg_clk  Request
   reg_write           in    1      reg_clk  1 for a write
   reg_addr            in    8      reg_clk  Word address
   reg_wdata           in    32     reg_clk  Write data
   reg_ack             out   1      reg_clk  Acknowledge
   reg_rdata           out   32     reg_clk  Read data, valid with reg_ack
   scan_en             in    1      both     Scan shift enable
   scan_in             in    16     both     Scan chain inputs
   scan_out            out   16     both     Scan chain outputs
   =================== ===== ====== ======== ==================================

2. Sample stream
================

The sample stream is an AXI4-Stream slave, with the framing of the stream
links in the reference overview of the STM32N6 NPU (section 2.2). A beat is
transferred on a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Each beat is one RE, at beat index
b = 96 d + 12 p + k (block specification, section 2.1), and antenna a occupies
``tdata[32a+31:32a]`` with I in the lower half.

The framing bits are given in the following table. They are read on the first
beat of a subband only.

.. table::

   ============== ===============================================
   Bits           Meaning
   ============== ===============================================
   tuser[0]       First beat of a subband
   tuser[9:1]     First CRB of the subband (CRB0)
   tuser[14:10]   Slot number n_s
   tuser[15]      Reserved, ignored
   tlast          Last (192nd) beat of the subband
   ============== ===============================================

``s_axis_tready`` is high while a buffer pair (a sample buffer and its
hypothesis buffer) is free and the core is out of reset. Before a subband's
first beat it also waits until the Gold generator can take the subband (block
specification, section 2.5). It may fall and rise at any cycle, and a sender
may hold ``s_axis_tvalid`` low for any number of cycles within a subband.

A subband whose marks are wrong is dropped whole: it produces no output, sets
STATUS.FRAME_ERROR and increments DROPS. A drop frees the subband's buffer
pair and cancels its hypothesis generation, so the next subband is written
into the same pair and is correlated only against its own hypotheses. The
cases are listed in the following table.

.. table::

   ================================================ ============================
   Case                                             Outcome
   ================================================ ============================
   tuser[0] set during a subband                    Subband so far dropped; the
                                                    beat starts a new subband
   tuser[0] and tlast set on one beat               That one-beat subband is
                                                    dropped, after the subband in
                                                    progress if any
   tlast set before beat 191                        Subband dropped
   tlast clear on beat 191                          Subband dropped
   Beat without tuser[0] outside a subband          Beat discarded, FRAME_ERROR
                                                    set, DROPS unchanged
   ================================================ ============================

3. Covariance stream
====================

The covariance stream is an AXI4-Stream master. Each subband gives 16 beats,
two for each PRB in order, beat 2p carrying bits 127:0 of PRB p's word and beat
2p+1 bits 255:128 (block specification, section 3.8). Subbands leave in the order in
which they arrived. The framing is given in the following table.

.. table::

   ============== ===============================================
   Bits           Meaning
   ============== ===============================================
   tuser[0]       First beat of a subband (beat 0)
   tuser[9:1]     CRB0 of the subband, on every beat
   tuser[14:10]   Slot number of the subband, on every beat
   tuser[15]      0
   tlast          Beat 15 of the subband
   ============== ===============================================

While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat and its
framing hold. With ``m_axis_tready`` held low the block takes nine subbands.
Seven wait whole in the output ring, the eighth stops in pass B on its buffer
pair, and the ninth fills the other pair. A sink may hold ``m_axis_tready``
low for any time, and the block stops taking samples only once its ring and
buffers are full.

4. Registers
============

4.1 Register map
----------------

The register file is in the ``clk`` domain. Addresses are word addresses.
Unused bits read 0, and unlisted addresses read 0 and ignore writes. The
registers are listed in the following table.

.. table::

   ======= ============= ====== ============ ====================================
   Address Name          Access Reset        Fields
   ======= ============= ====== ============ ====================================
   0x00    ID            RO     0x49434F56   Block identity
   0x01    STATUS        RW1C   0            [0] FRAME_ERROR (sticky);
                         RO                  [1] BUSY
   0x02    THRESHOLD     RW     0x00000400   [15:0] unsigned, 8 fractional bits
   0x03    CELL_ENABLE   RW     0x000000FF   [7:0] one bit for each cell c
   0x04    DMRS_SYMBOLS  RW     0x000000B2   [3:0] l_0, [7:4] l_1
   0x05    COV_SHIFT     RW     0x00000018   [5:0] output shift
   0x06    SUBBANDS      RO     0            [31:0] subbands sent, wraps
   0x07    DROPS         RO     0            [15:0] subbands dropped, wraps
   0x08    DETECTED      RO     0            byte r: [7] valid, [5:0] index of
                                             rank r in the last final list
   0x10+c  NID_c         RW     0            [15:0] N_ID^0, [31:16] N_ID^1 of
                                             cell c (c = 0 to 7)
   ======= ============= ====== ============ ====================================

THRESHOLD, CELL_ENABLE, DMRS_SYMBOLS, COV_SHIFT and every NID_c are copied when
a subband's first beat is accepted. The copy travels with the subband's
buffer pair, and every unit uses only that copy for the subband, so a write
takes effect from the next first beat on and may be made at any time.

BUSY is 1 while any subband is in the buffers, the pipeline or the output
ring. BUSY falls within 64 ``clk`` cycles after the last beat of the last
subband has left the covariance stream. SUBBANDS counts subbands whose last
beat has left the covariance stream. DETECTED is updated when a subband's
final list is formed, and the byte of a rank beyond the final list reads 0.

4.2 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until it sees ``reg_ack`` high. The block raises ``reg_ack`` once
the access has been carried out in the core, with the read data on
``reg_rdata`` for a read. The master then lowers ``reg_req``, the block lowers
``reg_ack``, and the master may raise the next request once it sees
``reg_ack`` low. ``reg_rdata`` is valid only while ``reg_ack`` is high. With
both clocks running and neither reset active, ``reg_ack`` rises within 8
``reg_clk`` cycles of ``reg_req``.

4.3 Outcome of meeting requests
-------------------------------

The cases in which two requests meet on one register or resource are given in
the following table.

.. table::

   ============================================== ================================
   Case                                           Outcome
   ============================================== ================================
   Write of 1 to FRAME_ERROR in the cycle in      The bit stays set
   which a framing error sets it
   Write to THRESHOLD, CELL_ENABLE, DMRS_SYMBOLS, The value is not in that
   COV_SHIFT or NID_c carried out in the core in  subband's copy (section 4.1)
   the same cycle as a subband's first beat
   Read of a counter in the cycle it counts       Old or new value, never another
   ============================================== ================================

5. Resets
=========

Each reset enters a synchronizer that asserts at once and releases on two
edges of its own clock. Its assertion then passes two more flops before it
reaches a port, so ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` change
only on a rising edge of their own clock. A reset of one domain leaves the
other working, and a reset pulse shorter than a cycle still gives a full
reset.

The latencies are given in the following table, in rising edges of the
reset's own clock counted from the reset's edge. When the reset's edge falls
within the setup or recovery window of the first clock edge, every figure can
grow by one.

.. table::

   ============================================= ======== ==========
   Event                                         rst_n    reg_rst_n
   ============================================= ======== ==========
   Last edge on which a transfer completes       2        2
   Port outputs low after edge                   2        2
   Logic behind the ports in reset after edge    3        3
   Logic out of reset after edge, counted from   5        7
   the release
   ============================================= ======== ==========

``s_axis_tready`` and ``m_axis_tvalid`` may rise on the edge on which the core
leaves reset, and the front end of the register port forwards a request from
the edge after it leaves reset.

A transfer on the first two edges after an assertion is a normal transfer. A
beat taken then is lost with the rest of its subband, and a beat or an
acknowledge sent then has left the block. A sender that raises a reset pulse
must therefore see the port fall before it waits for the port to open again.
At power-on the port outputs are defined from the second edge of their clock
while the reset is held.

The outcome of each reset alone is given in the following table.

.. table::

   ================= ==========================================================
   Reset             Outcome
   ================= ==========================================================
   rst_n             ``s_axis_tready`` and ``m_axis_tvalid`` fall on the second
                     ``clk`` edge. The ingress, both buffer pairs, the pipeline
                     and the output ring are then emptied, so subbands not yet
                     sent are lost without a count. The registers return to
                     their reset values. The ports open again within 6 ``clk``
                     cycles of the release.
                     A register request raised one ``clk`` cycle or more
                     after the assertion is not acknowledged until the core
                     leaves reset, and is then carried out once, on the reset
                     values. One raised earlier may be carried out before the
                     reset, and a value it wrote is then cleared
   reg_rst_n         ``reg_ack`` falls on the second ``reg_clk`` edge. The front
                     end and, through a synchronizer into ``clk``, the core
                     half of the handshake are then cleared. An access that the
                     core has already carried out stands, and one in flight is
                     carried out once or not at all. After the release, the
                     front end forwards no request until it sees the core's
                     acknowledge low. The master lowers ``reg_req`` while
                     ``reg_rst_n`` is low. After the assertion it raises its
                     next request only once it has seen ``reg_ack`` low, on
                     the third ``reg_clk`` edge after the assertion or later.
                     A request raised then, even in the first cycle after the
                     release, is carried out once and acknowledged
   ================= ==========================================================

No port accepts a transfer while the logic behind it is in reset. During
scan shift (mode ``shift``) both resets are held inactive.
