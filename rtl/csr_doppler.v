// ============================================================================
// csr_doppler.v : delay-Doppler accumulator over sets of eight snapshots
// ============================================================================
module csr_doppler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,

    // Snapshot buffer read port
    output wire        dop_rd_req,
    output wire [9:0]  dop_rd_bin,
    output wire        dop_rd_prev,
    input  wire        dop_rd_gnt,
    input  wire [31:0] dop_rd_data,
    input  wire        dop_rd_dvalid,

    // Writer progress
    input  wire        wr_snap_valid,
    input  wire [15:0] wr_period,
    input  wire [9:0]  wr_bin,
    input  wire [9:0]  wr_len,
    input  wire [3:0]  wr_q,
    input  wire        wr_first,
    input  wire        wr_done,

    // Extractor
    output wire        dop_done,
    output wire [15:0] dop_done_snap,
    input  wire        pfirst_valid,
    input  wire [15:0] pfirst_snap,
    input  wire        pfirst_found,
    input  wire [9:0]  pfirst_bin,

    // Beats to the output stage
    output wire        dop_beat_valid,
    input  wire        dop_beat_ready,
    output wire [63:0] dop_beat_data,
    output wire        dop_beat_last,
    output wire        cut_event,

    // Settings and set validity
    input  wire [7:0]  cfg_lead,
    input  wire        set_valid
);

    wire         job_start;
    wire [15:0]  job_snap;
    wire [2:0]   job_s;
    wire [8:0]   job_w;
    wire [9:0]   job_bin0;
    wire         job_wrap;
    wire [9:0]   job_head_end;
    wire [9:0]   job_tail_bin;
    wire [7:0]   job_index0;
    wire         unload_start;
    wire [2:0]   unload_bank;
    wire         tag_valid;
    wire [9:0]   tag_w0;
    wire [8:0]   tag_w;
    wire         fetch_last;
    wire         reader_busy;
    wire         accum_busy;
    wire         unload_idle;
    wire         unload_lanes_busy;
    wire         pop;
    wire         buffer_valid;
    wire [31:0]  buffer_data;
    wire         first_snapshot;
    wire         accum_read;
    wire         accum_write;
    wire [7:0]   accum_addr;
    wire         accum_enable;
    wire [15:0]  term_i;
    wire [15:0]  term_q;
    wire [16:0]  term_rot_i;
    wire [16:0]  term_rot_q;
    wire         unload_read;
    wire [7:0]   unload_addr;
    wire         unload_enable;
    wire [2:0]   active_bank;
    wire [7:0]   lane_addr;
    wire [383:0] lane_data;
    wire [383:0] lane_write_data;
    wire         fill_write;

    csr_doppler_ctrl u_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .wr_period         (wr_period),
        .wr_len            (wr_len),
        .wr_q              (wr_q),
        .wr_first          (wr_first),
        .pfirst_valid      (pfirst_valid),
        .pfirst_snap       (pfirst_snap),
        .pfirst_found      (pfirst_found),
        .pfirst_bin        (pfirst_bin),
        .cfg_lead          (cfg_lead),
        .set_valid         (set_valid),
        .fetch_last        (fetch_last),
        .reader_busy       (reader_busy),
        .accum_busy        (accum_busy),
        .unload_idle       (unload_idle),
        .unload_lanes_busy (unload_lanes_busy),
        .job_start         (job_start),
        .job_snap          (job_snap),
        .job_s             (job_s),
        .job_w             (job_w),
        .job_bin0          (job_bin0),
        .job_wrap          (job_wrap),
        .job_head_end      (job_head_end),
        .job_tail_bin      (job_tail_bin),
        .job_index0        (job_index0),
        .unload_start      (unload_start),
        .unload_bank       (unload_bank),
        .tag_valid         (tag_valid),
        .tag_w0            (tag_w0),
        .tag_w             (tag_w),
        .dop_done          (dop_done),
        .dop_done_snap     (dop_done_snap)
    );

    csr_doppler_reader u_reader (
        .clk           (clk),
        .rst_n         (rst_n),
        .job_start     (job_start),
        .job_snap      (job_snap),
        .job_w         (job_w),
        .job_bin0      (job_bin0),
        .job_wrap      (job_wrap),
        .job_head_end  (job_head_end),
        .job_tail_bin  (job_tail_bin),
        .wr_snap_valid (wr_snap_valid),
        .wr_period     (wr_period),
        .wr_bin        (wr_bin),
        .wr_done       (wr_done),
        .dop_rd_req    (dop_rd_req),
        .dop_rd_bin    (dop_rd_bin),
        .dop_rd_prev   (dop_rd_prev),
        .dop_rd_gnt    (dop_rd_gnt),
        .dop_rd_data   (dop_rd_data),
        .dop_rd_dvalid (dop_rd_dvalid),
        .pop           (pop),
        .buffer_valid  (buffer_valid),
        .buffer_data   (buffer_data),
        .fetch_last    (fetch_last),
        .busy          (reader_busy)
    );

    assign first_snapshot = (job_s == 3'd0);

    csr_doppler_accum u_accum (
        .clk            (clk),
        .rst_n          (rst_n),
        .job_start      (job_start),
        .job_w          (job_w),
        .job_index0     (job_index0),
        .buffer_valid   (buffer_valid),
        .buffer_data    (buffer_data),
        .pop            (pop),
        .lane_read      (accum_read),
        .lane_write     (accum_write),
        .lane_addr      (accum_addr),
        .lane_enable    (accum_enable),
        .first_snapshot (first_snapshot),
        .term_i         (term_i),
        .term_q         (term_q),
        .term_rot_i     (term_rot_i),
        .term_rot_q     (term_rot_q),
        .busy           (accum_busy)
    );

    // Eighth snapshot's writes of window bins 0 to 3
    assign fill_write = accum_write && (job_s == 3'd7) && (accum_addr[7:2] == 6'd0);

    csr_doppler_unload u_unload (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (unload_start),
        .start_bank     (unload_bank),
        .stop           (wr_first),
        .tag_valid      (tag_valid),
        .tag_w0         (tag_w0),
        .tag_w          (tag_w),
        .fill_write     (fill_write),
        .fill_addr      (accum_addr[1:0]),
        .fill_data      (lane_write_data[47:0]),
        .lane_data      (lane_data),
        .lane_read      (unload_read),
        .lane_addr      (unload_addr),
        .lane_enable    (unload_enable),
        .bank           (active_bank),
        .idle           (unload_idle),
        .lanes_busy     (unload_lanes_busy),
        .dop_beat_valid (dop_beat_valid),
        .dop_beat_ready (dop_beat_ready),
        .dop_beat_data  (dop_beat_data),
        .dop_beat_last  (dop_beat_last),
        .cut_event      (cut_event)
    );

    // ------------------------------------------------------------------------
    // Eight lanes. Accumulation drives all of them, an unload only its bank;
    // the two never overlap because a job waits for the unload's reads.
    // ------------------------------------------------------------------------
    assign lane_addr = unload_read ? unload_addr : accum_addr;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            csr_doppler_lane #(
                .BANK (k)
            ) u_lane (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_mode      (scan_mode),
                .clock_enable   (accum_enable || (unload_enable && active_bank == k)),
                .cmd_read       (accum_read || (unload_read && active_bank == k)),
                .cmd_write      (accum_write),
                .cmd_addr       (lane_addr),
                .job_s          (job_s),
                .first_snapshot (first_snapshot),
                .term_i         (term_i),
                .term_q         (term_q),
                .term_rot_i     (term_rot_i),
                .term_rot_q     (term_rot_q),
                .bank_data      (lane_data[k * 48 +: 48]),
                .write_data     (lane_write_data[k * 48 +: 48])
            );
        end
    endgenerate

endmodule
