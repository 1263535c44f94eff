// ============================================================================
// scan_shift_check.sv : shifts a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_check #(
    parameter int CHAINS = 4
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    // Bits checked at each chain's output once the chain is full
    localparam int CHECKED = 64;

    int   length [CHAINS];
    bit   sent   [CHAINS][$];
    int   errors [CHAINS];
    int   first  [CHAINS];
    logic [31:0] lfsr [CHAINS];
    int   longest;
    int   failed;

    initial begin
        scan_in = '0;
        longest = 0;
        failed  = 0;

        // Chain lengths from the layout flow's report
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("FAIL  scan chain %2d no length given", chain);
                $error("scan chain %0d has no length", chain);
                $finish;
            end
            longest       = (length[chain] > longest) ? length[chain] : longest;
            lfsr[chain]   = 32'h1 + 32'h9e3779b9 * (chain + 1);
            errors[chain] = 0;
            first[chain]  = -1;
        end

        // Scan data is driven and the outputs are sampled at the falling
        // edge, so the netlist needs no delays. At falling edge n a chain of
        // length L shows the bit that went in at edge n - L.
        for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
                    if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
                        if (errors[chain] == 0) first[chain] = cycle - length[chain];
                        errors[chain]++;
                    end
                end
                sent[chain].push_back(lfsr[chain][0]);
                scan_in[chain] <= lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                $display("PASS  scan chain %2d %5d flops, %0d bits out after %0d shifts",
                         chain, length[chain], CHECKED, length[chain]);
            end else begin
                $display("FAIL  scan chain %2d %5d flops, %0d of %0d bits wrong, first at bit %0d",
                         chain, length[chain], errors[chain], CHECKED, first[chain]);
                failed++;
            end
        end
        if (failed) $error("%0d scan chains failed", failed);
        $finish;
    end

endmodule
