// Deliberate test bug: mutant 102 of the top's draw, bank 3 of half 0 reads on every extractor read
// ============================================================================
// csr_snap_buf.v : snapshot buffer, eight banks and their arbiter
// ============================================================================
module csr_snap_buf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         buf_we,
    input  wire         buf_half,
    input  wire [1:0]   buf_bank,
    input  wire [7:0]   buf_addr,
    input  wire [31:0]  buf_data,
    input  wire         rd_req,
    input  wire         rd_half,
    input  wire         rd_pair,
    input  wire [7:0]   rd_addr,
    output wire         rd_gnt,
    output wire [63:0]  rd_data,
    output wire         rd_dvalid,
    input  wire         cur_half,
    input  wire         dop_rd_req,
    input  wire [9:0]   dop_rd_bin,
    input  wire         dop_rd_prev,
    output wire         dop_rd_gnt,
    output wire [31:0]  dop_rd_data,
    output wire         dop_rd_dvalid,
    input  wire         ext_rd_req,
    input  wire [3:0]   ext_we,
    input  wire         ext_half,
    input  wire [7:0]   ext_addr,
    input  wire [127:0] ext_wr_data,
    input  wire         ext_peak,
    input  wire [1:0]   ext_peak_bank,
    output wire         ext_rd_gnt,
    output wire [127:0] ext_rd_data,
    output wire [31:0]  ext_peak_data
);

    // ------------------------------------------------------------------------
    // Arbitration: writer, output reader, Doppler reader, extractor
    // ------------------------------------------------------------------------
    wire       dop_half = cur_half ^ dop_rd_prev;
    wire [2:0] rd_bank0 = {rd_half, rd_pair, 1'b0};
    wire [2:0] rd_bank1 = {rd_half, rd_pair, 1'b1};
    wire [2:0] dop_bank = {dop_half, dop_rd_bin[1:0]};

    wire [7:0] writer_use;
    wire [7:0] reader_use;
    wire [7:0] dop_use;
    wire [7:0] ext_write_use;

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_use
            assign writer_use[s]    = buf_we & (buf_half == s[2]) & (buf_bank == s[1:0]);
            assign reader_use[s]    = rd_gnt & (rd_half == s[2]) & (rd_pair == s[1]);
            assign dop_use[s]       = dop_rd_gnt & (dop_bank == s);
            assign ext_write_use[s] = ext_we[s[1:0]] & (ext_half == s[2]);
        end
    endgenerate

    // The extractor writes back only into its own half, which no other unit
    // reads once extraction has started, so its writes are never refused.
    wire [7:0] above_ext = writer_use | reader_use | dop_use;
    wire [3:0] ext_busy  = ext_half ? above_ext[7:4] : above_ext[3:0];

    assign rd_gnt     = rd_req & ~writer_use[rd_bank0] & ~writer_use[rd_bank1];
    assign dop_rd_gnt = dop_rd_req & ~writer_use[dop_bank] & ~(rd_gnt & (dop_bank[2:1] == {rd_half, rd_pair})) & ~ext_write_use[dop_bank];
    assign ext_rd_gnt = ext_rd_req & ~(|ext_busy);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    wire [255:0] bank_dout;
    wire [255:0] bank_data;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_bank
            wire        ext_read = ext_rd_gnt & ((ext_half == s[2]) | (s == 3));
            wire        enable   = writer_use[s] | reader_use[s] | dop_use[s] | ext_write_use[s] | ext_read;
            wire        write    = writer_use[s] | ext_write_use[s];
            wire [7:0]  address  = writer_use[s] ? buf_addr :
                                   reader_use[s] ? rd_addr :
                                   dop_use[s]    ? dop_rd_bin[9:2] : ext_addr;
            wire [31:0] din      = writer_use[s] ? buf_data : ext_wr_data[32*s[1:0] +: 32];
            reg         read_issued;
            reg         was_read;
            reg  [31:0] dout_q;

            csr_sram_256x32 u_sram (
                .clk   (clk),
                .rst_n (rst_n),
                .en    (enable),
                .we    (write),
                .addr  (address),
                .din   (din),
                .dout  (bank_dout[32*s +: 32])
            );

            // Macro output goes straight into this register, two edges
            // after the request because the wrapper registers its inputs
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_issued <= 1'b0;
                    was_read    <= 1'b0;
                    dout_q      <= 32'd0;
                end else begin
                    read_issued <= enable & ~write;
                    was_read    <= read_issued;
                    if (was_read) begin
                        dout_q <= bank_dout[32*s +: 32];
                    end
                end
            end

            assign bank_data[32*s +: 32] = dout_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read tags, data in the first flops three cycles after the grant
    // ------------------------------------------------------------------------
    reg       rd_tag1;
    reg [1:0] rd_tag1_sel;
    reg       rd_tag2;
    reg [1:0] rd_tag2_sel;
    reg       rd_tag3;
    reg [1:0] rd_tag3_sel;
    reg       dop_tag1;
    reg [2:0] dop_tag1_sel;
    reg       dop_tag2;
    reg [2:0] dop_tag2_sel;
    reg       dop_tag3;
    reg [2:0] dop_tag3_sel;
    reg [7:0] peak_tag1_sel;
    reg [7:0] peak_tag2_sel;
    reg [7:0] peak_tag3_sel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_tag1       <= 1'b0;
            rd_tag1_sel   <= 2'd0;
            rd_tag2       <= 1'b0;
            rd_tag2_sel   <= 2'd0;
            rd_tag3       <= 1'b0;
            rd_tag3_sel   <= 2'd0;
            dop_tag1      <= 1'b0;
            dop_tag1_sel  <= 3'd0;
            dop_tag2      <= 1'b0;
            dop_tag2_sel  <= 3'd0;
            dop_tag3      <= 1'b0;
            dop_tag3_sel  <= 3'd0;
            peak_tag1_sel <= 8'd0;
            peak_tag2_sel <= 8'd0;
            peak_tag3_sel <= 8'd0;
        end else begin
            peak_tag1_sel <= (ext_rd_gnt & ext_peak) ? (8'd1 << {ext_half, ext_peak_bank}) : 8'd0;
            peak_tag2_sel <= peak_tag1_sel;
            peak_tag3_sel <= peak_tag2_sel;
            rd_tag1  <= rd_gnt;
            rd_tag2  <= rd_tag1;
            rd_tag3  <= rd_tag2;
            dop_tag1 <= dop_rd_gnt;
            dop_tag2 <= dop_tag1;
            dop_tag3 <= dop_tag2;
            if (rd_gnt) begin
                rd_tag1_sel <= {rd_half, rd_pair};
            end
            if (rd_tag1) begin
                rd_tag2_sel <= rd_tag1_sel;
            end
            if (rd_tag2) begin
                rd_tag3_sel <= rd_tag2_sel;
            end
            if (dop_rd_gnt) begin
                dop_tag1_sel <= dop_bank;
            end
            if (dop_tag1) begin
                dop_tag2_sel <= dop_tag1_sel;
            end
            if (dop_tag2) begin
                dop_tag3_sel <= dop_tag2_sel;
            end
        end
    end

    assign rd_dvalid     = rd_tag3;
    assign rd_data       = {bank_data[64*rd_tag3_sel +: 32], bank_data[64*rd_tag3_sel + 32 +: 32]};
    assign dop_rd_dvalid = dop_tag3;
    assign dop_rd_data   = bank_data[32*dop_tag3_sel +: 32];
    assign ext_rd_data   = ext_half ? bank_data[255:128] : bank_data[127:0];

    // The peak word is picked by a registered one-hot select rather than by
    // the half and bank multiplexers, to keep its long route short of logic.
    wire [255:0] peak_masked;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_peak
            assign peak_masked[32*s +: 32] = bank_data[32*s +: 32] & {32{peak_tag3_sel[s]}};
        end
    endgenerate

    assign ext_peak_data = peak_masked[31:0] | peak_masked[63:32] | peak_masked[95:64] | peak_masked[127:96] |
                           peak_masked[159:128] | peak_masked[191:160] | peak_masked[223:192] | peak_masked[255:224];

endmodule
