// Deliberate test bug: mutant 92 of the partition's draw, read_valid never reset
// ============================================================================
// csr_corr_code_load.v : code SRAM and background weight load
// ============================================================================
module csr_corr_code_load #(
    parameter TAPS = 256
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            code_we,
    input  wire [7:0]      code_addr,
    input  wire [15:0]     code_data,
    input  wire [3:0]      code_sel,
    input  wire            load,
    output wire [TAPS-1:0] shadow
);

    localparam [8:0] WORDS_KEPT = TAPS;

    reg         ram_en;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [15:0] ram_din;
    wire [15:0] ram_dout;
    reg  [3:0]  select;
    reg         read_valid;
    reg  [15:0] code_word;
    reg         word_valid;
    reg  [TAPS-1:0] weights;

    // ------------------------------------------------------------------------
    // SRAM requests
    // ------------------------------------------------------------------------

    // A load reads words 0 to 255 on consecutive edges, with the address
    // register as its counter. The top never writes during a load.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_en   <= 1'b0;
            ram_we   <= 1'b0;
            ram_addr <= 8'd0;
        end else if (code_we) begin
            ram_en   <= 1'b1;
            ram_we   <= 1'b1;
            ram_addr <= code_addr;
        end else if (load) begin
            ram_en   <= 1'b1;
            ram_we   <= 1'b0;
            ram_addr <= 8'd0;
        end else if (ram_en && !ram_we && ram_addr != 8'hff) begin
            ram_addr <= ram_addr + 8'd1;
        end else begin
            ram_en   <= 1'b0;
            ram_we   <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_din <= 16'd0;
        end else begin
            ram_din <= code_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 4'd0;
        end else if (load) begin
            select <= code_sel;
        end
    end

    csr_sram_256x16 u_code_ram (
        .clk  (clk),
        .en   (ram_en),
        .we   (ram_we),
        .addr (ram_addr),
        .din  (ram_din),
        .dout (ram_dout)
    );

    // ------------------------------------------------------------------------
    // Read data and shadow weights
    // ------------------------------------------------------------------------

    // Words at or above TAPS are read but not kept.
    always @(posedge clk) begin
        read_valid <= ram_en && !ram_we && {1'b0, ram_addr} < WORDS_KEPT;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_word <= 16'd0;
        end else begin
            code_word <= ram_dout;
        end
    end

    // Word t enters at the top and reaches weight t after TAPS shifts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weights <= {TAPS{1'b0}};
        end else if (word_valid) begin
            weights <= {code_word[select], weights[TAPS-1:1]};
        end
    end

    assign shadow = weights;

endmodule
