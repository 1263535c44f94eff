// ============================================================================
// csr_combiner.v : partial-sum combiner, bin writer and block maxima
// ============================================================================
`include "csr_params.vh"

module csr_combiner #(
    parameter BLOCKS = (`CSR_TAPS + 3) / 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [15:0]          psum_i0,
    input  wire [15:0]          psum_q0,
    input  wire [15:0]          psum_i1,
    input  wire [15:0]          psum_q1,
    input  wire [15:0]          psum_i2,
    input  wire [15:0]          psum_q2,
    input  wire [15:0]          psum_i3,
    input  wire [15:0]          psum_q3,
    input  wire                 s3_valid,
    input  wire                 s3_aligned,
    input  wire                 s3_first,
    input  wire                 s3_last,
    input  wire [15:0]          s3_period,
    input  wire [9:0]           s3_len,
    input  wire                 s3_clean,
    input  wire [3:0]           s3_q,
    input  wire                 ev_mark_err,
    output wire                 buf_we,
    output wire                 buf_half,
    output wire [1:0]           buf_bank,
    output wire [7:0]           buf_addr,
    output wire [31:0]          buf_data,
    output reg                  wr_snap_valid,
    output reg  [15:0]          wr_period,
    output reg  [9:0]           wr_bin,
    output reg  [9:0]           wr_len,
    output reg  [3:0]           wr_q,
    output reg                  wr_clean,
    output reg                  wr_first,
    output reg                  wr_done,
    output reg                  wr_mark_err,
    output wire [36*BLOCKS-1:0] block_max
);

    // ------------------------------------------------------------------------
    // Sample control, edges 4 to 11
    // ------------------------------------------------------------------------
    // {valid, first, last, mark error} per stage: bits [4k+3:4k] belong to
    // the data registered at edge k + 4. The mark error comes one edge ahead
    // of the sample and is held back to join it.
    reg        mark_err3;
    reg [31:0] control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_err3 <= 1'b0;
            control   <= 32'd0;
        end else begin
            mark_err3 <= ev_mark_err;
            control   <= {control[27:0], s3_valid & s3_aligned, s3_first, s3_last, mark_err3};
        end
    end

    wire valid8  = control[19];
    wire valid9  = control[23];
    wire valid10 = control[27];
    wire first10 = control[26];
    wire valid11 = control[31];
    wire first11 = control[30];
    wire last11  = control[29];
    wire mark11  = control[28];

    // Period information, taken with bin 0 at the input of the pipeline
    reg [15:0] hold_period;
    reg [9:0]  hold_len;
    reg        hold_clean;
    reg [3:0]  hold_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_period <= 16'd0;
            hold_len    <= 10'd0;
            hold_clean  <= 1'b0;
            hold_q      <= 4'd0;
        end else if (s3_valid && s3_aligned && s3_first) begin
            hold_period <= s3_period;
            hold_len    <= s3_len;
            hold_clean  <= s3_clean;
            hold_q      <= s3_q;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 9: transport registers, edge 10: combiner input
    // ------------------------------------------------------------------------
    // One transport register under each partition, in channel A
    reg [31:0]  transport0;
    reg [31:0]  transport1;
    reg [31:0]  transport2;
    reg [31:0]  transport3;
    reg [127:0] combine_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport0 <= 32'd0;
            transport1 <= 32'd0;
            transport2 <= 32'd0;
            transport3 <= 32'd0;
            combine_in <= 128'd0;
        end else begin
            if (valid8) begin
                transport0 <= {psum_i0, psum_q0};
                transport1 <= {psum_i1, psum_q1};
                transport2 <= {psum_i2, psum_q2};
                transport3 <= {psum_i3, psum_q3};
            end
            if (valid9) begin
                combine_in <= {transport3, transport2, transport1, transport0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Edge 11: four-way sum, its bin number and half
    // ------------------------------------------------------------------------
    wire [17:0] part_i0 = {{2{combine_in[31]}}, combine_in[31:16]};
    wire [17:0] part_i1 = {{2{combine_in[63]}}, combine_in[63:48]};
    wire [17:0] part_i2 = {{2{combine_in[95]}}, combine_in[95:80]};
    wire [17:0] part_i3 = {{2{combine_in[127]}}, combine_in[127:112]};
    wire [17:0] part_q0 = {{2{combine_in[15]}}, combine_in[15:0]};
    wire [17:0] part_q1 = {{2{combine_in[47]}}, combine_in[47:32]};
    wire [17:0] part_q2 = {{2{combine_in[79]}}, combine_in[79:64]};
    wire [17:0] part_q3 = {{2{combine_in[111]}}, combine_in[111:96]};
    wire [17:0] total_i = part_i0 + part_i1 + part_i2 + part_i3;
    wire [17:0] total_q = part_q0 + part_q1 + part_q2 + part_q3;

    reg signed [15:0] bin_i;
    reg signed [15:0] bin_q;
    reg        [9:0]  write_bin;
    reg               write_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_i      <= 16'sd0;
            bin_q      <= 16'sd0;
            write_bin  <= 10'd0;
            write_half <= 1'b0;
        end else if (valid10) begin
            bin_i     <= total_i[17:2];
            bin_q     <= total_q[17:2];
            write_bin <= first10 ? 10'd0 : write_bin + 10'd1;
            if (first10) begin
                write_half <= hold_period[0];
            end
        end
    end

    // The write request leaves from the edge-11 registers. The SRAM input
    // registers beside each bank are edge 12 and the macro writes at edge 13.
    assign buf_we   = valid11;
    assign buf_half = write_half;
    assign buf_bank = write_bin[1:0];
    assign buf_addr = write_bin[9:2];
    assign buf_data = {bin_i, bin_q};

    // ------------------------------------------------------------------------
    // Edge 12: squares of the bin value
    // ------------------------------------------------------------------------
    reg        bin_we;
    reg [9:0]  buf_bin;
    reg        buf_first;
    reg        buf_last;
    reg        buf_mark;
    reg [30:0] square_i;
    reg [30:0] square_q;

    wire signed [31:0] product_i = bin_i * bin_i;
    wire signed [31:0] product_q = bin_q * bin_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_we    <= 1'b0;
            buf_bin   <= 10'd0;
            buf_first <= 1'b0;
            buf_last  <= 1'b0;
            buf_mark  <= 1'b0;
            square_i  <= 31'd0;
            square_q  <= 31'd0;
        end else begin
            bin_we    <= valid11;
            buf_first <= valid11 & first11;
            buf_last  <= valid11 & last11;
            buf_mark  <= mark11;
            if (valid11) begin
                buf_bin  <= write_bin;
                square_i <= product_i[30:0];
                square_q <= product_q[30:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Edge 13: write progress and block maxima
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_snap_valid <= 1'b0;
            wr_period     <= 16'd0;
            wr_bin        <= 10'd0;
            wr_len        <= 10'd0;
            wr_q          <= 4'd0;
            wr_clean      <= 1'b0;
            wr_first      <= 1'b0;
            wr_done       <= 1'b0;
            wr_mark_err   <= 1'b0;
        end else begin
            // sticky from reset, as far as the bins written
            if (buf_mark) begin
                wr_mark_err <= 1'b1;
            end
            wr_first <= buf_first;
            wr_done  <= buf_last;
            if (bin_we) begin
                wr_bin <= buf_first ? 10'd1 : wr_bin + 10'd1;
            end
            if (buf_first) begin
                wr_snap_valid <= 1'b1;
                wr_period     <= hold_period;
                wr_len        <= hold_len;
                wr_q          <= hold_q;
                wr_clean      <= hold_clean;
            end else if (buf_last) begin
                wr_snap_valid <= 1'b0;
            end
        end
    end

    // Bins of a block arrive in order, so a running maximum is written into
    // the block's entry on every bin and restarts at its position 0.
    reg [35:0] running;

    wire [31:0] power    = {1'b0, square_i} + {1'b0, square_q};
    wire [3:0]  position = buf_bin[3:0];
    wire [5:0]  block    = buf_bin[9:4];
    wire [35:0] update   = ((position == 4'd0) || (power > running[35:4])) ? {power, position} : running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 36'd0;
        end else if (bin_we) begin
            running <= update;
        end
    end

    genvar j;

    generate
        for (j = 0; j < BLOCKS; j = j + 1) begin : g_block
            reg [35:0] entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 36'd0;
                end else if (bin_we && (block == j)) begin
                    entry <= update;
                end
            end

            assign block_max[36*j +: 36] = entry;
        end
    endgenerate

endmodule
