// ============================================================================
// csr_max_tree.v : pipelined maximum of the block maxima
// ============================================================================
`include "csr_params.vh"

module csr_max_tree #(
    parameter BLOCKS = (`CSR_TAPS + 3) / 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 enable,
    input  wire [36*BLOCKS-1:0] block_max,
    output wire [15:0]          peak_power,
    output wire [3:0]           peak_position,
    output wire [5:0]           peak_block
);

    // Nodes of each stage; missing inputs are zero and never win
    localparam NODES1 = (BLOCKS + 3) / 4;
    localparam NODES2 = (NODES1 + 3) / 4;

    wire [36*4*NODES1-1:0] inputs1 = {{(36*(4*NODES1-BLOCKS)){1'b0}}, block_max};
    wire [38*4*NODES2-1:0] stage1;
    wire [40*4-1:0]        stage2;
    reg  [25:0]            stage3;

    genvar n;

    // ------------------------------------------------------------------------
    // Stage 1: blocks to groups of 4
    // ------------------------------------------------------------------------
    generate
        for (n = 0; n < NODES1; n = n + 1) begin : g_stage1
            wire [35:0] best;
            wire [1:0]  index;
            reg  [37:0] node;

            csr_max4 #(.WIDTH(36), .KEY(32)) u_max4 (
                .candidates (inputs1[144*n +: 144]),
                .best       (best),
                .index      (index)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    node <= 38'd0;
                end else if (enable) begin
                    node <= {best, index};
                end
            end

            assign stage1[38*n +: 38] = node;
        end

        if (4 * NODES2 > NODES1) begin : g_pad1
            assign stage1[38*4*NODES2-1:38*NODES1] = {(38*(4*NODES2-NODES1)){1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 2: groups of 4 to groups of 16
    // ------------------------------------------------------------------------
    generate
        for (n = 0; n < NODES2; n = n + 1) begin : g_stage2
            wire [37:0] best;
            wire [1:0]  index;
            reg  [39:0] node;

            csr_max4 #(.WIDTH(38), .KEY(32)) u_max4 (
                .candidates (stage1[152*n +: 152]),
                .best       (best),
                .index      (index)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    node <= 40'd0;
                end else if (enable) begin
                    node <= {best, index};
                end
            end

            assign stage2[40*n +: 40] = node;
        end

        if (NODES2 < 4) begin : g_pad2
            assign stage2[159:40*NODES2] = {(40*(4-NODES2)){1'b0}};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 3: the peak
    // ------------------------------------------------------------------------
    wire [39:0] best3;
    wire [1:0]  index3;

    csr_max4 #(.WIDTH(40), .KEY(32)) u_max4_root (
        .candidates (stage2),
        .best       (best3),
        .index      (index3)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3 <= 26'd0;
        end else if (enable) begin
            stage3 <= {best3[39:24], best3[7:0], index3};
        end
    end

    // Only the upper half of the power leaves the tree: the threshold and the
    // path record use no lower bit.
    assign peak_power    = stage3[25:10];
    assign peak_position = stage3[9:6];
    assign peak_block    = {stage3[1:0], stage3[3:2], stage3[5:4]};

endmodule
