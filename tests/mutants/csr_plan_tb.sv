// ============================================================================
// csr_plan_tb.sv : extractor read plans at every code length and peak
// ============================================================================
`include "csr_params.vh"

module csr_plan_tb;

    localparam integer LEN_MAX = 4 * `CSR_TAPS - 1;

    reg clk   = 1'b0;
    reg rst_n = 1'b1;

    csr_extractor dut (
        .clk   (clk),
        .rst_n (rst_n)
    );

    integer   length;
    integer   peak;
    integer   plans;
    integer   third_plans;
    integer   third_first;
    integer   least_first;
    reg [9:0] low_bin;
    reg [9:0] high_bin;
    reg       wrap;

    // The span registers take the values that the RTL computes for the peak,
    // as the pass that finds it loads them. The plan is then read the cycle
    // after, where mutant 91 of the top still holds the last pass's third
    // block.
    initial begin
        plans       = 0;
        third_plans = 0;
        third_first = 0;
        least_first = 4;
        for (length = 63; length <= LEN_MAX; length = length + 1) begin
            for (peak = 0; peak < length; peak = peak + 1) begin
                force dut.len = length[9:0];
                force dut.peak_bin = peak[9:0];
                #1;
                low_bin  = dut.low_bin;
                high_bin = dut.high_bin;
                wrap     = dut.low_wrap | dut.high_wrap;
                force dut.span_low = low_bin;
                force dut.span_high = high_bin;
                force dut.span_wrap = wrap;
                force dut.span_end = {1'b0, low_bin} + 11'd8;
                #1;

                plans = plans + 1;
                if (dut.plan_slots[2]) begin
                    third_plans = third_plans + 1;
                    if ($countones(dut.plan_sweep[3:0]) < least_first)
                        least_first = $countones(dut.plan_sweep[3:0]);
                end
                if (dut.plan_sweep[11:8] != 4'd0 && dut.plan_sweep[7:0] == 8'd0) begin
                    third_first = third_first + 1;
                    if (third_first <= 5)
                        $display("ERROR L %0d peak %0d: the third block is swept first (%b)", length, peak, dut.plan_sweep);
                end
            end
        end

        $display("PLANS %0d, %0d with a third block, least sweeps of the first block %0d, third block swept first %0d",
                 plans, third_plans, least_first, third_first);
        if (third_plans == 0 || third_first != 0)
            $display("PLAN FAIL");
        else
            $display("PLAN PASS");
        $finish;
    end

endmodule
