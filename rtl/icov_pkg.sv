// ============================================================================
// icov_pkg.sv   Shared types of the covariance estimator
// ============================================================================

package icov_pkg;

    // pass codes
    localparam logic [1:0] PASS_CORR = 2'd0;
    localparam logic [1:0] PASS_A    = 2'd1;
    localparam logic [1:0] PASS_B    = 2'd2;

    // read slot tag
    typedef struct packed {
        logic       valid;
        logic [1:0] pass;
        logic       group;
        logic [1:0] batch;
        logic [2:0] prb;
        logic       symbol;
        logic [2:0] pair;
        logic       block_first;
        logic       block_last;
        logic       pass_last;
    } slot_t;

    // settings copied with each buffer pair
    typedef struct packed {
        logic [5:0]  cov_shift;
        logic [7:0]  cell_enable;
        logic [15:0] threshold;
    } settings_t;

endpackage
