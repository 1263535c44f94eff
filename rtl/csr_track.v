// ============================================================================
// csr_track.v : Doppler tracking loop from first-path phases
// ============================================================================
module csr_track (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trk_valid,
    input  wire        trk_none,
    input  wire [15:0] trk_snap,
    input  wire [15:0] trk_i,
    input  wire [15:0] trk_q,
    input  wire        cfg_track_en,
    input  wire [3:0]  cfg_loop_shift,
    input  wire        chip0,
    input  wire [15:0] period,
    output reg  [19:0] adj,
    output wire [19:0] adj_due
);

    reg                z_valid;
    reg         [15:0] z_snap;
    reg  signed [15:0] z_i;
    reg  signed [15:0] z_q;
    reg  signed [15:0] prev_i;
    reg  signed [15:0] prev_q;
    reg                pair_valid;
    reg                prod_valid;
    reg  signed [23:0] prod_a_hi;
    reg  signed [23:0] prod_a_lo;
    reg  signed [23:0] prod_b_hi;
    reg  signed [23:0] prod_b_lo;
    reg                diff_valid;
    reg  signed [24:0] diff_hi;
    reg  signed [24:0] diff_lo;
    reg                cross_valid;
    reg  signed [12:0] cross_top;
    reg                step_valid;
    reg  signed [12:0] step;
    wire signed [7:0]  z_q_hi;
    wire signed [8:0]  z_q_lo;
    wire signed [7:0]  z_i_hi;
    wire signed [8:0]  z_i_lo;
    wire signed [12:0] cross_top_next;
    wire        [19:0] unused_cross_low;
    wire signed [32:0] diff_hi_wide;
    wire signed [32:0] diff_lo_wide;
    wire signed [20:0] adj_wide;
    wire signed [20:0] step_wide;
    wire signed [20:0] adj_sum;
    reg                early;
    reg         [19:0] adj_before;

    // ------------------------------------------------------------------------
    // First paths of consecutive snapshots
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid    <= 1'b0;
            z_snap     <= 16'd0;
            z_i        <= 16'sd0;
            z_q        <= 16'sd0;
            prev_i     <= 16'sd0;
            prev_q     <= 16'sd0;
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= trk_valid && z_valid && (trk_snap == z_snap + 16'd1);
            if (trk_valid) begin
                z_valid <= 1'b1;
                z_snap  <= trk_snap;
                z_i     <= trk_i;
                z_q     <= trk_q;
                prev_i  <= z_i;
                prev_q  <= z_q;
            end else if (trk_none) begin
                z_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // cross = prev_i * z_q - prev_q * z_i, from 16 x 8 partial products
    // ------------------------------------------------------------------------
    assign z_q_hi = z_q[15:8];
    assign z_q_lo = {1'b0, z_q[7:0]};
    assign z_i_hi = z_i[15:8];
    assign z_i_lo = {1'b0, z_i[7:0]};

    // Only cross[32:20] is kept, because the loop shifts by 20 or more.
    assign diff_hi_wide = {diff_hi, 8'd0};
    assign diff_lo_wide = {{8{diff_lo[24]}}, diff_lo};
    assign {cross_top_next, unused_cross_low} = diff_hi_wide + diff_lo_wide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid  <= 1'b0;
            prod_a_hi   <= 24'sd0;
            prod_a_lo   <= 24'sd0;
            prod_b_hi   <= 24'sd0;
            prod_b_lo   <= 24'sd0;
            diff_valid  <= 1'b0;
            diff_hi     <= 25'sd0;
            diff_lo     <= 25'sd0;
            cross_valid <= 1'b0;
            cross_top   <= 13'sd0;
        end else begin
            prod_valid  <= pair_valid;
            prod_a_hi   <= prev_i * z_q_hi;
            prod_a_lo   <= prev_i * z_q_lo;
            prod_b_hi   <= prev_q * z_i_hi;
            prod_b_lo   <= prev_q * z_i_lo;
            diff_valid  <= prod_valid;
            diff_hi     <= prod_a_hi - prod_b_hi;
            diff_lo     <= prod_a_lo - prod_b_lo;
            cross_valid <= diff_valid;
            cross_top   <= cross_top_next;
        end
    end

    // ------------------------------------------------------------------------
    // adj = sat20(adj + (cross >>> (20 + loop_shift)))
    // ------------------------------------------------------------------------
    assign adj_wide  = {adj[19], adj};
    assign step_wide = {{8{step[12]}}, step};
    assign adj_sum   = adj_wide + step_wide;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step       <= 13'sd0;
        end else begin
            step_valid <= cross_valid;
            step       <= cross_top >>> cfg_loop_shift;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adj <= 20'd0;
        end else if (!cfg_track_en) begin
            adj <= 20'd0;
        end else if (step_valid) begin
            if (adj_sum > 21'sd524287) begin
                adj <= 20'h7FFFF;
            end else if (adj_sum < -21'sd524288) begin
                adj <= 20'h80000;
            end else begin
                adj <= adj_sum[19:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Value for the next chip 0
    // ------------------------------------------------------------------------
    // An update from the snapshot of the period in progress comes only when
    // a gap of smp_valid holds back chip 0 of the next period. That period
    // keeps the value from before the update, which applies one period later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early      <= 1'b0;
            adj_before <= 20'd0;
        end else if (!cfg_track_en || chip0) begin
            early      <= 1'b0;
        end else if (step_valid && (z_snap == period)) begin
            early      <= 1'b1;
            adj_before <= adj;
        end
    end

    assign adj_due = early ? adj_before : adj;

endmodule
