// ============================================================================
// icov_egress.sv   Covariance stream master and skid buffer
// ============================================================================

module icov_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_open,

    input  logic         word_available,
    output logic         read_request,
    input  logic         read_valid,
    input  logic [255:0] read_word,
    input  logic [13:0]  read_meta,
    input  logic         read_last,

    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    output logic         subband_sent,
    output logic         busy
);

    // The buffer holds one word and sends it as two beats. The next word is
    // asked for only as the last beat leaves, so the word in flight always
    // has room and m_axis_tready moves nothing but the beat pointer and valid.

    logic [255:0] word_q;
    logic [13:0]  meta_q;
    logic         word_first_q;
    logic         word_last_q;
    logic         word_valid_q;
    logic         beat_q;
    logic         request_q;
    logic         waiting_q;
    logic         at_start_q;
    logic         sent_q;

    logic         accept;
    logic         word_done;

    assign m_axis_tvalid = port_open && word_valid_q;
    assign accept        = m_axis_tvalid && m_axis_tready;
    assign word_done     = accept && beat_q;

    // ------------------------------------------------------------------------
    // Word requests
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b0;
            waiting_q <= 1'b0;
        end else begin
            request_q <= !request_q && !waiting_q && word_available && (!word_valid_q || word_done);
            waiting_q <= (waiting_q || request_q) && !read_valid;
        end
    end

    assign read_request = request_q;

    // ------------------------------------------------------------------------
    // Word buffer and beats
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid_q <= 1'b0;
            beat_q       <= 1'b0;
            at_start_q   <= 1'b1;
            sent_q       <= 1'b0;
        end else begin
            if (read_valid) begin
                word_valid_q <= 1'b1;
                beat_q       <= 1'b0;
                at_start_q   <= read_last;
            end else if (accept) begin
                word_valid_q <= !beat_q;
                beat_q       <= !beat_q;
            end
            sent_q <= word_done && word_last_q;
        end
        if (read_valid) begin
            word_q       <= read_word;
            meta_q       <= read_meta;
            word_first_q <= at_start_q;
            word_last_q  <= read_last;
        end
    end

    assign m_axis_tdata = beat_q ? word_q[255:128] : word_q[127:0];
    assign m_axis_tuser = {1'b0, meta_q, word_first_q && !beat_q};
    assign m_axis_tlast = word_last_q && beat_q;
    assign subband_sent = sent_q;
    assign busy         = word_valid_q || waiting_q || request_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            a_word_room: assert (!(read_valid && word_valid_q));

            a_word_asked: assert (!(read_valid && !waiting_q));
        end
    end

endmodule
