// ============================================================================
// csr_doppler_unload.v : bank unload into Doppler record beats
// ============================================================================
module csr_doppler_unload (
    input  wire         clk,
    input  wire         rst_n,

    // Record control
    input  wire         start,
    input  wire [2:0]   start_bank,
    input  wire         stop,
    input  wire         tag_valid,
    input  wire [9:0]   tag_w0,
    input  wire [8:0]   tag_w,

    // Bank 0 sums of window bins 0 to 3 in the eighth snapshot
    input  wire         fill_write,
    input  wire [1:0]   fill_addr,
    input  wire [47:0]  fill_data,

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
    output wire         dop_beat_last,
    output reg          cut_event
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
    reg  [2:0]  cut_count;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [47:0] entry [0:3];
    reg  [3:0]  entry_cut;
    reg  [13:0] entry_tag [0:3];
    reg         fill_pending;
    reg  [1:0]  fill_slot;
    reg  [3:0]  filled;
    wire        issue;
    wire        in_flight;
    wire [2:0]  credits;
    wire        offer;
    wire        accept;
    wire        head_cut;
    wire        record_done;
    wire        record_held;
    wire [1:0]  record_slot;
    wire        convert;
    wire        cut_done;
    wire        push;
    wire        fill;
    wire [3:0]  fill_mask;
    wire        prefilled;
    wire [47:0] selected;
    wire [47:0] head;
    wire [13:0] head_tag;

    assign issue       = (state == RUN) && (read_left != 9'd0) && (credits < 3'd4);
    assign in_flight   = flight1 || flight2 || flight3;
    assign credits     = count + {2'b00, flight1} + {2'b00, flight2} + {2'b00, flight3};
    assign offer       = (count != 3'd0) && (state != CUT);
    assign accept      = offer && dop_beat_ready;
    assign head_cut    = entry_cut[read_pointer];
    assign record_done = (state == RUN) && accept && !head_cut && (sent + 9'd1 == record_w);

    assign lane_read   = issue;
    assign lane_addr   = read_addr;
    assign lane_enable = issue || flight2;
    assign idle        = (state == IDLE) && !in_flight;
    assign lanes_busy  = (state == RUN) || in_flight;

    // ------------------------------------------------------------------------
    // Cut beats and bank 0 prefill
    // ------------------------------------------------------------------------
    // Cut beats wait at the head of the beat buffer, cut_count of them, and
    // the running record's beats follow. At its deadline a record keeps its
    // next window bin as its cut beat and frees the unload for the next bank.
    // A record with no bin in the buffer by then, because four cut beats fill
    // it, is lost.
    assign record_held = (count > cut_count);
    assign record_slot = read_pointer + cut_count[1:0];
    assign convert     = (state == CUT) && record_held;
    assign cut_done    = (state == CUT) && (record_held || !in_flight);

    // Bank 0 starts with window bins 0 to 3 in the buffer, taken from the
    // eighth snapshot's writes, so that its first beat follows the last
    // accumulation write by two cycles.
    assign fill      = fill_pending && (state == IDLE) && (count == 3'd0);
    assign fill_mask = filled | ({3'b000, fill} << fill_slot);
    assign prefilled = (start_bank == 3'd0) && (&fill_mask) && (count == 3'd0);

    // ------------------------------------------------------------------------
    // Record state
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            bank      <= 3'd0;
            record_w  <= 9'd0;
            cut_event <= 1'b0;
        end else begin
            cut_event <= cut_done;
            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= RUN;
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
                    if (cut_done) begin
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
            flight2 <= flight1 && !convert;
            flight3 <= flight2 && !convert;
            if (state == IDLE && start) begin
                read_addr <= prefilled ? 8'd4 : 8'd0;
                read_left <= prefilled ? tag_w - 9'd4 : tag_w;
                sent      <= 9'd0;
            end else begin
                if (state == RUN && stop) begin
                    read_left <= 9'd0;
                end else if (issue) begin
                    read_addr <= read_addr + 8'd1;
                    read_left <= read_left - 9'd1;
                end
                if (accept && !head_cut) begin
                    sent <= sent + 9'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------
    assign selected = lane_data[bank * 48 +: 48];
    assign push     = flight3 && (state != IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count         <= 3'd0;
            cut_count     <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else if (convert) begin
            count         <= cut_count + 3'd1;
            cut_count     <= cut_count + 3'd1;
            write_pointer <= record_slot + 2'd1;
        end else if (state == IDLE && start && prefilled) begin
            count         <= 3'd4;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            count <= count + {2'b00, push} - {2'b00, accept};
            if (accept && head_cut) begin
                cut_count <= cut_count - 3'd1;
            end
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
            entry[0]     <= 48'd0;
            entry[1]     <= 48'd0;
            entry[2]     <= 48'd0;
            entry[3]     <= 48'd0;
            entry_cut    <= 4'd0;
            entry_tag[0] <= 14'd0;
            entry_tag[1] <= 14'd0;
            entry_tag[2] <= 14'd0;
            entry_tag[3] <= 14'd0;
        end else begin
            if (push) begin
                entry[write_pointer]     <= selected;
                entry_cut[write_pointer] <= 1'b0;
            end
            if (fill) begin
                entry[fill_slot]     <= fill_data;
                entry_cut[fill_slot] <= 1'b0;
            end
            if (convert) begin
                entry_cut[record_slot] <= 1'b1;
                entry_tag[record_slot] <= {tag_valid, bank, tag_w0};
            end
        end
    end

    // Forwarded sums, one cycle behind the write command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pending <= 1'b0;
            fill_slot    <= 2'd0;
            filled       <= 4'd0;
        end else begin
            fill_pending <= fill_write;
            fill_slot    <= fill_addr;
            if (state == IDLE && start) begin
                filled <= 4'd0;
            end else if (fill) begin
                filled <= fill_mask;
            end
        end
    end

    // A cut beat carries the tag and bank of its own record, since it may
    // wait past the start of the next set.
    assign head          = entry[read_pointer];
    assign head_tag      = entry_tag[read_pointer];
    assign dop_beat_valid = offer;
    assign dop_beat_last  = head_cut || (sent + 9'd1 == record_w);
    assign dop_beat_data  = head_cut ? {head_tag[13], 1'b1, head_tag[12:10], 1'b0, head_tag[9:0], head}
                                     : {tag_valid, 1'b0, bank, 1'b0, tag_w0, head};

endmodule
