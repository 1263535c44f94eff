// ============================================================================
// csr_snap_reader.v : snapshot record reader behind the writer
// ============================================================================
module csr_snap_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_first,
    input  wire        wr_done,
    input  wire [15:0] wr_period,
    input  wire [9:0]  wr_bin,
    input  wire [9:0]  wr_len,
    input  wire        wr_clean,
    input  wire [3:0]  wr_q,
    input  wire        wr_mark_err,
    output wire        rd_req,
    output wire        rd_half,
    output wire        rd_pair,
    output wire [7:0]  rd_addr,
    input  wire        rd_gnt,
    input  wire [63:0] rd_data,
    input  wire        rd_dvalid,
    input  wire        ext_start,
    input  wire [15:0] ext_snap,
    output reg         rdr_done,
    output reg  [15:0] rdr_done_snap,
    output wire        snap_valid,
    output wire [63:0] snap_data,
    output wire        snap_last,
    input  wire        snap_take,
    output reg         cut_event
);

    localparam KIND_DATA   = 2'd0;
    localparam KIND_TAIL   = 2'd1;
    localparam KIND_STATUS = 2'd2;

    // ------------------------------------------------------------------------
    // Snapshot contexts, indexed by the snapshot number modulo 4
    // ------------------------------------------------------------------------
    // Four contexts keep the status of records that a stall of two periods
    // leaves unsent.
    wire [3:0]  ctx_valid;
    wire [3:0]  ctx_complete;
    wire [3:0]  ctx_mark;
    wire [3:0]  ctx_clean;
    wire [63:0] ctx_number;
    wire [39:0] ctx_len;
    wire [15:0] ctx_q;

    wire [1:0] wr_slot = wr_period[1:0];

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_context
            wire start  = wr_first & (wr_slot == index);
            wire finish = wr_done & (wr_slot == index);

            reg        valid;
            reg        complete;
            reg        mark;
            reg        clean;
            reg [15:0] number;
            reg [9:0]  length;
            reg [3:0]  phase;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid    <= 1'b0;
                    complete <= 1'b0;
                    mark     <= 1'b0;
                    clean    <= 1'b0;
                    number   <= 16'd0;
                    length   <= 10'd0;
                    phase    <= 4'd0;
                end else begin
                    if (start) begin
                        valid    <= 1'b1;
                        complete <= 1'b0;
                        clean    <= wr_clean;
                        number   <= wr_period;
                        length   <= wr_len;
                        phase    <= wr_q;
                    end
                    if (finish) begin
                        complete <= 1'b1;
                        mark     <= wr_mark_err;
                    end
                end
            end

            assign ctx_valid[index]          = valid;
            assign ctx_complete[index]       = complete;
            assign ctx_mark[index]           = mark;
            assign ctx_clean[index]          = clean;
            assign ctx_number[16*index +: 16] = number;
            assign ctx_len[10*index +: 10]    = length;
            assign ctx_q[4*index +: 4]        = phase;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fetch side
    // ------------------------------------------------------------------------
    reg        fetch_on;
    reg [15:0] fetch_number;
    reg [8:0]  fetch_beat;
    reg        out_on;
    reg [15:0] out_number;
    reg        deadline_any;
    reg [15:0] deadline_number;
    reg [2:0]  fifo_count;
    reg        tag1_valid;
    reg [1:0]  tag1_kind;
    reg [1:0]  tag1_slot;
    reg        tag2_valid;
    reg [1:0]  tag2_kind;
    reg [1:0]  tag2_slot;
    reg        tag3_valid;
    reg [1:0]  tag3_kind;
    reg [1:0]  tag3_slot;

    wire [1:0]  slot        = fetch_number[1:0];
    wire [9:0]  len         = ctx_len[10*slot +: 10];
    wire        complete    = ctx_complete[slot];
    wire        ready       = fetch_on & ctx_valid[slot] & (ctx_number[16*slot +: 16] == fetch_number);
    wire [8:0]  last_beat   = len[9:1];
    wire        full_beat   = fetch_beat < last_beat;
    wire [9:0]  available   = complete ? len : wr_bin;
    wire [9:0]  pair_end    = {fetch_beat, 1'b0} + 10'd2;
    wire        data_ready  = full_beat ? (pair_end <= available) : (available == len);
    wire        need_read   = full_beat | len[0];
    // A beat holds its place for four cycles, from the SRAM input register
    // to the queue, so five places keep one beat a cycle.
    wire [3:0]  used        = {1'b0, fifo_count} + {3'd0, tag1_valid} + {3'd0, tag2_valid} + {3'd0, tag3_valid};
    wire        cut_mode;
    wire        want        = ready & data_ready & (used < 4'd5) & ~cut_mode;
    wire        fetch       = want & (~need_read | rd_gnt);
    wire [1:0]  fetch_kind  = full_beat ? KIND_DATA : (len[0] ? KIND_TAIL : KIND_STATUS);

    assign rd_req  = want & need_read;
    assign rd_half = fetch_number[0];
    assign rd_pair = fetch_beat[0];
    assign rd_addr = fetch_beat[8:1];

    // ------------------------------------------------------------------------
    // Arriving beat
    // ------------------------------------------------------------------------
    wire [31:0] arrive_status = {ctx_number[16*tag3_slot +: 16], 1'b0, ctx_mark[tag3_slot],
                                 ctx_clean[tag3_slot], 9'd0, ctx_q[4*tag3_slot +: 4]};
    wire        arrive        = tag3_valid & (rd_dvalid | (tag3_kind == KIND_STATUS));
    wire [63:0] arrive_data   = (tag3_kind == KIND_DATA) ? rd_data :
                                (tag3_kind == KIND_TAIL) ? {rd_data[63:32], arrive_status} :
                                                           {32'd0, arrive_status};
    wire        arrive_last   = tag3_kind != KIND_DATA;

    // ------------------------------------------------------------------------
    // Beat queue
    // ------------------------------------------------------------------------
    // Every beat enters the queue before it is offered, so the read data
    // cross the die from the banks' first flops into these registers.
    reg [64:0] entry0;
    reg [64:0] entry1;
    reg [64:0] entry2;
    reg [64:0] entry3;
    reg [64:0] entry4;

    // A record is overdue once extraction has started on its snapshot. It
    // then ends with one status beat, and every queued beat is dropped.
    // After a stall of four periods or more its context holds a newer
    // snapshot, and the status is rebuilt. The mark error is sticky from
    // reset, so it is set for every record from the first one that ends
    // with it, clean is 0 only for the first record after reset, and q is
    // n modulo 16.
    reg         mark_seen;
    reg  [15:0] mark_number;
    reg         out_marked;
    reg         out_first;

    wire [1:0]  out_slot   = out_number[1:0];
    wire        out_known  = ctx_valid[out_slot] & (ctx_number[16*out_slot +: 16] == out_number);
    wire        out_mark   = out_marked | (mark_seen & (out_number == mark_number));
    wire [31:0] cut_status = out_known ? {out_number, 1'b1, ctx_mark[out_slot], ctx_clean[out_slot], 9'd0, ctx_q[4*out_slot +: 4]} :
                                         {out_number, 1'b1, out_mark, ~out_first, 9'd0, out_number[3:0]};
    wire [15:0] overdue_by = deadline_number - out_number;

    assign cut_mode = out_on & deadline_any & (overdue_by < 16'h8000);

    wire [64:0] head      = cut_mode ? {1'b1, 32'd0, cut_status} : entry0;
    wire        take_fifo = snap_take & ~cut_mode;
    wire [2:0]  push_slot = take_fifo ? fifo_count - 3'd1 : fifo_count;
    wire        finished  = snap_take & head[64];
    wire [15:0] start_by  = ext_snap - out_number;
    wire        cut_start = ext_start & out_on & (start_by < 16'h8000) & ~(finished & (ext_snap == out_number));

    assign snap_valid = cut_mode | (fifo_count != 3'd0);
    assign snap_data  = head[63:0];
    assign snap_last  = head[64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0     <= 65'd0;
            entry1     <= 65'd0;
            entry2     <= 65'd0;
            entry3     <= 65'd0;
            entry4     <= 65'd0;
            fifo_count <= 3'd0;
        end else if (cut_mode) begin
            fifo_count <= 3'd0;
        end else begin
            if (take_fifo) begin
                entry0 <= entry1;
                entry1 <= entry2;
                entry2 <= entry3;
                entry3 <= entry4;
            end
            if (arrive) begin
                if (push_slot == 3'd0) begin
                    entry0 <= {arrive_last, arrive_data};
                end else if (push_slot == 3'd1) begin
                    entry1 <= {arrive_last, arrive_data};
                end else if (push_slot == 3'd2) begin
                    entry2 <= {arrive_last, arrive_data};
                end else if (push_slot == 3'd3) begin
                    entry3 <= {arrive_last, arrive_data};
                end else begin
                    entry4 <= {arrive_last, arrive_data};
                end
            end
            fifo_count <= fifo_count + {2'b00, arrive} - {2'b00, take_fifo};
        end
    end

    // ------------------------------------------------------------------------
    // Sequence of records
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_on        <= 1'b0;
            fetch_number    <= 16'd0;
            fetch_beat      <= 9'd0;
            out_on          <= 1'b0;
            out_number      <= 16'd0;
            deadline_any    <= 1'b0;
            deadline_number <= 16'd0;
            tag1_valid      <= 1'b0;
            tag1_kind       <= KIND_DATA;
            tag1_slot       <= 2'd0;
            tag2_valid      <= 1'b0;
            tag2_kind       <= KIND_DATA;
            tag2_slot       <= 2'd0;
            tag3_valid      <= 1'b0;
            tag3_kind       <= KIND_DATA;
            tag3_slot       <= 2'd0;
            rdr_done        <= 1'b0;
            rdr_done_snap   <= 16'd0;
            cut_event       <= 1'b0;
            mark_seen       <= 1'b0;
            mark_number     <= 16'd0;
            out_marked      <= 1'b0;
            out_first       <= 1'b1;
        end else begin
            rdr_done  <= 1'b0;
            cut_event <= cut_start;

            // first snapshot after reset
            if (!fetch_on && wr_first) begin
                fetch_on     <= 1'b1;
                fetch_number <= wr_period;
                out_on       <= 1'b1;
                out_number   <= wr_period;
            end

            if (ext_start) begin
                deadline_any    <= 1'b1;
                deadline_number <= ext_snap;
            end

            tag1_valid <= fetch;
            tag2_valid <= tag1_valid & ~cut_mode;
            tag3_valid <= tag2_valid & ~cut_mode;
            if (fetch) begin
                tag1_kind <= fetch_kind;
                tag1_slot <= slot;
            end
            if (tag1_valid) begin
                tag2_kind <= tag1_kind;
                tag2_slot <= tag1_slot;
            end
            if (tag2_valid) begin
                tag3_kind <= tag2_kind;
                tag3_slot <= tag2_slot;
            end

            // an overdue record restarts the fetch side at the next record
            if (cut_mode) begin
                fetch_beat   <= 9'd0;
                fetch_number <= out_number + 16'd1;
            end else if (fetch) begin
                if (fetch_beat == last_beat) begin
                    fetch_beat   <= 9'd0;
                    fetch_number <= fetch_number + 16'd1;
                end else begin
                    fetch_beat <= fetch_beat + 9'd1;
                end
            end

            if (finished) begin
                rdr_done      <= 1'b1;
                rdr_done_snap <= out_number;
                out_number    <= out_number + 16'd1;
                out_first     <= 1'b0;
            end

            // first record that ends with a mark error
            if (wr_done && wr_mark_err && !mark_seen) begin
                mark_seen   <= 1'b1;
                mark_number <= wr_period;
            end
            out_marked <= out_mark;
        end
    end

endmodule
