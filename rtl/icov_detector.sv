// ============================================================================
// icov_detector.sv   Hypothesis detector and lane assignment
// ============================================================================

module icov_detector #(
    parameter int LANES = 12
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              stall,
    input  logic              scan_en,

    input  logic              subband_start,
    input  logic [40:0]       subband_energy,
    input  logic [15:0]       threshold,
    input  logic [7:0]        cell_enable,

    input  logic              energy_valid,
    input  logic              energy_group,
    input  logic [1:0]        energy_batch,
    input  logic [LANES-1:0]  energy_active,
    input  logic [LANES*48-1:0] energy,

    output logic              candidates_valid,
    output logic              final_valid,
    output logic              final_ready,
    output logic [3:0]        lane_valid,
    output logic [23:0]       lane_hyp,

    output logic              detected_update,
    output logic [31:0]       detected
);

    localparam int BATCHES    = (32 + LANES - 1) / LANES;
    localparam int LANE_BITS  = $clog2(LANES);
    localparam int LAST_LANES = 32 - LANES * (BATCHES - 1);

    // The last pass of a subband may insert 8 lanes within its budget
    // (block specification, section 8), and at 11 lanes a batch of 10 adds
    // at most two cycles. Where the batch holds more, the detector first
    // keeps only the four eligible lanes of largest energy.
    localparam bit PRESELECT  = LAST_LANES > 10;

    logic                 gated_clk;
    logic                 product_clk;

    logic [40:0]          addend;
    logic [40:0]          partial;
    logic [40:0]          majority;
    logic [40:0]          high_sum_q;
    logic [40:0]          high_carry_q;
    logic [15:0]          low_q;
    logic [4:0]           steps_q;
    logic [7:0]           cell_enable_q;
    logic [48:0]          limit_q;

    logic                 pass_valid;
    logic                 pass_group;
    logic [1:0]           pass_batch;
    logic [LANES-1:0]     pass_active;
    logic [LANES*48-1:0]  pass_energy;

    logic [LANES-1:0]     eligible;
    logic [LANES-1:0][LANES-1:0] ranks_above;
    logic [LANES-1:0]     kept;
    logic [LANES-1:0]     source;
    logic [LANES-1:0]     reach;
    logic [LANES-1:0]     pick;
    logic [47:0]          pick_energy;
    logic [LANE_BITS-1:0] pick_lane;

    logic                 busy_q;
    logic                 finish;
    logic [LANES-1:0]     pending_q;
    logic [5:0]           base_q;
    logic                 candidates_pass_q;
    logic                 final_pass_q;

    logic                 candidate_valid_q;
    logic [47:0]          candidate_energy_q;
    logic [LANE_BITS-1:0] candidate_lane_q;
    logic [5:0]           candidate_index;
    logic [3:0]           beats_list;
    logic                 beats_ranked;
    logic [3:0]           above;

    logic                 ranked_valid_q;
    logic [47:0]          ranked_energy_q;
    logic [5:0]           ranked_index_q;
    logic [3:0]           ranked_above_q;
    logic                 publish_q;

    logic [3:0]           list_valid_q;
    logic [3:0][47:0]     list_energy_q;
    logic [3:0][5:0]      list_index_q;
    logic [3:0]           next_valid;
    logic [3:0][47:0]     next_energy;
    logic [3:0][5:0]      next_index;
    logic [2:0]           position;

    logic [4:0][3:0]      option_valid;
    logic [4:0][23:0]     option_hyp;
    logic [3:0]           assign_valid;
    logic [23:0]          assign_hyp;

    logic                 candidates_valid_q;
    logic                 final_valid_q;
    logic [3:0]           lane_valid_q;
    logic [23:0]          lane_hyp_q;
    logic                 update_q;

    icov_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Threshold product
    // ------------------------------------------------------------------------

    // Shift-and-add over 16 cycles after the subband starts, then one cycle
    // to resolve. The high half starts at 255, so the product comes out as
    // THRESHOLD x E_tot + 255 and its bits 56:8 are the smallest energy that
    // passes, ceil(T E_tot / 256). The high half stays in carry-save form
    // during the steps: its sum row's low bit is exact and shifts out.
    icov_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (!stall && (subband_start || steps_q != 5'd0)),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    assign addend   = low_q[0] ? subband_energy : 41'd0;
    assign partial  = high_sum_q ^ high_carry_q ^ addend;
    assign majority = (high_sum_q & high_carry_q)
                    | (high_sum_q & addend)
                    | (high_carry_q & addend);

    always_ff @(posedge product_clk) begin
        if (subband_start) begin
            high_sum_q    <= 41'd255;
            high_carry_q  <= 41'd0;
            low_q         <= threshold;
            cell_enable_q <= cell_enable;
        end else if (steps_q != 5'd1) begin
            high_sum_q   <= {1'b0, partial[40:1]};
            high_carry_q <= majority;
            low_q        <= {partial[0], low_q[15:1]};
        end else begin
            limit_q <= {high_sum_q + high_carry_q, low_q[15:8]};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            steps_q <= 5'd0;
        end else if (subband_start) begin
            steps_q <= 5'd17;
        end else if (steps_q != 5'd0) begin
            steps_q <= steps_q - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // The preselection's comparators take the energies from registers of
    // their own. Loaded straight from the lanes' energy registers, they pull
    // those registers away from the lanes' adders.
    if (PRESELECT) begin : gen_input
        logic                input_clk;
        logic                valid_q;
        logic                group_q;
        logic [1:0]          batch_q;
        logic [LANES-1:0]    active_q;
        logic [LANES*48-1:0] energy_q;

        icov_clock_gate u_input_gate (
            .clk       (clk),
            .enable    (!stall && energy_valid),
            .scan_en   (scan_en),
            .gated_clk (input_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (rst) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= energy_valid;
            end
        end

        always_ff @(posedge input_clk) begin
            group_q  <= energy_group;
            batch_q  <= energy_batch;
            active_q <= energy_active;
            energy_q <= energy;
        end

        assign pass_valid  = valid_q;
        assign pass_group  = group_q;
        assign pass_batch  = batch_q;
        assign pass_active = active_q;
        assign pass_energy = energy_q;
    end else begin : gen_direct
        assign pass_valid  = energy_valid;
        assign pass_group  = energy_group;
        assign pass_batch  = energy_batch;
        assign pass_active = energy_active;
        assign pass_energy = energy;
    end

    // ------------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------------

    // All lanes are compared in the cycle of pass_valid, so that only
    // eligible lanes take insertion cycles.
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            int         local_index;
            logic [2:0] cell_index;

            local_index = LANES * int'(pass_batch) + i;
            cell_index  = 3'(local_index / 4);
            eligible[i] = pass_active[i]
                       && cell_enable_q[cell_index]
                       && !limit_q[48]
                       && pass_energy[48*i +: 48] >= limit_q[47:0];
        end
    end

    // ------------------------------------------------------------------------
    // Preselection
    // ------------------------------------------------------------------------

    // Only four lanes of a pass can enter the list: a lane that four eligible
    // lanes of its pass rank above is never inserted. Bit j of ranks_above[i]
    // is set when lane j has the larger energy, or the same energy and the
    // lower index, and each pair of lanes shares one comparator.
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            ranks_above[i][i] = 1'b0;
            for (int j = i + 1; j < LANES; j++) begin
                ranks_above[i][j] = pass_energy[48*j +: 48] > pass_energy[48*i +: 48];
                ranks_above[j][i] = !ranks_above[i][j];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            logic [LANE_BITS:0] count;
            count = '0;
            for (int j = 0; j < LANES; j++) begin
                count = count + (LANE_BITS+1)'(eligible[j] && ranks_above[i][j]);
            end
            kept[i] = eligible[i] && count < (LANE_BITS+1)'(4);
        end
    end

    // ------------------------------------------------------------------------
    // Lane pick, lowest index first
    // ------------------------------------------------------------------------

    // With the preselection, the kept lanes are registered in the cycle of
    // pass_valid and picked from the next.
    assign source = pass_valid ? (PRESELECT ? '0 : eligible) : pending_q;

    // bit i of reach is set while a lane at or below i waits
    always_comb begin
        reach = source;
        for (int level = 0; level < LANE_BITS; level++) begin
            reach = reach | (reach << (1 << level));
        end
        pick = source & ~(reach << 1);
    end

    always_comb begin
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            logic [LANES-1:0] column;
            for (int i = 0; i < LANES; i++) begin
                column[i] = pick[i] & pass_energy[48*i+bit_index];
            end
            pick_energy[bit_index] = |column;
        end
        for (int bit_index = 0; bit_index < LANE_BITS; bit_index++) begin
            logic [LANES-1:0] column;
            for (int i = 0; i < LANES; i++) begin
                column[i] = pick[i] & i[bit_index];
            end
            pick_lane[bit_index] = |column;
        end
    end

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    // A pass finishes in the first cycle with no lane left to pick, when the
    // last candidate is ranked. It is inserted in the next cycle, which
    // publishes the lanes from the list it leaves.
    assign finish = busy_q && pending_q == '0;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            busy_q            <= 1'b0;
            pending_q         <= '0;
            candidate_valid_q <= 1'b0;
            ranked_valid_q    <= 1'b0;
            publish_q         <= 1'b0;
            candidates_pass_q <= 1'b0;
            final_pass_q      <= 1'b0;
        end else begin
            if (pass_valid) begin
                busy_q            <= 1'b1;
                candidates_pass_q <= !pass_group && int'(pass_batch) == BATCHES - 1;
                final_pass_q      <= pass_group && int'(pass_batch) == BATCHES - 1;
            end else if (finish) begin
                busy_q <= 1'b0;
            end
            if (pass_valid && PRESELECT) begin
                pending_q <= kept;
            end else begin
                pending_q <= source & ~pick;
            end
            candidate_valid_q <= |source;
            ranked_valid_q    <= candidate_valid_q;
            publish_q         <= finish;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (pass_valid) begin
            base_q <= {pass_group, 5'd0} + 6'(LANES * int'(pass_batch));
        end
        candidate_energy_q <= pick_energy;
        candidate_lane_q   <= pick_lane;
    end

    // ------------------------------------------------------------------------
    // Ranked list
    // ------------------------------------------------------------------------

    // Hypotheses arrive in increasing index order, so a candidate passes an
    // entry only with a strictly larger energy and ties stay with the lower
    // index.
    assign candidate_index = base_q + 6'(candidate_lane_q);

    // A candidate is ranked one cycle ahead of its insertion, against the
    // list that the ranked candidate before it leaves, so the insertion and
    // the lane select take their rank from a register.
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            beats_list[r] = !list_valid_q[r] || candidate_energy_q > list_energy_q[r];
        end
        beats_ranked = candidate_energy_q > ranked_energy_q;

        if (ranked_valid_q && ranked_above_q[0]) begin
            above[0] = beats_ranked;
        end else begin
            above[0] = beats_list[0];
        end

        for (int r = 1; r < 4; r++) begin
            if (!ranked_valid_q || !ranked_above_q[r]) begin
                above[r] = beats_list[r];
            end else if (ranked_above_q[r-1]) begin
                above[r] = beats_list[r-1];
            end else begin
                above[r] = beats_ranked;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        ranked_energy_q <= candidate_energy_q;
        ranked_index_q  <= candidate_index;
        ranked_above_q  <= above;
    end

    always_comb begin
        if (ranked_valid_q && ranked_above_q[0]) begin
            next_valid[0]  = 1'b1;
            next_energy[0] = ranked_energy_q;
            next_index[0]  = ranked_index_q;
        end else begin
            next_valid[0]  = list_valid_q[0];
            next_energy[0] = list_energy_q[0];
            next_index[0]  = list_index_q[0];
        end

        for (int r = 1; r < 4; r++) begin
            if (!ranked_valid_q || !ranked_above_q[r]) begin
                next_valid[r]  = list_valid_q[r];
                next_energy[r] = list_energy_q[r];
                next_index[r]  = list_index_q[r];
            end else if (ranked_above_q[r-1]) begin
                next_valid[r]  = list_valid_q[r-1];
                next_energy[r] = list_energy_q[r-1];
                next_index[r]  = list_index_q[r-1];
            end else begin
                next_valid[r]  = 1'b1;
                next_energy[r] = ranked_energy_q;
                next_index[r]  = ranked_index_q;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            list_valid_q <= 4'd0;
        end else if (subband_start) begin
            list_valid_q <= 4'd0;
        end else begin
            list_valid_q <= next_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int r = 0; r < 4; r++) begin
            list_energy_q[r] <= next_energy[r];
            list_index_q[r]  <= next_index[r];
        end
    end

    // ------------------------------------------------------------------------
    // Lane assignment
    // ------------------------------------------------------------------------

    // Group-0 members take lanes by their rank within group 0, which keeps
    // every surviving group-0 candidate on its lane, and group-1 members
    // follow in rank order. After the group-0 passes this is the rank order.
    function automatic logic [27:0] lanes_for(input logic [3:0] valid, input logic [3:0][5:0] index);
        logic [2:0]  zeros_total;
        logic [2:0]  zeros_above;
        logic [2:0]  ones_above;
        logic [3:0]  lane_valid_next;
        logic [23:0] lane_hyp_next;

        zeros_total = 3'd0;
        for (int r = 0; r < 4; r++) begin
            zeros_total = zeros_total + 3'(valid[r] && !index[r][5]);
        end

        lane_valid_next = 4'd0;
        lane_hyp_next   = 24'd0;
        zeros_above     = 3'd0;
        ones_above      = 3'd0;
        for (int r = 0; r < 4; r++) begin
            logic [2:0] lane;

            lane = index[r][5] ? zeros_total + ones_above : zeros_above;
            for (int k = 0; k < 4; k++) begin
                if (valid[r] && lane == 3'(k)) begin
                    lane_valid_next[k]      = 1'b1;
                    lane_hyp_next[6*k +: 6] = lane_hyp_next[6*k +: 6] | index[r];
                end
            end
            zeros_above = zeros_above + 3'(valid[r] && !index[r][5]);
            ones_above  = ones_above + 3'(valid[r] && index[r][5]);
        end
        return {lane_valid_next, lane_hyp_next};
    endfunction

    // The lanes are worked out for every rank the ranked candidate could
    // take, and its registered rank selects one. Option 4 is the list
    // without it.
    always_comb begin
        for (int p = 0; p < 5; p++) begin
            logic [3:0]      valid;
            logic [3:0][5:0] index;

            for (int r = 0; r < 4; r++) begin
                if (r < p) begin
                    valid[r] = list_valid_q[r];
                    index[r] = list_index_q[r];
                end else if (r == p) begin
                    valid[r] = 1'b1;
                    index[r] = ranked_index_q;
                end else begin
                    valid[r] = list_valid_q[r-1];
                    index[r] = list_index_q[r-1];
                end
            end
            {option_valid[p], option_hyp[p]} = lanes_for(valid, index);
        end
    end

    always_comb begin
        position = 3'd4;
        for (int r = 3; r >= 0; r--) begin
            if (ranked_valid_q && ranked_above_q[r]) begin
                position = 3'(r);
            end
        end
        assign_valid = option_valid[position];
        assign_hyp   = option_hyp[position];
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            candidates_valid_q <= 1'b0;
            final_valid_q      <= 1'b0;
            lane_valid_q       <= 4'd0;
            update_q           <= 1'b0;
        end else begin
            update_q <= publish_q && final_pass_q;
            if (subband_start) begin
                candidates_valid_q <= 1'b0;
                final_valid_q      <= 1'b0;
            end else if (publish_q) begin
                candidates_valid_q <= candidates_valid_q || candidates_pass_q;
                final_valid_q      <= final_valid_q || final_pass_q;
            end
            if (publish_q && (candidates_pass_q || final_pass_q)) begin
                lane_valid_q <= assign_valid;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (publish_q && (candidates_pass_q || final_pass_q)) begin
            lane_hyp_q <= assign_hyp;
        end
    end

    assign candidates_valid = candidates_valid_q;
    assign final_valid      = final_valid_q;
    assign lane_valid       = lane_valid_q;
    assign lane_hyp         = lane_hyp_q;

    // The sequencer may read pass A's group-1 REs from the last insertion on,
    // because they reach the channel lanes 4 cycles after their read.
    assign final_ready = final_valid_q || (publish_q && final_pass_q);

    // ------------------------------------------------------------------------
    // Detected list
    // ------------------------------------------------------------------------

    // The pulse leaves for the unstalled register file, so a held register
    // must not repeat it.
    assign detected_update = update_q && !stall;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            detected[8*r +: 8] = {list_valid_q[r], 1'b0, list_valid_q[r] ? list_index_q[r] : 6'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // passes and subbands never overlap the previous pass's insertions
    assert property (@(posedge gated_clk) disable iff (rst) !(pass_valid && (busy_q || publish_q)));
    assert property (@(posedge gated_clk) disable iff (rst) !(subband_start && (busy_q || publish_q)));

    // threshold product ready before the first pass ends
    assert property (@(posedge gated_clk) disable iff (rst) !(pass_valid && steps_q != 5'd0));

    // list and lanes filled from 0, list sorted
    for (genvar r = 1; r < 4; r++) begin : gen_check
        assert property (@(posedge gated_clk) disable iff (rst) !list_valid_q[r] || list_valid_q[r-1]);
        assert property (@(posedge gated_clk) disable iff (rst) !list_valid_q[r] || list_energy_q[r-1] >= list_energy_q[r]);
        assert property (@(posedge gated_clk) disable iff (rst) !lane_valid_q[r] || lane_valid_q[r-1]);
    end

    assert property (@(posedge gated_clk) disable iff (rst) !final_valid_q || candidates_valid_q);

endmodule
