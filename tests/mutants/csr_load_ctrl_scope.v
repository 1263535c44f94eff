// ============================================================================
// csr_load_ctrl_scope.v : code load driven by the load controller
// ============================================================================
`include "csr_params.vh"

module csr_load_ctrl_scope (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 cfg_load_req,
    input  wire [3:0]           cfg_code_sel,
    input  wire                 chip0,
    input  wire                 aligned,
    input  wire                 swap_hold,
    input  wire                 code_we,
    input  wire [7:0]           code_addr,
    input  wire [15:0]          code_data,
    output wire [`CSR_TAPS-1:0] shadow,
    output wire                 corr_swap,
    output wire                 swap_pending,
    output wire                 load_busy
);

    wire       load;
    wire [3:0] code_sel;

    // One reset for both units: in csr_top their two reset copies fall
    // together and rise at the same edge.
    csr_load_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_load_req   (cfg_load_req),
        .cfg_code_sel   (cfg_code_sel),
        .chip0          (chip0),
        .aligned        (aligned),
        .swap_hold      (swap_hold),
        .corr_load      (load),
        .cfg_code_sel_o (code_sel),
        .corr_swap      (corr_swap),
        .swap_pending   (swap_pending),
        .load_busy      (load_busy)
    );

    csr_corr_code_load #(
        .TAPS (`CSR_TAPS)
    ) u_load (
        .clk       (clk),
        .rst_n     (rst_n),
        .code_we   (code_we),
        .code_addr (code_addr),
        .code_data (code_data),
        .code_sel  (code_sel),
        .load      (load),
        .shadow    (shadow)
    );

endmodule
