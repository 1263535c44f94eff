// ============================================================================
// csr_extractor_scope.v : extractor fed by the sequencer and combiner
// ============================================================================
`include "csr_params.vh"

module csr_extractor_scope #(
    parameter BLOCKS = (`CSR_TAPS + 3) / 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [3:0]            taps_rst_n,
    input  wire                  sample_valid,
    input  wire                  sample_mark,
    input  wire [9:0]            cfg_code_len,
    input  wire                  swap_pending,
    input  wire [63:0]           psum_i,
    input  wire [63:0]           psum_q,
    input  wire [15:0]           cfg_threshold,
    input  wire [89:0]           cfg_resp,
    input  wire                  rdr_done,
    input  wire [15:0]           rdr_done_snap,
    input  wire                  dop_done,
    input  wire [15:0]           dop_done_snap,
    output wire                  ext_rd_req,
    output wire [3:0]            ext_we,
    output wire                  ext_half,
    output wire [7:0]            ext_addr,
    output wire [127:0]          ext_wr_data,
    output wire                  ext_peak,
    output wire [1:0]            ext_peak_bank,
    input  wire                  ext_rd_gnt,
    input  wire [127:0]          ext_rd_data,
    input  wire [31:0]           ext_peak_data,
    output wire                  ext_start,
    output wire [15:0]           ext_snap,
    output wire                  trk_valid,
    output wire [15:0]           trk_snap,
    output wire [15:0]           trk_i,
    output wire [15:0]           trk_q,
    output wire                  trk_none,
    output wire                  pfirst_valid,
    output wire [15:0]           pfirst_snap,
    output wire                  pfirst_found,
    output wire [9:0]            pfirst_bin,
    output wire [5:0]            pass_cycles,
    output wire                  pass_done,
    output wire [5:0]            paths,
    output wire                  ev_cut,
    output wire                  path_valid,
    output wire [63:0]           path_data,
    output wire                  path_last,
    input  wire                  path_take
);

    // ------------------------------------------------------------------------
    // Sequencer and combiner
    // ------------------------------------------------------------------------
    wire        s3_valid;
    wire        s3_first;
    wire        s3_last;
    wire [9:0]  s3_bin;
    wire [15:0] s3_period;
    wire [9:0]  s3_len;
    wire        s3_clean;
    wire [3:0]  s3_q;
    wire        s3_aligned;
    wire        ev_mark_err;
    wire [15:0] wr_period;
    wire [9:0]  wr_bin;
    wire [9:0]  wr_len;
    wire        wr_done;
    wire [36*BLOCKS-1:0] block_max;

    // One reset for the three units: in csr_top their reset copies fall
    // together and rise at the same edge.
    csr_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .taps_rst_n        (taps_rst_n),
        .sample_valid      (sample_valid),
        .sample_mark       (sample_mark),
        .cfg_code_len      (cfg_code_len),
        .swap_pending      (swap_pending),
        .swap_hold         (),
        .chip0             (),
        .aligned           (),
        .s2_valid          (),
        .s3_valid          (s3_valid),
        .s3_first          (s3_first),
        .s3_last           (s3_last),
        .s3_bin            (s3_bin),
        .s3_period         (s3_period),
        .s3_len            (s3_len),
        .s3_clean          (s3_clean),
        .s3_q              (s3_q),
        .s3_aligned        (s3_aligned),
        .corr_active_taps0 (),
        .corr_active_taps1 (),
        .corr_active_taps2 (),
        .corr_active_taps3 (),
        .set_valid         (),
        .ev_mark_err       (ev_mark_err),
        .period            ()
    );

    csr_combiner u_combiner (
        .clk           (clk),
        .rst_n         (rst_n),
        .psum_i0       (psum_i[15:0]),
        .psum_q0       (psum_q[15:0]),
        .psum_i1       (psum_i[31:16]),
        .psum_q1       (psum_q[31:16]),
        .psum_i2       (psum_i[47:32]),
        .psum_q2       (psum_q[47:32]),
        .psum_i3       (psum_i[63:48]),
        .psum_q3       (psum_q[63:48]),
        .s3_valid      (s3_valid),
        .s3_aligned    (s3_aligned),
        .s3_first      (s3_first),
        .s3_last       (s3_last),
        .s3_period     (s3_period),
        .s3_len        (s3_len),
        .s3_clean      (s3_clean),
        .s3_q          (s3_q),
        .ev_mark_err   (ev_mark_err),
        .buf_we        (),
        .buf_half      (),
        .buf_bank      (),
        .buf_addr      (),
        .buf_data      (),
        .wr_snap_valid (),
        .wr_period     (wr_period),
        .wr_bin        (wr_bin),
        .wr_len        (wr_len),
        .wr_q          (),
        .wr_clean      (),
        .wr_first      (),
        .wr_done       (wr_done),
        .wr_mark_err   (),
        .block_max     (block_max)
    );

    // ------------------------------------------------------------------------
    // Extractor
    // ------------------------------------------------------------------------
    csr_extractor u_extractor (

        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_threshold (cfg_threshold),
        .cfg_resp      (cfg_resp),
        .wr_done       (wr_done),
        .wr_period     (wr_period),
        .wr_bin        (wr_bin),
        .wr_len        (wr_len),
        .block_max     (block_max),
        .rdr_done      (rdr_done),
        .rdr_done_snap (rdr_done_snap),
        .dop_done      (dop_done),
        .dop_done_snap (dop_done_snap),
        .ext_rd_req    (ext_rd_req),
        .ext_we        (ext_we),
        .ext_half      (ext_half),
        .ext_addr      (ext_addr),
        .ext_wr_data   (ext_wr_data),
        .ext_peak      (ext_peak),
        .ext_peak_bank (ext_peak_bank),
        .ext_rd_gnt    (ext_rd_gnt),
        .ext_rd_data   (ext_rd_data),
        .ext_peak_data (ext_peak_data),
        .ext_start     (ext_start),
        .ext_snap      (ext_snap),
        .trk_valid     (trk_valid),
        .trk_snap      (trk_snap),
        .trk_i         (trk_i),
        .trk_q         (trk_q),
        .trk_none      (trk_none),
        .pfirst_valid  (pfirst_valid),
        .pfirst_snap   (pfirst_snap),
        .pfirst_found  (pfirst_found),
        .pfirst_bin    (pfirst_bin),
        .pass_cycles   (pass_cycles),
        .pass_done     (pass_done),
        .paths         (paths),
        .ev_cut        (ev_cut),
        .path_valid    (path_valid),
        .path_data     (path_data),
        .path_last     (path_last),
        .path_take     (path_take)

    );

endmodule
