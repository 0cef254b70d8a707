// ============================================================================
// icov_bridge.sv   Register port bridge between reg_clk and clk
// ============================================================================

module icov_bridge (
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         clk,
    input  logic         rst,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    output logic         access_valid,
    output logic         access_write,
    output logic [7:0]   access_addr,
    output logic [31:0]  access_wdata,
    input  logic [31:0]  access_rdata
);

    // ------------------------------------------------------------------------
    // Front end reset (reg_clk)
    // ------------------------------------------------------------------------

    logic       reg_rst_sync_n;
    logic [1:0] front_pipe_q;
    logic [1:0] front_hold_q;
    logic       front_reset_q;
    logic       front_reset;

    icov_reset_sync u_rst_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .rst_sync_n (reg_rst_sync_n)
    );

    // The synchronizer clears at once, so its assertion passes two more flops
    // before it closes reg_ack, and the front end is reset a cycle later.
    always_ff @(posedge reg_clk) begin
        front_pipe_q <= {front_pipe_q[0], !reg_rst_sync_n};
    end

    // Hold the front end in reset for two cycles after the release. An access
    // that the core carried out just before its half saw the reset can leave a
    // late acknowledge in the synchronizer, and the hold lets it drain before
    // the first new request.
    always_ff @(posedge reg_clk) begin
        front_hold_q  <= {front_hold_q[0], front_pipe_q[1]};
        front_reset_q <= front_pipe_q[1] || front_hold_q[1];
    end

    assign front_reset = front_reset_q;

    // ------------------------------------------------------------------------
    // Front end handshake (reg_clk)
    // ------------------------------------------------------------------------

    logic        core_ack_q;
    logic        ack_sync;
    logic        request_q;
    logic        ack_q;
    logic        forward;
    logic        write_q;
    logic [7:0]  addr_q;
    logic [31:0] wdata_q;
    logic [31:0] rdata_q;
    logic [31:0] core_rdata_q;

    icov_sync u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack_q),
        .q   (ack_sync)
    );

    assign forward = reg_req && !request_q && !ack_q && !ack_sync && !front_reset;

    always_ff @(posedge reg_clk) begin
        if (front_reset) begin
            request_q <= 1'b0;
        end else if (forward) begin
            request_q <= 1'b1;
        end else if (ack_sync) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (front_reset) begin
            ack_q <= 1'b0;
        end else if (request_q && ack_sync) begin
            ack_q <= 1'b1;
        end else if (!reg_req) begin
            ack_q <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (forward) begin
            write_q <= reg_write;
            addr_q  <= reg_addr;
            wdata_q <= reg_wdata;
        end
    end

    always_ff @(posedge reg_clk) begin
        if (request_q && ack_sync) begin
            rdata_q <= core_rdata_q;
        end
    end

    assign reg_ack   = ack_q && !front_pipe_q[1];
    assign reg_rdata = rdata_q;

    // ------------------------------------------------------------------------
    // Core half (clk)
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic request_sync;

    // The core half is reset from the front end's reset, not from the
    // synchronizer, so it never runs while the front end still holds a request
    // from before the reset.
    icov_sync u_core_reset_sync (
        .clk (clk),
        .d   (!front_reset_q),
        .q   (core_reset_n)
    );

    icov_sync u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_sync)
    );

    // The core reset only pauses the handshake, so a request held across it
    // is carried out once it ends, on the reset values.
    assign access_valid = request_sync && !core_ack_q && core_reset_n && !rst;
    assign access_write = write_q;
    assign access_addr  = addr_q;
    assign access_wdata = wdata_q;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            core_ack_q <= 1'b0;
        end else if (access_valid) begin
            core_ack_q <= 1'b1;
        end else if (!request_sync) begin
            core_ack_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            core_rdata_q <= access_rdata;
        end
    end

endmodule
