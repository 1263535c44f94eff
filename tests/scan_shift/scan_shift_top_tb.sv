// ============================================================================
// scan_shift_top_tb.sv : scan shift through the top level's netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_top_tb;

    logic        clk = 1'b0;
    logic [20:0] scan_in;
    wire  [20:0] scan_out;

    // Both clocks at 25 MHz in one phase, resets released
    always #20 clk = ~clk;

    csr_top dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .ring_clk    (clk),
        .ring_rst_n  (1'b1),
        .smp_data    (16'd0),
        .smp_valid   (1'b0),
        .smp_mark    (1'b0),
        .rec_data    (),
        .rec_valid   (),
        .rec_kind    (),
        .rec_last    (),
        .rec_ready   (1'b0),
        .ring_in     (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_out    (),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    scan_shift_check #(.CHAINS(21)) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
