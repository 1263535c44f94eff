// ============================================================================
// csr_corr_tap_group.v : weighted sum of four taps
// ============================================================================
module csr_corr_tap_group (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] samples,
    input  wire [3:0]  weights,
    input  wire [3:0]  enables,
    output reg  [9:0]  sum_i,
    output reg  [9:0]  sum_q,
    output reg         carry
);

    wire [7:0] term_i [0:3];
    wire [7:0] term_q [0:3];
    wire [3:0] negate;

    // Conditional negate
    // A tap with weight 1 gives the ones' complement here. Its +1 is added
    // as a carry input further on.
    genvar tap;

    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_term
            wire [7:0] flip;

            assign flip         = {8{weights[tap]}};
            assign negate[tap]  = enables[tap] & weights[tap];
            assign term_i[tap]  = {8{enables[tap]}} & (samples[16*tap+15:16*tap+8] ^ flip);
            assign term_q[tap]  = {8{enables[tap]}} & (samples[16*tap+7:16*tap] ^ flip);
        end
    endgenerate

    // Two tree levels
    // Terms are added in offset binary (MSB inverted), which needs no sign
    // extension. Four offsets of 128 make 512, removed by inverting bit 9.
    // Three corrections go into carry inputs here and the fourth is passed
    // to the next stage.
    wire [8:0] pair0_i;
    wire [8:0] pair1_i;
    wire [8:0] pair0_q;
    wire [8:0] pair1_q;
    wire [9:0] total_i;
    wire [9:0] total_q;

    assign pair0_i = {1'b0, term_i[0] ^ 8'h80} + {1'b0, term_i[1] ^ 8'h80} + {8'd0, negate[0]};
    assign pair1_i = {1'b0, term_i[2] ^ 8'h80} + {1'b0, term_i[3] ^ 8'h80} + {8'd0, negate[1]};
    assign pair0_q = {1'b0, term_q[0] ^ 8'h80} + {1'b0, term_q[1] ^ 8'h80} + {8'd0, negate[0]};
    assign pair1_q = {1'b0, term_q[2] ^ 8'h80} + {1'b0, term_q[3] ^ 8'h80} + {8'd0, negate[1]};

    assign total_i = ({1'b0, pair0_i} + {1'b0, pair1_i} + {9'd0, negate[2]}) ^ 10'h200;
    assign total_q = ({1'b0, pair0_q} + {1'b0, pair1_q} + {9'd0, negate[2]}) ^ 10'h200;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 10'd0;
            sum_q <= 10'd0;
            carry <= 1'b0;
        end else begin
            sum_i <= total_i;
            sum_q <= total_q;
            carry <= negate[3];
        end
    end

endmodule
