// ============================================================================
// xprop_tb.sv : no unknown control output after reset, from all-X state
// ============================================================================
`timescale 1ns/1ps
`include "csr_params.vh"

module xprop_tb;

    localparam real CLK_NS       = 6.45;
    localparam real RING_NS      = 40.0;
    localparam real RESET_NS     = 200.0;
    localparam int  CYCLES       = 600;
    localparam int  CODE_LENGTH  = 4 * `CSR_TAPS - 1;

    logic        clk        = 1'b0;
    logic        ring_clk   = 1'b0;
    logic        rst_n      = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [15:0] smp_data   = '0;
    logic        smp_valid  = 1'b0;
    logic        smp_mark   = 1'b0;
    logic        rec_ready  = 1'b0;
    wire  [63:0] rec_data;
    wire         rec_valid;
    wire  [1:0]  rec_kind;
    wire         rec_last;
    wire         ring_out;
    wire  [20:0] scan_out;

    always #(CLK_NS / 2)  clk      = ~clk;
    always #(RING_NS / 2) ring_clk = ~ring_clk;

    // No configuration is written: the reset values of the settings give
    // the longest code and weights of +1.
    csr_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .smp_data    (smp_data),
        .smp_valid   (smp_valid),
        .smp_mark    (smp_mark),
        .rec_data    (rec_data),
        .rec_valid   (rec_valid),
        .rec_kind    (rec_kind),
        .rec_last    (rec_last),
        .rec_ready   (rec_ready),
        .ring_in     (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_out    (ring_out),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (21'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Resets at their minimum length, both together
    // ------------------------------------------------------------------------
    initial begin
        #(RESET_NS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Samples and recorder
    // ------------------------------------------------------------------------
    // Inputs change at the falling edge. A valid sample goes in on most
    // cycles, with a mark on chip 0, and the recorder stalls now and then.
    // Samples start once the reset synchronizer has released the input
    // stage, so that chip 0 carries the first mark that the block takes.
    int chip    = 0;
    int settled = 0;
    always @(posedge clk) if (rst_n && settled < 4) settled <= settled + 1;
    always @(negedge clk) begin
        if (settled == 4) begin
            smp_valid <= ($urandom_range(9) != 0);
            smp_data  <= $urandom;
            rec_ready <= ($urandom_range(7) != 0);
        end
    end
    always @(posedge clk) begin
        if (smp_valid) chip <= (chip == CODE_LENGTH - 1) ? 0 : chip + 1;
    end
    always @(negedge clk) smp_mark <= settled == 4 && chip == 0;

    // ------------------------------------------------------------------------
    // Checks from the first edge after both resets have risen
    // ------------------------------------------------------------------------
    int unknown_valid  = 0;
    int unknown_last   = 0;
    int unknown_kind   = 0;
    int unknown_ring   = 0;
    int unknown_data   = 0;
    int beats          = 0;
    int cycles         = 0;

    initial begin
        wait (rst_n && ring_rst_n);
        repeat (CYCLES) begin
            @(negedge clk);
            cycles++;
            if ($isunknown(rec_valid)) unknown_valid++;
            if ($isunknown(rec_last))  unknown_last++;
            if ($isunknown(rec_kind))  unknown_kind++;
            if ($isunknown(ring_out))  unknown_ring++;
            if (rec_valid === 1'b1) begin
                beats++;
                if ($isunknown(rec_data)) unknown_data++;
            end
        end

        report("rec_valid", unknown_valid, cycles, "cycles");
        report("rec_last",  unknown_last,  cycles, "cycles");
        report("rec_kind",  unknown_kind,  cycles, "cycles");
        report("ring_out",  unknown_ring,  cycles, "cycles");
        if (beats == 0) begin
            $display("FAIL  xprop rec_data       no beat offered in %0d cycles", cycles);
            $error("no beat offered");
        end else begin
            report("rec_data", unknown_data, beats, "beats");
        end
        $finish;
    end

    task automatic report(input string name, input int unknown, input int total, input string unit);
        if (unknown == 0) begin
            $display("PASS  xprop %-12s known in all %0d %s", name, total, unit);
        end else begin
            $display("FAIL  xprop %-12s unknown in %0d of %0d %s", name, unknown, total, unit);
            $error("%s unknown after reset", name);
        end
    endtask

endmodule
