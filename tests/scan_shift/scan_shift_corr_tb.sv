// ============================================================================
// scan_shift_corr_tb.sv : scan shift through the partition's netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_corr_tb;

    logic       clk = 1'b0;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    // Shift mode at 25 MHz, reset released
    always #20 clk = ~clk;

    csr_corr dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .dl_in           (16'd0),
        .dl_en           (1'b0),
        .dl_out          (),
        .psum_i          (),
        .psum_q          (),
        .cfg_code_we     (1'b0),
        .cfg_code_addr   (8'd0),
        .cfg_code_data   (16'd0),
        .cfg_code_sel    (4'd0),
        .cfg_load        (1'b0),
        .cfg_swap        (1'b0),
        .cfg_active_taps (9'd0),
        .scan_en         (1'b1),
        .scan_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    scan_shift_check #(.CHAINS(4)) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
