// ============================================================================
// icov_corr_lane.sv   Correlator lane, one hypothesis a pass
// ============================================================================

module icov_corr_lane
    import icov_pkg::*;
#(
    parameter int LANES = 12,
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,

    input  logic [127:0] sample,
    input  logic [63:0]  hyp,
    input  slot_t        slot,

    output logic         energy_valid,
    output logic         energy_active,
    output logic         energy_group,
    output logic [1:0]   energy_batch,
    output logic [47:0]  energy
);

    // batches in which this lane has a hypothesis
    localparam int BATCHES = (32 - INDEX + LANES - 1) / LANES;

    // A block's |S|^2 is at most 786432^2 and a pass adds 32 of them, which
    // stays below 2^45, so the top three bits of the energy get no register.
    localparam int ENERGY_BITS = 45;

    logic         base_clk;
    logic         sum_clk;
    logic         snapshot_clk;
    logic         energy_sum_clk;
    logic         energy_clk;

    logic [2*BATCHES-1:0] pairs;
    logic [127:0] in_sample_q;
    slot_t        in_slot_q;
    logic [3:0]   in_first;
    logic [3:0][1:0] signs;

    logic         correlate;
    logic         active;
    logic         run;
    logic         load;

    logic [20:0]  sum_next [8];
    logic [20:0]  carry_next [8];
    logic [20:0]  sum_q [8];
    logic [20:0]  carry_q [8];
    logic [20:0]  total [8];
    logic [20:0]  snapshot_q [8];
    logic         load_q;
    logic [3:0]   squares_left_q;
    logic         restart_q;
    logic         last_q;

    logic [39:0]  square_sum;
    logic [39:0]  square_carry;
    logic [39:0]  square_sum_q;
    logic [39:0]  square_carry_q;
    logic         square_valid_q;
    logic         square_restart_q;
    logic         square_last_q;

    logic [ENERGY_BITS-1:0] energy_base;
    logic [ENERGY_BITS-1:0] energy_partial;
    logic [ENERGY_BITS-2:0] energy_carry;
    logic [ENERGY_BITS-1:0] energy_next;
    logic [ENERGY_BITS-1:0] energy_sum_q;
    logic [ENERGY_BITS-1:0] energy_q;
    logic         energy_valid_q;
    logic         report_active_q;
    logic         report_group_q;
    logic [1:0]   report_batch_q;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    icov_clock_gate u_base_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    icov_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (!stall && run),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    icov_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (!stall && (load_q || squares_left_q != 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    icov_clock_gate u_energy_sum_gate (
        .clk       (clk),
        .enable    (!stall && square_valid_q && !square_last_q),
        .scan_en   (scan_en),
        .gated_clk (energy_sum_clk)
    );

    icov_clock_gate u_energy_gate (
        .clk       (clk),
        .enable    (!stall && square_valid_q && square_last_q),
        .scan_en   (scan_en),
        .gated_clk (energy_clk)
    );

    // ------------------------------------------------------------------------
    // Lane input registers
    // ------------------------------------------------------------------------

    // Nothing is decoded on the way in: every batch's sign pair is
    // registered, and the batch picks one after the register.
    always_comb begin
        for (int b = 0; b < BATCHES; b++) begin
            pairs[2*b +: 2] = hyp[2*(LANES*b+INDEX) +: 2];
        end
    end

    always_ff @(posedge base_clk) begin
        in_sample_q <= sample;
    end

    // Each antenna has its own copy of the sign pairs and of block_first,
    // behind its own gate. The separate clocks keep synthesis from merging
    // the copies, which would give each sign bit 168 loads again.
    for (genvar a = 0; a < 4; a++) begin : gen_antenna
        logic                 antenna_clk;
        logic [2*BATCHES-1:0] pairs_q;
        logic                 first_q;
        logic [1:0]           sign_pair;

        icov_clock_gate u_antenna_gate (
            .clk       (clk),
            .enable    (!stall),
            .scan_en   (scan_en),
            .gated_clk (antenna_clk)
        );

        always_ff @(posedge antenna_clk) begin
            pairs_q <= pairs;
            first_q <= slot.block_first;
        end

        always_comb begin
            sign_pair = 2'b00;
            for (int b = 0; b < BATCHES; b++) begin
                if (int'(in_slot_q.batch) == b) begin
                    sign_pair = pairs_q[2*b +: 2];
                end
            end
        end

        assign signs[a]    = sign_pair;
        assign in_first[a] = first_q;
    end

    always_ff @(posedge base_clk) begin
        if (rst) begin
            in_slot_q <= '0;
        end else begin
            in_slot_q <= slot;
        end
    end

    // ------------------------------------------------------------------------
    // Slot decode
    // ------------------------------------------------------------------------

    always_comb begin
        correlate = in_slot_q.valid && in_slot_q.pass == PASS_CORR;
        active    = int'(in_slot_q.batch) < BATCHES;
        run       = correlate && active;
        load      = run && in_slot_q.block_last;
    end

    // ------------------------------------------------------------------------
    // Derotation and coherent sums
    // ------------------------------------------------------------------------

    // Sum k is the I (even k) or Q (odd k) part of antenna k / 2. The sums
    // stay in carry-save form, so that no carry ripples inside the loop.
    // Both terms are negated as ones' complement through two 3:2 rows, and
    // their two +1s fill the free low bits of the two carry rows.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [15:0] first;
            logic [15:0] second;
            logic        negate_first;
            logic        negate_second;
            logic [20:0] base_sum;
            logic [20:0] base_carry;
            logic [20:0] first_term;
            logic [20:0] second_term;
            logic [20:0] partial;
            logic [20:0] carry;
            logic [19:0] first_majority;
            logic [19:0] second_majority;

            first         = in_sample_q[32*(k/2)+16*(k%2) +: 16];
            second        = in_sample_q[32*(k/2)+16*(1-k%2) +: 16];
            negate_first  = signs[k/2][0];
            negate_second = signs[k/2][1] ^ k[0];

            base_sum    = in_first[k/2] ? 21'd0 : sum_q[k];
            base_carry  = in_first[k/2] ? 21'd0 : carry_q[k];
            first_term  = {{5{first[15]}}, first} ^ {21{negate_first}};
            second_term = {{5{second[15]}}, second} ^ {21{negate_second}};

            partial        = base_sum ^ base_carry ^ first_term;
            first_majority = (base_sum[19:0] & base_carry[19:0])
                           | (base_sum[19:0] & first_term[19:0])
                           | (base_carry[19:0] & first_term[19:0]);
            carry          = {first_majority, negate_first};

            sum_next[k]     = partial ^ carry ^ second_term;
            second_majority = (partial[19:0] & carry[19:0])
                            | (partial[19:0] & second_term[19:0])
                            | (carry[19:0] & second_term[19:0]);
            carry_next[k]   = {second_majority, negate_second};
        end
    end

    always_ff @(posedge sum_clk) begin
        for (int k = 0; k < 8; k++) begin
            sum_q[k]   <= sum_next[k];
            carry_q[k] <= carry_next[k];
        end
    end

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            total[k] = sum_q[k] + carry_q[k];
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot and squaring order
    // ------------------------------------------------------------------------

    // The block's eight sums are resolved the cycle after its last RE, while
    // the carry-save pair already starts the next block, and leave through a
    // shift register, one a cycle. The top stage takes the adder output on
    // every clock, because its word has moved down before a stale value
    // could follow it.
    always_ff @(posedge snapshot_clk) begin
        for (int k = 0; k < 7; k++) begin
            snapshot_q[k] <= load_q ? total[k] : snapshot_q[k+1];
        end
        snapshot_q[7] <= total[7];
    end

    always_ff @(posedge base_clk) begin
        if (rst) begin
            load_q <= 1'b0;
        end else begin
            load_q <= load;
        end
    end

    always_ff @(posedge base_clk) begin
        if (rst) begin
            restart_q <= 1'b0;
            last_q    <= 1'b0;
        end else if (load) begin
            restart_q <= in_slot_q.prb == 3'd0;
            last_q    <= in_slot_q.pass_last;
        end
    end

    always_ff @(posedge base_clk) begin
        if (rst) begin
            squares_left_q <= 4'd0;
        end else if (load_q) begin
            squares_left_q <= 4'd8;
        end else if (squares_left_q != 4'd0) begin
            squares_left_q <= squares_left_q - 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Squarer, first stage
    // ------------------------------------------------------------------------

    icov_squarer u_squarer (
        .value        (snapshot_q[0]),
        .square_sum   (square_sum),
        .square_carry (square_carry)
    );

    always_ff @(posedge snapshot_clk) begin
        square_sum_q   <= square_sum;
        square_carry_q <= square_carry;
    end

    always_ff @(posedge base_clk) begin
        if (rst) begin
            square_valid_q   <= 1'b0;
            square_restart_q <= 1'b0;
            square_last_q    <= 1'b0;
        end else begin
            square_valid_q   <= squares_left_q != 4'd0;
            square_restart_q <= restart_q && squares_left_q == 4'd8;
            square_last_q    <= last_q && squares_left_q == 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Energy accumulation
    // ------------------------------------------------------------------------

    // The squarer's two rows and the running energy share one 3:2 row and
    // one adder. The pass's last square goes to the output register, which
    // then holds until the next pass ends.
    always_comb begin
        energy_base    = square_restart_q ? '0 : energy_sum_q;
        energy_partial = energy_base ^ ENERGY_BITS'(square_sum_q) ^ ENERGY_BITS'(square_carry_q);
        energy_carry   = (energy_base[ENERGY_BITS-2:0] & (ENERGY_BITS-1)'(square_sum_q))
                       | (energy_base[ENERGY_BITS-2:0] & (ENERGY_BITS-1)'(square_carry_q))
                       | ((ENERGY_BITS-1)'(square_sum_q) & (ENERGY_BITS-1)'(square_carry_q));
        energy_next    = energy_partial + {energy_carry, 1'b0};
    end

    always_ff @(posedge energy_sum_clk) begin
        energy_sum_q <= energy_next;
    end

    always_ff @(posedge energy_clk) begin
        energy_q <= energy_next;
    end

    // ------------------------------------------------------------------------
    // Pass report
    // ------------------------------------------------------------------------

    always_ff @(posedge base_clk) begin
        if (rst) begin
            energy_valid_q  <= 1'b0;
            report_active_q <= 1'b0;
            report_group_q  <= 1'b0;
            report_batch_q  <= 2'd0;
        end else begin
            energy_valid_q <= square_valid_q && square_last_q;
            if (correlate && in_slot_q.pass_last) begin
                report_active_q <= active;
                report_group_q  <= in_slot_q.group;
                report_batch_q  <= in_slot_q.batch;
            end
        end
    end

    assign energy_valid  = energy_valid_q;
    assign energy_active = report_active_q;
    assign energy_group  = report_group_q;
    assign energy_batch  = report_batch_q;
    assign energy        = {{(48-ENERGY_BITS){1'b0}}, energy_q};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // blocks at least 8 slots apart
    assert property (@(posedge base_clk) disable iff (rst) !(load_q && squares_left_q > 4'd1));

    // blocks run d = 0, 1 and j = 0 to 5, and a pass ends on a block's end
    assert property (@(posedge base_clk) disable iff (rst) !(correlate && in_slot_q.block_first && (in_slot_q.symbol || in_slot_q.pair != 3'd0)));
    assert property (@(posedge base_clk) disable iff (rst) !(correlate && in_slot_q.block_last && (!in_slot_q.symbol || in_slot_q.pair != 3'd5)));
    assert property (@(posedge base_clk) disable iff (rst) !(correlate && in_slot_q.pass_last && !in_slot_q.block_last));

endmodule
