// ============================================================================
// csr_doppler_unload.v : bank unload into Doppler record beats
// ============================================================================
module csr_doppler_unload (
    input  wire         clk,
    input  wire         rst_n,

    // Record control
    input  wire         start,
    input  wire [2:0]   start_bank,
    input  wire         start_cut_only,
    input  wire         stop,
    input  wire         tag_valid,
    input  wire [9:0]   tag_w0,
    input  wire [8:0]   tag_w,

    // Lanes
    input  wire [383:0] lane_data,
    output wire         lane_read,
    output wire [7:0]   lane_addr,
    output wire         lane_enable,
    output reg  [2:0]   bank,
    output wire         idle,
    output wire         lanes_busy,

    // Beat stream
    output wire         dop_beat_valid,
    input  wire         dop_beat_ready,
    output wire [63:0]  dop_beat_data,
    output wire         dop_beat_last
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN  = 2'd1;
    localparam [1:0] CUT  = 2'd2;

    reg  [1:0]  state;
    reg  [8:0]  record_w;
    reg  [7:0]  read_addr;
    reg  [8:0]  read_left;
    reg  [8:0]  sent;
    reg         flight1;
    reg         flight2;
    reg         flight3;
    reg  [2:0]  count;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [47:0] entry [0:3];
    wire        issue;
    wire        in_flight;
    wire [2:0]  credits;
    wire        accept;
    wire        record_done;
    wire        push;
    wire [47:0] head;
    wire [47:0] selected;

    assign issue       = (state == RUN) && (read_left != 9'd0) && (credits < 3'd4);
    assign in_flight   = flight1 || flight2 || flight3;
    assign credits     = count + {2'b00, flight1} + {2'b00, flight2} + {2'b00, flight3};
    assign accept      = dop_beat_valid && dop_beat_ready;
    assign record_done = (state == RUN) && accept && (sent + 9'd1 == record_w);

    assign lane_read   = issue;
    assign lane_addr   = read_addr;
    assign lane_enable = issue || flight2;
    assign idle        = (state == IDLE) && !in_flight;
    assign lanes_busy  = (state == RUN) || in_flight;

    // ------------------------------------------------------------------------
    // Record state. At its deadline an unfinished record sends one more
    // beat, marked cut and last.
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            bank     <= 3'd0;
            record_w <= 9'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= start_cut_only ? CUT : RUN;
                        bank     <= start_bank;
                        record_w <= tag_w;
                    end
                end
                RUN: begin
                    if (record_done) begin
                        state <= IDLE;
                    end else if (stop) begin
                        state <= CUT;
                    end
                end
                default: begin
                    if (accept) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Bank reads, three edges to the beat buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr <= 8'd0;
            read_left <= 9'd0;
            sent      <= 9'd0;
            flight1   <= 1'b0;
            flight2   <= 1'b0;
            flight3   <= 1'b0;
        end else begin
            flight1 <= issue;
            flight2 <= flight1;
            flight3 <= flight2;
            if (state == IDLE && start) begin
                read_addr <= 8'd0;
                read_left <= tag_w;
                sent      <= 9'd0;
            end else begin
                if (issue) begin
                    read_addr <= read_addr + 8'd1;
                    read_left <= read_left - 9'd1;
                end
                if (accept) begin
                    sent <= sent + 9'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------
    // Reads still in flight when a cut beat is taken are dropped
    assign selected = lane_data[bank * 48 +: 48];
    assign push     = flight3 && (state != IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count         <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else if (state == CUT && accept) begin
            count         <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            count <= count + {2'b00, push} - {2'b00, accept};
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (accept) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry[0] <= 48'd0;
            entry[1] <= 48'd0;
            entry[2] <= 48'd0;
            entry[3] <= 48'd0;
        end else if (push) begin
            entry[write_pointer] <= selected;
        end
    end

    // A waiting beat turns into the cut beat in place, so valid never falls
    // before the beat is taken. A cut beat with no bin read for it carries
    // zero data.
    assign head           = (count != 3'd0) ? entry[read_pointer] : 48'd0;
    assign dop_beat_valid = (count != 3'd0) || (state == CUT && !in_flight);
    assign dop_beat_last  = (state == CUT) || (sent + 9'd1 == record_w);
    assign dop_beat_data  = {tag_valid, (state == CUT), bank, 1'b0, tag_w0, head};

endmodule
