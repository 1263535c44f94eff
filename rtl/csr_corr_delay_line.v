// ============================================================================
// csr_corr_delay_line.v : sample delay line on a gated clock
// ============================================================================
module csr_corr_delay_line #(
    parameter TAPS = 256
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               enable,
    input  wire               scan_mode,
    input  wire [15:0]        din,
    output wire [TAPS*16-1:0] taps
);

    wire       line_clk;
    reg  [TAPS*16-1:0] stages;

    // Clock gate
    csr_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_mode),
        .gclk        (line_clk)
    );

    // Shift, tap 0 in the low word
    always @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= {TAPS*16{1'b0}};
        end else begin
            stages <= {stages[(TAPS-1)*16-1:0], din};
        end
    end

    assign taps = stages;

endmodule
