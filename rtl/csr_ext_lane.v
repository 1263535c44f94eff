// ============================================================================
// csr_ext_lane.v : one bank lane of the path extractor
// ============================================================================
module csr_ext_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         data_valid,
    input  wire [31:0]  data,
    input  wire         bin_valid,
    input  wire         in_span,
    input  wire [3:0]   offset,
    input  wire [161:0] terms_i,
    input  wire [161:0] terms_q,
    output reg  [31:0]  new_value,
    output reg          write_enable,
    output reg  [30:0]  square_i,
    output reg  [30:0]  square_q,
    output reg          square_valid
);

    // ------------------------------------------------------------------------
    // Response subtraction
    // ------------------------------------------------------------------------
    wire signed [15:0] value_i = data[31:16];
    wire signed [15:0] value_q = data[15:0];
    // Offsets above 8 come only with bins outside the span
    wire [287:0]       table_i = {126'd0, terms_i};
    wire [287:0]       table_q = {126'd0, terms_q};
    wire signed [17:0] term_i  = table_i[18*offset +: 18];
    wire signed [17:0] term_q  = table_q[18*offset +: 18];
    wire signed [18:0] diff_i  = {{3{value_i[15]}}, value_i} - {term_i[17], term_i};
    wire signed [18:0] diff_q  = {{3{value_q[15]}}, value_q} - {term_q[17], term_q};

    wire [15:0] sat_i = (diff_i > 19'sd32767)  ? 16'h7fff :
                        (diff_i < -19'sd32768) ? 16'h8000 : diff_i[15:0];
    wire [15:0] sat_q = (diff_q > 19'sd32767)  ? 16'h7fff :
                        (diff_q < -19'sd32768) ? 16'h8000 : diff_q[15:0];

    reg new_bin_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_value     <= 32'd0;
            write_enable  <= 1'b0;
            new_bin_valid <= 1'b0;
        end else begin
            write_enable  <= data_valid & in_span;
            new_bin_valid <= data_valid & bin_valid;
            if (data_valid) begin
                new_value <= in_span ? {sat_i, sat_q} : data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Squares of the new value
    // ------------------------------------------------------------------------
    wire signed [15:0] new_i     = new_value[31:16];
    wire signed [15:0] new_q     = new_value[15:0];
    wire signed [31:0] product_i = new_i * new_i;
    wire signed [31:0] product_q = new_q * new_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_i     <= 31'd0;
            square_q     <= 31'd0;
            square_valid <= 1'b0;
        end else begin
            square_valid <= new_bin_valid;
            if (new_bin_valid) begin
                square_i <= product_i[30:0];
                square_q <= product_q[30:0];
            end
        end
    end

endmodule
