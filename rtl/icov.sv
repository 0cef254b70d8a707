// ============================================================================
// icov.sv   Colored-interference covariance estimator, top level
// ============================================================================

module icov #(
    parameter int LANES = 11
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // sample stream
    input  logic [127:0] s_axis_tdata,
    input  logic [15:0]  s_axis_tuser,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // covariance stream
    output logic [127:0] m_axis_tdata,
    output logic [15:0]  m_axis_tuser,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    // register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    import icov_pkg::*;

    // ------------------------------------------------------------------------
    // Control and resets
    // ------------------------------------------------------------------------

    logic         rst;
    logic         port_open;
    logic         stall;
    logic         ring_ready;
    logic         drained;
    logic         next_ready;

    icov_control u_control (
        .clk        (clk),
        .rst_n      (rst_n),
        .ring_ready (ring_ready),
        .drained    (drained),
        .next_ready (next_ready),
        .rst        (rst),
        .port_open  (port_open),
        .stall      (stall)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic         access_valid;
    logic         access_write;
    logic [7:0]   access_addr;
    logic [31:0]  access_wdata;
    logic [31:0]  access_rdata;

    icov_bridge u_bridge (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .clk          (clk),
        .rst          (rst),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .access_valid (access_valid),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    logic         frame_error;
    logic         subband_dropped;
    logic         subband_sent;
    logic         detected_update;
    logic [31:0]  detected;
    logic         busy;
    logic [15:0]  threshold;
    logic [7:0]   cell_enable;
    logic [7:0]   dmrs_symbols;
    logic [5:0]   cov_shift;
    logic [255:0] nid;

    icov_regfile u_regfile (
        .clk             (clk),
        .rst             (rst),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .frame_error     (frame_error),
        .subband_dropped (subband_dropped),
        .subband_sent    (subband_sent),
        .detected_update (detected_update),
        .detected        (detected),
        .busy            (busy),
        .threshold       (threshold),
        .cell_enable     (cell_enable),
        .dmrs_symbols    (dmrs_symbols),
        .cov_shift       (cov_shift),
        .nid             (nid)
    );

    // ------------------------------------------------------------------------
    // Ingress and Gold generator
    // ------------------------------------------------------------------------

    settings_t    settings;
    logic         settings_load;
    logic [59:0]  buffer_settings;
    logic         gold_busy;
    logic [1:0]   buffer_release;
    logic         sample_write;
    logic         sample_write_buffer;
    logic [7:0]   sample_write_addr;
    logic [127:0] sample_write_data;
    logic         subband_start_in;
    logic         subband_abort;
    logic         start_buffer;
    logic [8:0]   start_crb;
    logic [4:0]   start_slot;
    logic [3:0]   start_tag;
    logic [1:0]   sample_done;
    logic [81:0]  buffer_energy;
    logic [17:0]  buffer_crb;
    logic [9:0]   buffer_slot;
    logic [7:0]   buffer_tag;
    logic         ingress_busy;

    assign settings.threshold   = threshold;
    assign settings.cell_enable = cell_enable;
    assign settings.cov_shift   = cov_shift;

    icov_ingress u_ingress (
        .clk                 (clk),
        .rst                 (rst),
        .port_open           (port_open),
        .s_axis_tdata        (s_axis_tdata),
        .s_axis_tuser        (s_axis_tuser),
        .s_axis_tlast        (s_axis_tlast),
        .s_axis_tvalid       (s_axis_tvalid),
        .s_axis_tready       (s_axis_tready),
        .settings            (settings),
        .gold_busy           (gold_busy),
        .buffer_release      (buffer_release),
        .sample_write        (sample_write),
        .sample_write_buffer (sample_write_buffer),
        .sample_write_addr   (sample_write_addr),
        .sample_write_data   (sample_write_data),
        .settings_load       (settings_load),
        .subband_start       (subband_start_in),
        .subband_abort       (subband_abort),
        .start_buffer        (start_buffer),
        .start_crb           (start_crb),
        .start_slot          (start_slot),
        .start_tag           (start_tag),
        .sample_done         (sample_done),
        .buffer_energy       (buffer_energy),
        .buffer_crb          (buffer_crb),
        .buffer_slot         (buffer_slot),
        .buffer_tag          (buffer_tag),
        .buffer_settings     (buffer_settings),
        .busy                (ingress_busy),
        .frame_error         (frame_error),
        .subband_dropped     (subband_dropped)
    );

    logic [1:0]   hyp_done;
    logic [7:0]   hyp_tag;
    logic         hyp_write;
    logic         hyp_write_buffer;
    logic [7:0]   hyp_write_addr;
    logic [63:0]  hyp_write_data;

    icov_gold u_gold (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .settings_load    (settings_load),
        .subband_start    (subband_start_in),
        .subband_abort    (subband_abort),
        .start_buffer     (start_buffer),
        .start_crb        (start_crb),
        .start_slot       (start_slot),
        .start_tag        (start_tag),
        .buffer_release   (buffer_release),
        .dmrs_symbols     (dmrs_symbols),
        .nid              (nid),
        .busy             (gold_busy),
        .hyp_done         (hyp_done),
        .hyp_tag          (hyp_tag),
        .hyp_write        (hyp_write),
        .hyp_write_buffer (hyp_write_buffer),
        .hyp_write_addr   (hyp_write_addr),
        .hyp_write_data   (hyp_write_data)
    );

    // ------------------------------------------------------------------------
    // Sample and hypothesis buffers
    // ------------------------------------------------------------------------

    logic [7:0]   read_addr;
    logic         read_select;
    slot_t        read_slot;
    logic [127:0] sample_data_0;
    logic [127:0] sample_data_1;
    logic [63:0]  hyp_data_0;
    logic [63:0]  hyp_data_1;

    icov_sample_buffer u_sample_buf_0 (
        .clk        (clk),
        .stall      (stall),
        .reader     (sample_done[0]),
        .write      (sample_write && !sample_write_buffer),
        .write_addr (sample_write_addr),
        .write_data (sample_write_data),
        .read_addr  (read_addr),
        .read_data  (sample_data_0)
    );

    icov_sample_buffer u_sample_buf_1 (
        .clk        (clk),
        .stall      (stall),
        .reader     (sample_done[1]),
        .write      (sample_write && sample_write_buffer),
        .write_addr (sample_write_addr),
        .write_data (sample_write_data),
        .read_addr  (read_addr),
        .read_data  (sample_data_1)
    );

    icov_hyp_buffer u_hyp_buf_0 (
        .clk        (clk),
        .stall      (stall),
        .reader     (hyp_done[0]),
        .write      (hyp_write && !hyp_write_buffer),
        .write_addr (hyp_write_addr),
        .write_data (hyp_write_data),
        .read_addr  (read_addr),
        .read_data  (hyp_data_0)
    );

    icov_hyp_buffer u_hyp_buf_1 (
        .clk        (clk),
        .stall      (stall),
        .reader     (hyp_done[1]),
        .write      (hyp_write && hyp_write_buffer),
        .write_addr (hyp_write_addr),
        .write_data (hyp_write_data),
        .read_addr  (read_addr),
        .read_data  (hyp_data_1)
    );

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------

    logic         final_valid;
    logic         final_ready;
    logic         subband_start;
    logic [40:0]  subband_energy;
    logic [8:0]   subband_crb;
    logic [4:0]   subband_slot;
    logic [15:0]  subband_threshold;
    logic [7:0]   subband_cell_enable;
    logic [5:0]   subband_cov_shift;

    icov_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                 (clk),
        .rst                 (rst),
        .stall               (stall),
        .scan_en             (scan_en),
        .sample_done         (sample_done),
        .hyp_done            (hyp_done),
        .buffer_tag          (buffer_tag),
        .hyp_tag             (hyp_tag),
        .buffer_energy       (buffer_energy),
        .buffer_crb          (buffer_crb),
        .buffer_slot         (buffer_slot),
        .buffer_settings     (buffer_settings),
        .final_ready         (final_ready),
        .read_addr           (read_addr),
        .read_select         (read_select),
        .read_slot           (read_slot),
        .buffer_release      (buffer_release),
        .subband_start       (subband_start),
        .subband_energy      (subband_energy),
        .subband_crb         (subband_crb),
        .subband_slot        (subband_slot),
        .subband_threshold   (subband_threshold),
        .subband_cell_enable (subband_cell_enable),
        .subband_cov_shift   (subband_cov_shift),
        .drained             (drained),
        .next_ready          (next_ready)
    );

    // ------------------------------------------------------------------------
    // Broadcast
    // ------------------------------------------------------------------------

    logic [127:0] west_sample;
    logic [63:0]  west_hyp;
    slot_t        west_slot;
    logic [127:0] east_sample;
    logic [63:0]  east_hyp;
    slot_t        east_slot;

    icov_broadcast u_broadcast (
        .clk         (clk),
        .rst         (rst),
        .stall       (stall),
        .scan_en     (scan_en),
        .read_sample (read_select ? sample_data_1 : sample_data_0),
        .read_hyp    (read_select ? hyp_data_1 : hyp_data_0),
        .read_slot   (read_slot),
        .west_sample (west_sample),
        .west_hyp    (west_hyp),
        .west_slot   (west_slot),
        .east_sample (east_sample),
        .east_hyp    (east_hyp),
        .east_slot   (east_slot)
    );

    // ------------------------------------------------------------------------
    // Correlator array and detector
    // ------------------------------------------------------------------------

    logic                 energy_valid;
    logic                 energy_group;
    logic [1:0]           energy_batch;
    logic [LANES-1:0]     energy_active;
    logic [LANES*48-1:0]  energy;

    icov_corr_array #(
        .LANES      (LANES),
        .WEST_LANES ((2 * LANES + 2) / 3)
    ) u_corr (
        .clk           (clk),
        .rst           (rst),
        .stall         (stall),
        .scan_en       (scan_en),
        .west_sample   (west_sample),
        .west_hyp      (west_hyp),
        .west_slot     (west_slot),
        .east_sample   (east_sample),
        .east_hyp      (east_hyp),
        .east_slot     (east_slot),
        .energy_valid  (energy_valid),
        .energy_group  (energy_group),
        .energy_batch  (energy_batch),
        .energy_active (energy_active),
        .energy        (energy)
    );

    logic         candidates_valid;
    logic [3:0]   lane_valid;
    logic [23:0]  lane_hyp;

    icov_detector #(
        .LANES (LANES)
    ) u_detector (
        .clk              (clk),
        .rst              (rst),
        .stall            (stall),
        .scan_en          (scan_en),
        .subband_start    (subband_start),
        .subband_energy   (subband_energy),
        .threshold        (subband_threshold),
        .cell_enable      (subband_cell_enable),
        .energy_valid     (energy_valid),
        .energy_group     (energy_group),
        .energy_batch     (energy_batch),
        .energy_active    (energy_active),
        .energy           (energy),
        .candidates_valid (candidates_valid),
        .final_valid      (final_valid),
        .final_ready      (final_ready),
        .lane_valid       (lane_valid),
        .lane_hyp         (lane_hyp),
        .detected_update  (detected_update),
        .detected         (detected)
    );

    // ------------------------------------------------------------------------
    // Channel array and channel SRAM
    // ------------------------------------------------------------------------

    logic         chan_enable;
    logic         chan_write;
    logic [6:0]   chan_addr;
    logic [63:0]  chan_write_data;
    logic [63:0]  chan_read_data;
    logic         prb_valid;
    logic [2:0]   prb_index;
    logic [3:0]   prb_lane_valid;
    logic [767:0] prb_channels;
    logic         residual_valid;
    logic [2:0]   residual_prb;
    logic [37:0]  residual_energy;

    icov_chan_array u_chan (
        .clk              (clk),
        .rst              (rst),
        .stall            (stall),
        .scan_en          (scan_en),
        .west_sample      (west_sample),
        .west_hyp         (west_hyp),
        .west_slot        (west_slot),
        .candidates_valid (candidates_valid),
        .final_valid      (final_valid),
        .lane_valid       (lane_valid),
        .lane_hyp         (lane_hyp),
        .chan_enable      (chan_enable),
        .chan_write       (chan_write),
        .chan_addr        (chan_addr),
        .chan_write_data  (chan_write_data),
        .chan_read_data   (chan_read_data),
        .prb_valid        (prb_valid),
        .prb_index        (prb_index),
        .prb_lane_valid   (prb_lane_valid),
        .prb_channels     (prb_channels),
        .residual_valid   (residual_valid),
        .residual_prb     (residual_prb),
        .residual_energy  (residual_energy)
    );

    icov_chan_sram u_chan_sram (
        .clk        (clk),
        .stall      (stall),
        .enable     (chan_enable),
        .write      (chan_write),
        .addr       (chan_addr),
        .write_data (chan_write_data),
        .read_data  (chan_read_data)
    );

    // ------------------------------------------------------------------------
    // Covariance synthesizer
    // ------------------------------------------------------------------------

    logic         ring_write;
    logic [255:0] ring_word;
    logic [13:0]  ring_meta;
    logic         ring_last;

    icov_synth u_synth (
        .clk             (clk),
        .rst             (rst),
        .stall           (stall),
        .scan_en         (scan_en),
        .prb_valid       (prb_valid),
        .prb_index       (prb_index),
        .prb_lane_valid  (prb_lane_valid),
        .prb_channels    (prb_channels),
        .residual_valid  (residual_valid),
        .residual_prb    (residual_prb),
        .residual_energy (residual_energy),
        .cov_shift       (subband_cov_shift),
        .subband_crb     (subband_crb),
        .subband_slot    (subband_slot),
        .ring_write      (ring_write),
        .ring_word       (ring_word),
        .ring_meta       (ring_meta),
        .ring_last       (ring_last)
    );

    // ------------------------------------------------------------------------
    // Output ring and egress
    // ------------------------------------------------------------------------

    logic         ring_sram_enable;
    logic         ring_sram_write;
    logic [5:0]   ring_sram_addr;
    logic [255:0] ring_sram_write_data;
    logic [255:0] ring_sram_read_data;
    logic         word_available;
    logic         read_request;
    logic         read_valid;
    logic [255:0] read_word;
    logic [13:0]  read_meta;
    logic         read_last;
    logic         ring_busy;
    logic         egress_busy;

    icov_ring u_ring (
        .clk             (clk),
        .rst             (rst),
        .stall           (stall),
        .write           (ring_write),
        .write_word      (ring_word),
        .write_meta      (ring_meta),
        .write_last      (ring_last),
        .ring_ready      (ring_ready),
        .sram_enable     (ring_sram_enable),
        .sram_write      (ring_sram_write),
        .sram_addr       (ring_sram_addr),
        .sram_write_data (ring_sram_write_data),
        .sram_read_data  (ring_sram_read_data),
        .word_available  (word_available),
        .read_request    (read_request),
        .read_valid      (read_valid),
        .read_word       (read_word),
        .read_meta       (read_meta),
        .read_last       (read_last),
        .busy            (ring_busy)
    );

    icov_ring_sram u_ring_sram (
        .clk        (clk),
        .enable     (ring_sram_enable),
        .write      (ring_sram_write),
        .addr       (ring_sram_addr),
        .write_data (ring_sram_write_data),
        .read_data  (ring_sram_read_data)
    );

    icov_egress u_egress (
        .clk            (clk),
        .rst            (rst),
        .port_open      (port_open),
        .word_available (word_available),
        .read_request   (read_request),
        .read_valid     (read_valid),
        .read_word      (read_word),
        .read_meta      (read_meta),
        .read_last      (read_last),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .subband_sent   (subband_sent),
        .busy           (egress_busy)
    );

    // ------------------------------------------------------------------------
    // Status and scan
    // ------------------------------------------------------------------------

    assign busy = ingress_busy || (|sample_done) || !drained || ring_busy || egress_busy;

    // Chains are stitched in the layout, so the RTL ties the outputs low.
    assign scan_out = '0;

endmodule
