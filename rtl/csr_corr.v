// ============================================================================
// csr_corr.v : correlator partition
// ============================================================================
`include "csr_params.vh"

module csr_corr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] dl_in,
    input  wire        dl_en,
    output wire [15:0] dl_out,
    output wire [15:0] psum_i,
    output wire [15:0] psum_q,
    input  wire        cfg_code_we,
    input  wire [7:0]  cfg_code_addr,
    input  wire [15:0] cfg_code_data,
    input  wire [3:0]  cfg_code_sel,
    input  wire        cfg_load,
    input  wire        cfg_swap,
    input  wire [8:0]  cfg_active_taps,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam TAPS = `CSR_TAPS;

    wire [TAPS*16-1:0] taps;
    wire [TAPS-1:0]    shadow;
    reg  [TAPS-1:0]    weights;
    reg  [8:0]         active_taps;

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------
    csr_corr_delay_line #(
        .TAPS (TAPS)
    ) u_line (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (dl_en),
        .scan_mode (scan_mode),
        .din       (dl_in),
        .taps      (taps)
    );

    assign dl_out = taps[TAPS*16-1:(TAPS-1)*16];

    // ------------------------------------------------------------------------
    // Code load and weights
    // ------------------------------------------------------------------------
    csr_corr_code_load #(
        .TAPS (TAPS)
    ) u_load (
        .clk       (clk),
        .rst_n     (rst_n),
        .code_we   (cfg_code_we),
        .code_addr (cfg_code_addr),
        .code_data (cfg_code_data),
        .code_sel  (cfg_code_sel),
        .load      (cfg_load),
        .shadow    (shadow)
    );

    // Swap and tap count are taken on the edge that loads tap 0, so they
    // apply to the taps of that same edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weights <= {TAPS{1'b0}};
        end else if (cfg_swap) begin
            weights <= shadow;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_taps <= 9'd0;
        end else begin
            active_taps <= cfg_active_taps;
        end
    end

    // ------------------------------------------------------------------------
    // Adder tree
    // ------------------------------------------------------------------------
    csr_corr_tree #(
        .TAPS (TAPS)
    ) u_tree (
        .clk         (clk),
        .rst_n       (rst_n),
        .taps        (taps),
        .weights     (weights),
        .active_taps (active_taps),
        .psum_i      (psum_i),
        .psum_q      (psum_q)
    );

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

endmodule
