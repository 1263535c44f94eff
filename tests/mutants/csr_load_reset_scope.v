// ============================================================================
// csr_load_reset_scope.v : code load behind the partition's reset stage
// ============================================================================
`include "csr_params.vh"

module csr_load_reset_scope (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_mode,
    input  wire                 code_we,
    input  wire [7:0]           code_addr,
    input  wire [15:0]          code_data,
    input  wire [3:0]           code_sel,
    input  wire                 load,
    output wire [`CSR_TAPS-1:0] shadow
);

    // The partition's reset is a third-stage copy of the clk synchronizer
    wire [1:0] rst_stage_n;

    csr_reset_sync #(
        .COPIES (1)
    ) u_rst (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (rst_stage_n)
    );

    csr_corr_code_load #(
        .TAPS (`CSR_TAPS)
    ) u_load (
        .clk       (clk),
        .rst_n     (rst_stage_n[1]),
        .code_we   (code_we),
        .code_addr (code_addr),
        .code_data (code_data),
        .code_sel  (code_sel),
        .load      (load),
        .shadow    (shadow)
    );

endmodule
