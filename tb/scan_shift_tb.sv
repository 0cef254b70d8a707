// ============================================================================
// scan_shift_tb.sv   Shift a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  // Mode shift runs both clocks at 10 ns. reg_clk is offset so that the two
  // domains never share an edge.
  localparam real CLK_PERIOD     = 10.0;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real REG_CLK_OFFSET = 3.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  wire           s_axis_tready;
  wire  [127:0]  m_axis_tdata;
  wire  [15:0]   m_axis_tuser;
  wire           m_axis_tlast;
  wire           m_axis_tvalid;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  icov dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Pattern and checks
  // ==========================================================================

  logic [PATTERN-1:0] pattern [CHAINS];
  int                 cycle [CHAINS];
  int                 checked [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknown [CHAINS];
  int                 first_miss [CHAINS];
  int                 seed = 1;

  function automatic int length_of(int chain);
    return CHAIN_LENGTH[16 * chain +: 16];
  endfunction

  // At the k-th falling edge of its clock a chain shows the bit that went in
  // at falling edge k - length, and takes the next bit of the pattern.
  task automatic step(input logic on_reg_clk);
    int   length;
    int   index;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_REG_CLK[chain] != on_reg_clk) continue;
      length = length_of(chain);
      index = cycle[chain] - length;
      if (index >= 0 && index < PATTERN) begin
        expected = pattern[chain][index] ^ CHAIN_INVERT[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (first_miss[chain] < 0) first_miss[chain] = cycle[chain];
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0) first_miss[chain] = cycle[chain];
        end
      end
      scan_in[chain] = cycle[chain] < PATTERN ? pattern[chain][cycle[chain]] : 1'b0;
      cycle[chain]++;
    end
  endtask

  always @(negedge clk) begin
    step(1'b0);
    if (cycle[0] % 1000 == 0) begin
      $display("scan shift: clk cycle %0d", cycle[0]);
      $fflush();
    end
  end

  always @(negedge reg_clk) step(1'b1);

  function automatic logic done();
    for (int chain = 0; chain < CHAINS; chain++)
      if (cycle[chain] <= PATTERN + length_of(chain)) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int passed;
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom() & 1;
      cycle[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end

    $display("scan shift: %0d chains, pattern of %0d bits, longest chain %0d, seed %0d",
             CHAINS, PATTERN, LONGEST, seed);
    while (!done()) @(posedge clk);
    @(posedge clk);

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %-7s length %4d invert %0d cycles %4d checked %4d mismatches %4d unknown %4d first miss %0d",
               chain, CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", length_of(chain), CHAIN_INVERT[chain],
               cycle[chain], checked[chain], mismatches[chain], unknown[chain], first_miss[chain]);
      if (checked[chain] == PATTERN && mismatches[chain] == 0 && unknown[chain] == 0) passed++;
      else failed++;
    end
    $display("scan shift: %0d clk cycles at %0.1f ns, %0.1f us simulated", cycle[0], CLK_PERIOD, $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #((3 * (PATTERN + LONGEST) + 100) * CLK_PERIOD);
    $display("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
