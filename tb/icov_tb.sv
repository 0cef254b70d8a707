// ============================================================================
// icov_tb.sv   Self-checking testbench of the covariance estimator
// ============================================================================

`timescale 1ns/1ps

module icov_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SETS        = 9;
  localparam int CARRIER     = 0;
  localparam int DETECT      = 1;
  localparam int MASK        = 2;
  localparam int FRAMING     = 3;
  localparam int RESET       = 4;
  localparam int DROPPED     = 5;
  localparam int SWITCH      = 6;
  localparam int SUSTAINED   = 7;
  localparam int ELIGIBLE    = 8;

  localparam int MAX_BEATS   = 8192;
  localparam int MAX_OUTPUTS = 1024;
  localparam int MAX_ROWS    = 64;
  localparam int MAX_CONFIG  = 256;

  localparam int SUBBAND_BEATS = 192;
  localparam int OUTPUT_BEATS  = 16;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD    = 8'h02;
  localparam logic [7:0] ADDR_CELL_ENABLE  = 8'h03;
  localparam logic [7:0] ADDR_DMRS_SYMBOLS = 8'h04;
  localparam logic [7:0] ADDR_COV_SHIFT    = 8'h05;
  localparam logic [7:0] ADDR_SUBBANDS     = 8'h06;
  localparam logic [7:0] ADDR_DROPS        = 8'h07;
  localparam logic [7:0] ADDR_DETECTED     = 8'h08;
  localparam logic [7:0] ADDR_NID          = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h49434F56;

  localparam logic [7:0] CHECK_REGISTERS = 8'h01;
  localparam logic [7:0] CHECK_DETECTED  = 8'h02;
  localparam logic [7:0] CLEAR_FRAMING   = 8'h04;
  localparam logic [7:0] POLL_DETECTED   = 8'h08;
  localparam logic [7:0] SWITCH_EARLY    = 8'h10;
  localparam logic [7:0] SWITCH_LATE     = 8'h20;

  // Register handshake bounds in reg_clk cycles. The port answers within 8
  // cycles of the first edge that samples reg_req; after a reset release the
  // two synchronizer edges come on top.
  localparam int ACK_CYCLES       = 9;
  localparam int ACK_AFTER_RESET  = 16;
  localparam int ACK_DROP_CYCLES  = 12;

  localparam int REOPEN_CYCLES    = 6;

  // A handshake output closes within this many edges of its own clock after
  // its reset falls. Transfers on the edges before are real ones.
  localparam int CLOSE_EDGES      = 4;

  // At power-on the stream outputs are defined only from this clk edge of the
  // reset. Beats seen up to it come from the flops' random start, so they are
  // not scored.
  localparam int DEFINED_EDGE     = 2;

  // Fraction of a period after an edge at which the directed resets fall
  localparam real RESET_PHASE     = 0.3;

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BUDGET = 2;

  localparam int TRICKLE_ROWS   = 8;
  localparam int TRICKLE_CYCLES = 6000;

  localparam int PULSE_PHASES = 12;
  localparam int PULSE_DELAY  = 300;

  localparam int SUBBAND_CYCLES = 960;

  // Subbands of the eligible stream before the spacing is checked
  localparam int STEADY_FIRST = 2;

  // Subbands offered while the sink holds m_axis_tready low, more than the
  // output ring and both buffer pairs hold
  localparam int STALL_SUBBANDS = 10;

  // Cycles from one subband's last output beat to a CELL_ENABLE write that
  // lands in the next subband's group-1 correlation passes
  localparam int SWITCH_DELAY = 400;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b1;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b1;

  logic [127:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  icov dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name    = "";
  int          seed         = 1;
  real         period_ns    = 0.943;
  real         clk_high_ns  = 0.471;
  real         clk_low_ns   = 0.472;
  int          cycle        = 0;
  int          watchdog_cycles = 20000;
  int          lanes        = 11;
  int          subband_cycles = 960;
  int          correlation_cycles = 576;
  int          final_wait_cycles = 0;
  bit          failed       = 1'b0;
  bit          port_checks  = 1'b0;
  int unsigned random_state [3];

  // edges of each clock since its reset last fell
  realtime clk_rise      = 0.0;
  realtime reg_clk_rise  = 0.0;
  int      core_edges    = 1 << 20;
  int      reg_edges     = 1 << 20;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, %.3f ns, cycle %0d)", message, test_name, $realtime,
               cycle);
      failed = 1'b1;
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%s: %s", test_name, message);
  endfunction

  // xorshift streams: 0 source, 1 sink, 2 test
  function automatic int unsigned draw(int stream);
    int unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int below(int stream, int limit);
    return int'(draw(stream) % limit);
  endfunction

  function automatic bit chance(int stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  // reg_clk starts at an unrelated phase so that the crossings see every
  // alignment as the two clocks drift
  task automatic run_register_clock();
    #1.237;
    forever begin
      #2.0 reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  task automatic run_watchdog();
    while (cycle < watchdog_cycles) tick();
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  endtask

  // Test threads drive and sample just after a clock edge, so their
  // blocking writes never race the design's sampling edge.
  localparam real SKEW = 0.05;

  task automatic tick();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic reg_tick();
    @(posedge reg_clk);
    #(SKEW);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [147:0] in_beats   [SETS][MAX_BEATS];
  logic [147:0] out_beats  [SETS][MAX_OUTPUTS];
  logic [95:0]  rows       [SETS][MAX_ROWS];
  int           row_count  [SETS];
  int           in_offset  [SETS][MAX_ROWS];
  int           out_offset [SETS][MAX_ROWS];
  logic [47:0]  config_lines [MAX_CONFIG];
  int           config_count;

  logic [147:0] load_beats [MAX_BEATS];
  logic [95:0]  load_rows  [MAX_ROWS];

  function automatic string set_name(int set);
    case (set)
      CARRIER: return "carrier";
      DETECT:  return "detect";
      MASK:    return "mask";
      FRAMING: return "framing";
      RESET:   return "reset";
      DROPPED: return "dropped";
      SWITCH:  return "switch";
      SUSTAINED: return "sustained";
      default: return "eligible";
    endcase
  endfunction

  function automatic int row_beats(int set, int row);    return int'(rows[set][row][95:80]); endfunction
  function automatic int row_outputs(int set, int row);  return int'(rows[set][row][79:72]); endfunction
  function automatic int row_config(int set, int row);   return int'(rows[set][row][71:64]); endfunction
  function automatic logic [31:0] row_detected(int set, int row); return rows[set][row][63:32]; endfunction
  function automatic logic [15:0] row_drops(int set, int row);    return rows[set][row][31:16]; endfunction
  function automatic logic [7:0]  row_status(int set, int row);   return rows[set][row][15:8];  endfunction
  function automatic logic [7:0]  row_flags(int set, int row);    return rows[set][row][7:0];   endfunction

  task automatic open_check(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_set(int set);
    string base = {"tests/cases/", set_name(set)};
    int total_in = 0;
    int total_out = 0;

    // table, ended by a row of ones
    foreach (load_rows[i]) load_rows[i] = '0;
    open_check({base, "_table.hex"});
    $readmemh({base, "_table.hex"}, load_rows);
    row_count[set] = -1;
    for (int i = 0; i < MAX_ROWS; i++) begin
      rows[set][i] = load_rows[i];
      if (row_count[set] < 0 && load_rows[i] == '1) row_count[set] = i;
    end
    if (row_count[set] <= 0) fail($sformatf("%s_table.hex has no end row", base));
    for (int r = 0; r < row_count[set]; r++) begin
      in_offset[set][r] = total_in;
      out_offset[set][r] = total_out;
      total_in += row_beats(set, r);
      total_out += row_outputs(set, r);
    end
    if (total_in > MAX_BEATS || total_out > MAX_OUTPUTS) fail({base, " vectors too long"});

    // beats: the three top bits are zero in every line, so ones mark a short file
    foreach (load_beats[i]) load_beats[i] = '1;
    open_check({base, "_in.hex"});
    $readmemh({base, "_in.hex"}, load_beats);
    for (int i = 0; i < total_in; i++) begin
      if (load_beats[i][147:145] != 3'b000) fail({base, "_in.hex is short"});
      in_beats[set][i] = load_beats[i];
    end

    foreach (load_beats[i]) load_beats[i] = '1;
    open_check({base, "_out.hex"});
    $readmemh({base, "_out.hex"}, load_beats);
    for (int i = 0; i < total_out; i++) begin
      if (load_beats[i][147:145] != 3'b000) fail({base, "_out.hex is short"});
      out_beats[set][i] = load_beats[i];
    end
  endtask

  task automatic load_vectors();
    for (int set = 0; set < SETS; set++) load_set(set);
    foreach (config_lines[i]) config_lines[i] = '0;
    open_check("tests/cases/configs.hex");
    $readmemh("tests/cases/configs.hex", config_lines);
    config_count = -1;
    for (int i = 0; i < MAX_CONFIG; i++)
      if (config_count < 0 && config_lines[i] == '1) config_count = i;
    if (config_count <= 0) fail("configs.hex has no end line");
  endtask

  // ==========================================================================
  // Stream source
  // ==========================================================================

  logic [147:0] source_queue [$];
  bit           source_enable      = 1'b1;
  int           source_gap_percent = 0;
  int           source_gap_max     = 1;
  bit           source_tuser_noise = 1'b0;
  int           source_gap_left    = 0;
  int           source_accepted    = 0;
  int           source_first_cycle = -1;
  int           source_last_cycle  = 0;
  bit           source_measure     = 1'b0;
  int           source_cycles      = 0;
  int           source_idle_cycles = 0;
  int           source_blocked_run = 0;
  bit           source_follows_reset = 1'b1;
  int           first_beat_cycles  [$];

  function automatic logic [147:0] disturb_tuser(logic [147:0] beat);
    logic [147:0] result = beat;
    logic [31:0] noise = draw(0);
    if (!source_tuser_noise) return result;
    if (beat[128]) result[143] = noise[7];
    else result[143:129] = noise[20:6];
    return result;
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_queue.size() > 0) void'(source_queue.pop_front());
      if (s_axis_tuser[0]) first_beat_cycles.push_back(cycle);
      source_accepted++;
      if (source_first_cycle < 0) source_first_cycle = cycle;
      source_last_cycle = cycle;
      if (source_gap_percent > 0 && chance(0, source_gap_percent))
        source_gap_left = 1 + below(0, source_gap_max);
    end

    if (source_measure) begin
      source_cycles++;
      if (!s_axis_tvalid) source_idle_cycles++;
      if (source_queue.size() == 0) source_measure = 1'b0;
    end

    if (s_axis_tready) source_blocked_run = 0;
    else source_blocked_run++;

    if (!rst_n && source_follows_reset) begin
      s_axis_tvalid <= 1'b0;
    end else if (s_axis_tvalid && !s_axis_tready && source_queue.size() > 0) begin
      // held until taken; a beat flushed after a short pulse is withdrawn
    end else if (source_gap_left > 0) begin
      source_gap_left--;
      s_axis_tvalid <= 1'b0;
    end else if (source_enable && source_queue.size() > 0) begin
      logic [147:0] beat;
      beat = disturb_tuser(source_queue[0]);
      s_axis_tvalid <= 1'b1;
      s_axis_tlast  <= beat[144];
      s_axis_tuser  <= beat[143:128];
      s_axis_tdata  <= beat[127:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stream sink and scoreboard
  // ==========================================================================

  logic [147:0] expect_queue [$];
  int           expect_tag   [$];
  int           sink_mode          = SINK_READY;
  int           sink_low_percent   = 0;
  int           sink_stall_permil  = 0;
  int           sink_stall_max     = 1;
  int           sink_stall_left    = 0;
  int           sink_budget        = 0;
  int           received           = 0;
  int           tlast_cycles       [$];
  int           last_output_cycle  = 0;
  bit           sink_measure       = 1'b0;
  bit           sink_measure_armed = 1'b0;
  int           sink_cycles        = 0;
  int           sink_low_cycles    = 0;
  bit           hold_pending       = 1'b0;
  logic [147:0] hold_beat          = '0;
  int           power_on_edges     = 0;

  function automatic string tag_text(int tag);
    return $sformatf("%s subband %0d beat %0d", set_name(tag >> 16), (tag >> 8) & 8'hFF,
                     tag & 8'hFF);
  endfunction

  function automatic void score(logic [147:0] beat);
    logic [147:0] wanted;
    int tag;
    if (expect_queue.size() == 0)
      fail($sformatf("extra covariance beat tuser %h tlast %0d", beat[143:128], beat[144]));
    wanted = expect_queue.pop_front();
    tag = expect_tag.pop_front();
    if (beat != wanted) begin
      $display("%s: mismatch on %s", test_name, tag_text(tag));
      $display("%s:   expected tlast %0d tuser %h tdata %h", test_name, wanted[144],
               wanted[143:128], wanted[127:0]);
      $display("%s:   received tlast %0d tuser %h tdata %h", test_name, beat[144],
               beat[143:128], beat[127:0]);
      for (int e = 0; e < 8; e++)
        if (beat[16*e +: 16] != wanted[16*e +: 16]) begin
          $display("%s:   first differing entry %0d: expected %0d, received %0d", test_name,
                   8 * ((tag & 8'hFF) % 2) + e, $signed(wanted[16*e +: 16]),
                   $signed(beat[16*e +: 16]));
          break;
        end
      fail({"covariance beat mismatch on ", tag_text(tag)});
    end
    received++;
    last_output_cycle = cycle;
    if (beat[144]) tlast_cycles.push_back(cycle);
  endfunction

  always @(posedge clk) begin
    logic [147:0] beat;
    beat = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // a stalled beat holds until taken or until a reset closes the port
    if (hold_pending && rst_n && port_checks && core_edges > CLOSE_EDGES + 1
        && (!m_axis_tvalid || beat != hold_beat))
      fail("covariance beat changed or vanished while m_axis_tready was low");
    hold_pending = rst_n && m_axis_tvalid && !m_axis_tready;
    hold_beat = beat;

    if (!port_checks && !rst_n && power_on_edges < DEFINED_EDGE) power_on_edges++;
    else if (m_axis_tvalid && m_axis_tready) begin
      score(beat);
      if (sink_mode == SINK_BUDGET && sink_budget > 0) sink_budget--;
    end

    if (sink_measure_armed && m_axis_tvalid) begin
      sink_measure = 1'b1;
      sink_measure_armed = 1'b0;
    end
    if (sink_measure) begin
      sink_cycles++;
      if (!m_axis_tready) sink_low_cycles++;
      if (expect_queue.size() == 0) sink_measure = 1'b0;
    end

    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_BUDGET: m_axis_tready <= sink_budget > 0;
      default: begin
        if (sink_stall_left > 0) begin
          sink_stall_left--;
          m_axis_tready <= 1'b0;
        end else if (sink_stall_permil > 0 && below(1, 1000) < sink_stall_permil) begin
          sink_stall_left = below(1, sink_stall_max);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= !chance(1, sink_low_percent);
        end
      end
    endcase
  end

  // ==========================================================================
  // Reset and port monitors
  // ==========================================================================

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge reg_clk) reg_clk_rise = $realtime;
  always @(negedge rst_n) core_edges = 0;
  always @(negedge reg_rst_n) reg_edges = 0;

  // edge-only handshake outputs
  always @(s_axis_tready or m_axis_tvalid)
    if (port_checks && $realtime - clk_rise > 0.001)
      fail($sformatf("s_axis_tready or m_axis_tvalid changed %.3f ns after a clk edge (rst_n %0d)",
                     $realtime - clk_rise, rst_n));

  always @(reg_ack)
    if (port_checks && $realtime - reg_clk_rise > 0.001)
      fail($sformatf("reg_ack changed %.3f ns after a reg_clk edge (reg_rst_n %0d)",
                     $realtime - reg_clk_rise, reg_rst_n));

  // The monitor samples before the design's edge, so edge n after the fall
  // sees the value set on edge n - 1.
  always @(posedge clk) begin
    if (core_edges < (1 << 20)) core_edges++;
    if (port_checks && !rst_n && core_edges > CLOSE_EDGES && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("stream port open %0d clk edges into rst_n", core_edges - 1));
  end

  always @(posedge reg_clk)
    if (reg_edges < (1 << 20)) reg_edges++;

  task automatic check_core_closing();
    for (int edge_count = 1; edge_count <= CLOSE_EDGES; edge_count++) begin
      @(posedge clk);
      #(SKEW / 2.0);
      if (!s_axis_tready && !m_axis_tvalid) return;
    end
    fail($sformatf("stream port still open %0d clk edges after rst_n fell", CLOSE_EDGES));
  endtask

  task automatic check_register_closing();
    for (int edge_count = 1; edge_count <= CLOSE_EDGES; edge_count++) begin
      @(posedge reg_clk);
      #(SKEW / 2.0);
      if (!reg_ack) return;
    end
    fail($sformatf("reg_ack still high %0d reg_clk edges after reg_rst_n fell", CLOSE_EDGES));
  endtask

  always @(negedge rst_n) if (port_checks) check_core_closing();
  always @(negedge reg_rst_n) if (port_checks) check_register_closing();

  bit reg_ack_previous   = 1'b0;
  bit register_reset_hit = 1'b0;

  always @(negedge reg_rst_n) register_reset_hit = 1'b1;

  // four-phase order: acknowledge rises only on a request and falls only after
  // it. The monitor looks after the design's edge and before the master's skew.
  always begin
    @(posedge reg_clk);
    #(SKEW / 2.0);
    if (port_checks) begin
      if (!reg_rst_n && reg_ack && reg_edges >= CLOSE_EDGES)
        fail($sformatf("reg_ack high %0d reg_clk edges into reg_rst_n", reg_edges));
      if (reg_rst_n && !register_reset_hit) begin
        if (reg_ack && !reg_ack_previous && !reg_req) fail("reg_ack rose without reg_req");
        if (!reg_ack && reg_ack_previous && reg_req) fail("reg_ack fell while reg_req was high");
      end
    end
    if (reg_rst_n) register_reset_hit = 1'b0;
    reg_ack_previous = reg_ack;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  function automatic string access_text(bit write, logic [7:0] address);
    return $sformatf("%s of register 0x%02h", write ? "write" : "read", address);
  endfunction

  task automatic reg_launch(bit write, logic [7:0] address, logic [31:0] data);
    int count = 0;
    reg_tick();
    while (reg_ack) begin
      reg_tick();
      count++;
      if (count > ACK_DROP_CYCLES) fail({"reg_ack high before ", access_text(write, address)});
    end
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic reg_complete(bit write, logic [7:0] address, int limit, output logic [31:0] data);
    int count = 0;
    logic [31:0] noise = draw(2);
    do begin
      reg_tick();
      count++;
      if (count > limit)
        fail($sformatf("no reg_ack within %0d cycles on %s", limit, access_text(write, address)));
    end while (!reg_ack);
    data = reg_rdata;

    // the bus may change once the acknowledge is seen
    reg_req   = 1'b0;
    reg_write = noise[3];
    reg_addr  = noise[15:8];
    reg_wdata = noise ^ 32'h5555_AAAA;
    count = 0;
    do begin
      reg_tick();
      count++;
      if (count > ACK_DROP_CYCLES)
        fail($sformatf("reg_ack stayed high after %s", access_text(write, address)));
    end while (reg_ack);
  endtask

  task automatic wait_ack(int limit, string what);
    int count = 0;
    do begin
      reg_tick();
      count++;
      if (count > limit) fail({"no reg_ack on ", what});
    end while (!reg_ack);
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] result, input int limit = ACK_CYCLES);
    reg_launch(write, address, data);
    reg_complete(write, address, limit, result);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what,
                                logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address,
                     value, expected, mask));
  endtask

  task automatic apply_config(int id);
    for (int i = 0; i < config_count; i++)
      if (int'(config_lines[i][47:40]) == id)
        reg_write_word(config_lines[i][39:32], config_lines[i][31:0]);
  endtask

  function automatic logic [31:0] config_value(int id, logic [7:0] address);
    for (int i = 0; i < config_count; i++)
      if (int'(config_lines[i][47:40]) == id && config_lines[i][39:32] == address)
        return config_lines[i][31:0];
    fail($sformatf("config %0d has no register 0x%02h", id, address));
    return '0;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_ID:           return ID_VALUE;
      ADDR_THRESHOLD:    return 32'h0000_0400;
      ADDR_CELL_ENABLE:  return 32'h0000_00FF;
      ADDR_DMRS_SYMBOLS: return 32'h0000_00B2;
      ADDR_COV_SHIFT:    return 32'h0000_0018;
      default:           return '0;
    endcase
  endfunction

  function automatic logic [31:0] rw_mask(logic [7:0] address);
    case (address)
      ADDR_THRESHOLD:    return 32'h0000_FFFF;
      ADDR_CELL_ENABLE:  return 32'h0000_00FF;
      ADDR_DMRS_SYMBOLS: return 32'h0000_00FF;
      ADDR_COV_SHIFT:    return 32'h0000_003F;
      default:           return (address >= ADDR_NID && address < ADDR_NID + 8) ? '1 : '0;
    endcase
  endfunction

  function automatic bit listed(logic [7:0] address);
    return address <= ADDR_DETECTED || (address >= ADDR_NID && address < ADDR_NID + 8);
  endfunction

  // unlisted addresses one bit away from a listed one, where a decoder fault lands
  function automatic bit neighbour(logic [7:0] address);
    if (listed(address)) return 1'b0;
    for (int b = 0; b < 8; b++)
      if (listed(address ^ (8'h01 << b))) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_reset_values(string what, logic [7:0] skip = 8'hFF);
    for (int a = 0; a <= ADDR_DETECTED; a++)
      if (a != int'(skip)) check_register(8'(a), reset_value(8'(a)), what);
    for (int c = 0; c < 8; c++)
      if (ADDR_NID + c != int'(skip)) check_register(ADDR_NID + 8'(c), '0, what);
  endtask

  task automatic wait_idle(int limit = 4000);
    logic [31:0] status;
    int start = cycle;
    do begin
      reg_read_word(ADDR_STATUS, status);
      if (cycle - start > limit) fail("STATUS.BUSY stays set");
    end while (status[1]);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic send(int set, int row);
    for (int i = 0; i < row_beats(set, row); i++)
      source_queue.push_back(in_beats[set][in_offset[set][row] + i]);
    for (int i = 0; i < row_outputs(set, row); i++) begin
      expect_queue.push_back(out_beats[set][out_offset[set][row] + i]);
      expect_tag.push_back((set << 16) | (row << 8) | i);
    end
  endtask

  task automatic send_range(int set, int first, int last);
    for (int row = first; row <= last; row++) send(set, row);
  endtask

  task automatic wait_sent(int limit);
    int start = cycle;
    while (source_queue.size() != 0) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("input stalled with %0d beats unsent", source_queue.size()));
    end
  endtask

  task automatic wait_received(int limit);
    int start = cycle;
    while (expect_queue.size() != 0) begin
      tick();
      if (cycle - start > limit)
        fail($sformatf("missing covariance beats: %0d not received, next is %s",
                       expect_queue.size(), tag_text(expect_tag[0])));
    end
  endtask

  task automatic flush_traffic();
    source_queue.delete();
    expect_queue.delete();
    expect_tag.delete();
    source_gap_left = 0;
  endtask

  task automatic wait_ports_open(string what);
    realtime deadline = $realtime + REOPEN_CYCLES * period_ns + SKEW;
    while (!s_axis_tready) begin
      tick();
      if (!s_axis_tready && $realtime > deadline)
        fail($sformatf("%s: s_axis_tready still low %0d cycles after the release", what,
                       REOPEN_CYCLES));
    end
  endtask

  task automatic power_on();
    #0.1 rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #19.9;
    if (s_axis_tready || m_axis_tvalid || reg_ack) fail("ports open during power-on reset");
    port_checks = 1'b1;
    #0.713 reg_rst_n = 1'b1;
    #3.31 rst_n = 1'b1;
    wait_ports_open("power-on");
  endtask

  task automatic check_counters(int subbands, int drops, string what);
    check_register(ADDR_SUBBANDS, subbands, what);
    check_register(ADDR_DROPS, drops, what);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int rows_sent = row_count[CARRIER];
    int middle_first = 9;
    int middle_last = 25;
    int span;
    int shortest = 1 << 30;
    int longest = 0;

    apply_config(1);
    cycles(20);
    send_range(CARRIER, 0, rows_sent - 1);
    wait_sent(60000);
    wait_received(8000);
    cycles(300);

    if (tlast_cycles.size() != rows_sent) fail("subband completions miscounted");
    for (int i = middle_first + 1; i <= middle_last; i++) begin
      int gap = tlast_cycles[i] - tlast_cycles[i - 1];
      if (gap < shortest) shortest = gap;
      if (gap > longest) longest = gap;
    end
    span = tlast_cycles[middle_last] - tlast_cycles[middle_first];
    note($sformatf("subband intervals %0d to %0d cycles in subbands %0d to %0d", shortest,
                   longest, middle_first, middle_last));
    note($sformatf("%0d subbands, %0d beats in, %0d beats out", rows_sent, source_accepted,
                   received));

    check_counters(rows_sent, 0, "after the carrier");
    check_register(ADDR_STATUS, 0, "after the carrier");
    $display("FIGURE subband_cycles %0d", (span + middle_last - middle_first - 1) /
             (middle_last - middle_first));
    $display("FIGURE carrier_cycles %0d", last_output_cycle - source_first_cycle);
  endtask

  // ==========================================================================
  // Run: gaps
  // ==========================================================================

  task automatic run_gaps();
    int first = (seed % 2 == 1) ? 0 : 27;
    int count = 8;
    int source_percent;
    int sink_percent;

    apply_config(1);
    source_gap_percent = 65 + below(2, 10);
    source_gap_max     = 6 + below(2, 6);
    source_tuser_noise = 1'b1;
    sink_mode          = SINK_RANDOM;
    sink_low_percent   = 40 + below(2, 10);
    sink_stall_permil  = 1;
    sink_stall_max     = 600;

    send_range(CARRIER, first, first + count - 1);
    source_measure = 1'b1;
    sink_measure_armed = 1'b1;
    wait_sent(30000);
    wait_received(30000);
    sink_mode = SINK_READY;
    cycles(300);

    source_percent = 100 * source_idle_cycles / source_cycles;
    sink_percent = 100 * sink_low_cycles / sink_cycles;
    note($sformatf("s_axis_tvalid low in %0d of %0d cycles (%0d%%)", source_idle_cycles,
                   source_cycles, source_percent));
    note($sformatf("m_axis_tready low in %0d of %0d cycles (%0d%%)", sink_low_cycles,
                   sink_cycles, sink_percent));
    if (source_idle_cycles * 10 <= source_cycles * 3) fail("s_axis_tvalid gaps not over 30%");
    if (sink_low_cycles * 10 <= sink_cycles * 3) fail("m_axis_tready gaps not over 30%");
    check_counters(count, 0, "after the gaps");
    check_register(ADDR_STATUS, 0, "after the gaps");
  endtask

  // ==========================================================================
  // Run: ringfull
  // ==========================================================================

  task automatic run_ringfull();
    int rows_sent = 14;
    int accepted_subbands;
    logic [15:0] phases = '0;
    int releases = 0;
    int stopped_releases = 0;
    int start;

    apply_config(1);
    sink_mode = SINK_BUDGET;
    sink_budget = 0;
    send_range(CARRIER, 0, rows_sent - 1);

    // fill the ring and both buffers
    start = cycle;
    while (source_blocked_run < 1500) begin
      tick();
      if (cycle - start > 20000) fail("block kept taking samples with m_axis_tready low");
    end
    accepted_subbands = source_accepted / SUBBAND_BEATS;
    note($sformatf("block stopped taking samples after %0d subbands", accepted_subbands));
    if (accepted_subbands < 9)
      fail($sformatf("block stopped after %0d subbands, before its ring and buffers were full",
                     accepted_subbands));
    if (!m_axis_tvalid) fail("no covariance beat offered while the ring is full");

    // A trickle of about one beat in a hundred keeps the ring full, so each
    // ring write stalls the pipeline at another point of the schedule, for a
    // random number of cycles.
    send_range(CARRIER, rows_sent, rows_sent + TRICKLE_ROWS - 1);
    rows_sent += TRICKLE_ROWS;
    sink_mode = SINK_RANDOM;
    sink_low_percent = 99;
    cycles(TRICKLE_CYCLES);

    sink_mode = SINK_BUDGET;
    sink_budget = 0;

    // release a few beats at a time, so the pipeline stalls again at once
    while (phases != '1 || releases < 48) begin
      if (received >= rows_sent * OUTPUT_BEATS - 8) fail("ran out of beats before every phase");
      if (source_blocked_run > 100) stopped_releases++;
      phases[received % OUTPUT_BEATS] = 1'b1;
      releases++;
      source_enable = !(releases >= 20 && releases < 28);
      sink_budget = 1 + below(2, 3);
      start = cycle;
      while (sink_budget > 0) begin
        tick();
        if (cycle - start > 4000) fail("covariance stream stopped during a release");
      end
      cycles(60 + below(2, 160));
    end
    source_enable = 1'b1;
    note($sformatf("%0d releases, %0d with the input stopped, all 16 beat phases", releases,
                   stopped_releases));
    if (stopped_releases < 16) fail("too few releases with the input stopped");

    // The ring empties at random phases while the pipeline, stalled with
    // work still to do, writes again.
    sink_mode = SINK_RANDOM;
    sink_low_percent = 25;
    wait_sent(20000);
    wait_received(20000);
    sink_mode = SINK_READY;
    cycles(300);
    check_counters(rows_sent, 0, "after the ring-full stalls");
  endtask

  // ==========================================================================
  // Run: idle_tail
  // ==========================================================================

  task automatic run_idle_tail();
    apply_config(1);
    send(CARRIER, row_count[CARRIER] - 1);
    wait_sent(2000);
    wait_received(4000);
    note($sformatf("last beat %0d cycles after the last input beat",
                   last_output_cycle - source_last_cycle));
    cycles(1500);
    check_counters(1, 0, "after the idle tail");
    check_register(ADDR_STATUS, 0, "after the idle tail");
  endtask

  // ==========================================================================
  // Run: cold_start
  // ==========================================================================

  task automatic run_cold_start();
    apply_config(1);
    cycles(300);
    send(CARRIER, 12);
    wait_sent(1000);
    wait_received(4000);
    note($sformatf("first input beat to last output beat %0d cycles",
                   last_output_cycle - source_first_cycle));
    cycles(1500);
    send_range(CARRIER, 13, 14);
    wait_sent(3000);
    wait_received(5000);
    cycles(200);
    check_counters(3, 0, "after the cold starts");
  endtask

  // ==========================================================================
  // Run: detect
  // ==========================================================================

  bit polling = 1'b0;

  // Reads DETECTED until polling drops. Every read must give the list before
  // the subband or its own list, and both must be seen, so the reads span
  // the one update.
  task automatic poll_detected(logic [31:0] old_list, logic [31:0] new_list, string what);
    logic [31:0] value;
    int reads = 0;
    bit seen_old = 1'b0;
    bit seen_new = 1'b0;
    while (polling) begin
      reg_read_word(ADDR_DETECTED, value);
      reads++;
      if (value == old_list) seen_old = 1'b1;
      else if (value == new_list) seen_new = 1'b1;
      else fail($sformatf("%s: DETECTED read %h during the subband, expected %h or %h", what,
                          value, old_list, new_list));
    end
    note($sformatf("%s: %0d reads of DETECTED", what, reads));
    if (old_list != new_list && !(seen_old && seen_new))
      fail({what, ": polling missed the DETECTED update"});
  endtask

  task automatic run_detect();
    int current = 0;
    logic [31:0] previous = '0;
    for (int row = 0; row < row_count[DETECT]; row++) begin
      string what = $sformatf("detect subband %0d", row);
      if (row_config(DETECT, row) != current) begin
        wait_idle();
        current = row_config(DETECT, row);
        apply_config(current);
      end
      send(DETECT, row);
      if (row_flags(DETECT, row) & POLL_DETECTED) begin
        polling = 1'b1;
        fork
          begin
            wait_sent(2000);
            wait_received(4000);
            polling = 1'b0;
          end
          poll_detected(previous, row_detected(DETECT, row), what);
        join
      end else begin
        wait_sent(2000);
        wait_received(4000);
      end
      wait_idle();
      check_register(ADDR_DETECTED, row_detected(DETECT, row), {"DETECTED after ", what});
      previous = row_detected(DETECT, row);
    end
    check_counters(row_count[DETECT], 0, "after the detection cases");
    run_sustained();
  endtask

  // Back-to-back subbands with four detections in one group. From the second
  // on, each starts as the one before ends, so the gap between their last
  // output beats is its own length.
  task automatic run_sustained();
    int count = row_count[SUSTAINED];
    int first = tlast_cycles.size();
    int longest = 0;

    apply_config(row_config(SUSTAINED, 0));
    send_range(SUSTAINED, 0, count - 1);
    wait_sent(20000);
    wait_received(20000);
    for (int row = 1; row < count; row++) begin
      int span = tlast_cycles[first + row] - tlast_cycles[first + row - 1];
      logic [31:0] list = row_detected(SUSTAINED, row);
      if (span > longest) longest = span;
      if (span > SUBBAND_CYCLES)
        fail($sformatf("sustained subband %0d, four in group %0d, took %0d cycles", row,
                       list[5], span));
    end
    note($sformatf("sustained stream of %0d subbands, longest %0d cycles", count, longest));
    wait_idle();
    check_register(ADDR_DETECTED, row_detected(SUSTAINED, count - 1), "DETECTED after the stream");
    check_counters(row_count[DETECT] + count, 0, "after the sustained stream");
  endtask

  // ==========================================================================
  // Run: eligible
  // ==========================================================================

  // Every hypothesis is eligible, so the last correlation batch gives the
  // detector its most insertions. The subbands then follow each other with
  // no idle cycle, and the gap between last output beats is the subband's
  // length exactly, with the two cycles that 11 lanes wait for the final
  // list on top.
  task automatic run_eligible();
    int count = row_count[ELIGIBLE];
    int first = tlast_cycles.size();

    apply_config(row_config(ELIGIBLE, 0));
    send_range(ELIGIBLE, 0, count - 1);
    wait_sent(count * subband_cycles);
    wait_received(2 * subband_cycles);
    for (int row = STEADY_FIRST; row < count; row++) begin
      int span = tlast_cycles[first + row] - tlast_cycles[first + row - 1];
      if (span != subband_cycles + final_wait_cycles)
        fail($sformatf("eligible subband %0d took %0d cycles, expected %0d at %0d lanes", row,
                       span, subband_cycles + final_wait_cycles, lanes));
    end
    note($sformatf("%0d subbands, every one from %0d on %0d cycles at %0d lanes", count,
                   STEADY_FIRST, subband_cycles + final_wait_cycles, lanes));
    wait_idle();
    check_register(ADDR_DETECTED, row_detected(ELIGIBLE, count - 1), "DETECTED after the stream");
    check_counters(count, 0, "after the eligible stream");
    check_register(ADDR_STATUS, 0, "after the eligible stream");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    int good = 0;
    bit cleared_once = 1'b0;

    apply_config(1);
    source_tuser_noise = 1'b1;
    for (int row = 0; row < row_count[FRAMING]; row++) begin
      send(FRAMING, row);
      wait_sent(2000);
      if (row_outputs(FRAMING, row) > 0) begin
        good++;
        wait_received(4000);
      end
      cycles(20);
      if (row_flags(FRAMING, row) & CHECK_REGISTERS) begin
        string what = $sformatf("after framing chunk %0d", row);
        check_register(ADDR_DROPS, row_drops(FRAMING, row), what);
        check_register(ADDR_STATUS, row_status(FRAMING, row), what, 32'h1);
      end
      if (row_flags(FRAMING, row) & CLEAR_FRAMING) begin
        if (!cleared_once) begin
          reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
          check_register(ADDR_STATUS, 1, "FRAME_ERROR after writing 0", 32'h1);
          cleared_once = 1'b1;
        end
        reg_write_word(ADDR_STATUS, 32'h1);
        check_register(ADDR_STATUS, 0, "FRAME_ERROR after writing 1", 32'h1);
      end
    end
    wait_idle();
    check_register(ADDR_STATUS, 0, "STATUS after the framing cases");
    check_register(ADDR_SUBBANDS, good, "SUBBANDS after the framing cases");
    run_dropped(good);
  endtask

  // Each chunk goes in back to back at full rate and ends with a row that
  // checks DROPS and FRAME_ERROR.
  task automatic run_dropped(int good);
    logic [31:0] drops_base;
    int chunk_first = 0;
    int first_index = first_beat_cycles.size();
    string starts;

    reg_read_word(ADDR_DROPS, drops_base);
    for (int row = 0; row < row_count[DROPPED]; row++) begin
      send(DROPPED, row);
      if (row_outputs(DROPPED, row) > 0) good++;
      if (row_flags(DROPPED, row) & CHECK_REGISTERS) begin
        string what = $sformatf("after dropped chunk of rows %0d to %0d", chunk_first, row);
        wait_sent(4000);
        wait_received(8000);
        cycles(20);
        starts = "";
        for (int i = first_index + 1; i < first_beat_cycles.size(); i++)
          starts = {starts, $sformatf(" %0d", first_beat_cycles[i] - first_beat_cycles[first_index])};
        note($sformatf("rows %0d to %0d: first beats taken at +0%s", chunk_first, row, starts));
        check_register(ADDR_DROPS, drops_base + row_drops(DROPPED, row), what);
        check_register(ADDR_STATUS, row_status(DROPPED, row), what, 32'h1);
        if (row_flags(DROPPED, row) & CLEAR_FRAMING) begin
          reg_write_word(ADDR_STATUS, 32'h1);
          check_register(ADDR_STATUS, 0, {"FRAME_ERROR cleared ", what}, 32'h1);
        end
        wait_idle();
        chunk_first = row + 1;
        first_index = first_beat_cycles.size();
      end
    end
    check_register(ADDR_SUBBANDS, good, "SUBBANDS after the dropped chunks");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  function automatic logic [31:0] pattern(logic [7:0] address, int round);
    return {address, ~address, 8'(round * 37), address ^ 8'h5A} ^ (32'h1357_9BDF << round);
  endfunction

  task automatic check_rw(int round, string what);
    for (int a = 0; a < 256; a++)
      if (listed(8'(a)) && rw_mask(8'(a)) != 0)
        check_register(8'(a), pattern(8'(a), round) & rw_mask(8'(a)), what);
  endtask

  task automatic run_registers();
    logic [31:0] value;

    // reset values and unlisted reads
    for (int a = 0; a < 256; a++)
      if (listed(8'(a)) || neighbour(8'(a)))
        check_register(8'(a), listed(8'(a)) ? reset_value(8'(a)) : '0, "after power-on");

    // masks
    for (int a = 0; a < 256; a++)
      if (rw_mask(8'(a)) != 0) reg_write_word(8'(a), '1);
    for (int a = 0; a < 256; a++)
      if (rw_mask(8'(a)) != 0) check_register(8'(a), rw_mask(8'(a)), "after writing ones");

    // distinct words catch address aliasing
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 256; a++)
        if (rw_mask(8'(a)) != 0) reg_write_word(8'(a), pattern(8'(a), round));
      check_rw(round, $sformatf("pattern %0d", round));
    end

    // read-only and unlisted addresses ignore writes
    reg_write_word(ADDR_ID, '0);
    reg_write_word(ADDR_SUBBANDS, '1);
    reg_write_word(ADDR_DROPS, '1);
    reg_write_word(ADDR_DETECTED, '1);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
    for (int a = 0; a < 256; a++)
      if (neighbour(8'(a))) reg_write_word(8'(a), pattern(8'(a), 7));
    for (int a = 0; a < 256; a++)
      if (neighbour(8'(a))) check_register(8'(a), '0, "unlisted address");
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    check_register(ADDR_STATUS, 0, "STATUS after writes");
    check_counters(0, 0, "counters after writes");
    check_register(ADDR_DETECTED, 0, "DETECTED after a write");
    check_rw(1, "after unlisted writes");

    for (int a = 0; a < 256; a++)
      if (rw_mask(8'(a)) != 0) reg_write_word(8'(a), '0);
    for (int a = 0; a < 256; a++)
      if (rw_mask(8'(a)) != 0) check_register(8'(a), '0, "after writing zeros");

    // CELL_ENABLE masks a planted interferer
    for (int row = 0; row < row_count[MASK]; row++) begin
      apply_config(row_config(MASK, row));
      send(MASK, row);
      wait_sent(2000);
      wait_received(4000);
      wait_idle();
      check_register(ADDR_DETECTED, row_detected(MASK, row),
                     $sformatf("DETECTED with CELL_ENABLE %h",
                               config_value(row_config(MASK, row), ADDR_CELL_ENABLE)));
    end
    reg_read_word(ADDR_SUBBANDS, value);
    if (value != row_count[MASK]) fail("SUBBANDS after the masking cases");
    run_switch();
  endtask

  // NID_c first, as software sets up the next slot's cells
  task automatic write_changed(int from, int to);
    logic [7:0] order [12] = '{ADDR_NID, ADDR_NID + 1, ADDR_NID + 2, ADDR_NID + 3, ADDR_NID + 4,
                               ADDR_NID + 5, ADDR_NID + 6, ADDR_NID + 7, ADDR_CELL_ENABLE,
                               ADDR_THRESHOLD, ADDR_DMRS_SYMBOLS, ADDR_COV_SHIFT};
    foreach (order[i])
      if (config_value(from, order[i]) != config_value(to, order[i]))
        reg_write_word(order[i], config_value(to, order[i]));
  endtask

  // Settings for the next row are written while the rows before it are in
  // the block. SWITCH_EARLY writes them after the previous row's first beat
  // is taken. SWITCH_LATE writes them SWITCH_DELAY cycles after the last
  // output beat of the row two back, into the previous row's correlation.
  task automatic run_switch();
    int in_base = source_accepted;
    int out_base = received;
    int current = row_config(SWITCH, 0);
    int count = row_count[SWITCH];
    logic [31:0] value;

    apply_config(current);
    for (int row = 0; row < count; row++) begin
      int next = row_config(SWITCH, row);
      if (next != current) begin
        int start;
        if (row_flags(SWITCH, row) & SWITCH_LATE) begin
          while (received < out_base + out_offset[SWITCH][row - 1]) tick();
          cycles(SWITCH_DELAY);
        end else begin
          while (source_accepted <= in_base + in_offset[SWITCH][row - 1]) tick();
        end
        start = cycle;
        write_changed(current, next);
        if (row_flags(SWITCH, row) & SWITCH_LATE) begin
          reg_read_word(ADDR_DETECTED, value);
          if (value != row_detected(SWITCH, row - 2))
            fail($sformatf("switch row %0d: DETECTED %h, so the write came after the final list",
                           row, value));
        end
        note($sformatf("settings of row %0d written in cycles %0d to %0d, %0d of %0d input beats taken",
                       row, start, cycle, source_accepted - in_base, in_offset[SWITCH][row]));
        current = next;
      end
      send(SWITCH, row);
    end
    wait_sent(12000);
    wait_received(12000);
    wait_idle();
    reg_read_word(ADDR_SUBBANDS, value);
    if (value != row_count[MASK] + count) fail("SUBBANDS after the settings written in traffic");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // Beats may still pass on the edges before the port closes, and they are
  // scored, so the expected beats are dropped only once it has closed.
  task automatic wait_core_closed(string what, output int edges);
    edges = 0;
    while (s_axis_tready || m_axis_tvalid) begin
      tick();
      edges++;
      if (edges >= CLOSE_EDGES && (s_axis_tready || m_axis_tvalid))
        fail($sformatf("%s: stream port open %0d clk edges after rst_n fell", what, edges));
    end
  endtask

  // rst_n falls RESET_PHASE of a period after an edge, mid-handshake. The
  // outputs must hold until the next edge and close within CLOSE_EDGES.
  task automatic core_reset_between_edges(string what);
    logic ready_before = s_axis_tready;
    logic valid_before = m_axis_tvalid;
    int in_before = source_accepted;
    int out_before = received;
    int edges;

    #(RESET_PHASE * period_ns - SKEW) rst_n = 1'b0;
    #0.01;
    if (s_axis_tready != ready_before || m_axis_tvalid != valid_before)
      fail($sformatf("%s: handshake outputs changed right after rst_n fell", what));
    #((1.0 - RESET_PHASE) * period_ns - 0.03);
    if (s_axis_tready != ready_before || m_axis_tvalid != valid_before)
      fail($sformatf("%s: handshake outputs changed before the first clk edge of rst_n", what));
    wait_core_closed(what, edges);
    note($sformatf("%s: closed on edge %0d, %0d input and %0d output beats after the fall", what,
                   edges, source_accepted - in_before, received - out_before));
    source_follows_reset = 1'b1;
    flush_traffic();
    cycles(5);
    #0.29 rst_n = 1'b1;
    wait_ports_open(what);
    cycles(40);
    check_counters(0, 0, {what, ", after the release"});
    check_register(ADDR_STATUS, 0, {what, ", after the release"});
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int open_cycle;
    int offered;
    int base;
    int edges;
    realtime fall;

    // input beats moving and an output beat waiting
    apply_config(1);
    source_follows_reset = 1'b0;
    base = received;
    offered = source_accepted;
    send_range(CARRIER, 1, 3);
    while (received < base + 5) tick();
    sink_mode = SINK_BUDGET;
    sink_budget = 0;
    while (source_accepted < offered + 2 * SUBBAND_BEATS + 30) tick();
    if (!m_axis_tvalid || !s_axis_tready || !s_axis_tvalid)
      fail("stalled output and moving input not both present before the reset");
    core_reset_between_edges("rst_n with input moving");
    sink_mode = SINK_READY;

    // output beats moving
    apply_config(1);
    source_follows_reset = 1'b0;
    base = received;
    send_range(CARRIER, 4, 5);
    while (received < base + 4 || !(m_axis_tvalid && m_axis_tready)) tick();
    core_reset_between_edges("rst_n with output moving");

    // a request raised during the reset is carried out once after it
    apply_config(1);
    send(CARRIER, 0);
    wait_sent(1000);
    wait_received(4000);
    source_queue.push_back(in_beats[CARRIER][5]);
    wait_sent(100);
    cycles(20);
    check_register(ADDR_STATUS, 1, "orphan beat before the reset", 32'h1);
    check_register(ADDR_SUBBANDS, 1, "before the reset");

    #0.37 rst_n = 1'b0;
    #3.1;
    fork
      reg_access(1'b1, ADDR_THRESHOLD, 32'h0000_0300, value, ACK_AFTER_RESET + 10);
      begin
        repeat (10) begin
          reg_tick();
          if (reg_ack) fail("register request acknowledged during rst_n");
        end
        #1.19 rst_n = 1'b1;
        wait_ports_open("request during reset");
      end
    join
    check_register(ADDR_THRESHOLD, 32'h0000_0300, "write made during the reset");
    check_reset_values("after rst_n", ADDR_THRESHOLD);

    // mid traffic, with a read pending, a beat waiting on each stream
    apply_config(1);
    base = received;
    offered = source_accepted;
    send_range(CARRIER, 1, 3);
    while (received < base + 5) tick();
    sink_mode = SINK_BUDGET;
    sink_budget = 0;
    while (source_accepted < offered + 2 * SUBBAND_BEATS + 60) tick();
    if (!m_axis_tvalid || !s_axis_tready) fail("streams not both busy before the reset");
    offered = source_accepted;
    fork
      begin
        reg_access(1'b0, ADDR_COV_SHIFT, '0, value, ACK_AFTER_RESET + 12);
        if (value != 32'h18) fail($sformatf("read pending over rst_n returned %h", value));
      end
      begin
        reg_tick();
        #1.3 rst_n = 1'b0;
        wait_core_closed("mid traffic", edges);
        flush_traffic();
        repeat (6) begin
          reg_tick();
          if (reg_ack) fail("pending read acknowledged during rst_n");
        end
        #0.77 rst_n = 1'b1;
        sink_mode = SINK_READY;
        wait_ports_open("mid traffic");
      end
    join
    note($sformatf("reset after %0d input beats and %0d output beats", offered, received));
    cycles(2500);
    check_counters(0, 0, "after rst_n in mid traffic");
    check_register(ADDR_STATUS, 0, "after rst_n in mid traffic");

    // first cycle after the ports reopen: a fresh subband and a register access
    apply_config(1);
    base = received;
    send_range(CARRIER, 4, 5);
    while (received < base + OUTPUT_BEATS + 3) tick();
    #0.41 rst_n = 1'b0;
    fall = $realtime;
    wait_core_closed("before the fresh subband", edges);
    flush_traffic();
    source_enable = 1'b0;
    send(RESET, 0);
    source_first_cycle = -1;
    #(fall + 13.3 - $realtime) rst_n = 1'b1;
    source_enable = 1'b1;
    wait_ports_open("fresh subband");
    open_cycle = cycle;
    tick();
    if (source_first_cycle != open_cycle) fail("first beat not taken as the ports reopened");
    check_register(ADDR_THRESHOLD, 32'h400, "first access after the ports reopen");
    wait_sent(1000);
    wait_received(4000);
    wait_idle();
    check_register(ADDR_DETECTED, row_detected(RESET, 0), "DETECTED after the fresh subband");
    check_counters(1, 0, "after the fresh subband");

    // Pulses of rst_n shorter than a cycle, at successive phases of the
    // second subband's correlation blocks. Each leaves the pipeline
    // registers without reset as they were, and the next subband must still
    // come out whole.
    for (int phase = 0; phase < PULSE_PHASES; phase++) begin
      base = received;
      send(RESET, 0);
      send(RESET, 0);
      while (received < base + OUTPUT_BEATS) tick();
      if (source_queue.size() != 0) fail("second subband not taken before the pulse");
      cycles(PULSE_DELAY + phase);
      #0.3 rst_n = 1'b0;
      #0.4 rst_n = 1'b1;
      wait_core_closed($sformatf("pulse at phase %0d", phase), edges);
      flush_traffic();
      wait_ports_open($sformatf("pulse at phase %0d", phase));
    end
    send(RESET, 0);
    wait_sent(1000);
    wait_received(4000);
    wait_idle();
    check_counters(1, 0, "after the short pulses");

    // Pulses with no clk edge inside, placed from the last input beat taken
    // or the first output beat. The subband starts about 40 cycles after its
    // last input beat, so the first pulse lands in a group-1 block of pass A
    // and the second on the first RE of PRB 5 in pass B. A stale pass-B slot
    // shows only on the first or last RE of a PRB, so these offsets are exact.
    pulse_in_subband("pulse in pass A", 1'b0, correlation_cycles + 78);
    pulse_in_subband("pulse in pass B", 1'b0, correlation_cycles + 354);
    pulse_in_subband("pulse in the egress", 1'b1, 118);

    // pulses while the output ring's stall holds the pipeline
    pulse_in_stall("pulse in a stall", 1'b0);
    pulse_in_stall("pulse over an edge in a stall", 1'b1);
  endtask

  // rst_n falls 0.3 ns after an edge and rises 0.15 ns later, or with
  // edge_inside one period later, so that the pulse holds one clk edge
  task automatic short_pulse(string what, bit edge_inside);
    int edges;
    #(0.3 - SKEW) rst_n = 1'b0;
    #(edge_inside ? period_ns : 0.15) rst_n = 1'b1;
    wait_core_closed(what, edges);
    flush_traffic();
    sink_mode = SINK_READY;
    wait_ports_open(what);
  endtask

  // Two subbands at full rate after a pulse, scored, then the counters
  task automatic subbands_after(string what);
    send(RESET, 0);
    send(RESET, 0);
    wait_sent(2 * subband_cycles);
    wait_received(3 * subband_cycles);
    wait_idle();
    check_counters(2, 0, {"after the ", what});
    check_register(ADDR_STATUS, 0, {"after the ", what});
  endtask

  // One subband into an idle block, a pulse delay cycles after its last
  // beat is taken, or after its first output beat with from_output set
  task automatic pulse_in_subband(string what, bit from_output, int delay);
    int base = received;
    int first_output;
    send(RESET, 0);
    wait_sent(1000);
    if (from_output) begin
      while (received == base) tick();
      first_output = last_output_cycle;
      while (cycle - first_output < delay) tick();
    end else begin
      while (cycle - source_last_cycle < delay) tick();
    end
    note($sformatf("%s, %0d cycles after the last beat taken, %0d beats out", what,
                   cycle - source_last_cycle, received - base));
    short_pulse(what, 1'b0);
    subbands_after(what);
  endtask

  // The sink holds m_axis_tready low until the ring is full and the input
  // has stopped for longer than a subband, so the pipeline is held in a stall
  task automatic pulse_in_stall(string what, bit edge_inside);
    int start = cycle;
    int taken = source_accepted;
    sink_mode = SINK_BUDGET;
    sink_budget = 0;
    repeat (STALL_SUBBANDS) send(RESET, 0);
    while (source_blocked_run < subband_cycles + SUBBAND_BEATS) begin
      tick();
      if (cycle - start > (STALL_SUBBANDS + 2) * subband_cycles)
        fail({what, ": the input never stopped with m_axis_tready low"});
    end
    if (!m_axis_tvalid) fail({what, ": no covariance beat offered in the stall"});
    note($sformatf("%s, %0d input beats taken", what, source_accepted - taken));
    short_pulse(what, edge_inside);
    subbands_after(what);
  endtask

  // ==========================================================================
  // Run: reg_reset
  // ==========================================================================

  task automatic reset_register_port(real delay, real length);
    #(delay) reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(length) reg_rst_n = 1'b1;
  endtask

  // reg_rst_n falls RESET_PHASE of a reg_clk period after an edge, while the
  // master, which is not in reset, keeps its side of the handshake
  task automatic register_reset_between_edges(string what, real length);
    logic ack_before = reg_ack;
    logic [31:0] data_before = reg_rdata;

    #(RESET_PHASE * 4.0 - SKEW) reg_rst_n = 1'b0;
    #0.01;
    if (reg_ack != ack_before) fail($sformatf("%s: reg_ack changed right after reg_rst_n fell", what));
    #((1.0 - RESET_PHASE) * 4.0 - 0.03);
    if (reg_ack != ack_before)
      fail($sformatf("%s: reg_ack changed before the first reg_clk edge of reg_rst_n", what));
    if (reg_ack && reg_rdata != data_before)
      fail($sformatf("%s: reg_rdata changed under reg_ack after reg_rst_n fell", what));
    #(length) reg_rst_n = 1'b1;
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] old_nid7 = config_value(1, ADDR_NID + 7);
    logic [31:0] threshold = config_value(1, ADDR_THRESHOLD);
    logic [31:0] shift = config_value(1, ADDR_COV_SHIFT);
    int count;

    apply_config(1);
    sink_mode = SINK_RANDOM;
    sink_low_percent = 20;
    send_range(CARRIER, 0, 5);
    cycles(400);

    // acknowledge high, request already lowered
    reg_launch(1'b0, ADDR_THRESHOLD, '0);
    wait_ack(ACK_CYCLES, "read of THRESHOLD");
    if (reg_rdata != threshold) fail("THRESHOLD read before reg_rst_n");
    reg_req = 1'b0;
    register_reset_between_edges("reg_rst_n with reg_ack high", 13.1);
    reg_access(1'b0, ADDR_THRESHOLD, '0, value, ACK_AFTER_RESET);
    if (value != threshold) fail("THRESHOLD read after reg_rst_n with reg_ack high");

    // request held through the reset, acknowledged once after it
    reg_launch(1'b0, ADDR_COV_SHIFT, '0);
    register_reset_between_edges("reg_rst_n with reg_req high", 9.3);
    count = 0;
    do begin
      reg_tick();
      count++;
      if (count > ACK_AFTER_RESET)
        fail("no reg_ack after reg_rst_n for a request held through it");
    end while (!reg_ack);
    if (reg_rdata != shift) fail($sformatf("read held through reg_rst_n returned %h", reg_rdata));
    reg_req = 1'b0;
    count = 0;
    do begin
      reg_tick();
      count++;
      if (count > ACK_DROP_CYCLES) fail("reg_ack stayed high after the read held through reg_rst_n");
    end while (reg_ack);

    // before the acknowledge
    reg_launch(1'b1, ADDR_NID + 7, 32'hA5A5_0001);
    reg_tick();
    reset_register_port(1.1, 12.4);
    reg_access(1'b1, ADDR_NID + 6, 32'h5A5A_0002, value, ACK_AFTER_RESET);
    check_register(ADDR_NID + 6, 32'h5A5A_0002, "write in the first cycle after reg_rst_n");
    reg_read_word(ADDR_NID + 7, value);
    if (value != old_nid7 && value != 32'hA5A5_0001)
      fail($sformatf("write cut by reg_rst_n left NID_7 at %h", value));

    // with the acknowledge high
    reg_launch(1'b0, ADDR_SUBBANDS, '0);
    wait_ack(ACK_CYCLES, "read of SUBBANDS");
    reset_register_port(0.9, 9.7);
    reg_access(1'b0, ADDR_ID, '0, value, ACK_AFTER_RESET);
    if (value != ID_VALUE) fail("ID read in the first cycle after reg_rst_n");

    // with the request lowered and the acknowledge still high
    reg_launch(1'b0, ADDR_DROPS, '0);
    wait_ack(ACK_CYCLES, "read of DROPS");
    reg_req = 1'b0;
    reset_register_port(1.7, 6.1);
    reg_access(1'b1, ADDR_NID + 7, 32'h0F0F_0003, value, ACK_AFTER_RESET);
    check_register(ADDR_NID + 7, 32'h0F0F_0003, "write after reg_rst_n");

    // idle port
    reset_register_port(2.3, 4.4);
    reg_access(1'b0, ADDR_THRESHOLD, '0, value, ACK_AFTER_RESET);
    if (value != config_value(1, ADDR_THRESHOLD)) fail("reg_rst_n changed THRESHOLD");

    wait_sent(8000);
    wait_received(8000);
    sink_mode = SINK_READY;
    cycles(200);
    check_counters(6, 0, "after the register-port resets");
    check_register(ADDR_STATUS, 0, "after the register-port resets");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic int watchdog_for(string name);
    case (name)
      "workload":   return 60000;
      "ringfull":   return 60000;
      "gaps":       return 40000;
      "registers":  return 55000;
      "detect":     return 45000;
      "framing":    return 40000;
      "core_reset": return 80000;
      "reg_reset":  return 25000;
      "cold_start": return 12000;
      "idle_tail":  return 8000;
      "eligible":   return 16000;
      default:      return 1000;
    endcase
  endfunction

  initial begin
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 11;
    correlation_cycles = 2 * ((32 + lanes - 1) / lanes) * 96;
    subband_cycles = correlation_cycles + 384;
    final_wait_cycles = 32 - lanes * ((32 + lanes - 1) / lanes - 1) - 8;
    if (final_wait_cycles < 0 || final_wait_cycles > 2) final_wait_cycles = 0;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    for (int i = 0; i < 3; i++) random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h1234_567 * i + 1;
    watchdog_cycles = watchdog_for(test_name);

    fork
      run_core_clock();
      run_register_clock();
      run_watchdog();
    join_none

    load_vectors();
    power_on();

    case (test_name)
      "workload":   run_workload();
      "gaps":       run_gaps();
      "ringfull":   run_ringfull();
      "idle_tail":  run_idle_tail();
      "cold_start": run_cold_start();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "detect":     run_detect();
      "framing":    run_framing();
      "registers":  run_registers();
      "eligible":   run_eligible();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (expect_queue.size() != 0) fail("covariance beats still expected at the end");
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
