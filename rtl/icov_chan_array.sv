// ============================================================================
// icov_chan_array.sv   Channel estimation and residual lanes
// ============================================================================

module icov_chan_array
    import icov_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,

    input  logic [127:0] west_sample,
    input  logic [63:0]  west_hyp,
    input  slot_t        west_slot,

    input  logic         candidates_valid,
    input  logic         final_valid,
    input  logic [3:0]   lane_valid,
    input  logic [23:0]  lane_hyp,

    output logic         chan_enable,
    output logic         chan_write,
    output logic [6:0]   chan_addr,
    output logic [63:0]  chan_write_data,
    input  logic [63:0]  chan_read_data,

    output logic         prb_valid,
    output logic [2:0]   prb_index,
    output logic [3:0]   prb_lane_valid,
    output logic [767:0] prb_channels,

    output logic         residual_valid,
    output logic [2:0]   residual_prb,
    output logic [37:0]  residual_energy
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;

    icov_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Lane input registers
    // ------------------------------------------------------------------------

    // The slot tag is registered as it arrives and decoded after, so the
    // lanes register their own inputs one cycle later, together with the
    // rotated samples.

    logic [127:0] in_sample_q;
    logic [63:0]  in_hyp_q;
    logic         in_valid_q;
    logic [1:0]   in_pass_q;
    logic         in_group_q;
    logic [2:0]   in_prb_q;
    logic         in_first_q;
    logic         in_last_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= west_slot.valid;
        end
        in_sample_q <= west_sample;
        in_hyp_q    <= west_hyp;
        in_pass_q   <= west_slot.pass;
        in_group_q  <= west_slot.group;
        in_prb_q    <= west_slot.prb;
        in_first_q  <= west_slot.block_first;
        in_last_q   <= west_slot.block_last;
    end

    // Rotated samples y (1 - j) = p + j q, for every lane
    logic [127:0] sample_q;
    logic [67:0]  rotated_sum_q;
    logic [67:0]  rotated_difference_q;

    always_ff @(posedge gated_clk) begin
        for (int a = 0; a < 4; a++) begin
            logic [16:0] sample_real;
            logic [16:0] sample_imag;
            sample_real = 17'($signed(in_sample_q[32*a +: 16]));
            sample_imag = 17'($signed(in_sample_q[32*a+16 +: 16]));
            rotated_sum_q[17*a +: 17]        <= sample_real + sample_imag;
            rotated_difference_q[17*a +: 17] <= sample_imag - sample_real;
        end
        sample_q <= in_sample_q;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [3:0]   acc_pending;
    logic [2:0]   acc_prb          [4];
    logic [3:0]   hold_pending;
    logic [3:0]   hold_ready;
    logic [2:0]   hold_prb         [4];
    logic [5:0]   hold_hyp         [4];
    logic [167:0] hold_sums        [4];
    logic [3:0]   hold_taken;
    logic [3:0]   held_valid;
    logic [3:0]   fetch_capture;
    logic [1:0]   fetch_antenna;
    logic         load_current;
    logic [191:0] channels         [4];
    logic [383:0] residual_terms   [4];
    logic [3:0]   residual_negative [4];

    logic         slot_pass_a;
    logic         slot_pass_b;

    assign slot_pass_a  = in_valid_q && in_pass_q == PASS_A;
    assign slot_pass_b  = in_valid_q && in_pass_q == PASS_B;
    assign load_current = slot_pass_b && in_first_q && !in_group_q;

    for (genvar k = 0; k < 4; k++) begin : gen_lane
        icov_chan_lane u_lane (
            .clk                (clk),
            .rst                (rst),
            .stall              (stall),
            .scan_en            (scan_en),
            .west_hyp           (in_hyp_q),
            .slot_pass_a        (slot_pass_a),
            .slot_pass_b        (slot_pass_b),
            .slot_group         (in_group_q),
            .slot_first         (in_first_q),
            .slot_last          (in_last_q),
            .slot_prb           (in_prb_q),
            .list_ready         (candidates_valid || final_valid),
            .final_valid        (final_valid),
            .list_valid         (lane_valid[k]),
            .list_hyp           (lane_hyp[6*k +: 6]),
            .rotated_sum        (rotated_sum_q),
            .rotated_difference (rotated_difference_q),
            .acc_pending        (acc_pending[k]),
            .acc_prb            (acc_prb[k]),
            .hold_pending       (hold_pending[k]),
            .hold_ready         (hold_ready[k]),
            .hold_prb           (hold_prb[k]),
            .hold_hyp           (hold_hyp[k]),
            .hold_sums          (hold_sums[k]),
            .hold_taken         (hold_taken[k]),
            .held_valid         (held_valid[k]),
            .fetch_capture      (fetch_capture[k]),
            .fetch_antenna      (fetch_antenna),
            .fetch_data         (chan_read_data[47:0]),
            .load_current       (load_current),
            .channels           (channels[k]),
            .residual_terms     (residual_terms[k]),
            .residual_negative  (residual_negative[k])
        );
    end

    // ------------------------------------------------------------------------
    // Pass A progress
    // ------------------------------------------------------------------------

    // A block is counted in the cycle its sums reach the accumulators, two
    // cycles behind the tag registers.
    logic       pass_a_start;
    logic       block_end_1_q;
    logic       block_end_2_q;
    logic [4:0] blocks_done_q;

    assign pass_a_start = slot_pass_a && in_first_q && in_prb_q == 3'd0 && !in_group_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            block_end_1_q <= 1'b0;
            block_end_2_q <= 1'b0;
        end else begin
            block_end_1_q <= slot_pass_a && in_last_q;
            block_end_2_q <= block_end_1_q;
        end
        if (rst || pass_a_start) begin
            blocks_done_q <= 5'd0;
        end else if (block_end_2_q) begin
            blocks_done_q <= blocks_done_q + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Channel writes
    // ------------------------------------------------------------------------

    // A lane is chosen one cycle ahead, then its four words leave on
    // consecutive cycles and its holding register is free. Sixteen words take
    // 20 cycles, within the 24 of a PRB. The scaling takes two stages.

    logic        launch_busy_q;
    logic [1:0]  launch_lane_q;
    logic [1:0]  launch_antenna_q;
    logic [15:0] launch_select_q;
    logic [41:0] launch_sums;
    logic        fetch_urgent;
    logic        launch_allowed;
    logic [3:0]  pick;
    logic [1:0]  pick_lane;
    logic        launch;

    // Oldest block first. A lane's next sum may be waiting in its
    // accumulator, and that lane must be free before its next block starts.
    function automatic logic [3:0] block_order(input logic [2:0] prb, input logic group);
        return (prb < 3'd2) ? {2'b00, group, prb[0]} : {prb, group};
    endfunction

    always_comb begin
        logic [3:0] order [4];
        for (int k = 0; k < 4; k++) begin
            order[k] = block_order(hold_prb[k], hold_hyp[k][5]);
        end
        for (int k = 0; k < 4; k++) begin
            pick[k] = hold_ready[k];
            for (int m = 0; m < 4; m++) begin
                if (m < k && hold_ready[m] && order[m] <= order[k]) begin
                    pick[k] = 1'b0;
                end
                if (m > k && hold_ready[m] && order[m] < order[k]) begin
                    pick[k] = 1'b0;
                end
            end
        end
        pick_lane = 2'd0;
        for (int k = 0; k < 4; k++) begin
            if (pick[k]) begin
                pick_lane = 2'(k);
            end
        end
    end

    assign launch = launch_busy_q && launch_allowed && hold_ready[launch_lane_q];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            hold_taken[k] = launch && launch_antenna_q == 2'd3 && launch_lane_q == 2'(k);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            launch_busy_q <= 1'b0;
        end else if (!launch_busy_q) begin
            launch_busy_q <= |hold_ready;
        end else if (launch) begin
            launch_busy_q <= launch_antenna_q != 2'd3;
        end else if (!hold_ready[launch_lane_q]) begin
            launch_busy_q <= 1'b0;
        end
        if (!launch_busy_q) begin
            launch_lane_q    <= pick_lane;
            launch_antenna_q <= 2'd0;
            launch_select_q  <= 16'd1 << {pick_lane, 2'd0};
        end else if (launch) begin
            launch_antenna_q <= launch_antenna_q + 2'd1;
            launch_select_q  <= 16'd1 << {launch_lane_q, launch_antenna_q + 2'd1};
        end
    end

    // The sums to scale are selected by a one-hot copy of the lane and
    // antenna, which keeps the fan-out of each select bit at its own sums.
    always_comb begin
        launch_sums = '0;
        for (int k = 0; k < 4; k++) begin
            for (int a = 0; a < 4; a++) begin
                launch_sums = launch_sums | ({42{launch_select_q[4*k+a]}} & hold_sums[k][42*a +: 42]);
            end
        end
    end

    // 2731 / 256 scales a sum of 12 REs of |x|^2 = 2 to the channel. The
    // product 2731 S + 128 leaves the first stage in carry-save form.
    function automatic logic [65:0] compress_33(input logic [32:0] x,
                                                input logic [32:0] y,
                                                input logic [32:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    function automatic logic [65:0] scale_rows(input logic [20:0] value);
        logic [32:0] rows    [8];
        logic [32:0] level_1 [6];
        logic [32:0] level_2 [4];
        logic [32:0] level_3 [3];
        logic [32:0] extended;
        extended = 33'($signed(value));
        rows[0]  = extended;
        rows[1]  = extended << 1;
        rows[2]  = extended << 3;
        rows[3]  = extended << 5;
        rows[4]  = extended << 7;
        rows[5]  = extended << 9;
        rows[6]  = extended << 11;
        rows[7]  = 33'd128;
        for (int i = 0; i < 2; i++) begin
            {level_1[2*i+1], level_1[2*i]} = compress_33(rows[3*i], rows[3*i+1], rows[3*i+2]);
        end
        level_1[4] = rows[6];
        level_1[5] = rows[7];
        for (int i = 0; i < 2; i++) begin
            {level_2[2*i+1], level_2[2*i]} = compress_33(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end
        {level_3[1], level_3[0]} = compress_33(level_2[0], level_2[1], level_2[2]);
        level_3[2] = level_2[3];
        return compress_33(level_3[0], level_3[1], level_3[2]);
    endfunction

    logic        scale_valid_q;
    logic [65:0] scale_real_q;
    logic [65:0] scale_imag_q;
    logic [6:0]  scale_addr_q;
    logic [1:0]  scale_lane_q;
    logic [5:0]  scale_hyp_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            scale_valid_q <= 1'b0;
        end else begin
            scale_valid_q <= launch;
        end
        scale_real_q <= scale_rows(launch_sums[20:0]);
        scale_imag_q <= scale_rows(launch_sums[41:21]);
        scale_addr_q <= {hold_prb[launch_lane_q], launch_lane_q, launch_antenna_q};
        scale_lane_q <= launch_lane_q;
        scale_hyp_q  <= hold_hyp[launch_lane_q];
    end

    logic        write_valid_q;
    logic [24:0] scaled_real;
    logic [24:0] scaled_imag;
    logic [24:0] write_real_q;
    logic [24:0] write_imag_q;
    logic [6:0]  write_addr_q;
    logic [1:0]  write_lane_q;
    logic [5:0]  write_hyp_q;

    assign scaled_real = 25'((scale_real_q[32:0] + scale_real_q[65:33]) >> 8);
    assign scaled_imag = 25'((scale_imag_q[32:0] + scale_imag_q[65:33]) >> 8);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= scale_valid_q;
        end
        write_real_q <= scaled_real;
        write_imag_q <= scaled_imag;
        write_addr_q <= scale_addr_q;
        write_lane_q <= scale_lane_q;
        write_hyp_q  <= scale_hyp_q;
    end

    function automatic logic [23:0] saturate_24(input logic [24:0] value);
        if (value[24] == value[23]) begin
            return value[23:0];
        end
        return value[24] ? 24'h800000 : 24'h7FFFFF;
    endfunction

    // The final list is checked again at the port, so no word of a dropped
    // hypothesis is written once the list is known.
    logic write_allowed;
    logic write_now;

    assign write_allowed = final_valid ? lane_valid[write_lane_q] && lane_hyp[6*write_lane_q +: 6] == write_hyp_q
                                       : write_addr_q[6:4] == 3'd0 && !write_hyp_q[5];
    assign write_now     = write_valid_q && write_allowed;

    // ------------------------------------------------------------------------
    // Pass B prefetch
    // ------------------------------------------------------------------------

    // The next PRB's words of the final-list lanes are read into the lanes'
    // next registers in cycles the writes leave free, PRB 0 during pass A.
    // From PRB 1 on the reads have a deadline, so writes wait for them.

    typedef struct packed {
        logic       read;
        logic       last;
        logic [1:0] lane;
        logic [1:0] antenna;
    } fetch_tag_t;

    logic        fetch_busy_q;
    logic        fetch_done_q;
    logic        next_full_q;
    logic [2:0]  fetch_prb_q;
    logic [3:0]  fetch_word_q;
    fetch_tag_t  fetch_tag_1_q;
    fetch_tag_t  fetch_tag_2_q;

    logic [4:0]  blocks_needed;
    logic        prb_pending;
    logic        prb_written;
    logic        fetch_start;
    logic [1:0]  fetch_lane;
    logic        fetch_skip;
    logic        read_now;
    logic        fetch_step;
    logic        fetch_end;

    always_comb begin
        case (fetch_prb_q)
            3'd0:    blocks_needed = 5'd3;
            3'd1:    blocks_needed = 5'd4;
            default: blocks_needed = {fetch_prb_q, 1'b0} + 5'd2;
        endcase
        prb_pending = (scale_valid_q && scale_addr_q[6:4] <= fetch_prb_q)
                   || (write_valid_q && write_addr_q[6:4] <= fetch_prb_q);
        for (int k = 0; k < 4; k++) begin
            prb_pending = prb_pending
                       || (acc_pending[k] && acc_prb[k] <= fetch_prb_q)
                       || (hold_pending[k] && hold_prb[k] <= fetch_prb_q);
        end
    end

    assign prb_written    = blocks_done_q >= blocks_needed && !prb_pending;
    assign fetch_start    = !fetch_busy_q && !fetch_done_q && !next_full_q
                         && !fetch_tag_1_q.last && !fetch_tag_2_q.last && prb_written;
    assign fetch_urgent    = fetch_prb_q != 3'd0;
    assign launch_allowed = !(fetch_busy_q && fetch_urgent);
    assign fetch_lane     = fetch_word_q[3:2];
    assign fetch_skip     = fetch_busy_q && !held_valid[fetch_lane];
    assign read_now       = fetch_busy_q && held_valid[fetch_lane] && !write_now;
    assign fetch_step     = fetch_skip || read_now;
    assign fetch_end      = fetch_step && (fetch_skip ? fetch_lane == 2'd3 : fetch_word_q == 4'd15);

    always_ff @(posedge gated_clk) begin
        if (rst || pass_a_start) begin
            fetch_busy_q <= 1'b0;
            fetch_done_q <= 1'b0;
            next_full_q  <= 1'b0;
            fetch_prb_q  <= 3'd0;
        end else begin
            if (fetch_start) begin
                fetch_busy_q <= 1'b1;
            end else if (fetch_end) begin
                fetch_busy_q <= 1'b0;
            end
            if (load_current) begin
                next_full_q <= 1'b0;
            end else if (fetch_tag_2_q.last) begin
                next_full_q <= 1'b1;
            end
            if (load_current) begin
                fetch_prb_q  <= fetch_prb_q + 3'd1;
                fetch_done_q <= fetch_prb_q == 3'd7;
            end
        end
        if (fetch_start) begin
            fetch_word_q <= 4'd0;
        end else if (fetch_skip) begin
            fetch_word_q <= {fetch_lane + 2'd1, 2'd0};
        end else if (read_now) begin
            fetch_word_q <= fetch_word_q + 4'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fetch_tag_1_q.read <= 1'b0;
            fetch_tag_1_q.last <= 1'b0;
            fetch_tag_2_q.read <= 1'b0;
            fetch_tag_2_q.last <= 1'b0;
        end else begin
            fetch_tag_1_q.read <= read_now;
            fetch_tag_1_q.last <= fetch_end;
            fetch_tag_2_q.read <= fetch_tag_1_q.read;
            fetch_tag_2_q.last <= fetch_tag_1_q.last;
        end
        fetch_tag_1_q.lane    <= fetch_word_q[3:2];
        fetch_tag_1_q.antenna <= fetch_word_q[1:0];
        fetch_tag_2_q.lane    <= fetch_tag_1_q.lane;
        fetch_tag_2_q.antenna <= fetch_tag_1_q.antenna;
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            fetch_capture[k] = fetch_tag_2_q.read && fetch_tag_2_q.lane == 2'(k);
        end
    end

    assign fetch_antenna = fetch_tag_2_q.antenna;

    // ------------------------------------------------------------------------
    // SRAM port
    // ------------------------------------------------------------------------

    logic        chan_enable_q;
    logic        chan_write_q;
    logic [6:0]  chan_addr_q;
    logic [47:0] chan_write_data_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            chan_enable_q <= 1'b0;
            chan_write_q  <= 1'b0;
        end else begin
            chan_enable_q <= write_now || read_now;
            chan_write_q  <= write_now;
        end
        chan_addr_q       <= write_now ? write_addr_q : {fetch_prb_q, fetch_word_q};
        chan_write_data_q <= {saturate_24(write_imag_q), saturate_24(write_real_q)};
    end

    assign chan_enable     = chan_enable_q;
    assign chan_write      = chan_write_q;
    assign chan_addr       = chan_addr_q;
    assign chan_write_data = {16'd0, chan_write_data_q};

    // Bits 63:48 of a channel word are written as zero and never read, and
    // the slot fields below serve the correlators only.
    logic unused_inputs;

    assign unused_inputs = ^{chan_read_data[63:48], west_slot.batch, west_slot.symbol, west_slot.pair, west_slot.pass_last};

    // ------------------------------------------------------------------------
    // Pass B residual
    // ------------------------------------------------------------------------

    // r_fx + 128 = 256 y - sum of h x + 128 for each of the eight parts. The
    // lanes hand over one's complements. Their +1s are the same for every
    // antenna and join the tree at its last level, since counting them takes
    // about as long as the levels before. The nine rows have their sign bits
    // inverted instead of extended, and 9 x 2^23 is taken back with the +1s.
    localparam logic [27:0] SIGN_FIX = 28'hB800000;

    function automatic logic [55:0] compress_28(input logic [27:0] x,
                                                input logic [27:0] y,
                                                input logic [27:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    // Tree, first two levels
    logic [27:0] tree_q [8][4];
    logic [3:0]  ones_real_q;
    logic [3:0]  ones_imag_q;

    logic [3:0]  ones_real;
    logic [3:0]  ones_imag;
    logic [27:0] tree   [8][4];

    always_comb begin
        ones_real = 4'd0;
        ones_imag = 4'd0;
        for (int k = 0; k < 4; k++) begin
            ones_real = ones_real + 4'(residual_negative[k][0]) + 4'(residual_negative[k][1]);
            ones_imag = ones_imag + 4'(residual_negative[k][2]) + 4'(residual_negative[k][3]);
        end
        for (int c = 0; c < 8; c++) begin
            logic [27:0] rows    [9];
            logic [27:0] level_1 [6];
            rows[0] = 28'({~sample_q[16*c+15], sample_q[16*c +: 15], 8'h80});
            for (int k = 0; k < 4; k++) begin
                rows[2*k+1] = 28'({~residual_terms[k][48*c+23], residual_terms[k][48*c +: 23]});
                rows[2*k+2] = 28'({~residual_terms[k][48*c+47], residual_terms[k][48*c+24 +: 23]});
            end
            for (int i = 0; i < 3; i++) begin
                {level_1[2*i+1], level_1[2*i]} = compress_28(rows[3*i], rows[3*i+1], rows[3*i+2]);
            end
            for (int i = 0; i < 2; i++) begin
                {tree[c][2*i+1], tree[c][2*i]} = compress_28(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < 4; i++) begin
                tree_q[c][i] <= tree[c][i];
            end
        end
        ones_real_q <= ones_real;
        ones_imag_q <= ones_imag;
    end

    // Tree, last three levels and the sum
    logic [27:0] residual_sum_q [8];
    logic [27:0] residual_total [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [27:0] level_3 [3];
            logic [27:0] level_4 [2];
            logic [27:0] level_5 [2];
            {level_3[1], level_3[0]} = compress_28(tree_q[c][0], tree_q[c][1], tree_q[c][2]);
            level_3[2] = tree_q[c][3];
            {level_4[1], level_4[0]} = compress_28(level_3[0], level_3[1], level_3[2]);
            {level_5[1], level_5[0]} = compress_28(level_4[0], level_4[1], SIGN_FIX | 28'(c[0] ? ones_imag_q : ones_real_q));
            residual_total[c] = level_5[0] + level_5[1];
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int c = 0; c < 8; c++) begin
            residual_sum_q[c] <= residual_total[c];
        end
    end

    // Tags of the residual, two cycles behind the lanes
    logic       tree_valid_q;
    logic       tree_first_q;
    logic       tree_last_q;
    logic [2:0] tree_prb_q;
    logic       lane_valid_q;
    logic       lane_first_q;
    logic       lane_last_q;
    logic [2:0] lane_prb_q;
    logic       sum_valid_q;
    logic       sum_first_q;
    logic       sum_last_q;
    logic [2:0] sum_prb_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            lane_valid_q <= 1'b0;
            tree_valid_q <= 1'b0;
            sum_valid_q  <= 1'b0;
        end else begin
            lane_valid_q <= slot_pass_b;
            tree_valid_q <= lane_valid_q;
            sum_valid_q  <= tree_valid_q;
        end
        lane_first_q <= in_first_q && !in_group_q;
        lane_last_q  <= in_last_q && in_group_q;
        lane_prb_q   <= in_prb_q;
        tree_first_q <= lane_first_q;
        tree_last_q  <= lane_last_q;
        tree_prb_q   <= lane_prb_q;
        sum_first_q  <= tree_first_q;
        sum_last_q   <= tree_last_q;
        sum_prb_q    <= tree_prb_q;
    end

    // Only |r| matters from here on.
    logic [15:0] magnitude_q [8];
    logic        magnitude_valid_q;
    logic        magnitude_first_q;
    logic        magnitude_last_q;
    logic [2:0]  magnitude_prb_q;

    logic [15:0] magnitude [8];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [15:0] rounded;
            if (residual_sum_q[c][27:23] == 5'b00000 || residual_sum_q[c][27:23] == 5'b11111) begin
                rounded = residual_sum_q[c][23:8];
            end else begin
                rounded = residual_sum_q[c][27] ? 16'h8000 : 16'h7FFF;
            end
            magnitude[c] = rounded[15] ? 16'd0 - rounded : rounded;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int c = 0; c < 8; c++) begin
            magnitude_q[c] <= magnitude[c];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            magnitude_valid_q <= 1'b0;
        end else begin
            magnitude_valid_q <= sum_valid_q;
        end
        magnitude_first_q <= sum_first_q;
        magnitude_last_q  <= sum_last_q;
        magnitude_prb_q   <= sum_prb_q;
    end

    // |rI|^2 + |rQ|^2 of one antenna, left in carry-save form. A folded
    // square is the sum over set bits i of 2^(2i) + (x >> (i+1)) 2^(2i+2), so
    // the two squares are 32 rows, taken to two in eight levels of 3:2
    // compression. The rows are positive and the total is below 2^32.
    function automatic logic [63:0] compress_32(input logic [31:0] x,
                                                input logic [31:0] y,
                                                input logic [31:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    function automatic logic [63:0] energy_rows(input logic [15:0] real_part,
                                                input logic [15:0] imag_part);
        logic [31:0] rows    [32];
        logic [31:0] level_1 [22];
        logic [31:0] level_2 [15];
        logic [31:0] level_3 [10];
        logic [31:0] level_4 [7];
        logic [31:0] level_5 [5];
        logic [31:0] level_6 [4];
        logic [31:0] level_7 [3];
        for (int i = 0; i < 16; i++) begin
            rows[2*i]   = (32'({real_part >> (i + 1), 2'b01}) << (2 * i)) & {32{real_part[i]}};
            rows[2*i+1] = (32'({imag_part >> (i + 1), 2'b01}) << (2 * i)) & {32{imag_part[i]}};
        end
        for (int i = 0; i < 10; i++) begin
            {level_1[2*i+1], level_1[2*i]} = compress_32(rows[3*i], rows[3*i+1], rows[3*i+2]);
        end
        level_1[20] = rows[30];
        level_1[21] = rows[31];
        for (int i = 0; i < 7; i++) begin
            {level_2[2*i+1], level_2[2*i]} = compress_32(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end
        level_2[14] = level_1[21];
        for (int i = 0; i < 5; i++) begin
            {level_3[2*i+1], level_3[2*i]} = compress_32(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
        end
        for (int i = 0; i < 3; i++) begin
            {level_4[2*i+1], level_4[2*i]} = compress_32(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
        end
        level_4[6] = level_3[9];
        for (int i = 0; i < 2; i++) begin
            {level_5[2*i+1], level_5[2*i]} = compress_32(level_4[3*i], level_4[3*i+1], level_4[3*i+2]);
        end
        level_5[4] = level_4[6];
        {level_6[1], level_6[0]} = compress_32(level_5[0], level_5[1], level_5[2]);
        level_6[2] = level_5[3];
        level_6[3] = level_5[4];
        {level_7[1], level_7[0]} = compress_32(level_6[0], level_6[1], level_6[2]);
        level_7[2] = level_6[3];
        return compress_32(level_7[0], level_7[1], level_7[2]);
    endfunction

    logic [31:0] energy_sum_q   [4];
    logic [31:0] energy_carry_q [4];
    logic        energy_valid_q;
    logic        energy_first_q;
    logic        energy_last_q;
    logic [2:0]  energy_prb_q;

    always_ff @(posedge gated_clk) begin
        for (int a = 0; a < 4; a++) begin
            {energy_carry_q[a], energy_sum_q[a]} <= energy_rows(magnitude_q[2*a], magnitude_q[2*a+1]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            energy_valid_q <= 1'b0;
        end else begin
            energy_valid_q <= magnitude_valid_q;
        end
        energy_first_q <= magnitude_first_q;
        energy_last_q  <= magnitude_last_q;
        energy_prb_q   <= magnitude_prb_q;
    end

    // R_p is kept in carry-save form while the REs arrive and resolved once
    // the PRB is complete.
    function automatic logic [75:0] compress_38(input logic [37:0] x,
                                                input logic [37:0] y,
                                                input logic [37:0] z);
        return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    endfunction

    logic [37:0] total_sum_q;
    logic [37:0] total_carry_q;
    logic        total_valid_q;
    logic        total_last_q;
    logic [2:0]  total_prb_q;
    logic [37:0] residual_q;
    logic        residual_valid_q;
    logic [2:0]  residual_prb_q;

    logic [37:0] total_rows [10];
    logic [37:0] total_sum;
    logic [37:0] total_carry;

    always_comb begin
        logic [37:0] level_1 [7];
        logic [37:0] level_2 [5];
        logic [37:0] level_3 [4];
        logic [37:0] level_4 [3];
        total_rows[0] = energy_first_q ? 38'd0 : total_sum_q;
        total_rows[1] = energy_first_q ? 38'd0 : total_carry_q;
        for (int a = 0; a < 4; a++) begin
            total_rows[2*a+2] = 38'(energy_sum_q[a]);
            total_rows[2*a+3] = 38'(energy_carry_q[a]);
        end
        for (int i = 0; i < 3; i++) begin
            {level_1[2*i+1], level_1[2*i]} = compress_38(total_rows[3*i], total_rows[3*i+1], total_rows[3*i+2]);
        end
        level_1[6] = total_rows[9];
        for (int i = 0; i < 2; i++) begin
            {level_2[2*i+1], level_2[2*i]} = compress_38(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
        end
        level_2[4] = level_1[6];
        {level_3[1], level_3[0]} = compress_38(level_2[0], level_2[1], level_2[2]);
        level_3[2] = level_2[3];
        level_3[3] = level_2[4];
        {level_4[1], level_4[0]} = compress_38(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];
        {total_carry, total_sum} = compress_38(level_4[0], level_4[1], level_4[2]);
    end

    always_ff @(posedge gated_clk) begin
        if (energy_valid_q) begin
            total_sum_q   <= total_sum;
            total_carry_q <= total_carry;
        end
        if (rst) begin
            total_valid_q <= 1'b0;
        end else begin
            total_valid_q <= energy_valid_q;
        end
        total_last_q <= energy_last_q;
        total_prb_q  <= energy_prb_q;
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            residual_valid_q <= 1'b0;
        end else begin
            residual_valid_q <= total_valid_q && total_last_q;
        end
        if (total_valid_q && total_last_q) begin
            residual_q     <= total_sum_q + total_carry_q;
            residual_prb_q <= total_prb_q;
        end
    end

    assign residual_valid  = residual_valid_q;
    assign residual_prb    = residual_prb_q;
    assign residual_energy = residual_q;

    // ------------------------------------------------------------------------
    // Channels of the PRB in pass B
    // ------------------------------------------------------------------------

    logic       prb_valid_q;
    logic [2:0] prb_index_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            prb_valid_q <= 1'b0;
        end else begin
            prb_valid_q <= load_current;
        end
        prb_index_q <= in_prb_q;
    end

    assign prb_valid      = prb_valid_q;
    assign prb_index      = prb_index_q;
    assign prb_lane_valid = held_valid;
    assign prb_channels   = {channels[3], channels[2], channels[1], channels[0]};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Words written in this subband, and the hypothesis of each lane and PRB.
    // They feed the assertions only, so synthesis removes them.
    logic [127:0] written_q;
    logic [5:0]   written_hyp_q [32];
    logic         pass_b_run_q;
    logic [6:0]   read_addr;

    assign read_addr = {fetch_prb_q, fetch_word_q};

    always_ff @(posedge gated_clk) begin
        if (rst || pass_a_start) begin
            written_q <= '0;
        end else if (write_now) begin
            written_q[write_addr_q] <= 1'b1;
        end
        if (write_now) begin
            written_hyp_q[write_addr_q[6:2]] <= write_hyp_q;
        end
        if (rst) begin
            pass_b_run_q <= 1'b0;
        end else if (load_current && in_prb_q == 3'd0) begin
            pass_b_run_q <= 1'b1;
        end else if (slot_pass_b && in_last_q && in_group_q && in_prb_q == 3'd7) begin
            pass_b_run_q <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!rst) begin
            // One channel SRAM access a cycle, and the port does what the
            // read tags expect.
            a_one_access: assert (!(write_now && read_now));
            a_port_read: assert (!(fetch_tag_1_q.read && !(chan_enable_q && !chan_write_q)));

            // A word is read only after the final-list hypothesis of its lane
            // has written it in this subband.
            a_written_first: assert (!(read_now && !(final_valid && written_q[read_addr]
                                       && written_hyp_q[read_addr[6:2]] == lane_hyp[6*fetch_lane +: 6])));

            // Pass B never waits: its 192 REs reach the lanes on consecutive
            // cycles of the pipeline clock.
            a_pass_b_gapless: assert (!(pass_b_run_q && !slot_pass_b));

            // Group-1 blocks of pass A are issued only once the final list is known.
            a_final_first: assert (!(slot_pass_a && in_group_q && !final_valid));

            // A PRB's channels are in the next registers before its first RE.
            a_fetch_in_time: assert (!(load_current && (!next_full_q || fetch_prb_q != in_prb_q)));

            // Pass A starts with every sum of the previous subband written.
            a_pass_a_clean: assert (!(pass_a_start && (|hold_pending || |acc_pending
                                                       || scale_valid_q || write_valid_q)));
        end
    end

endmodule
