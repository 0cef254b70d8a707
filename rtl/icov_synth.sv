// ============================================================================
// icov_synth.sv   Covariance synthesizer
// ============================================================================

module icov_synth (
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,

    input  logic         prb_valid,
    input  logic [2:0]   prb_index,
    input  logic [3:0]   prb_lane_valid,
    input  logic [767:0] prb_channels,
    input  logic         residual_valid,
    input  logic [2:0]   residual_prb,
    input  logic [37:0]  residual_energy,

    input  logic [5:0]   cov_shift,
    input  logic [8:0]   subband_crb,
    input  logic [4:0]   subband_slot,

    output logic         ring_write,
    output logic [255:0] ring_word,
    output logic [13:0]  ring_meta,
    output logic         ring_last
);

    localparam int WIDTH = 52;

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       negate;
        logic [2:0] step;
    } tag_t;

    // ------------------------------------------------------------------------
    // Reduction, round half up and saturation to 16 bits
    // ------------------------------------------------------------------------

    // First half: arithmetic shift by COV_SHIFT - 1, keeping the rounding bit.
    function automatic logic [WIDTH-1:0] shift_down(input logic [WIDTH-1:0] value,
                                                    input logic [5:0]       shift);
        logic [5:0] amount;
        amount = (shift == 6'd0) ? 6'd0 : shift - 6'd1;
        return WIDTH'($signed(value) >>> amount);
    endfunction

    // Second half: add the rounding bit, drop it, clamp.
    // The increment is written as a 17-bit add and wide reductions, because
    // a full-width add ahead of the range check maps as a serial chain.
    function automatic logic [15:0] round_clamp(input logic [WIDTH-1:0] value,
                                                input logic [5:0]       shift);
        logic        carry;
        logic [17:0] low;
        logic        fits;
        logic        sign;

        if (shift == 6'd0) begin
            low  = {1'b0, value[15:0], 1'b0};
            fits = &value[WIDTH-1:15] || !(|value[WIDTH-1:15]);
            sign = value[WIDTH-1];
        end else begin
            carry = &value[15:0];
            low   = {1'b0, value[16:0]} + 18'd1;
            fits  = carry ? &value[WIDTH-1:17]
                          : &value[WIDTH-1:16] || !(|value[WIDTH-1:16]);
            sign  = value[WIDTH-1] ^ (carry && &value[WIDTH-2:16]);
        end
        if (fits) begin
            return low[16:1];
        end
        return sign ? 16'h8000 : 16'h7FFF;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic offdiag_clk;
    logic word_high_clk;
    logic diag_raw_clk;
    logic diag_word_clk;
    logic floor_clk;

    logic offdiag_shift;
    logic word_high_load;
    logic diag_raw_shift;
    logic diag_word_shift;

    icov_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    icov_clock_gate u_offdiag_gate (
        .clk       (clk),
        .enable    (!stall && offdiag_shift),
        .scan_en   (scan_en),
        .gated_clk (offdiag_clk)
    );

    icov_clock_gate u_word_high_gate (
        .clk       (clk),
        .enable    (!stall && word_high_load),
        .scan_en   (scan_en),
        .gated_clk (word_high_clk)
    );

    icov_clock_gate u_diag_raw_gate (
        .clk       (clk),
        .enable    (!stall && diag_raw_shift),
        .scan_en   (scan_en),
        .gated_clk (diag_raw_clk)
    );

    icov_clock_gate u_diag_word_gate (
        .clk       (clk),
        .enable    (!stall && diag_word_shift),
        .scan_en   (scan_en),
        .gated_clk (diag_word_clk)
    );

    icov_clock_gate u_floor_gate (
        .clk       (clk),
        .enable    (!stall && residual_valid),
        .scan_en   (scan_en),
        .gated_clk (floor_clk)
    );

    // ------------------------------------------------------------------------
    // Product schedule
    // ------------------------------------------------------------------------

    // A PRB takes 24 cycles: six steps, each run for lanes 0 to 3. A step
    // multiplies antennas x and y of one lane into Re and Im of C_xy and,
    // from step 2 on, |h_x|^2 for C_xx. The channel array holds prb_channels
    // until the next prb_valid, at least 24 cycles, so they are read in place.
    //
    //   step      0      1      2      3      4      5
    //   x, y      0, 2   1, 3   0, 1   1, 2   2, 3   3, 0
    //   C_xx      -      -      C_00   C_11   C_22   C_33
    //
    // Step 5 runs C_30, so its imaginary part is negated into C_03.

    logic        busy_q;
    logic [4:0]  count_q;
    logic [3:0]  lane_mask_q;
    logic [13:0] meta_q;
    logic [5:0]  cov_shift_q;

    logic        sequence_active;
    logic [4:0]  sequence_count;
    logic [3:0]  sequence_mask;
    logic [1:0]  lane;
    logic [2:0]  step;
    logic [1:0]  antenna_x;
    logic [1:0]  antenna_y;

    assign sequence_active = prb_valid || busy_q;
    assign sequence_count  = busy_q ? count_q : 5'd0;
    assign sequence_mask   = busy_q ? lane_mask_q : prb_lane_valid;
    assign lane            = sequence_count[1:0];
    assign step            = sequence_count[4:2];

    always_comb begin
        case (step)
            3'd0:    {antenna_x, antenna_y} = {2'd0, 2'd2};
            3'd1:    {antenna_x, antenna_y} = {2'd1, 2'd3};
            3'd2:    {antenna_x, antenna_y} = {2'd0, 2'd1};
            3'd3:    {antenna_x, antenna_y} = {2'd1, 2'd2};
            3'd4:    {antenna_x, antenna_y} = {2'd2, 2'd3};
            default: {antenna_x, antenna_y} = {2'd3, 2'd0};
        endcase
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            busy_q  <= 1'b0;
            count_q <= 5'd0;
        end else if (prb_valid) begin
            busy_q  <= 1'b1;
            count_q <= 5'd1;
        end else if (busy_q) begin
            busy_q  <= count_q != 5'd23;
            count_q <= count_q + 5'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (prb_valid) begin
            lane_mask_q <= prb_lane_valid;
        end
        if (prb_valid && prb_index == 3'd0) begin
            meta_q      <= {subband_slot, subband_crb};
            cov_shift_q <= cov_shift;
        end
    end

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic [47:0] operand_x_q;
    logic [47:0] operand_y_q;
    tag_t        tag_1_q;
    logic        lane_on;

    assign lane_on = sequence_active && sequence_mask[lane];

    always_ff @(posedge gated_clk) begin
        operand_x_q <= prb_channels[48 * {lane, antenna_x} +: 48] & {48{lane_on}};
        operand_y_q <= prb_channels[48 * {lane, antenna_y} +: 48] & {48{lane_on}};
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            tag_1_q.valid <= 1'b0;
        end else begin
            tag_1_q.valid <= sequence_active;
        end
        tag_1_q.first  <= lane == 2'd0;
        tag_1_q.last   <= lane == 2'd3;
        tag_1_q.negate <= step == 3'd5;
        tag_1_q.step   <= step;
    end

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------

    logic [23:0]      x_real;
    logic [23:0]      x_imag;
    logic [23:0]      y_real;
    logic [23:0]      y_imag;
    logic [23:0]      factor_a      [6];
    logic [23:0]      factor_b      [6];
    logic [WIDTH-1:0] product_sum   [6];
    logic [WIDTH-1:0] product_carry [6];
    tag_t             tag_2_q;

    assign x_real = operand_x_q[23:0];
    assign x_imag = operand_x_q[47:24];
    assign y_real = operand_y_q[23:0];
    assign y_imag = operand_y_q[47:24];

    // Re: xI yI + xQ yQ,  Im: xQ yI - xI yQ,  diagonal: xI^2 + xQ^2
    always_comb begin
        factor_a[0] = x_real;
        factor_b[0] = y_real;
        factor_a[1] = x_imag;
        factor_b[1] = y_imag;
        factor_a[2] = x_imag;
        factor_b[2] = y_real;
        factor_a[3] = x_real;
        factor_b[3] = y_imag;
        factor_a[4] = x_real;
        factor_b[4] = x_real;
        factor_a[5] = x_imag;
        factor_b[5] = x_imag;
    end

    for (genvar m = 0; m < 6; m++) begin : gen_multiplier
        icov_multiplier #(
            .WIDTH (WIDTH)
        ) u_multiplier (
            .clk     (gated_clk),
            .a       (factor_a[m]),
            .b       (factor_b[m]),
            .sum_q   (product_sum[m]),
            .carry_q (product_carry[m])
        );
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            tag_2_q.valid <= 1'b0;
        end else begin
            tag_2_q.valid <= tag_1_q.valid;
        end
        tag_2_q.first  <= tag_1_q.first;
        tag_2_q.last   <= tag_1_q.last;
        tag_2_q.negate <= tag_1_q.negate;
        tag_2_q.step   <= tag_1_q.step;
    end

    // ------------------------------------------------------------------------
    // Sums over the lanes
    // ------------------------------------------------------------------------

    // The carry-save pairs are exact modulo 2^WIDTH, and so are the sums,
    // which stay in carry-save form over the lanes and are resolved one cycle
    // later. Im takes the difference of two products, and -(s + c) is
    // ~s + ~c + 2, so Im always carries +2 whichever side is negated. The 2
    // goes in as 1 in the free bit 0 of two carry vectors.
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                    input logic [WIDTH-1:0] y,
                                                    input logic [WIDTH-1:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    function automatic logic [2*WIDTH-1:0] accumulate(input logic [WIDTH-1:0] base_sum,
                                                      input logic [WIDTH-1:0] base_carry,
                                                      input logic [WIDTH-1:0] sum_0,
                                                      input logic [WIDTH-1:0] carry_0,
                                                      input logic [WIDTH-1:0] sum_1,
                                                      input logic [WIDTH-1:0] carry_1,
                                                      input logic             plus_two);
        logic [WIDTH-1:0] level_1 [4];
        logic [WIDTH-1:0] level_2 [3];
        {level_1[1], level_1[0]} = compress(sum_0, carry_0, sum_1);
        {level_1[3], level_1[2]} = compress(carry_1, base_sum, base_carry);
        level_1[1][0] = plus_two;
        level_1[3][0] = plus_two;
        {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
        level_2[2] = level_1[3];
        return compress(level_2[0], level_2[1], level_2[2]);
    endfunction

    logic [WIDTH-1:0] acc_real_sum_q;
    logic [WIDTH-1:0] acc_real_carry_q;
    logic [WIDTH-1:0] acc_imag_sum_q;
    logic [WIDTH-1:0] acc_imag_carry_q;
    logic [WIDTH-1:0] acc_diag_sum_q;
    logic [WIDTH-1:0] acc_diag_carry_q;
    logic             acc_valid_q;
    logic             acc_last_q;
    logic [2:0]       acc_step_q;
    logic [WIDTH-1:0] sum_real_q;
    logic [WIDTH-1:0] sum_imag_q;
    logic [WIDTH-1:0] sum_diag_q;
    logic [WIDTH-1:0] imag_hold_q;
    logic [WIDTH-1:0] negate;
    logic [WIDTH-1:0] base_mask;
    logic             tag_3_valid_q;
    logic             tag_3_last_q;
    logic [2:0]       tag_3_step_q;

    // Idle cycles carry zero operands, so the sums hold without an enable.
    assign negate    = {WIDTH{tag_2_q.negate}};
    assign base_mask = {WIDTH{!(tag_2_q.valid && tag_2_q.first)}};

    always_ff @(posedge gated_clk) begin
        {acc_real_carry_q, acc_real_sum_q} <= accumulate(acc_real_sum_q & base_mask, acc_real_carry_q & base_mask,
                                                         product_sum[0], product_carry[0],
                                                         product_sum[1], product_carry[1], 1'b0);
        {acc_imag_carry_q, acc_imag_sum_q} <= accumulate(acc_imag_sum_q & base_mask, acc_imag_carry_q & base_mask,
                                                         product_sum[2] ^ negate, product_carry[2] ^ negate,
                                                         product_sum[3] ^ ~negate, product_carry[3] ^ ~negate, 1'b1);
        {acc_diag_carry_q, acc_diag_sum_q} <= accumulate(acc_diag_sum_q & base_mask, acc_diag_carry_q & base_mask,
                                                         product_sum[4], product_carry[4],
                                                         product_sum[5], product_carry[5], 1'b0);
    end

    always_ff @(posedge gated_clk) begin
        sum_real_q  <= acc_real_sum_q + acc_real_carry_q;
        sum_imag_q  <= acc_imag_sum_q + acc_imag_carry_q;
        sum_diag_q  <= acc_diag_sum_q + acc_diag_carry_q;
        imag_hold_q <= sum_imag_q;
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            acc_valid_q   <= 1'b0;
            tag_3_valid_q <= 1'b0;
        end else begin
            acc_valid_q   <= tag_2_q.valid;
            tag_3_valid_q <= acc_valid_q;
        end
        acc_last_q   <= tag_2_q.last;
        acc_step_q   <= tag_2_q.step;
        tag_3_last_q <= acc_last_q;
        tag_3_step_q <= acc_step_q;
    end

    // ------------------------------------------------------------------------
    // Off-diagonal entries
    // ------------------------------------------------------------------------

    // Re leaves in the cycle its sum completes and Im one cycle later, through
    // one reducer. The 12 entries arrive in step order and shift into
    // a register that is unscrambled into word order when the PRB is done.

    logic             entry_done;
    logic             imag_due_q;
    logic             imag_final_q;
    logic             offdiag_valid_q;
    logic             offdiag_final_q;
    logic [WIDTH-1:0] offdiag_shifted_q;
    logic [191:0]     offdiag_q;
    logic             offdiag_complete_q;

    assign entry_done    = tag_3_valid_q && tag_3_last_q;
    assign offdiag_shift = offdiag_valid_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            imag_due_q         <= 1'b0;
            offdiag_valid_q    <= 1'b0;
            offdiag_complete_q <= 1'b0;
        end else begin
            imag_due_q         <= entry_done;
            offdiag_valid_q    <= entry_done || imag_due_q;
            offdiag_complete_q <= offdiag_valid_q && offdiag_final_q;
        end
        imag_final_q      <= tag_3_step_q == 3'd5;
        offdiag_final_q   <= imag_due_q && imag_final_q;
        offdiag_shifted_q <= shift_down(imag_due_q ? imag_hold_q : sum_real_q, cov_shift_q);
    end

    always_ff @(posedge offdiag_clk) begin
        offdiag_q <= {round_clamp(offdiag_shifted_q, cov_shift_q), offdiag_q[191:16]};
    end

    // ------------------------------------------------------------------------
    // Diagonal entries and white floor
    // ------------------------------------------------------------------------

    // C_00 to C_33 complete in steps 2 to 5 and wait, in order, for the PRB's
    // residual energy. They shift out of the bottom as the floor is added.

    logic [WIDTH-1:0] diag_raw_q [4];
    logic             diag_ready_q;
    logic [47:0]      floor_sum_q;
    logic [47:0]      floor_carry_q;
    logic [2:0]       floor_prb_q;
    logic             floor_ready_q;
    logic             floor_start;
    logic             diag_busy_q;
    logic [1:0]       diag_index_q;
    logic             diag_store;
    logic             diag_sum_valid_q;
    logic             diag_sum_last_q;
    logic [WIDTH-1:0] diag_sum_q;
    logic             diag_shifted_valid_q;
    logic             diag_shifted_last_q;
    logic [WIDTH-1:0] diag_shifted_q;
    logic [63:0]      diag_word_q;
    logic             diag_complete_q;

    assign diag_store      = entry_done && tag_3_step_q >= 3'd2;
    assign floor_start     = floor_ready_q && diag_ready_q && !diag_busy_q;
    assign diag_raw_shift  = diag_store || diag_busy_q;
    assign diag_word_shift = diag_shifted_valid_q;

    always_ff @(posedge diag_raw_clk) begin
        diag_raw_q[0] <= diag_raw_q[1];
        diag_raw_q[1] <= diag_raw_q[2];
        diag_raw_q[2] <= diag_raw_q[3];
        diag_raw_q[3] <= sum_diag_q;
    end

    // F = 683 R = R (2^9 + 2^7 + 2^5 + 2^3 + 2^1 + 1), kept in carry-save
    // form and resolved in the sum with the diagonal. All rows are positive
    // and the total is below 2^48, so neither vector overflows.
    logic [47:0] floor_rows [6];
    logic [47:0] floor_level_1 [4];
    logic [47:0] floor_level_2 [3];
    logic [47:0] floor_sum;
    logic [47:0] floor_carry;

    function automatic logic [95:0] compress_48(input logic [47:0] x,
                                                input logic [47:0] y,
                                                input logic [47:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            floor_rows[i] = 48'(residual_energy) << (2 * i + 1);
        end
        floor_rows[5] = 48'(residual_energy);
        {floor_level_1[1], floor_level_1[0]} = compress_48(floor_rows[0], floor_rows[1], floor_rows[2]);
        {floor_level_1[3], floor_level_1[2]} = compress_48(floor_rows[3], floor_rows[4], floor_rows[5]);
        {floor_level_2[1], floor_level_2[0]} = compress_48(floor_level_1[0], floor_level_1[1], floor_level_1[2]);
        floor_level_2[2] = floor_level_1[3];
        {floor_carry, floor_sum} = compress_48(floor_level_2[0], floor_level_2[1], floor_level_2[2]);
    end

    always_ff @(posedge floor_clk) begin
        floor_sum_q   <= floor_sum;
        floor_carry_q <= floor_carry;
        floor_prb_q   <= residual_prb;
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            diag_ready_q         <= 1'b0;
            floor_ready_q        <= 1'b0;
            diag_busy_q          <= 1'b0;
            diag_sum_valid_q     <= 1'b0;
            diag_shifted_valid_q <= 1'b0;
            diag_complete_q      <= 1'b0;
        end else begin
            if (diag_store && tag_3_step_q == 3'd5) begin
                diag_ready_q <= 1'b1;
            end else if (floor_start) begin
                diag_ready_q <= 1'b0;
            end
            if (residual_valid) begin
                floor_ready_q <= 1'b1;
            end else if (floor_start) begin
                floor_ready_q <= 1'b0;
            end
            if (floor_start) begin
                diag_busy_q <= 1'b1;
            end else if (diag_index_q == 2'd3) begin
                diag_busy_q <= 1'b0;
            end
            diag_sum_valid_q     <= diag_busy_q;
            diag_shifted_valid_q <= diag_sum_valid_q;
            diag_complete_q      <= diag_shifted_valid_q && diag_shifted_last_q;
        end
        diag_index_q        <= diag_busy_q ? diag_index_q + 2'd1 : 2'd0;
        diag_sum_last_q     <= diag_index_q == 2'd3;
        diag_sum_q          <= diag_raw_q[0] + WIDTH'(floor_sum_q) + WIDTH'(floor_carry_q);
        diag_shifted_last_q <= diag_sum_last_q;
        diag_shifted_q      <= shift_down(diag_sum_q, cov_shift_q);
    end

    always_ff @(posedge diag_word_clk) begin
        diag_word_q <= {round_clamp(diag_shifted_q, cov_shift_q), diag_word_q[63:16]};
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------

    logic [191:0] word_high_q;
    logic         word_high_ready_q;
    logic         word_low_ready_q;
    logic [2:0]   word_prb_q;
    logic         ring_write_q;
    logic         word_send;

    // entries 4 to 15 arrived as 6 7 12 13 4 5 10 11 14 15 8 9
    assign word_high_load = offdiag_complete_q;
    assign word_send      = word_high_ready_q && word_low_ready_q && !ring_write_q;

    always_ff @(posedge word_high_clk) begin
        word_high_q <= {offdiag_q[128 +: 32], offdiag_q[32 +: 32], offdiag_q[96 +: 32],
                        offdiag_q[160 +: 32], offdiag_q[0 +: 32], offdiag_q[64 +: 32]};
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            word_high_ready_q <= 1'b0;
            word_low_ready_q  <= 1'b0;
            ring_write_q      <= 1'b0;
        end else begin
            if (word_high_load) begin
                word_high_ready_q <= 1'b1;
            end else if (word_send) begin
                word_high_ready_q <= 1'b0;
            end
            if (diag_complete_q) begin
                word_low_ready_q <= 1'b1;
            end else if (word_send) begin
                word_low_ready_q <= 1'b0;
            end
            ring_write_q <= word_send;
        end
        if (floor_start) begin
            word_prb_q <= floor_prb_q;
        end
    end

    // The output ring counts this strobe on the free-running clock.
    assign ring_write = ring_write_q && !stall;
    assign ring_word  = {word_high_q, diag_word_q};
    assign ring_meta  = meta_q;
    assign ring_last  = word_prb_q == 3'd7;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Set from a subband's PRB 0 until its last word leaves, for the check
    // below only.
    logic subband_open_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            subband_open_q <= 1'b0;
        end else if (prb_valid && prb_index == 3'd0 && !stall) begin
            subband_open_q <= 1'b1;
        end else if (ring_write && ring_last) begin
            subband_open_q <= 1'b0;
        end
    end

    // COV_SHIFT and the framing hold until the subband's last word has left
    a_settings_held: assert property (@(posedge clk) disable iff (rst)
        !(prb_valid && prb_index == 3'd0 && !stall && subband_open_q));

    always_ff @(posedge gated_clk) begin
        if (!rst) begin
            // PRBs arrive at least 24 cycles apart.
            a_prb_spacing: assert (!(prb_valid && busy_q));

            // A PRB's diagonal sums are consumed before the next PRB's arrive.
            a_diag_free: assert (!(diag_store && tag_3_step_q == 3'd2 && (diag_ready_q || diag_busy_q)));

            // One residual energy per PRB, in order.
            a_floor_free: assert (!(residual_valid && floor_ready_q));

            // The previous word has left before the next one is assembled.
            a_word_high_free: assert (!(word_high_load && word_high_ready_q && !word_send));

            a_word_low_free: assert (!(diag_complete_q && word_low_ready_q && !word_send));
        end
    end

endmodule
