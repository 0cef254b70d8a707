// ============================================================================
// icov_sequencer.sv   Read sequencer and pass schedule
// ============================================================================

module icov_sequencer
    import icov_pkg::*;
#(
    parameter int LANES = 12
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         stall,
    input  logic         scan_en,

    input  logic [1:0]   sample_done,
    input  logic [1:0]   hyp_done,
    input  logic [7:0]   buffer_tag,
    input  logic [7:0]   hyp_tag,
    input  logic [81:0]  buffer_energy,
    input  logic [17:0]  buffer_crb,
    input  logic [9:0]   buffer_slot,
    input  logic [59:0]  buffer_settings,
    input  logic         final_ready,

    output logic [7:0]   read_addr,
    output logic         read_select,
    output slot_t        read_slot,
    output logic [1:0]   buffer_release,

    output logic         subband_start,
    output logic [40:0]  subband_energy,
    output logic [8:0]   subband_crb,
    output logic [4:0]   subband_slot,
    output logic [15:0]  subband_threshold,
    output logic [7:0]   subband_cell_enable,
    output logic [5:0]   subband_cov_shift,

    output logic         drained,
    output logic         next_ready
);

    localparam int         BATCHES    = (32 + LANES - 1) / LANES;
    localparam logic [1:0] LAST_BATCH = 2'(BATCHES - 1);

    logic gated_clk;

    icov_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Schedule cursor
    // ------------------------------------------------------------------------

    // The cursor holds the next slot to issue, one cycle ahead of the address
    // register, so that the address adder starts from a register.
    logic       cursor_valid_q;
    logic [1:0] cursor_pass_q;
    logic       cursor_group_q;
    logic [1:0] cursor_batch_q;
    logic [3:0] cursor_block_q;
    logic       cursor_symbol_q;
    logic [2:0] cursor_pair_q;
    logic       cursor_select_q;
    logic       next_index_q;

    logic       pair_end;
    logic       block_end;
    logic       pass_end;
    logic       subband_first;
    logic       wait_final;
    logic       issue;
    logic       subband_end;
    logic       start;

    assign next_ready = sample_done[next_index_q] && hyp_done[next_index_q];

    assign pair_end  = cursor_pair_q == 3'd5;
    assign block_end = cursor_symbol_q && pair_end;
    assign pass_end  = block_end && cursor_block_q[2:0] == 3'd7 && (cursor_block_q[3] || cursor_pass_q == PASS_CORR);

    assign subband_first = cursor_pass_q == PASS_CORR && !cursor_group_q && cursor_batch_q == 2'd0
                           && cursor_block_q == 4'd0 && !cursor_symbol_q && cursor_pair_q == 3'd0;

    // pass A's first group-1 block needs the final list
    assign wait_final = cursor_pass_q == PASS_A && cursor_block_q == 4'd2 && !cursor_symbol_q
                        && cursor_pair_q == 3'd0 && !final_ready;

    assign issue       = cursor_valid_q && !wait_final;
    assign subband_end = issue && pass_end && cursor_pass_q == PASS_B;
    assign start       = next_ready && (!cursor_valid_q || subband_end);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cursor_valid_q  <= 1'b0;
            cursor_pass_q   <= PASS_CORR;
            cursor_group_q  <= 1'b0;
            cursor_batch_q  <= '0;
            cursor_block_q  <= '0;
            cursor_symbol_q <= 1'b0;
            cursor_pair_q   <= '0;
            cursor_select_q <= 1'b0;
            next_index_q    <= 1'b0;
        end else if (start) begin
            cursor_valid_q  <= 1'b1;
            cursor_pass_q   <= PASS_CORR;
            cursor_group_q  <= 1'b0;
            cursor_batch_q  <= '0;
            cursor_block_q  <= '0;
            cursor_symbol_q <= 1'b0;
            cursor_pair_q   <= '0;
            cursor_select_q <= next_index_q;
            next_index_q    <= !next_index_q;
        end else if (subband_end) begin
            cursor_valid_q  <= 1'b0;
        end else if (issue) begin
            cursor_pair_q   <= pair_end ? 3'd0 : cursor_pair_q + 3'd1;
            cursor_symbol_q <= cursor_symbol_q ^ pair_end;

            if (block_end) begin
                cursor_block_q <= pass_end ? 4'd0 : cursor_block_q + 4'd1;
            end

            // next pass
            if (pass_end) begin
                if (cursor_pass_q == PASS_CORR) begin
                    if (cursor_batch_q != LAST_BATCH) begin
                        cursor_batch_q <= cursor_batch_q + 2'd1;
                    end else if (!cursor_group_q) begin
                        cursor_group_q <= 1'b1;
                        cursor_batch_q <= '0;
                    end else begin
                        cursor_pass_q  <= PASS_A;
                        cursor_group_q <= 1'b0;
                        cursor_batch_q <= '0;
                    end
                end else begin
                    cursor_pass_q <= PASS_B;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Subband latches
    // ------------------------------------------------------------------------

    logic [40:0] subband_energy_q;
    logic [8:0]  subband_crb_q;
    logic [4:0]  subband_slot_q;
    settings_t   subband_settings_q;

    always_ff @(posedge gated_clk) begin
        if (start) begin
            subband_energy_q   <= buffer_energy[41*next_index_q +: 41];
            subband_crb_q      <= buffer_crb[9*next_index_q +: 9];
            subband_slot_q     <= buffer_slot[5*next_index_q +: 5];
            subband_settings_q <= buffer_settings[30*next_index_q +: 30];
        end
    end

    assign subband_energy      = subband_energy_q;
    assign subband_crb         = subband_crb_q;
    assign subband_slot        = subband_slot_q;
    assign subband_threshold   = subband_settings_q.threshold;
    assign subband_cell_enable = subband_settings_q.cell_enable;
    assign subband_cov_shift   = subband_settings_q.cov_shift;

    // ------------------------------------------------------------------------
    // Block position
    // ------------------------------------------------------------------------

    // Pass A runs PRBs 0 and 1 of group 0 before their group-1 blocks, then
    // both groups PRB by PRB like pass B.
    logic       cursor_group;
    logic [2:0] cursor_prb;
    logic [6:0] prb_base;

    always_comb begin
        if (cursor_pass_q == PASS_CORR) begin
            cursor_group = cursor_group_q;
            cursor_prb   = cursor_block_q[2:0];
        end else if (cursor_pass_q == PASS_A && cursor_block_q[3:2] == 2'd0) begin
            cursor_group = cursor_block_q[1];
            cursor_prb   = {2'd0, cursor_block_q[0]};
        end else begin
            cursor_group = cursor_block_q[0];
            cursor_prb   = cursor_block_q[3:1];
        end
    end

    // 12 p
    always_comb begin
        case (cursor_prb)
            3'd0:    prb_base = 7'd0;
            3'd1:    prb_base = 7'd12;
            3'd2:    prb_base = 7'd24;
            3'd3:    prb_base = 7'd36;
            3'd4:    prb_base = 7'd48;
            3'd5:    prb_base = 7'd60;
            3'd6:    prb_base = 7'd72;
            default: prb_base = 7'd84;
        endcase
    end

    // ------------------------------------------------------------------------
    // Address register (edge 0) and read tag (edge 1)
    // ------------------------------------------------------------------------

    slot_t      cursor_slot;
    logic [7:0] cursor_addr;
    slot_t      slot_q;
    logic [7:0] read_addr_q;
    logic       select_q;
    logic       subband_start_q;
    slot_t      read_slot_q;
    logic       read_select_q;

    always_comb begin
        cursor_slot.valid       = issue;
        cursor_slot.pass        = cursor_pass_q;
        cursor_slot.group       = cursor_group;
        cursor_slot.batch       = cursor_batch_q;
        cursor_slot.prb         = cursor_prb;
        cursor_slot.symbol      = cursor_symbol_q;
        cursor_slot.pair        = cursor_pair_q;
        cursor_slot.block_first = !cursor_symbol_q && cursor_pair_q == 3'd0;
        cursor_slot.block_last  = block_end;
        cursor_slot.pass_last   = pass_end;
    end

    // 96 d + 12 p + 2 j + g
    assign cursor_addr = {1'b0, cursor_symbol_q, cursor_symbol_q, 5'd0} + {1'b0, prb_base} + {4'd0, cursor_pair_q, cursor_group};

    always_ff @(posedge gated_clk) begin
        slot_q          <= cursor_slot;
        read_addr_q     <= cursor_addr;
        select_q        <= cursor_select_q;
        subband_start_q <= issue && subband_first;
        read_slot_q     <= slot_q;
        read_select_q   <= select_q;
        if (rst) begin
            slot_q.valid      <= 1'b0;
            subband_start_q   <= 1'b0;
            read_slot_q.valid <= 1'b0;
        end
    end

    assign read_addr     = read_addr_q;
    assign read_slot     = read_slot_q;
    assign read_select   = read_select_q;
    assign subband_start = subband_start_q && !stall;

    // ------------------------------------------------------------------------
    // Buffer release (edge 2)
    // ------------------------------------------------------------------------

    logic       last_read;
    logic [1:0] release_q;

    assign last_read = read_slot_q.valid && read_slot_q.pass == PASS_B && read_slot_q.pass_last;

    // A buffer goes back to its writer only after the broadcast read register
    // has taken pass B's last word, one edge after the read tag shows it.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            release_q <= '0;
        end else begin
            release_q <= {last_read && read_select_q, last_read && !read_select_q};
        end
    end

    assign buffer_release = release_q & {2{!stall}};

    // ------------------------------------------------------------------------
    // Drain detection
    // ------------------------------------------------------------------------

    // Counts unstalled cycles without a valid slot, up to 64. It starts full,
    // because nothing is in flight after a reset.
    logic [6:0] idle_count_q;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            idle_count_q <= 7'd64;
        end else if (issue) begin
            idle_count_q <= '0;
        end else if (!idle_count_q[6]) begin
            idle_count_q <= idle_count_q + 7'd1;
        end
    end

    assign drained = idle_count_q[6];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // a read only from a complete, owned buffer pair
    a_slot_owned: assert property (@(posedge clk) disable iff (rst)
        !slot_q.valid || (sample_done[select_q] && hyp_done[select_q]));

    // samples and hypotheses of one subband: a pair starts, and is read, only
    // with the subband number of its sample buffer in its hypothesis buffer
    a_pair_tag: assert property (@(posedge clk) disable iff (rst)
        !start || buffer_tag[4*next_index_q +: 4] == hyp_tag[4*next_index_q +: 4]);

    a_read_tag: assert property (@(posedge clk) disable iff (rst)
        !read_slot_q.valid || buffer_tag[4*read_select_q +: 4] == hyp_tag[4*read_select_q +: 4]);

    // the detector and the synthesizer get the settings of the pair being
    // issued; the copy changes at a start, with the cursor, not with slot_q
    a_settings_copy: assert property (@(posedge clk) disable iff (rst)
        !issue || subband_settings_q == buffer_settings[30*cursor_select_q +: 30]);

    a_read_owned: assert property (@(posedge clk) disable iff (rst)
        !read_slot_q.valid || (sample_done[read_select_q] && hyp_done[read_select_q]));

    // one slot a cycle: a held cycle issues nothing new
    a_stall_hold: assert property (@(posedge clk) disable iff (rst)
        !$past(stall && !rst) || (read_addr_q == $past(read_addr_q) && slot_q == $past(slot_q)
                                  && read_slot_q == $past(read_slot_q)));

    a_slot_tag: assert property (@(posedge clk) disable iff (rst)
        !slot_q.valid || (slot_q.pair <= 3'd5 && read_addr_q < 8'd192
                          && (!slot_q.pass_last || slot_q.block_last)));

    a_release_single: assert property (@(posedge clk) disable iff (rst)
        !(buffer_release[0] && buffer_release[1]));

endmodule
