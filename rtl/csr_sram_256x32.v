// ============================================================================
// csr_sram_256x32.v : single-port 256 x 32 SRAM with registered inputs
// ============================================================================
module csr_sram_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    // Every macro input comes from its own flop beside the macro, so the
    // long route from the arbiter ends at a register and each pin has one
    // local driver. The access reaches the macro one edge after its request.
    reg        mem_men;
    reg        mem_wen;
    reg        mem_ren;
    reg [7:0]  mem_addr;
    reg [31:0] mem_din;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_men <= 1'b0;
            mem_wen <= 1'b0;
            mem_ren <= 1'b0;
        end else begin
            mem_men <= en;
            mem_wen <= en & we;
            mem_ren <= en & ~we;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_addr <= 8'd0;
        end else if (en) begin
            mem_addr <= addr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_din <= 32'd0;
        end else if (en && we) begin
            mem_din <= din;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    // BIST port parked, every write is a full word
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (mem_men),
        .A_WEN       (mem_wen),
        .A_REN       (mem_ren),
        .A_ADDR      (mem_addr),
        .A_DIN       (mem_din),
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
