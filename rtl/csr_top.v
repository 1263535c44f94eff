// ============================================================================
// csr_top.v : Schwerinka-CSR correlator top level
// ============================================================================
`include "csr_params.vh"

module csr_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_mark,
    output wire [63:0] rec_data,
    output wire        rec_valid,
    output wire [1:0]  rec_kind,
    output wire        rec_last,
    input  wire        rec_ready,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_out,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [20:0] scan_in,
    output wire [20:0] scan_out
);

    localparam BLOCKS = (`CSR_TAPS + 3) / 4;

    // Cycles from the SRAM write of bin 2j + 1 to snapshot beat j on
    // rec_data, with the reader not behind the writer. The testbench takes
    // this value off its port-to-port latency.
    localparam SNAP_READ_DELAY = 5;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The input register leaves reset at the second clk edge after rst_n
    // rises, so that the first sample is taken at the third. Every other unit
    // has its own copy of the third stage and leaves reset one edge later,
    // all at the same edge, before that sample reaches it.
    wire [12:0] rst_stage_n;
    wire        ring_rst_sync_n;
    wire        clk_reset_in_ring_n;

    csr_reset_sync #(
        .COPIES (12)
    ) u_rst_clk (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_stage_n)
    );

    wire rst_input_n     = rst_stage_n[0];
    wire rst_front_n     = rst_stage_n[1];
    wire rst_config_n    = rst_stage_n[2];
    wire rst_corr0_n     = rst_stage_n[3];
    wire rst_corr1_n     = rst_stage_n[4];
    wire rst_corr2_n     = rst_stage_n[5];
    wire rst_corr3_n     = rst_stage_n[6];
    wire rst_combiner_n  = rst_stage_n[7];
    wire rst_snap_buf_n  = rst_stage_n[8];
    wire rst_reader_n    = rst_stage_n[9];
    wire rst_extractor_n = rst_stage_n[10];
    wire rst_doppler_n   = rst_stage_n[11];
    wire rst_outstage_n  = rst_stage_n[12];

    csr_reset_sync u_rst_ring (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // rst_n as seen from ring_clk, where it refuses updates. It is sampled as
    // data, so that it changes only at a ring_clk edge and never splits the
    // update taken at an edge. The flops have no reset because neither reset
    // may change what the ring side sees of rst_n.
    csr_sync2 u_rst_clk_in_ring (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_reset_in_ring_n)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------
    wire [9:0]  cfg_code_len;
    wire [3:0]  cfg_code_sel;
    wire        cfg_load_req;
    wire        cfg_track_en;
    wire [3:0]  cfg_loop_shift;
    wire [19:0] cfg_nco_freq;
    wire [7:0]  cfg_lead;
    wire [15:0] cfg_threshold;
    wire [89:0] cfg_resp;
    wire        cfg_code_we;
    wire [1:0]  cfg_code_part;
    wire [7:0]  cfg_code_addr;
    wire [15:0] cfg_code_data;
    wire        load_busy;
    wire        corr_load;
    wire        ev_mark_err;
    wire        ev_cut;
    wire        aligned;
    wire [5:0]  pass_cycles;
    wire        pass_done;
    wire [19:0] adj;
    wire [15:0] period;
    wire [5:0]  paths;

    csr_config u_config (
        .ring_clk          (ring_clk),
        .ring_rst_sync_n   (ring_rst_sync_n),
        .ring_rst_n        (ring_rst_n),
        .clk               (clk),
        .rst_sync_n        (rst_config_n),
        .rst_n             (rst_n),
        .clk_in_reset_ring (~clk_reset_in_ring_n),
        .ring_in           (ring_in),
        .ring_shift        (ring_shift),
        .ring_update       (ring_update),
        .ring_out          (ring_out),
        .cfg_code_len      (cfg_code_len),
        .cfg_code_sel      (cfg_code_sel),
        .cfg_load_req      (cfg_load_req),
        .cfg_track_en      (cfg_track_en),
        .cfg_loop_shift    (cfg_loop_shift),
        .cfg_nco_freq      (cfg_nco_freq),
        .cfg_lead          (cfg_lead),
        .cfg_threshold     (cfg_threshold),
        .cfg_resp          (cfg_resp),
        .cfg_code_we       (cfg_code_we),
        .cfg_code_part     (cfg_code_part),
        .cfg_code_addr     (cfg_code_addr),
        .cfg_code_data     (cfg_code_data),
        .load_busy         (load_busy),
        .corr_load         (corr_load),
        .ev_mark_err       (ev_mark_err),
        .ev_cut            (ev_cut),
        .aligned           (aligned),
        .pass_cycles       (pass_cycles),
        .pass_done         (pass_done),
        .adj               (adj),
        .period            (period),
        .paths             (paths)
    );

    // ------------------------------------------------------------------------
    // Input stage, NCO and period sequencer
    // ------------------------------------------------------------------------
    wire        trk_valid;
    wire        trk_none;
    wire [15:0] trk_snap;
    wire [15:0] trk_i;
    wire [15:0] trk_q;
    wire        s2_valid;
    wire [15:0] s3_data;
    wire        s3_valid;
    wire        s3_first;
    wire        s3_last;
    wire [15:0] s3_period;
    wire [9:0]  s3_len;
    wire        s3_clean;
    wire [3:0]  s3_q;
    wire        s3_aligned;
    wire [3:0]  corr_code_sel;
    wire        corr_swap;
    wire [35:0] corr_active_taps;
    wire        set_valid;

    csr_front u_front (
        .clk               (clk),
        .rst_n             (rst_front_n),
        .input_rst_n       (rst_input_n),
        .taps_rst_n        ({rst_corr3_n, rst_corr2_n, rst_corr1_n, rst_corr0_n}),
        .smp_data          (smp_data),
        .smp_valid         (smp_valid),
        .smp_mark          (smp_mark),
        .cfg_code_len      (cfg_code_len),
        .cfg_code_sel      (cfg_code_sel),
        .cfg_load_req      (cfg_load_req),
        .cfg_track_en      (cfg_track_en),
        .cfg_loop_shift    (cfg_loop_shift),
        .cfg_nco_freq      (cfg_nco_freq),
        .trk_valid         (trk_valid),
        .trk_none          (trk_none),
        .trk_snap          (trk_snap),
        .trk_i             (trk_i),
        .trk_q             (trk_q),
        .s2_valid          (s2_valid),
        .s3_data           (s3_data),
        .s3_valid          (s3_valid),
        .s3_first          (s3_first),
        .s3_last           (s3_last),
        .s3_bin            (),
        .s3_period         (s3_period),
        .s3_len            (s3_len),
        .s3_clean          (s3_clean),
        .s3_q              (s3_q),
        .s3_aligned        (s3_aligned),
        .cfg_code_sel_o    (corr_code_sel),
        .corr_load         (corr_load),
        .corr_swap         (corr_swap),
        .corr_active_taps0 (corr_active_taps[8:0]),
        .corr_active_taps1 (corr_active_taps[17:9]),
        .corr_active_taps2 (corr_active_taps[26:18]),
        .corr_active_taps3 (corr_active_taps[35:27]),
        .set_valid         (set_valid),
        .load_busy         (load_busy),
        .ev_mark_err       (ev_mark_err),
        .aligned           (aligned),
        .adj               (adj),
        .period            (period)
    );

    // ------------------------------------------------------------------------
    // Correlator partitions
    // ------------------------------------------------------------------------
    // Four delay-line enables in channel A, one under each partition, all
    // loaded on the same edge from one copy of the edge-2 valid so that every
    // tap holds in the same cycle. They must stay four registers.
    reg dl_en0;
    reg dl_en1;
    reg dl_en2;
    reg dl_en3;

    always @(posedge clk or negedge rst_corr0_n) begin
        if (!rst_corr0_n) begin
            dl_en0 <= 1'b0;
        end else begin
            dl_en0 <= s2_valid;
        end
    end

    always @(posedge clk or negedge rst_corr1_n) begin
        if (!rst_corr1_n) begin
            dl_en1 <= 1'b0;
        end else begin
            dl_en1 <= s2_valid;
        end
    end

    always @(posedge clk or negedge rst_corr2_n) begin
        if (!rst_corr2_n) begin
            dl_en2 <= 1'b0;
        end else begin
            dl_en2 <= s2_valid;
        end
    end

    always @(posedge clk or negedge rst_corr3_n) begin
        if (!rst_corr3_n) begin
            dl_en3 <= 1'b0;
        end else begin
            dl_en3 <= s2_valid;
        end
    end

    wire [15:0] dl_hop1;
    wire [15:0] dl_hop2;
    wire [15:0] dl_hop3;
    wire [63:0] psum_i;
    wire [63:0] psum_q;

    csr_corr u_corr0 (
        .clk             (clk),
        .rst_n           (rst_corr0_n),
        .dl_in           (s3_data),
        .dl_en           (dl_en0),
        .dl_out          (dl_hop1),
        .psum_i          (psum_i[15:0]),
        .psum_q          (psum_q[15:0]),
        .cfg_code_we     (cfg_code_we & (cfg_code_part == 2'd0)),
        .cfg_code_addr   (cfg_code_addr),
        .cfg_code_data   (cfg_code_data),
        .cfg_code_sel    (corr_code_sel),
        .cfg_load        (corr_load),
        .cfg_swap        (corr_swap),
        .cfg_active_taps (corr_active_taps[8:0]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0])
    );

    csr_corr u_corr1 (
        .clk             (clk),
        .rst_n           (rst_corr1_n),
        .dl_in           (dl_hop1),
        .dl_en           (dl_en1),
        .dl_out          (dl_hop2),
        .psum_i          (psum_i[31:16]),
        .psum_q          (psum_q[31:16]),
        .cfg_code_we     (cfg_code_we & (cfg_code_part == 2'd1)),
        .cfg_code_addr   (cfg_code_addr),
        .cfg_code_data   (cfg_code_data),
        .cfg_code_sel    (corr_code_sel),
        .cfg_load        (corr_load),
        .cfg_swap        (corr_swap),
        .cfg_active_taps (corr_active_taps[17:9]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4])
    );

    csr_corr u_corr2 (
        .clk             (clk),
        .rst_n           (rst_corr2_n),
        .dl_in           (dl_hop2),
        .dl_en           (dl_en2),
        .dl_out          (dl_hop3),
        .psum_i          (psum_i[47:32]),
        .psum_q          (psum_q[47:32]),
        .cfg_code_we     (cfg_code_we & (cfg_code_part == 2'd2)),
        .cfg_code_addr   (cfg_code_addr),
        .cfg_code_data   (cfg_code_data),
        .cfg_code_sel    (corr_code_sel),
        .cfg_load        (corr_load),
        .cfg_swap        (corr_swap),
        .cfg_active_taps (corr_active_taps[26:18]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8])
    );

    csr_corr u_corr3 (
        .clk             (clk),
        .rst_n           (rst_corr3_n),
        .dl_in           (dl_hop3),
        .dl_en           (dl_en3),
        .dl_out          (),
        .psum_i          (psum_i[63:48]),
        .psum_q          (psum_q[63:48]),
        .cfg_code_we     (cfg_code_we & (cfg_code_part == 2'd3)),
        .cfg_code_addr   (cfg_code_addr),
        .cfg_code_data   (cfg_code_data),
        .cfg_code_sel    (corr_code_sel),
        .cfg_load        (corr_load),
        .cfg_swap        (corr_swap),
        .cfg_active_taps (corr_active_taps[35:27]),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12])
    );

    // Top chains are stitched after synthesis
    assign scan_out[20:16] = 5'd0;

    // ------------------------------------------------------------------------
    // Combiner and snapshot buffer
    // ------------------------------------------------------------------------
    wire          buf_we;
    wire          buf_half;
    wire [1:0]    buf_bank;
    wire [7:0]    buf_addr;
    wire [31:0]   buf_data;
    wire          wr_snap_valid;
    wire [15:0]   wr_period;
    wire [9:0]    wr_bin;
    wire [9:0]    wr_len;
    wire [3:0]    wr_q;
    wire          wr_clean;
    wire          wr_first;
    wire          wr_done;
    wire          wr_mark_err;
    wire [36*BLOCKS-1:0] block_max;

    csr_combiner u_combiner (
        .clk           (clk),
        .rst_n         (rst_combiner_n),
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
        .buf_we        (buf_we),
        .buf_half      (buf_half),
        .buf_bank      (buf_bank),
        .buf_addr      (buf_addr),
        .buf_data      (buf_data),
        .wr_snap_valid (wr_snap_valid),
        .wr_period     (wr_period),
        .wr_bin        (wr_bin),
        .wr_len        (wr_len),
        .wr_q          (wr_q),
        .wr_clean      (wr_clean),
        .wr_first      (wr_first),
        .wr_done       (wr_done),
        .wr_mark_err   (wr_mark_err),
        .block_max     (block_max)
    );

    wire         rd_req;
    wire         rd_half;
    wire         rd_pair;
    wire [7:0]   rd_addr;
    wire         rd_gnt;
    wire [63:0]  rd_data;
    wire         rd_dvalid;
    wire         dop_rd_req;
    wire [9:0]   dop_rd_bin;
    wire         dop_rd_prev;
    wire         dop_rd_gnt;
    wire [31:0]  dop_rd_data;
    wire         dop_rd_dvalid;
    wire         ext_rd_req;
    wire [3:0]   ext_we;
    wire         ext_half;
    wire [7:0]   ext_addr;
    wire [127:0] ext_wr_data;
    wire         ext_peak;
    wire [1:0]   ext_peak_bank;
    wire         ext_rd_gnt;
    wire [127:0] ext_rd_data;
    wire [31:0]  ext_peak_data;

    csr_snap_buf u_snap_buf (
        .clk           (clk),
        .rst_n         (rst_snap_buf_n),
        .buf_we        (buf_we),
        .buf_half      (buf_half),
        .buf_bank      (buf_bank),
        .buf_addr      (buf_addr),
        .buf_data      (buf_data),
        .rd_req        (rd_req),
        .rd_half       (rd_half),
        .rd_pair       (rd_pair),
        .rd_addr       (rd_addr),
        .rd_gnt        (rd_gnt),
        .rd_data       (rd_data),
        .rd_dvalid     (rd_dvalid),
        .cur_half      (wr_period[0]),
        .dop_rd_req    (dop_rd_req),
        .dop_rd_bin    (dop_rd_bin),
        .dop_rd_prev   (dop_rd_prev),
        .dop_rd_gnt    (dop_rd_gnt),
        .dop_rd_data   (dop_rd_data),
        .dop_rd_dvalid (dop_rd_dvalid),
        .ext_rd_req    (ext_rd_req),
        .ext_we        (ext_we),
        .ext_half      (ext_half),
        .ext_addr      (ext_addr),
        .ext_wr_data   (ext_wr_data),
        .ext_peak      (ext_peak),
        .ext_peak_bank (ext_peak_bank),
        .ext_rd_gnt    (ext_rd_gnt),
        .ext_rd_data   (ext_rd_data),
        .ext_peak_data (ext_peak_data)
    );

    // ------------------------------------------------------------------------
    // Snapshot record reader
    // ------------------------------------------------------------------------
    wire        ext_start;
    wire [15:0] ext_snap;
    wire        rdr_done;
    wire [15:0] rdr_done_snap;
    wire        snap_valid;
    wire [63:0] snap_data;
    wire        snap_last;
    wire        snap_take;
    wire        snap_cut;

    csr_snap_reader u_snap_reader (
        .clk           (clk),
        .rst_n         (rst_reader_n),
        .wr_first      (wr_first),
        .wr_done       (wr_done),
        .wr_period     (wr_period),
        .wr_bin        (wr_bin),
        .wr_len        (wr_len),
        .wr_clean      (wr_clean),
        .wr_q          (wr_q),
        .wr_mark_err   (wr_mark_err),
        .rd_req        (rd_req),
        .rd_half       (rd_half),
        .rd_pair       (rd_pair),
        .rd_addr       (rd_addr),
        .rd_gnt        (rd_gnt),
        .rd_data       (rd_data),
        .rd_dvalid     (rd_dvalid),
        .ext_start     (ext_start),
        .ext_snap      (ext_snap),
        .rdr_done      (rdr_done),
        .rdr_done_snap (rdr_done_snap),
        .snap_valid    (snap_valid),
        .snap_data     (snap_data),
        .snap_last     (snap_last),
        .snap_take     (snap_take),
        .cut_event     (snap_cut)
    );

    // ------------------------------------------------------------------------
    // Path extractor
    // ------------------------------------------------------------------------
    wire        dop_done;
    wire [15:0] dop_done_snap;
    wire        pfirst_valid;
    wire [15:0] pfirst_snap;
    wire        pfirst_found;
    wire [9:0]  pfirst_bin;
    wire        ext_cut;
    wire        path_valid;
    wire [63:0] path_data;
    wire        path_last;
    wire        path_take;

    csr_extractor u_extractor (
        .clk           (clk),
        .rst_n         (rst_extractor_n),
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
        .ev_cut        (ext_cut),
        .path_valid    (path_valid),
        .path_data     (path_data),
        .path_last     (path_last),
        .path_take     (path_take)
    );

    // ------------------------------------------------------------------------
    // Doppler accumulator
    // ------------------------------------------------------------------------
    wire        dop_beat_valid;
    wire        dop_beat_ready;
    wire [63:0] dop_beat_data;
    wire        dop_beat_last;
    wire        dop_cut;

    csr_doppler u_doppler (
        .clk            (clk),
        .rst_n          (rst_doppler_n),
        .scan_mode      (scan_mode),
        .dop_rd_req     (dop_rd_req),
        .dop_rd_bin     (dop_rd_bin),
        .dop_rd_prev    (dop_rd_prev),
        .dop_rd_gnt     (dop_rd_gnt),
        .dop_rd_data    (dop_rd_data),
        .dop_rd_dvalid  (dop_rd_dvalid),
        .wr_snap_valid  (wr_snap_valid),
        .wr_period      (wr_period),
        .wr_bin         (wr_bin),
        .wr_len         (wr_len),
        .wr_q           (wr_q),
        .wr_first       (wr_first),
        .wr_done        (wr_done),
        .dop_done       (dop_done),
        .dop_done_snap  (dop_done_snap),
        .pfirst_valid   (pfirst_valid),
        .pfirst_snap    (pfirst_snap),
        .pfirst_found   (pfirst_found),
        .pfirst_bin     (pfirst_bin),
        .dop_beat_valid (dop_beat_valid),
        .dop_beat_ready (dop_beat_ready),
        .dop_beat_data  (dop_beat_data),
        .dop_beat_last  (dop_beat_last),
        .cut_event      (dop_cut),
        .cfg_lead       (cfg_lead),
        .set_valid      (set_valid)
    );

    assign ev_cut = ext_cut | snap_cut | dop_cut;

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    csr_outstage u_outstage (
        .clk            (clk),
        .rst_n          (rst_outstage_n),
        .snap_valid     (snap_valid),
        .snap_data      (snap_data),
        .snap_last      (snap_last),
        .snap_take      (snap_take),
        .path_valid     (path_valid),
        .path_data      (path_data),
        .path_last      (path_last),
        .path_take      (path_take),
        .dop_beat_valid (dop_beat_valid),
        .dop_beat_data  (dop_beat_data),
        .dop_beat_last  (dop_beat_last),
        .dop_beat_ready (dop_beat_ready),
        .rec_data       (rec_data),
        .rec_valid      (rec_valid),
        .rec_kind       (rec_kind),
        .rec_last       (rec_last),
        .rec_ready      (rec_ready)
    );

endmodule
