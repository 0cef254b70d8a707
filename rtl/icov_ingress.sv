// ============================================================================
// icov_ingress.sv   Sample stream slave and framing checker
// ============================================================================

module icov_ingress
    import icov_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         port_open,

    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    input  settings_t    settings,
    input  logic         gold_busy,
    input  logic [1:0]   buffer_release,

    output logic         sample_write,
    output logic         sample_write_buffer,
    output logic [7:0]   sample_write_addr,
    output logic [127:0] sample_write_data,

    output logic         settings_load,
    output logic         subband_start,
    output logic         subband_abort,
    output logic         start_buffer,
    output logic [8:0]   start_crb,
    output logic [4:0]   start_slot,
    output logic [3:0]   start_tag,

    output logic [1:0]   sample_done,
    output logic [81:0]  buffer_energy,
    output logic [17:0]  buffer_crb,
    output logic [9:0]   buffer_slot,
    output logic [7:0]   buffer_tag,
    output logic [59:0]  buffer_settings,

    output logic         busy,
    output logic         frame_error,
    output logic         subband_dropped
);

    localparam logic [7:0] LAST_BEAT     = 8'd191;
    localparam int         METER_LATENCY = 6;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    logic       active_q;
    logic [7:0] count_q;
    logic       write_index_q;
    logic [1:0] sample_done_q;
    logic       accept;

    // Between subbands the next start waits for the Gold generator, which
    // still writes the hypotheses of the subband just received.
    assign s_axis_tready = port_open
                        && !rst
                        && !sample_done_q[write_index_q]
                        && (active_q || !gold_busy);

    assign accept = s_axis_tvalid && s_axis_tready;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    logic       mark_first;
    logic       mark_last;
    logic       in_subband;
    logic       orphan;
    logic [7:0] beat_index;
    logic       at_last_beat;
    logic       replaced;
    logic       bad_end;
    logic       complete;

    assign mark_first   = s_axis_tuser[0];
    assign mark_last    = s_axis_tlast;
    assign in_subband   = mark_first || active_q;
    assign orphan       = !in_subband;
    assign beat_index   = mark_first ? 8'd0 : count_q;
    assign at_last_beat = !mark_first && (count_q == LAST_BEAT);
    assign replaced     = mark_first && active_q;
    assign bad_end      = in_subband && (mark_last != at_last_beat);
    assign complete     = in_subband && mark_last && at_last_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            active_q      <= 1'b0;
            count_q       <= '0;
            write_index_q <= 1'b0;
        end else if (accept && in_subband) begin
            active_q <= !mark_last && !at_last_beat;
            count_q  <= beat_index + 8'd1;
            if (complete) begin
                write_index_q <= !write_index_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    logic                   sample_write_q;
    logic                   subband_start_q;
    logic                   subband_abort_q;
    logic                   frame_error_q;
    logic                   subband_dropped_q;
    logic                   drop_pending_q;
    logic [METER_LATENCY:0] finish_q;

    // A start mark with tlast set, arriving during a subband, drops two
    // subbands in one beat. The second count goes out a cycle later, and the
    // next beat can drop at most one more, so one pending bit is enough.
    // Such a one-beat subband is dropped on arrival and starts no Gold run.
    always_ff @(posedge clk) begin
        if (rst) begin
            sample_write_q    <= 1'b0;
            subband_start_q   <= 1'b0;
            subband_abort_q   <= 1'b0;
            frame_error_q     <= 1'b0;
            subband_dropped_q <= 1'b0;
            drop_pending_q    <= 1'b0;
            finish_q          <= '0;
        end else begin
            sample_write_q    <= accept && in_subband;
            subband_start_q   <= accept && mark_first && !mark_last;
            subband_abort_q   <= accept && active_q && bad_end;
            frame_error_q     <= accept && (orphan || replaced || bad_end);
            subband_dropped_q <= (accept && (replaced || bad_end)) || drop_pending_q;
            drop_pending_q    <= accept && ((replaced && bad_end) || (drop_pending_q && (replaced || bad_end)));
            finish_q          <= {finish_q[METER_LATENCY-1:0], accept && complete};
        end
    end

    // ------------------------------------------------------------------------
    // Sample buffer write
    // ------------------------------------------------------------------------

    logic [127:0] sample_data_q;
    logic [7:0]   sample_addr_q;
    logic         sample_buffer_q;
    logic         first_q;

    always_ff @(posedge clk) begin
        sample_data_q   <= s_axis_tdata;
        sample_addr_q   <= beat_index;
        sample_buffer_q <= write_index_q;
        first_q         <= mark_first;
    end

    // ------------------------------------------------------------------------
    // Energy meter
    // ------------------------------------------------------------------------

    logic [40:0] meter_total;
    logic        energy_final;

    icov_energy_meter u_energy (
        .clk   (clk),
        .rst   (rst),
        .beat  (sample_write_q),
        .clear (first_q),
        .data  (sample_data_q),
        .total (meter_total)
    );

    // The write index has already moved on when the total is final, so the
    // finished subband sits in the other buffer.
    assign energy_final = finish_q[METER_LATENCY];

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------

    logic [8:0]  buffer_crb_q      [2];
    logic [4:0]  buffer_slot_q     [2];
    logic [40:0] buffer_energy_q   [2];
    logic [3:0]  buffer_tag_q      [2];
    settings_t   buffer_settings_q [2];
    logic [3:0]  tag_q;

    // The settings are copied on the edge that accepts the first beat, so a
    // register write carried out on that same edge is not in the copy.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (accept && mark_first && (write_index_q == 1'(i))) begin
                buffer_crb_q[i]      <= s_axis_tuser[9:1];
                buffer_slot_q[i]     <= s_axis_tuser[14:10];
                buffer_tag_q[i]      <= tag_q;
                buffer_settings_q[i] <= settings;
            end
            if (energy_final && (write_index_q != 1'(i))) begin
                buffer_energy_q[i] <= meter_total;
            end
        end
    end

    // Subband number for the pairing assertions only. Nothing reads it in
    // function, so synthesis removes it.
    always_ff @(posedge clk) begin
        if (rst) begin
            tag_q <= '0;
        end else if (accept && mark_first) begin
            tag_q <= tag_q + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_done_q <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (energy_final && (write_index_q != 1'(i))) begin
                    sample_done_q[i] <= 1'b1;
                end else if (buffer_release[i]) begin
                    sample_done_q[i] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign sample_write        = sample_write_q;
    assign sample_write_buffer = sample_buffer_q;
    assign sample_write_addr   = sample_addr_q;
    assign sample_write_data   = sample_data_q;

    assign settings_load       = accept && mark_first;
    assign subband_start       = subband_start_q;
    assign subband_abort       = subband_abort_q;
    assign start_buffer        = sample_buffer_q;
    assign start_crb           = buffer_crb_q[sample_buffer_q];
    assign start_slot          = buffer_slot_q[sample_buffer_q];
    assign start_tag           = buffer_tag_q[sample_buffer_q];

    assign sample_done         = sample_done_q;
    assign buffer_energy       = {buffer_energy_q[1], buffer_energy_q[0]};
    assign buffer_crb          = {buffer_crb_q[1], buffer_crb_q[0]};
    assign buffer_slot         = {buffer_slot_q[1], buffer_slot_q[0]};
    assign buffer_tag          = {buffer_tag_q[1], buffer_tag_q[0]};
    assign buffer_settings     = {buffer_settings_q[1], buffer_settings_q[0]};

    assign busy                = active_q || (|finish_q);
    assign frame_error         = frame_error_q;
    assign subband_dropped     = subband_dropped_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_write_free: assert property (@(posedge clk) disable iff (rst)
        !(sample_write_q && sample_done_q[sample_buffer_q]));

    a_finish_free: assert property (@(posedge clk) disable iff (rst)
        !(energy_final && sample_done_q[!write_index_q]));

    a_release_done: assert property (@(posedge clk) disable iff (rst)
        (buffer_release & ~sample_done_q) == 2'b00);

    a_one_pending: assert property (@(posedge clk) disable iff (rst)
        !(drop_pending_q && accept && replaced && bad_end));

endmodule
