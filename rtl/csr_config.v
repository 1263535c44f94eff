// ============================================================================
// csr_config.v : configuration ring, settings and status
// ============================================================================
module csr_config (
    input  wire        ring_clk,
    input  wire        ring_rst_sync_n,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        rst_n,
    input  wire        clk_in_reset_ring,

    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_out,

    output wire [9:0]  cfg_code_len,
    output wire [3:0]  cfg_code_sel,
    output wire        cfg_load_req,
    output wire        cfg_track_en,
    output wire [3:0]  cfg_loop_shift,
    output wire [19:0] cfg_nco_freq,
    output wire [7:0]  cfg_lead,
    output wire [15:0] cfg_threshold,
    output wire [89:0] cfg_resp,
    output wire        cfg_code_we,
    output wire [1:0]  cfg_code_part,
    output wire [7:0]  cfg_code_addr,
    output wire [15:0] cfg_code_data,

    input  wire        load_busy,
    input  wire        corr_load,
    input  wire        ev_mark_err,
    input  wire        ev_cut,
    input  wire        aligned,
    input  wire [5:0]  pass_cycles,
    input  wire        pass_done,
    input  wire [19:0] adj,
    input  wire [15:0] period,
    input  wire [5:0]  paths
);

    wire        req;
    wire        ack;
    wire [1:0]  held_kind;
    wire        held_capture;
    wire [89:0] held_data;
    wire [52:0] status_held;

    csr_ring u_ring (
        .ring_clk          (ring_clk),
        .ring_rst_sync_n   (ring_rst_sync_n),
        .rst_n             (rst_n),
        .clk_in_reset_ring (clk_in_reset_ring),
        .ring_in           (ring_in),
        .ring_shift        (ring_shift),
        .ring_update       (ring_update),
        .ring_out          (ring_out),
        .req               (req),
        .ack               (ack),
        .held_kind         (held_kind),
        .held_capture      (held_capture),
        .held_data         (held_data),
        .status_held       (status_held)
    );

    csr_settings u_settings (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .ring_rst_n     (ring_rst_n),
        .req            (req),
        .ack            (ack),
        .held_kind      (held_kind),
        .held_capture   (held_capture),
        .held_data      (held_data),
        .status_held    (status_held),
        .cfg_code_len   (cfg_code_len),
        .cfg_code_sel   (cfg_code_sel),
        .cfg_load_req   (cfg_load_req),
        .cfg_track_en   (cfg_track_en),
        .cfg_loop_shift (cfg_loop_shift),
        .cfg_nco_freq   (cfg_nco_freq),
        .cfg_lead       (cfg_lead),
        .cfg_threshold  (cfg_threshold),
        .cfg_resp       (cfg_resp),
        .cfg_code_we    (cfg_code_we),
        .cfg_code_part  (cfg_code_part),
        .cfg_code_addr  (cfg_code_addr),
        .cfg_code_data  (cfg_code_data),
        .load_busy      (load_busy),
        .corr_load      (corr_load),
        .ev_mark_err    (ev_mark_err),
        .ev_cut         (ev_cut),
        .aligned        (aligned),
        .pass_cycles    (pass_cycles),
        .pass_done      (pass_done),
        .adj            (adj),
        .period         (period),
        .paths          (paths)
    );

endmodule
