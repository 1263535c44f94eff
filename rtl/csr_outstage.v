// ============================================================================
// csr_outstage.v : recorder stream output stage
// ============================================================================
module csr_outstage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        snap_valid,
    input  wire [63:0] snap_data,
    input  wire        snap_last,
    output wire        snap_take,
    input  wire        path_valid,
    input  wire [63:0] path_data,
    input  wire        path_last,
    output wire        path_take,
    input  wire        dop_beat_valid,
    input  wire [63:0] dop_beat_data,
    input  wire        dop_beat_last,
    output wire        dop_beat_ready,
    output reg  [63:0] rec_data,
    output reg         rec_valid,
    output reg  [1:0]  rec_kind,
    output reg         rec_last,
    input  wire        rec_ready
);

    localparam KIND_SNAPSHOT = 2'd0;
    localparam KIND_PATH     = 2'd1;
    localparam KIND_DOPPLER  = 2'd2;

    // A new beat is chosen only when no beat waits at the port
    wire free = ~rec_valid | rec_ready;

    assign snap_take      = free & snap_valid;
    assign path_take      = free & ~snap_valid & path_valid;
    assign dop_beat_ready = free & ~snap_valid & ~path_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data  <= 64'd0;
            rec_valid <= 1'b0;
            rec_kind  <= KIND_SNAPSHOT;
            rec_last  <= 1'b0;
        end else if (free) begin
            rec_valid <= snap_valid | path_valid | dop_beat_valid;
            if (snap_valid) begin
                rec_data <= snap_data;
                rec_kind <= KIND_SNAPSHOT;
                rec_last <= snap_last;
            end else if (path_valid) begin
                rec_data <= path_data;
                rec_kind <= KIND_PATH;
                rec_last <= path_last;
            end else if (dop_beat_valid) begin
                rec_data <= dop_beat_data;
                rec_kind <= KIND_DOPPLER;
                rec_last <= dop_beat_last;
            end
        end
    end

endmodule
