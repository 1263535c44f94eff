// ============================================================================
// csr_sync2.v : two-flop level synchronizer
// ============================================================================
module csr_sync2 (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
