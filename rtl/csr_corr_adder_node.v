// ============================================================================
// csr_corr_adder_node.v : registered sum of four tree nodes
// ============================================================================
module csr_corr_adder_node #(
    parameter IN_WIDTH = 10
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [4*IN_WIDTH-1:0] operands,
    input  wire [3:0]            carries,
    output reg  [IN_WIDTH+1:0]   sum
);

    localparam OUT_WIDTH = IN_WIDTH + 2;

    // Operands are added in offset binary, which needs no sign extension.
    // The four offsets sum to half the output range, removed by inverting
    // the output MSB.
    localparam [IN_WIDTH-1:0]  IN_OFFSET  = {1'b1, {IN_WIDTH-1{1'b0}}};
    localparam [OUT_WIDTH-1:0] OUT_OFFSET = {1'b1, {OUT_WIDTH-1{1'b0}}};

    wire [IN_WIDTH-1:0]  offset [0:3];
    wire [IN_WIDTH:0]    pair0;
    wire [IN_WIDTH:0]    pair1;
    wire [OUT_WIDTH-1:0] total;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_offset
            wire [IN_WIDTH-1:0] operand;

            assign operand       = operands[IN_WIDTH*index+IN_WIDTH-1:IN_WIDTH*index];
            assign offset[index] = operand ^ IN_OFFSET;
        end
    endgenerate

    // Pending +1 corrections enter as carry inputs
    assign pair0 = {1'b0, offset[0]} + {1'b0, offset[1]} + {{IN_WIDTH{1'b0}}, carries[0]};
    assign pair1 = {1'b0, offset[2]} + {1'b0, offset[3]} + {{IN_WIDTH{1'b0}}, carries[1]};
    assign total = ({1'b0, pair0} + {1'b0, pair1} + {{IN_WIDTH+1{1'b0}}, carries[2]} + {{IN_WIDTH+1{1'b0}}, carries[3]}) ^ OUT_OFFSET;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= {OUT_WIDTH{1'b0}};
        end else begin
            sum <= total;
        end
    end

endmodule
