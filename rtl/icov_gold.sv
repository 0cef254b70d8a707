// ============================================================================
// icov_gold.sv   Gold sequence and hypothesis word generator
// ============================================================================

module icov_gold (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         settings_load,
    input  logic         subband_start,
    input  logic         subband_abort,
    input  logic         start_buffer,
    input  logic [8:0]   start_crb,
    input  logic [4:0]   start_slot,
    input  logic [3:0]   start_tag,
    input  logic [1:0]   buffer_release,

    input  logic [7:0]   dmrs_symbols,
    input  logic [255:0] nid,

    output logic         busy,
    output logic [1:0]   hyp_done,
    output logic [7:0]   hyp_tag,

    output logic         hyp_write,
    output logic         hyp_write_buffer,
    output logic [7:0]   hyp_write_addr,
    output logic [63:0]  hyp_write_data
);

    // Both registers are kept as remainders r = x^n mod p(x). Then
    // x1(n) = r1[0], and x2(n) is the parity of r2 masked with c_init, so one
    // pair of remainders serves all 32 sequences and no x2 register is
    // stepped on its own.
    localparam logic [30:0] X1_TAPS     = 31'h0000_0009;
    localparam logic [30:0] X2_TAPS     = 31'h0000_000F;
    localparam logic [12:0] GOLD_OFFSET = 13'd1600;

    // set-up steps 0 to 34, then bit steps 0 to 191
    localparam logic [7:0]  SQUARE_STEPS = 8'd13;
    localparam logic [7:0]  SHIFT_FIRST  = 8'd3;
    localparam logic [7:0]  SETUP_LAST   = 8'd34;
    localparam logic [7:0]  SYMBOL_LAST  = 8'd95;
    localparam logic [7:0]  BIT_LAST     = 8'd191;
    localparam logic [7:0]  WRITE_LAST   = 8'd191;

    // ------------------------------------------------------------------------
    // Polynomial arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [30:0] times_x(input logic [30:0] value, input logic [30:0] taps);
        return {value[29:0], 1'b0} ^ (taps & {31{value[30]}});
    endfunction

    // Reduction runs from the top term down, so the terms that a reduction
    // pushes above x^30 are folded again further down the loop.
    function automatic logic [30:0] square(input logic [30:0] value, input logic [3:0] taps);
        logic [63:0] wide;
        wide = '0;
        for (int i = 0; i < 31; i++) begin
            wide[2*i] = value[i];
        end
        for (int i = 60; i >= 31; i--) begin
            wide[i-31 +: 4] = wide[i-31 +: 4] ^ (taps & {4{wide[i]}});
        end
        return wide[30:0];
    endfunction

    // ------------------------------------------------------------------------
    // Sequence control
    // ------------------------------------------------------------------------

    logic       setup_q;
    logic       generate_q;
    logic       write_q;
    logic [7:0] step_q;
    logic [7:0] write_addr_q;
    logic       buffer_q;
    logic       symbol_q;
    logic [3:0] position_q;
    logic [1:0] done_q;
    logic       setup_end;
    logic       symbol_end;
    logic       generate_end;
    logic       write_end;

    assign setup_end    = setup_q && (step_q == SETUP_LAST);
    assign symbol_end   = generate_q && (step_q == SYMBOL_LAST);
    assign generate_end = generate_q && (step_q == BIT_LAST);
    assign write_end    = write_q && (write_addr_q == WRITE_LAST);

    always_ff @(posedge clk) begin
        if (rst) begin
            setup_q      <= 1'b0;
            generate_q   <= 1'b0;
            write_q      <= 1'b0;
            step_q       <= '0;
            write_addr_q <= '0;
            buffer_q     <= 1'b0;
            symbol_q     <= 1'b0;
            position_q   <= '0;
        end else if (subband_start) begin
            setup_q    <= 1'b1;
            generate_q <= 1'b0;
            write_q    <= 1'b0;
            step_q     <= '0;
            buffer_q   <= start_buffer;
        end else if (subband_abort) begin
            setup_q    <= 1'b0;
            generate_q <= 1'b0;
            write_q    <= 1'b0;
        end else begin
            if (setup_end) begin
                setup_q    <= 1'b0;
                generate_q <= 1'b1;
                step_q     <= '0;
                symbol_q   <= 1'b0;
                position_q <= '0;
            end else if (setup_q || generate_q) begin
                step_q <= step_q + 8'd1;
            end

            if (generate_q) begin
                position_q <= (position_q == 4'd11) ? 4'd0 : position_q + 4'd1;
            end

            if (symbol_end) begin
                symbol_q <= 1'b1;
            end

            if (generate_end) begin
                generate_q <= 1'b0;
            end

            // the first word is complete after two bit steps
            if (generate_q && (step_q == 8'd1)) begin
                write_q      <= 1'b1;
                write_addr_q <= '0;
            end else if (write_end) begin
                write_q <= 1'b0;
            end else if (write_q) begin
                write_addr_q <= write_addr_q + 8'd1;
            end
        end
    end

    // done flags
    always_ff @(posedge clk) begin
        if (rst) begin
            done_q <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if ((subband_start && (start_buffer == 1'(i)))
                        || (subband_abort && (buffer_q == 1'(i)))
                        || buffer_release[i]) begin
                    done_q[i] <= 1'b0;
                end else if (write_end && (buffer_q == 1'(i))) begin
                    done_q[i] <= 1'b1;
                end
            end
        end
    end

    // Subband number of each job and of each complete buffer, for the pairing
    // assertion in the sequencer only
    logic [3:0] job_tag_q;
    logic [3:0] hyp_tag_q [2];

    always_ff @(posedge clk) begin
        if (subband_start) begin
            job_tag_q <= start_tag;
        end
        for (int i = 0; i < 2; i++) begin
            if (write_end && (buffer_q == 1'(i))) begin
                hyp_tag_q[i] <= job_tag_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Jump: x^N mod p(x), N = 1600 + 12 CRB0
    // ------------------------------------------------------------------------

    logic [12:0] exponent_q;
    logic [30:0] jump_x1_q;
    logic [30:0] jump_x2_q;

    // Left to right: square, then multiply by x where the exponent bit is set.
    always_ff @(posedge clk) begin
        if (subband_start) begin
            exponent_q <= GOLD_OFFSET + {start_crb, 3'd0} + {2'd0, start_crb, 2'd0};
            jump_x1_q  <= 31'd1;
            jump_x2_q  <= 31'd1;
        end else if (setup_q && (step_q < SQUARE_STEPS)) begin
            exponent_q <= {exponent_q[11:0], 1'b0};
            if (exponent_q[12]) begin
                jump_x1_q <= times_x(square(jump_x1_q, X1_TAPS[3:0]), X1_TAPS);
                jump_x2_q <= times_x(square(jump_x2_q, X2_TAPS[3:0]), X2_TAPS);
            end else begin
                jump_x1_q <= square(jump_x1_q, X1_TAPS[3:0]);
                jump_x2_q <= square(jump_x2_q, X2_TAPS[3:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // c_init products
    // ------------------------------------------------------------------------

    // The generator serves one buffer pair at a time and is idle, or restarted
    // or cancelled on the next edge, whenever a first beat is accepted. Its
    // copy of NID_c and DMRS_SYMBOLS is therefore the one held for the pair
    // whose hypotheses it writes.
    logic [255:0] nid_q;
    logic [7:0]   symbols_q;
    logic         settings_clk;

    icov_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (settings_load),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        nid_q     <= nid;
        symbols_q <= dmrs_symbols;
    end

    // Below bit 17, c_init is 2N + s with no carry out, so only the 14-bit
    // product (14 n_s + l_d + 1)(2N + 1) mod 2^14 has to be computed. The 32
    // products, index 16 d + 2 c + s, shift into a chain over steps 3 to 34.
    logic [8:0]   term_q [2];
    logic [13:0]  operand_n_q;
    logic [8:0]   operand_t_q;
    logic [13:0]  partial_low_q;
    logic [10:0]  partial_middle_q;
    logic [7:0]   partial_high_q;
    logic [13:0]  product_sum_q;
    logic [13:0]  product_q [32];

    always_ff @(posedge clk) begin
        if (subband_start) begin
            for (int d = 0; d < 2; d++) begin
                term_q[d] <= {start_slot, 4'd0} - {3'd0, start_slot, 1'b0} + {5'd0, symbols_q[4*d +: 4]} + 9'd1;
            end
        end
    end

    // multiply over two stages, three bits of the term per partial product
    always_ff @(posedge clk) begin
        operand_n_q      <= {nid_q[16*step_q[3:0] +: 13], 1'b1};
        operand_t_q      <= term_q[step_q[4]];
        partial_low_q    <= 14'(operand_t_q[2:0] * operand_n_q);
        partial_middle_q <= 11'(operand_t_q[5:3] * operand_n_q[10:0]);
        partial_high_q   <= 8'(operand_t_q[8:6] * operand_n_q[7:0]);
        product_sum_q    <= partial_low_q + {partial_middle_q, 3'd0} + {partial_high_q, 6'd0};
    end

    always_ff @(posedge clk) begin
        if (setup_q && (step_q >= SHIFT_FIRST)) begin
            for (int i = 0; i < 31; i++) begin
                product_q[i] <= product_q[i+1];
            end
            product_q[31] <= product_sum_q;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence bits
    // ------------------------------------------------------------------------

    logic [30:0] x1_q;
    logic [30:0] x2_q;
    logic [15:0] bits;

    always_ff @(posedge clk) begin
        if (setup_end || symbol_end) begin
            x1_q <= jump_x1_q;
            x2_q <= jump_x2_q;
        end else if (generate_q) begin
            x1_q <= times_x(x1_q, X1_TAPS);
            x2_q <= times_x(x2_q, X2_TAPS);
        end
    end

    // One bit of each of the 16 sequences of the current symbol, index 2 c + s.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            bits[i] = ^(x2_q & {product_q[16*symbol_q+i], nid_q[16*i +: 16], 1'(i % 2)}) ^ x1_q[0];
        end
    end

    // ------------------------------------------------------------------------
    // Hypothesis words
    // ------------------------------------------------------------------------

    // Bits c(2m) and c(2m+1) come on an even and the next odd step. The word
    // serves both REs of pair j, and port q = 1 flips both bits when j is odd.
    logic [15:0] even_bits_q;
    logic [63:0] word_q;
    logic        flip;

    assign flip = position_q[1];

    always_ff @(posedge clk) begin
        if (generate_q && !step_q[0]) begin
            even_bits_q <= bits;
        end
        if (generate_q && step_q[0]) begin
            for (int i = 0; i < 16; i++) begin
                word_q[4*i]   <= even_bits_q[i];
                word_q[4*i+1] <= bits[i];
                word_q[4*i+2] <= even_bits_q[i] ^ flip;
                word_q[4*i+3] <= bits[i] ^ flip;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign busy             = setup_q || generate_q || write_q;
    assign hyp_done         = done_q;
    assign hyp_tag          = {hyp_tag_q[1], hyp_tag_q[0]};
    assign hyp_write        = write_q;
    assign hyp_write_buffer = buffer_q;
    assign hyp_write_addr   = write_addr_q;
    assign hyp_write_data   = word_q;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_write_free: assert property (@(posedge clk) disable iff (rst)
        !(write_q && done_q[buffer_q]));

    a_start_or_abort: assert property (@(posedge clk) disable iff (rst)
        !(subband_start && subband_abort));

    a_restart_same_buffer: assert property (@(posedge clk) disable iff (rst)
        !(subband_start && busy && (start_buffer != buffer_q)));

    a_release_done: assert property (@(posedge clk) disable iff (rst)
        (buffer_release & ~done_q) == 2'b00);

    // the settings copy never changes under a job that goes on
    a_settings_idle: assert property (@(posedge clk) disable iff (rst)
        !$past(settings_load && busy && !rst) || subband_abort
        || (subband_start && start_buffer == buffer_q));

endmodule
