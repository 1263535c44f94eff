// ============================================================================
// csr_reset_sync.v : reset synchronizer, asynchronous assert
// ============================================================================
module csr_reset_sync #(
    parameter COPIES = 0
) (
    input  wire              clk,
    input  wire              rst_in_n,
    input  wire              scan_mode,
    output wire [COPIES:0]   rst_out_n
);

    reg meta;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
        end else begin
            meta <= 1'b1;
        end
    end

    // Each reset stage holds the reset state inverted and drives its reset
    // from the inverted output. The reset above it sets the stage directly,
    // and scan mode holds its clear, so in scan mode the output follows the
    // pin by the cell's set-over-clear priority, with no clock. No gate lies
    // between the pin and the reset nets, which synthesis needs to take
    // enables behind this reset as clock gates.
    sg13g2_sdfbbp_1 u_stable (
        .CLK     (clk),
        .D       (~meta),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .SET_B   (rst_in_n),
        .RESET_B (~scan_mode),
        .Q       (),
        .Q_N     (rst_out_n[0])
    );

    // Third stage, one copy for each group of flops, so that no net has to
    // reach every flop of the die within one period. The copies are set by
    // the second stage and not by the pin, and all release at the same edge,
    // one after the second stage.
    genvar copy;

    generate
        for (copy = 1; copy <= COPIES; copy = copy + 1) begin : g_copy
            sg13g2_sdfbbp_1 u_stage (
                .CLK     (clk),
                .D       (1'b0),
                .SCD     (1'b0),
                .SCE     (1'b0),
                .SET_B   (rst_out_n[0]),
                .RESET_B (~scan_mode),
                .Q       (),
                .Q_N     (rst_out_n[copy])
            );
        end
    endgenerate

endmodule
