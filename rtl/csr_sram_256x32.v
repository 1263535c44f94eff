// ============================================================================
// csr_sram_256x32.v : single-port 256 x 32 SRAM wrapper
// ============================================================================
module csr_sram_256x32 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    // BIST port parked, every write is a full word
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

endmodule
