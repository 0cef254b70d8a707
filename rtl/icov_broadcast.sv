// ============================================================================
// icov_broadcast.sv   Sample and hypothesis broadcast registers
// ============================================================================

module icov_broadcast
    import icov_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,

    input  logic [127:0] read_sample,
    input  logic [63:0]  read_hyp,
    input  slot_t        read_slot,

    output logic [127:0] west_sample,
    output logic [63:0]  west_hyp,
    output slot_t        west_slot,
    output logic [127:0] east_sample,
    output logic [63:0]  east_hyp,
    output slot_t        east_slot
);

    logic         read_clk;
    logic         west_clk;
    logic         east_clk;

    logic [127:0] read_sample_q;
    logic [63:0]  read_hyp_q;
    slot_t        read_slot_q;

    logic [127:0] west_sample_q;
    logic [63:0]  west_hyp_q;
    slot_t        west_slot_q;
    logic [127:0] east_sample_q;
    logic [63:0]  east_hyp_q;
    slot_t        east_slot_q;

    // ------------------------------------------------------------------------
    // Read registers beside the sample buffers
    // ------------------------------------------------------------------------

    icov_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    // The slot tags' valid bits are reset, so that no slot issued before a
    // core reset reaches a unit after it. The last edge of every core reset
    // passes the clock gates, because the stall register clears on the one
    // before.
    always_ff @(posedge read_clk) begin
        read_sample_q <= read_sample;
        read_hyp_q    <= read_hyp;
        read_slot_q   <= read_slot;
        if (rst) begin
            read_slot_q.valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // One copy per lane cluster
    // ------------------------------------------------------------------------

    // Each copy has its own gate beside it. Besides placing the gate at the
    // cluster, the separate clocks keep synthesis from merging the two
    // copies, which hold identical values, into one register.
    icov_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (west_clk)
    );

    icov_clock_gate u_east_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
        west_sample_q <= read_sample_q;
        west_hyp_q    <= read_hyp_q;
        west_slot_q   <= read_slot_q;
        if (rst) begin
            west_slot_q.valid <= 1'b0;
        end
    end

    always_ff @(posedge east_clk) begin
        east_sample_q <= read_sample_q;
        east_hyp_q    <= read_hyp_q;
        east_slot_q   <= read_slot_q;
        if (rst) begin
            east_slot_q.valid <= 1'b0;
        end
    end

    assign west_sample = west_sample_q;
    assign west_hyp    = west_hyp_q;
    assign west_slot   = west_slot_q;
    assign east_sample = east_sample_q;
    assign east_hyp    = east_hyp_q;
    assign east_slot   = east_slot_q;

endmodule
