// ============================================================================
// icov_control.sv   Stall register and core reset
// ============================================================================

module icov_control (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_ready,
    input  logic         drained,
    input  logic         next_ready,

    output logic         rst,
    output logic         port_open,
    output logic         stall
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic       rst_sync_n;
    logic [1:0] reset_pipe_q;
    logic       rst_q;

    icov_reset_sync u_rst_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    // The synchronizer clears at once, so its assertion passes two more flops
    // before it closes the ports, and the control state is reset a cycle
    // later. No port output then sees the reset without a clock edge.
    always_ff @(posedge clk) begin
        reset_pipe_q <= {reset_pipe_q[0], !rst_sync_n};
        rst_q        <= reset_pipe_q[1];
    end

    assign rst       = rst_q;
    assign port_open = !reset_pipe_q[1] && !rst_q;

    // ------------------------------------------------------------------------
    // Stall
    // ------------------------------------------------------------------------

    logic stall_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= !ring_ready || (drained && !next_ready);
        end
    end

    assign stall = stall_q;

    // ring ready low to stall set
    a_stall_latency: assert property (@(posedge clk) disable iff (rst)
        !$past(!ring_ready && !rst) || stall_q);

endmodule
