// ============================================================================
// csr_sequencer.v : code-period sequencer and bin pipeline tags
// ============================================================================
`include "csr_params.vh"

module csr_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  taps_rst_n,
    input  wire        sample_valid,
    input  wire        sample_mark,
    input  wire [9:0]  cfg_code_len,
    input  wire        swap_pending,
    output wire        swap_hold,
    output wire        chip0,
    output reg         aligned,
    output reg         s2_valid,
    output reg         s3_valid,
    output reg         s3_first,
    output reg         s3_last,
    output reg  [9:0]  s3_bin,
    output reg  [15:0] s3_period,
    output reg  [9:0]  s3_len,
    output reg         s3_clean,
    output reg  [3:0]  s3_q,
    output reg         s3_aligned,
    output wire [8:0]  corr_active_taps0,
    output wire [8:0]  corr_active_taps1,
    output wire [8:0]  corr_active_taps2,
    output wire [8:0]  corr_active_taps3,
    output reg         set_valid,
    output reg         ev_mark_err,
    output reg  [15:0] period
);

    localparam integer TAPS      = `CSR_TAPS;
    localparam integer LEN_LIMIT = 4 * TAPS - 1;
    localparam [9:0]   LEN_MIN   = 10'd63;
    localparam [9:0]   LEN_MAX   = LEN_LIMIT[9:0];
    localparam [10:0]  TAPS_LONG = TAPS[10:0];

    reg  [9:0]  len_setting;
    reg  [9:0]  len;
    reg  [9:0]  chip_next;
    reg         at_zero;
    reg         s2_first;
    reg         s2_last;
    reg  [9:0]  s2_bin;
    reg         clean;
    reg         set_ok;
    wire [9:0]  len_limited;
    wire        in_period;
    wire [9:0]  sample_chip;
    wire [9:0]  sample_len;
    wire        sample_last;
    wire [3:0]  next_q;
    wire        changed;

    // ------------------------------------------------------------------------
    // Code length setting
    // ------------------------------------------------------------------------
    generate
        if (LEN_MAX < 10'd1023) begin : g_len_upper
            assign len_limited = (cfg_code_len < LEN_MIN) ? LEN_MIN : (cfg_code_len > LEN_MAX) ? LEN_MAX : cfg_code_len;
        end else begin : g_len_full
            assign len_limited = (cfg_code_len < LEN_MIN) ? LEN_MIN : cfg_code_len;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            len_setting <= LEN_MAX;
        end else begin
            len_setting <= len_limited;
        end
    end

    // ------------------------------------------------------------------------
    // Sample in the input register
    // ------------------------------------------------------------------------
    assign chip0       = sample_valid && (aligned ? at_zero : sample_mark);
    assign in_period   = aligned || chip0;
    assign sample_chip = aligned ? chip_next : 10'd0;
    assign sample_len  = (chip0 && next_q == 4'd0) ? len_setting : len;
    assign sample_last = (sample_chip == sample_len - 10'd1);

    // Chip counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_next <= 10'd0;
            at_zero   <= 1'b0;
            s2_bin    <= 10'd0;
        end else if (sample_valid && in_period) begin
            chip_next <= sample_last ? 10'd0 : sample_chip + 10'd1;
            at_zero   <= sample_last;
            s2_bin    <= sample_chip;
        end
    end

    // Edge 2 tags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid    <= 1'b0;
            s2_first    <= 1'b0;
            s2_last     <= 1'b0;
            ev_mark_err <= 1'b0;
        end else begin
            s2_valid    <= sample_valid;
            s2_first    <= chip0;
            s2_last     <= sample_valid && in_period && sample_last;
            ev_mark_err <= sample_valid && aligned && (sample_mark != at_zero);
        end
    end

    // ------------------------------------------------------------------------
    // Period state, changed with chip 0
    // ------------------------------------------------------------------------
    assign next_q  = aligned ? period[3:0] + 4'd1 : 4'd0;
    assign changed = aligned && swap_pending && !swap_hold;

    // A code swap that falls due while a new code length waits for q = 0
    // waits with it, so that the code and its length change together.
    assign swap_hold = aligned && (len_setting != len) && (next_q != 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            period  <= 16'd0;
            len     <= LEN_MAX;
            clean   <= 1'b0;
        end else if (chip0) begin
            aligned <= 1'b1;
            period  <= aligned ? period + 16'd1 : 16'd0;
            clean   <= aligned;
            if (next_q == 4'd0) begin
                len <= len_setting;
            end
        end else if (!aligned) begin
            len     <= len_setting;
        end
    end

    // A set is valid when its eight snapshots are clean and the code did not
    // change at periods 1 to 7 of the set. The code length changes only at
    // q = 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_ok    <= 1'b0;
            set_valid <= 1'b0;
        end else if (chip0) begin
            if (next_q == 4'd0) begin
                set_ok <= aligned;
            end else if (next_q < 4'd8) begin
                set_ok <= set_ok && !changed;
            end else if (next_q == 4'd8) begin
                set_valid <= set_ok;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Edge 3 tags and partition settings
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid   <= 1'b0;
            s3_first   <= 1'b0;
            s3_last    <= 1'b0;
            s3_bin     <= 10'd0;
            s3_period  <= 16'd0;
            s3_len     <= LEN_MAX;
            s3_clean   <= 1'b0;
            s3_q       <= 4'd0;
            s3_aligned <= 1'b0;
        end else begin
            s3_valid   <= s2_valid;
            s3_first   <= s2_first;
            s3_last    <= s2_last;
            s3_bin     <= s2_bin;
            s3_period  <= period;
            s3_len     <= len;
            s3_clean   <= clean;
            s3_q       <= period[3:0];
            s3_aligned <= aligned;
        end
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_taps
            localparam integer OFFSET = p * TAPS;

            reg [8:0] active_taps;

            // Reset from the copy of the partition's own reset, since the
            // register is placed under the partition and not beside the rest
            // of the sequencer.
            always @(posedge clk or negedge taps_rst_n[p]) begin
                if (!taps_rst_n[p]) begin
                    active_taps <= 9'd0;
                end else if ({1'b0, len} <= OFFSET[10:0]) begin
                    active_taps <= 9'd0;
                end else if ({1'b0, len} >= OFFSET[10:0] + TAPS_LONG) begin
                    active_taps <= TAPS_LONG[8:0];
                end else begin
                    active_taps <= len[8:0] - OFFSET[8:0];
                end
            end
        end
    endgenerate

    assign corr_active_taps0 = g_taps[0].active_taps;
    assign corr_active_taps1 = g_taps[1].active_taps;
    assign corr_active_taps2 = g_taps[2].active_taps;
    assign corr_active_taps3 = g_taps[3].active_taps;

endmodule
