// ============================================================================
// csr_outstage.v : recorder stream output stage and port buffer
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

    // ------------------------------------------------------------------------
    // Beat choice
    // ------------------------------------------------------------------------
    // A beat is chosen whenever the spare entry is empty. That is a register,
    // so rec_ready reaches only the registers of this stage, which sit at
    // the recorder pins.
    reg  [63:0] hold_data;
    reg         hold_valid;
    reg  [1:0]  hold_kind;
    reg         hold_last;

    wire        free        = ~hold_valid;
    wire        chosen      = free & (snap_valid | path_valid | dop_beat_valid);
    wire [63:0] chosen_data = snap_valid ? snap_data : (path_valid ? path_data : dop_beat_data);
    wire [1:0]  chosen_kind = snap_valid ? KIND_SNAPSHOT : (path_valid ? KIND_PATH : KIND_DOPPLER);
    wire        chosen_last = snap_valid ? snap_last : (path_valid ? path_last : dop_beat_last);

    assign snap_take      = free & snap_valid;
    assign path_take      = free & ~snap_valid & path_valid;
    assign dop_beat_ready = free & ~snap_valid & ~path_valid;

    // ------------------------------------------------------------------------
    // Port registers and spare entry
    // ------------------------------------------------------------------------
    wire port_load = ~rec_valid | rec_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_data  <= 64'd0;
            rec_valid <= 1'b0;
            rec_kind  <= KIND_SNAPSHOT;
            rec_last  <= 1'b0;
        end else if (port_load) begin
            rec_valid <= hold_valid | chosen;
            if (hold_valid) begin
                rec_data <= hold_data;
                rec_kind <= hold_kind;
                rec_last <= hold_last;
            end else if (chosen) begin
                rec_data <= chosen_data;
                rec_kind <= chosen_kind;
                rec_last <= chosen_last;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_data  <= 64'd0;
            hold_valid <= 1'b0;
            hold_kind  <= KIND_SNAPSHOT;
            hold_last  <= 1'b0;
        end else if (port_load) begin
            hold_valid <= 1'b0;
        end else if (chosen) begin
            hold_valid <= 1'b1;
            hold_data  <= chosen_data;
            hold_kind  <= chosen_kind;
            hold_last  <= chosen_last;
        end
    end

endmodule
