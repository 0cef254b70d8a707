// ============================================================================
// reset_tb.sv   Four-state reset check of a gate netlist
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD     = 0.943;
  localparam real REG_CLK_PERIOD = 4.0;

  localparam int CLK_RESET_CYCLES     = 8;
  localparam int REG_CLK_RESET_CYCLES = 4;
  localparam int DEFINED_EDGE         = 2;
  localparam int REG_OUT_OF_RESET     = 7;
  localparam int OPEN_CYCLES          = 6;
  localparam int ACK_CYCLES           = 8;
  localparam int RUN_CYCLES           = 400;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_SUBBANDS  = 8'h06;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;

  wire           s_axis_tready;
  wire  [127:0]  m_axis_tdata;
  wire  [15:0]   m_axis_tuser;
  wire           m_axis_tlast;
  wire           m_axis_tvalid;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;

  icov dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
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
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // ==========================================================================
  // Control outputs, sampled ahead of every rising edge
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int clk_cycles = 0;
  int reg_clk_cycles = 0;
  int unknown_core = 0;
  int unknown_register = 0;
  int open_in_reset = 0;

  task automatic result(input string name, input logic ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%-4s %-44s %s", ok ? "pass" : "FAIL", name, detail);
  endtask

  // Icarus reports a concatenation of nets as unknown when no bit is, so
  // each output is tested on its own.
  // Port outputs are defined from the second edge of their clock in reset.
  always @(negedge clk) begin
    clk_cycles++;
    if (clk_cycles >= DEFINED_EDGE && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))) begin
      if (unknown_core == 0)
        $display("first unknown at clk cycle %0d: s_axis_tready %b m_axis_tvalid %b",
                 clk_cycles, s_axis_tready, m_axis_tvalid);
      unknown_core++;
    end else if (!rst_n && (s_axis_tready || m_axis_tvalid)) begin
      open_in_reset++;
    end
  end

  always @(negedge reg_clk) begin
    reg_clk_cycles++;
    if (reg_clk_cycles >= DEFINED_EDGE && $isunknown(reg_ack)) begin
      if (unknown_register == 0)
        $display("first unknown at reg_clk cycle %0d: reg_ack %b", reg_clk_cycles, reg_ack);
      unknown_register++;
    end else if (!reg_rst_n && reg_ack) begin
      open_in_reset++;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    int   waited;
    logic acknowledged;
    logic [31:0] data;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    for (waited = 1; waited <= ACK_CYCLES; waited++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        break;
      end
    end
    data = reg_rdata;
    result($sformatf("read %s acknowledged in %0d reg_clk", name, ACK_CYCLES), acknowledged,
           $sformatf("after %0d", waited));
    result($sformatf("read %s = %08h", name, expected), acknowledged && data === expected,
           $sformatf("read %08h", data));
    reg_req = 1'b0;
    for (waited = 1; waited <= ACK_CYCLES && reg_ack !== 1'b0; waited++) @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int   opened;
    int   release_cycle;
    logic stayed_closed;

    // Every flop and SRAM output starts at X, as in the models. Both resets
    // are asserted ahead of the first clock edge by a change, so that the
    // synchronizers' asynchronous reset acts as at power-on.
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    stayed_closed = s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0;
    rst_n = 1'b1;
    release_cycle = clk_cycles;
    opened = -1;
    for (int cycle = 1; cycle <= OPEN_CYCLES + 4; cycle++) begin
      @(negedge clk);
      if (opened < 0 && s_axis_tready === 1'b1) opened = cycle;
    end
    result("s_axis_tready and m_axis_tvalid low in reset", stayed_closed, "");
    result($sformatf("s_axis_tready high within %0d clk of release", OPEN_CYCLES),
           opened > 0 && opened <= OPEN_CYCLES, $sformatf("after %0d", opened));

    while (reg_clk_cycles < REG_CLK_RESET_CYCLES) @(negedge reg_clk);
    result("reg_ack low in reset", reg_ack === 1'b0, "");
    reg_rst_n = 1'b1;

    // The 8-cycle acknowledge holds once the register logic is out of reset.
    repeat (REG_OUT_OF_RESET) @(negedge reg_clk);
    read_register(ADDR_ID, 32'h49434F56, "ID");
    read_register(ADDR_STATUS, 32'h00000000, "STATUS");
    read_register(ADDR_THRESHOLD, 32'h00000400, "THRESHOLD");
    read_register(ADDR_SUBBANDS, 32'h00000000, "SUBBANDS");

    while (clk_cycles < RUN_CYCLES) @(negedge clk);
    result("s_axis_tready, m_axis_tvalid never X", unknown_core == 0,
           $sformatf("%0d of %0d clk samples X", unknown_core, clk_cycles));
    result("reg_ack never X", unknown_register == 0,
           $sformatf("%0d of %0d reg_clk samples X", unknown_register, reg_clk_cycles));
    result("no port open while its reset is held", open_in_reset == 0, $sformatf("%0d samples", open_in_reset));
    result("s_axis_tready high and m_axis_tvalid low at the end",
           s_axis_tready === 1'b1 && m_axis_tvalid === 1'b0,
           $sformatf("%b %b", s_axis_tready, m_axis_tvalid));

    // Outputs qualified by m_axis_tvalid or reg_ack, and scan_out, are
    // reported, not judged.
    $display("note m_axis_tlast %b, m_axis_tuser %0d of 16 bits X, m_axis_tdata %0d of 128 bits X, reg_rdata %0d of 32 bits X, scan_out %0d of 16 bits X",
             m_axis_tlast, count_unknown(m_axis_tuser), count_unknown(m_axis_tdata),
             count_unknown(reg_rdata), count_unknown(scan_out));
    $display("reset check: %0d clk and %0d reg_clk cycles, %0.1f ns simulated", clk_cycles, reg_clk_cycles, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("RESET CHECK PASS");
    else $display("RESET CHECK FAIL");
    $finish;
  end

  function automatic int count_unknown(input logic [127:0] value);
    int count = 0;
    for (int index = 0; index < 128; index++)
      if ($isunknown(value[index])) count++;
    return count;
  endfunction

  // Watchdog
  initial begin
    #(4 * RUN_CYCLES * CLK_PERIOD + 200 * REG_CLK_PERIOD);
    $display("RESET CHECK FAIL: time-out");
    $finish;
  end

endmodule
