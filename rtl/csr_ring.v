// ============================================================================
// csr_ring.v : configuration ring shift path and transfer request
// ============================================================================
module csr_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_sync_n,
    input  wire        rst_n,
    input  wire        clk_in_reset_ring,
    input  wire        ring_in,
    input  wire        ring_shift,
    input  wire        ring_update,
    output wire        ring_out,
    output reg         req,
    input  wire        ack,
    output reg  [1:0]  held_kind,
    output reg         held_capture,
    output reg  [89:0] held_data,
    input  wire [52:0] status_held
);

    // The low two bits of a segment code are its transfer kind, and 2'b11
    // (STATUS and BYPASS) writes nothing.
    localparam [2:0] SEG_CTRL   = 3'd0;
    localparam [2:0] SEG_CODE   = 3'd2;
    localparam [2:0] SEG_STATUS = 3'd3;
    localparam [2:0] SEG_BYPASS = 3'd7;

    reg  [3:0]  selector;
    reg  [2:0]  segment;
    reg  [89:0] shifter;
    reg  [89:0] shifted;
    reg         update_lost;
    reg         clk_rst_seen;
    wire        ack_sync;

    // ------------------------------------------------------------------------
    // Update decode
    // ------------------------------------------------------------------------
    wire [2:0] segment_next = (selector[3:2] != 2'b00) ? SEG_BYPASS : {1'b0, selector[1:0]};

    wire write    = (segment[1:0] != 2'b11);
    wire capture  = (segment_next == SEG_STATUS);
    wire transfer = write | capture;
    wire busy     = req | ack_sync | clk_in_reset_ring;
    wire accept   = ring_update & ~busy;
    wire refuse   = ring_update & busy;

    wire status_load = req & ack_sync & held_capture;

    // ------------------------------------------------------------------------
    // Selector stage and segment in the ring
    // ------------------------------------------------------------------------
    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            selector <= 4'd0;
        end else if (ring_shift) begin
            selector <= {ring_in, selector[3:1]};
        end
    end

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            segment <= SEG_CTRL;
        end else if (accept) begin
            segment <= segment_next;
        end
    end

    // ------------------------------------------------------------------------
    // Segment shift register
    // ------------------------------------------------------------------------
    // One register serves every segment. Data of segment N sits in bits
    // N-1 to 0, so the selector stage enters at bit N-1 and bit 0 always
    // drives ring_out.
    always @(*) begin
        shifted = {selector[0], shifter[89:1]};
        if ((segment == SEG_CTRL) || (segment == SEG_STATUS)) begin
            shifted[63] = selector[0];
        end
        if (segment == SEG_CODE) begin
            shifted[25] = selector[0];
        end
        if (segment == SEG_BYPASS) begin
            shifted[0] = selector[0];
        end
    end

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            shifter <= 90'd0;
        end else if (accept) begin
            shifter <= 90'd0;
        end else if (status_load) begin
            shifter[63:0] <= {4'd0, status_held[52:5], 5'd0, status_held[4:1], update_lost, status_held[0], clk_rst_seen};
        end else if (ring_shift) begin
            shifter <= shifted;
        end
    end

    assign ring_out = shifter[0];

    // ------------------------------------------------------------------------
    // Held transfer and request
    // ------------------------------------------------------------------------
    // No reset reaches the held register, so a reset of either side never
    // changes data that the clk side may be applying.
    always @(posedge ring_clk) begin
        if (accept && transfer) begin
            held_kind    <= segment[1:0];
            held_capture <= capture;
            held_data    <= shifter;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            req <= 1'b0;
        end else if (accept && transfer) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

    csr_sync2 u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_sync_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // ------------------------------------------------------------------------
    // Ring-side status bits
    // ------------------------------------------------------------------------
    always @(posedge ring_clk or negedge ring_rst_sync_n) begin
        if (!ring_rst_sync_n) begin
            update_lost <= 1'b0;
        end else if (refuse) begin
            update_lost <= 1'b1;
        end else if (status_load) begin
            update_lost <= 1'b0;
        end
    end

    // Set asynchronously by the clk reset and left alone by the ring reset,
    // so that the bit reports every clk reset since the last read. The clear
    // waits until the clk side has left reset, which also keeps the set's
    // release away from a clearing edge.
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_rst_seen <= 1'b1;
        end else if (status_load && !clk_in_reset_ring) begin
            clk_rst_seen <= 1'b0;
        end
    end

endmodule
