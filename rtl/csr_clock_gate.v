// ============================================================================
// csr_clock_gate.v : integrated clock gate wrapper
// ============================================================================
module csr_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
