// ============================================================================
// csr_derotator.v : complex multiply, round and clamp to 8 bits
// ============================================================================
module csr_derotator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] in_data,
    input  wire [7:0]  cos_value,
    input  wire [7:0]  sin_value,
    output reg  [15:0] out_data
);

    wire signed [7:0]  x_i;
    wire signed [7:0]  x_q;
    wire signed [7:0]  c;
    wire signed [7:0]  s;
    reg  signed [15:0] prod_ic;
    reg  signed [15:0] prod_qs;
    reg  signed [15:0] prod_qc;
    reg  signed [15:0] prod_is;
    wire signed [9:0]  round_i;
    wire signed [9:0]  round_q;
    wire        [6:0]  unused_fraction_i;
    wire        [6:0]  unused_fraction_q;
    wire        [7:0]  y_i;
    wire        [7:0]  y_q;

    assign x_i = in_data[15:8];
    assign x_q = in_data[7:0];
    assign c   = cos_value;
    assign s   = sin_value;

    // Edge 2: products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_ic <= 16'sd0;
            prod_qs <= 16'sd0;
            prod_qc <= 16'sd0;
            prod_is <= 16'sd0;
        end else begin
            prod_ic <= x_i * c;
            prod_qs <= x_q * s;
            prod_qc <= x_q * c;
            prod_is <= x_i * s;
        end
    end

    // Edge 3: add, round, clamp
    assign {round_i, unused_fraction_i} = prod_ic + prod_qs + 17'sd64;
    assign {round_q, unused_fraction_q} = prod_qc - prod_is + 17'sd64;
    assign y_i = (round_i > 10'sd127) ? 8'd127 : (round_i < -10'sd127) ? 8'h81 : round_i[7:0];
    assign y_q = (round_q > 10'sd127) ? 8'd127 : (round_q < -10'sd127) ? 8'h81 : round_q[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 16'd0;
        end else begin
            out_data <= {y_i, y_q};
        end
    end

endmodule
