// ============================================================================
// csr_ext_maxima.v : working copy of the block maxima
// ============================================================================
`include "csr_params.vh"

module csr_ext_maxima #(
    parameter BLOCKS = (`CSR_TAPS + 3) / 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 load,
    input  wire [9:0]           load_len,
    input  wire [36*BLOCKS-1:0] load_max,
    input  wire                 write,
    input  wire [5:0]           write_block,
    input  wire [35:0]          write_value,
    output wire [36*BLOCKS-1:0] block_max
);

    genvar j;

    generate
        for (j = 0; j < BLOCKS; j = j + 1) begin : g_block
            reg [35:0] entry;

            // Blocks wholly at or above L hold older data, so they load as zero
            wire in_code = (16 * j) < load_len;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry <= 36'd0;
                end else if (load) begin
                    entry <= in_code ? load_max[36*j +: 36] : 36'd0;
                end else if (write && (write_block == j)) begin
                    entry <= write_value;
                end
            end

            assign block_max[36*j +: 36] = entry;
        end
    endgenerate

endmodule
