// ============================================================================
// csr_settings.v : clk-side settings, status capture and acknowledge
// ============================================================================
`include "csr_params.vh"

module csr_settings (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        ring_rst_n,

    input  wire        req,
    output reg         ack,
    input  wire [1:0]  held_kind,
    input  wire        held_capture,
    input  wire [89:0] held_data,
    output reg  [52:0] status_held,

    output reg  [9:0]  cfg_code_len,
    output reg  [3:0]  cfg_code_sel,
    output reg         cfg_load_req,
    output reg         cfg_track_en,
    output reg  [3:0]  cfg_loop_shift,
    output reg  [19:0] cfg_nco_freq,
    output reg  [7:0]  cfg_lead,
    output reg  [15:0] cfg_threshold,
    output reg  [89:0] cfg_resp,
    output reg         cfg_code_we,
    output reg  [1:0]  cfg_code_part,
    output reg  [7:0]  cfg_code_addr,
    output reg  [15:0] cfg_code_data,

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

    localparam [1:0]  KIND_CTRL  = 2'd0;
    localparam [1:0]  KIND_RESP  = 2'd1;
    localparam [1:0]  KIND_CODE  = 2'd2;
    localparam [9:0]  LEN_MAX    = 4 * `CSR_TAPS - 1;
    localparam [89:0] RESP_RESET = 90'd256 << 40;

    wire req_sync;

    reg       mark_err;
    reg       cut;
    reg [5:0] pass_max;
    reg       ring_rst_seen;
    reg       load_waiting;
    reg       request_behind;

    // ------------------------------------------------------------------------
    // Request and acknowledge
    // ------------------------------------------------------------------------
    csr_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_sync_n),
        .d     (req),
        .q     (req_sync)
    );

    // A code write is held back while a weight load reads or starts, so
    // that the load reads the old word. The acknowledge waits with it.
    wire code_wait = (held_kind == KIND_CODE) & load_busy;
    wire start     = req_sync & ~ack & ~code_wait;

    wire apply_ctrl = start & (held_kind == KIND_CTRL);
    wire apply_resp = start & (held_kind == KIND_RESP);
    wire apply_code = start & (held_kind == KIND_CODE);
    wire capture    = start & held_capture;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            ack <= 1'b0;
        end else if (start) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // CTRL
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_code_len   <= LEN_MAX;
            cfg_code_sel   <= 4'd0;
            cfg_track_en   <= 1'b0;
            cfg_loop_shift <= 4'd0;
            cfg_nco_freq   <= 20'd0;
            cfg_lead       <= 8'd0;
            cfg_threshold  <= 16'hFFFF;
        end else if (apply_ctrl) begin
            cfg_code_len   <= held_data[9:0];
            cfg_code_sel   <= held_data[13:10];
            cfg_track_en   <= held_data[15];
            cfg_loop_shift <= held_data[19:16];
            cfg_nco_freq   <= held_data[39:20];
            cfg_lead       <= held_data[47:40];
            cfg_threshold  <= held_data[63:48];
        end
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_load_req <= 1'b0;
        end else begin
            cfg_load_req <= apply_ctrl & held_data[14];
        end
    end

    // ------------------------------------------------------------------------
    // RESP
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_resp <= RESP_RESET;
        end else if (apply_resp) begin
            cfg_resp <= held_data;
        end
    end

    // ------------------------------------------------------------------------
    // CODE
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_code_we <= 1'b0;
        end else begin
            cfg_code_we <= apply_code;
        end
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_code_part <= 2'd0;
            cfg_code_addr <= 8'd0;
            cfg_code_data <= 16'd0;
        end else if (apply_code) begin
            cfg_code_part <= held_data[25:24];
            cfg_code_addr <= held_data[23:16];
            cfg_code_data <= held_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Sticky status
    // ------------------------------------------------------------------------
    // A capture reports the value before its edge and keeps an event of
    // the same cycle for the next read.
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            mark_err <= 1'b0;
            cut      <= 1'b0;
        end else begin
            mark_err <= ev_mark_err | (mark_err & ~capture);
            cut      <= ev_cut | (cut & ~capture);
        end
    end

    wire [5:0] pass_kept = capture ? 6'd0 : pass_max;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            pass_max <= 6'd0;
        end else if (pass_done && (pass_cycles > pass_kept)) begin
            pass_max <= pass_cycles;
        end else begin
            pass_max <= pass_kept;
        end
    end

    // Set asynchronously by the ring reset and left alone by the clk reset.
    // A capture needs the synchronized request, which falls within three
    // clk cycles of the ring reset, so the set is released long after the
    // last edge that could clear it.
    always @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_rst_seen <= 1'b1;
        end else if (capture) begin
            ring_rst_seen <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Waiting load request
    // ------------------------------------------------------------------------
    // load_busy leaves out a request that waits for the swap of an ended
    // load, so STATUS follows such a request here, from its cfg_load_req to
    // the corr_load that starts it. A request in the cycle in which a waiting
    // one starts is queued behind that load, so that corr_load leaves it
    // waiting.
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            load_waiting   <= 1'b0;
            request_behind <= 1'b0;
        end else begin
            request_behind <= cfg_load_req & load_waiting;
            if (cfg_load_req) begin
                load_waiting <= 1'b1;
            end else if (corr_load && !request_behind) begin
                load_waiting <= 1'b0;
            end
        end
    end

    wire load_status = load_busy | load_waiting;

    // ------------------------------------------------------------------------
    // Held status
    // ------------------------------------------------------------------------
    // Not reset, like the ring's held register: a clk reset after the
    // capture must not change the word that the ring side is about to load.
    always @(posedge clk) begin
        if (capture) begin
            status_held <= {paths, period, adj, pass_max, load_status, aligned, cut, mark_err, ring_rst_seen};
        end
    end

endmodule
