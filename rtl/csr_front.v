// ============================================================================
// csr_front.v : input stage, NCO, derotator and period control
// ============================================================================
module csr_front (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        input_rst_n,
    input  wire [3:0]  taps_rst_n,

    // Samples
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    input  wire        smp_mark,

    // Settings
    input  wire [9:0]  cfg_code_len,
    input  wire [3:0]  cfg_code_sel,
    input  wire        cfg_load_req,
    input  wire        cfg_track_en,
    input  wire [3:0]  cfg_loop_shift,
    input  wire [19:0] cfg_nco_freq,

    // First path of each snapshot
    input  wire        trk_valid,
    input  wire        trk_none,
    input  wire [15:0] trk_snap,
    input  wire [15:0] trk_i,
    input  wire [15:0] trk_q,

    // Bin pipeline at edges 2 and 3
    output wire        s2_valid,
    output wire [15:0] s3_data,
    output wire        s3_valid,
    output wire        s3_first,
    output wire        s3_last,
    output wire [9:0]  s3_bin,
    output wire [15:0] s3_period,
    output wire [9:0]  s3_len,
    output wire        s3_clean,
    output wire [3:0]  s3_q,
    output wire        s3_aligned,

    // Partition settings
    output wire [3:0]  cfg_code_sel_o,
    output wire        corr_load,
    output wire        corr_swap,
    output wire [8:0]  corr_active_taps0,
    output wire [8:0]  corr_active_taps1,
    output wire [8:0]  corr_active_taps2,
    output wire [8:0]  corr_active_taps3,

    // Doppler set and status
    output wire        set_valid,
    output wire        load_busy,
    output wire        ev_mark_err,
    output wire        aligned,
    output wire [19:0] adj,
    output wire [15:0] period
);

    reg  [15:0] in_data;
    reg         in_valid;
    reg         in_mark;
    wire        chip0;
    wire        swap_pending;
    wire        swap_hold;
    wire [7:0]  cos_value;
    wire [7:0]  sin_value;
    wire [19:0] adj_due;

    // Edge 1: input register. Its reset releases one edge before that of
    // the other registers, so that it takes the first sample while they
    // leave reset.
    always @(posedge clk or negedge input_rst_n) begin
        if (!input_rst_n) begin
            in_data  <= 16'd0;
            in_valid <= 1'b0;
            in_mark  <= 1'b0;
        end else begin
            in_data  <= smp_data;
            in_valid <= smp_valid;
            in_mark  <= smp_mark;
        end
    end

    csr_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .taps_rst_n        (taps_rst_n),
        .sample_valid      (in_valid),
        .sample_mark       (in_mark),
        .cfg_code_len      (cfg_code_len),
        .swap_pending      (swap_pending),
        .swap_hold         (swap_hold),
        .chip0             (chip0),
        .aligned           (aligned),
        .s2_valid          (s2_valid),
        .s3_valid          (s3_valid),
        .s3_first          (s3_first),
        .s3_last           (s3_last),
        .s3_bin            (s3_bin),
        .s3_period         (s3_period),
        .s3_len            (s3_len),
        .s3_clean          (s3_clean),
        .s3_q              (s3_q),
        .s3_aligned        (s3_aligned),
        .corr_active_taps0 (corr_active_taps0),
        .corr_active_taps1 (corr_active_taps1),
        .corr_active_taps2 (corr_active_taps2),
        .corr_active_taps3 (corr_active_taps3),
        .set_valid         (set_valid),
        .ev_mark_err       (ev_mark_err),
        .period            (period)
    );

    csr_nco u_nco (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (in_valid),
        .chip0        (chip0),
        .aligned      (aligned),
        .cfg_nco_freq (cfg_nco_freq),
        .adj          (adj_due),
        .cos_value    (cos_value),
        .sin_value    (sin_value)
    );

    csr_derotator u_derotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .cos_value (cos_value),
        .sin_value (sin_value),
        .out_data  (s3_data)
    );

    csr_load_ctrl u_load_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_load_req   (cfg_load_req),
        .cfg_code_sel   (cfg_code_sel),
        .chip0          (chip0),
        .aligned        (aligned),
        .swap_hold      (swap_hold),
        .corr_load      (corr_load),
        .cfg_code_sel_o (cfg_code_sel_o),
        .corr_swap      (corr_swap),
        .swap_pending   (swap_pending),
        .load_busy      (load_busy)
    );

    csr_track u_track (
        .clk            (clk),
        .rst_n          (rst_n),
        .trk_valid      (trk_valid),
        .trk_none       (trk_none),
        .trk_snap       (trk_snap),
        .trk_i          (trk_i),
        .trk_q          (trk_q),
        .cfg_track_en   (cfg_track_en),
        .cfg_loop_shift (cfg_loop_shift),
        .chip0          (chip0),
        .period         (period),
        .adj            (adj),
        .adj_due        (adj_due)
    );

endmodule
