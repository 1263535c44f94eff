// ============================================================================
// csr_max4.v : four-way maximum, ties to the lower input
// ============================================================================
module csr_max4 #(
    parameter WIDTH = 36,
    parameter KEY   = 32
) (
    input  wire [4*WIDTH-1:0] candidates,
    output wire [WIDTH-1:0]   best,
    output wire [1:0]         index
);

    wire [WIDTH-1:0] c0 = candidates[0*WIDTH +: WIDTH];
    wire [WIDTH-1:0] c1 = candidates[1*WIDTH +: WIDTH];
    wire [WIDTH-1:0] c2 = candidates[2*WIDTH +: WIDTH];
    wire [WIDTH-1:0] c3 = candidates[3*WIDTH +: WIDTH];

    // An upper input wins only when its key is strictly greater
    wire             upper01 = c1[WIDTH-1 -: KEY] > c0[WIDTH-1 -: KEY];
    wire [WIDTH-1:0] best01  = upper01 ? c1 : c0;
    wire             upper23 = c3[WIDTH-1 -: KEY] > c2[WIDTH-1 -: KEY];
    wire [WIDTH-1:0] best23  = upper23 ? c3 : c2;
    wire             upper   = best23[WIDTH-1 -: KEY] > best01[WIDTH-1 -: KEY];

    assign best  = upper ? best23 : best01;
    assign index = upper ? {1'b1, upper23} : {1'b0, upper01};

endmodule
