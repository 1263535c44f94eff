// Deliberate test bug: mutant 104 of the top's draw, dop_any stuck at 1
// ============================================================================
// csr_extractor.v : path extractor over one snapshot
// ============================================================================
`include "csr_params.vh"

module csr_extractor #(
    parameter BLOCKS = (`CSR_TAPS + 3) / 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [15:0]          cfg_threshold,
    input  wire [89:0]          cfg_resp,
    input  wire                 wr_done,
    input  wire [15:0]          wr_period,
    input  wire [9:0]           wr_bin,
    input  wire [9:0]           wr_len,
    input  wire [36*BLOCKS-1:0] block_max,
    input  wire                 rdr_done,
    input  wire [15:0]          rdr_done_snap,
    input  wire                 dop_done,
    input  wire [15:0]          dop_done_snap,
    output wire                 ext_rd_req,
    output wire [3:0]           ext_we,
    output wire                 ext_half,
    output wire [7:0]           ext_addr,
    output wire [127:0]         ext_wr_data,
    output wire                 ext_peak,
    output wire [1:0]           ext_peak_bank,
    input  wire                 ext_rd_gnt,
    input  wire [127:0]         ext_rd_data,
    input  wire [31:0]          ext_peak_data,
    output reg                  ext_start,
    output reg  [15:0]          ext_snap,
    output reg                  trk_valid,
    output wire [15:0]          trk_snap,
    output reg  [15:0]          trk_i,
    output reg  [15:0]          trk_q,
    output reg                  trk_none,
    output reg                  pfirst_valid,
    output wire [15:0]          pfirst_snap,
    output reg                  pfirst_found,
    output reg  [9:0]           pfirst_bin,
    output reg  [5:0]           pass_cycles,
    output reg                  pass_done,
    output reg  [5:0]           paths,
    output wire                 ev_cut,
    output wire                 path_valid,
    output wire [63:0]          path_data,
    output wire                 path_last,
    input  wire                 path_take
);

    // ------------------------------------------------------------------------
    // Snapshot under extraction
    // ------------------------------------------------------------------------
    reg        loaded;
    reg        running;
    reg [9:0]  len;
    reg [5:0]  path_limit;
    reg        rdr_ok;
    reg        dop_ok;
    reg        dop_ahead;
    reg        dop_any;
    reg [15:0] dop_last;

    // P = floor((L + 1) / 32), and the address and block of bin L - 1
    wire [5:0]  limit_new      = {1'b0, wr_len[9:5]} + {5'd0, &wr_len[4:0]};
    wire [7:0]  addr_last      = (len[1:0] == 2'd0) ? len[9:2] - 8'd1 : len[9:2];
    wire [5:0]  block_last     = (len[3:0] == 4'd0) ? len[9:4] - 6'd1 : len[9:4];

    // A pass takes 20 cycles, or up to 22 where its span can cover three
    // blocks, which needs a last block of 1 to 7 bins. A pass starts only
    // with 2 bins to spare beyond that.
    wire        three_blocks   = ~len[3] & (len[2:0] != 3'd0);
    wire [9:0]  pass_room      = three_blocks ? 10'd24 : 10'd22;
    wire [15:0] snap_next      = ext_snap + 16'd1;
    wire        writer_next    = (wr_period == snap_next);
    wire [9:0]  path_time      = {path_limit, 4'd0} + {2'd0, path_limit, 2'd0} + (three_blocks ? {3'd0, path_limit, 1'b0} : 10'd0);
    wire [9:0]  latest_bin     = len - 10'd8 - path_time;
    wire        writer_beyond  = (wr_period != ext_snap) & ~writer_next;
    wire [9:0]  bins_left      = wr_len - wr_bin;
    wire        time_short     = writer_next & (bins_left < pass_room);
    wire        time_stop      = writer_beyond | time_short;

    // The latest start also comes when no pass could start any more, which
    // only a period shorter than the snapshot's own brings about. Either way
    // the snapshot record's deadline falls inside period n + 1.
    wire        latest_start   = (writer_next & (wr_bin >= latest_bin)) | time_stop;

    // The Doppler reader is always waited for. The output reader and the
    // sending of the previous path list are waited for only until the latest
    // start, so that a stall that ends late in a period costs no path beat.
    // The wait is on list_busy, since path_valid drops for one cycle while a
    // waiting list is promoted.
    wire        list_busy;
    wire        go             = loaded & ~running & dop_ok & ((rdr_ok & ~list_busy) | latest_start);

    assign ext_half    = ext_snap[0];
    assign trk_snap    = ext_snap;
    assign pfirst_snap = ext_snap;

    // The Doppler reader reports a snapshot with nothing to read when its
    // period starts, before the snapshot is complete and before it reports
    // the snapshot ahead of it. Reports for the next snapshot are kept aside.
    wire dop_here = dop_done & (dop_done_snap == ext_snap);
    wire dop_next = dop_done & (dop_done_snap == snap_next);
    wire dop_load = (dop_done & (dop_done_snap == wr_period)) | (dop_ahead & (snap_next == wr_period)) |
                    (1'b1 & (dop_last == wr_period));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdr_ok    <= 1'b0;
            dop_ok    <= 1'b0;
            dop_ahead <= 1'b0;
            dop_any   <= 1'b0;
            dop_last  <= 16'd0;
        end else begin
            if (dop_done) begin
                dop_any  <= 1'b1;
                dop_last <= dop_done_snap;
            end
            if (wr_done) begin
                rdr_ok    <= 1'b0;
                dop_ok    <= dop_load;
                dop_ahead <= 1'b0;
            end else begin
                if (rdr_done && (rdr_done_snap == ext_snap)) begin
                    rdr_ok <= 1'b1;
                end
                if (dop_here) begin
                    dop_ok <= 1'b1;
                end
                if (dop_next) begin
                    dop_ahead <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block maxima and maximum tree
    // ------------------------------------------------------------------------
    wire [36*BLOCKS-1:0] work_max;
    wire                 max_write;
    wire [5:0]           max_write_block;
    wire [35:0]          max_write_value;
    wire [15:0]          peak_power;
    wire [3:0]           peak_position;
    wire [5:0]           peak_block;

    csr_ext_maxima u_maxima (
        .clk         (clk),
        .rst_n       (rst_n),
        .load        (wr_done),
        .load_len    (wr_len),
        .load_max    (block_max),
        .write       (max_write),
        .write_block (max_write_block),
        .write_value (max_write_value),
        .block_max   (work_max)
    );

    csr_max_tree u_tree (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (running),
        .block_max     (work_max),
        .peak_power    (peak_power),
        .peak_position (peak_position),
        .peak_block    (peak_block)
    );

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------
    reg        in_pass;
    reg [5:0]  pass_cycle;
    reg [5:0]  count;
    reg        cut_flag;
    reg [1:0]  slots_left;

    wire [9:0] peak_bin     = {peak_block, peak_position};
    wire       at_start     = in_pass & (pass_cycle == 6'd0);
    wire       at_peak      = in_pass & (pass_cycle == 6'd3);
    wire       limit_stop   = count == path_limit;
    wire       thr_stop     = peak_power <= cfg_threshold;
    wire       start_stop   = at_start & (limit_stop | time_stop);
    wire       peak_stop    = at_peak & thr_stop;
    wire       finish       = start_stop | peak_stop;
    wire       new_path     = at_peak & ~thr_stop;
    wire       pass_end     = max_write & (slots_left == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded       <= 1'b0;
            running      <= 1'b0;
            len          <= 10'd0;
            path_limit   <= 6'd0;
            ext_snap     <= 16'd0;
            ext_start    <= 1'b0;
            in_pass      <= 1'b0;
            pass_cycle   <= 6'd0;
            count        <= 6'd0;
            cut_flag     <= 1'b0;
            pass_done    <= 1'b0;
            pass_cycles  <= 6'd0;
            pfirst_valid <= 1'b0;
            pfirst_found <= 1'b0;
            pfirst_bin   <= 10'd0;
            trk_none     <= 1'b0;
            paths        <= 6'd0;
        end else begin
            ext_start    <= 1'b0;
            pass_done    <= 1'b0;
            pfirst_valid <= 1'b0;
            trk_none     <= 1'b0;

            // snapshot complete: take its maxima
            if (wr_done) begin
                loaded     <= 1'b1;
                running    <= 1'b0;
                in_pass    <= 1'b0;
                len        <= wr_len;
                path_limit <= limit_new;
                ext_snap   <= wr_period;
            end else if (go) begin
                running    <= 1'b1;
                in_pass    <= 1'b1;
                pass_cycle <= 6'd0;
                count      <= 6'd0;
                cut_flag   <= 1'b0;
                ext_start  <= 1'b1;
            end else if (finish) begin
                loaded       <= 1'b0;
                running      <= 1'b0;
                in_pass      <= 1'b0;
                cut_flag     <= start_stop & ~limit_stop;
                pfirst_valid <= 1'b1;
                pfirst_found <= count != 6'd0;
                trk_none     <= count == 6'd0;
                paths        <= count;
            end else if (pass_end) begin
                pass_done   <= 1'b1;
                pass_cycles <= pass_cycle + 6'd1;
                pass_cycle  <= 6'd0;
            end else if (in_pass && (pass_cycle != 6'd63)) begin
                pass_cycle <= pass_cycle + 6'd1;
            end

            if (new_path) begin
                count <= count + 6'd1;
                if (count == 6'd0) begin
                    pfirst_bin <= peak_bin;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Span of the response around the peak
    // ------------------------------------------------------------------------
    reg [9:0]  span_peak;
    reg [9:0]  span_low;
    reg [10:0] span_end;
    reg [9:0]  span_high;
    reg        span_wrap;
    reg [3:0]  wrap_offset;

    wire [10:0] low_raw   = {1'b0, peak_bin} - 11'd4;
    wire [10:0] high_raw  = {1'b0, peak_bin} + 11'd4;
    wire        low_wrap  = low_raw[10];
    wire        high_wrap = high_raw >= {1'b0, len};
    wire [9:0]  low_bin   = low_wrap ? (low_raw[9:0] + len) : low_raw[9:0];
    wire [9:0]  high_bin  = high_wrap ? (high_raw[9:0] - len) : high_raw[9:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_peak   <= 10'd0;
            span_low    <= 10'd0;
            span_end    <= 11'd0;
            span_high   <= 10'd0;
            span_wrap   <= 1'b0;
            wrap_offset <= 4'd0;
        end else if (new_path) begin
            span_peak   <= peak_bin;
            span_low    <= low_bin;
            span_end    <= {1'b0, low_bin} + 11'd8;
            span_high   <= high_bin;
            span_wrap   <= low_wrap | high_wrap;
            wrap_offset <= len[3:0] - low_bin[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Blocks and addresses to read
    // ------------------------------------------------------------------------
    reg        plan_valid;
    reg [5:0]  slot_block0;
    reg [5:0]  slot_block1;
    reg [5:0]  slot_block2;
    reg [11:0] sweep_mask;
    reg [7:0]  span_addr;
    reg [2:0]  span_left;
    reg [2:0]  remain0;
    reg [2:0]  remain1;
    reg [2:0]  remain2;

    wire [5:0] block_low   = span_low[9:4];
    wire [5:0] block_high  = span_high[9:4];
    wire       one_block   = block_low == block_high;
    wire       three_block = span_wrap & (block_low != block_last) & (block_high != block_last);
    wire [5:0] plan_block1 = three_block ? block_last : block_high;
    wire [2:0] plan_slots  = {three_block, ~one_block, 1'b1};
    wire [7:0] addr_low    = span_low[9:2];
    wire [7:0] addr_high   = span_high[9:2];
    wire       addr_wrap   = addr_high < addr_low;
    wire [7:0] span_wide   = addr_wrap ? (addr_last - addr_low + addr_high + 8'd2) : (addr_high - addr_low + 8'd1);
    wire [2:0] span_count  = span_wide[2:0];

    wire [11:0] plan_exists;
    wire [11:0] plan_sweep;

    genvar a;

    generate
        for (a = 0; a < 12; a = a + 1) begin : g_plan
            wire [5:0] block   = (a < 4) ? block_low : ((a < 8) ? plan_block1 : block_high);
            wire [7:0] address = {block, a[1:0]};
            wire       in_span = addr_wrap ? ((address >= addr_low) | (address <= addr_high)) :
                                             ((address >= addr_low) & (address <= addr_high));

            assign plan_exists[a] = plan_slots[a / 4] & ({address, 2'b00} < len);
            assign plan_sweep[a]  = plan_exists[a] & ~in_span;
        end
    endgenerate

    wire [2:0] plan_remain0 = {2'd0, plan_exists[0]} + {2'd0, plan_exists[1]} + {2'd0, plan_exists[2]} + {2'd0, plan_exists[3]};
    wire [2:0] plan_remain1 = {2'd0, plan_exists[4]} + {2'd0, plan_exists[5]} + {2'd0, plan_exists[6]} + {2'd0, plan_exists[7]};
    wire [2:0] plan_remain2 = {2'd0, plan_exists[8]} + {2'd0, plan_exists[9]} + {2'd0, plan_exists[10]} + {2'd0, plan_exists[11]};

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------
    reg        peak_read_pending;
    reg [3:0]  term_count;
    reg        peak_known;

    wire [3:0]   lane_we;
    wire [127:0] lane_value;
    reg  [3:0]   write_enable;
    reg  [7:0]   write_addr;
    reg  [127:0] write_data;

    wire        write_now    = |write_enable;
    wire        peak_read    = (at_peak & ~thr_stop) | peak_read_pending;
    wire [7:0]  peak_addr    = at_peak ? peak_bin[9:2] : span_peak[9:2];
    wire        sweep_any    = |sweep_mask;
    wire [3:0]  sweep_pick   = sweep_mask[0]  ? 4'd0  : sweep_mask[1]  ? 4'd1  :
                               sweep_mask[2]  ? 4'd2  : sweep_mask[3]  ? 4'd3  :
                               sweep_mask[4]  ? 4'd4  : sweep_mask[5]  ? 4'd5  :
                               sweep_mask[6]  ? 4'd6  : sweep_mask[7]  ? 4'd7  :
                               sweep_mask[8]  ? 4'd8  : sweep_mask[9]  ? 4'd9  :
                               sweep_mask[10] ? 4'd10 : 4'd11;
    wire [5:0]  sweep_block  = (sweep_pick[3:2] == 2'd0) ? slot_block0 :
                               (sweep_pick[3:2] == 2'd1) ? slot_block1 : slot_block2;
    wire [7:0]  sweep_addr   = {sweep_block, sweep_pick[1:0]};

    // Span addresses are read last, each only once its response terms are
    // due. The group read now is subtracted four cycles later, and every
    // group after it holds at least one span bin, so its last tap is at most
    // 4 - (groups left - 1), which needs 10 - (groups left) terms.
    wire [3:0]  terms_needed = 4'd9 - {1'b0, span_left};
    wire        span_ready   = (span_left != 3'd0) & peak_known & ((term_count + 4'd3) >= terms_needed);
    wire        read_now     = ~write_now & (peak_read | sweep_any | span_ready);
    wire [7:0]  read_addr    = peak_read ? peak_addr : (sweep_any ? sweep_addr : span_addr);
    wire        granted      = read_now & ext_rd_gnt;

    assign ext_rd_req    = read_now;
    assign ext_peak      = peak_read;
    assign ext_peak_bank = at_peak ? peak_bin[1:0] : span_peak[1:0];
    assign ext_we        = write_enable;
    assign ext_addr      = write_now ? write_addr : read_addr;
    assign ext_wr_data   = write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_read_pending <= 1'b0;
            plan_valid        <= 1'b0;
            slot_block0       <= 6'd0;
            slot_block1       <= 6'd0;
            slot_block2       <= 6'd0;
            sweep_mask        <= 12'd0;
            span_addr         <= 8'd0;
            span_left         <= 3'd0;
        end else begin
            plan_valid <= new_path;

            if (peak_read) begin
                peak_read_pending <= ~ext_rd_gnt;
            end

            if (plan_valid) begin
                slot_block0 <= block_low;
                slot_block1 <= plan_block1;
                slot_block2 <= block_high;
                sweep_mask  <= plan_sweep;
                span_addr   <= addr_low;
                span_left   <= span_count;
            end else if (granted && !peak_read) begin
                if (sweep_any) begin
                    sweep_mask[sweep_pick] <= 1'b0;
                end else begin
                    span_addr <= (span_addr == addr_last) ? 8'd0 : span_addr + 8'd1;
                    span_left <= span_left - 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read tags
    // ------------------------------------------------------------------------
    // A granted read passes the SRAM input register and the macro, and its
    // data are in the banks' first flops with tag1 and in read_data and
    // peak_value, beside the lanes, with tag2.
    reg        flight1_valid;
    reg        flight1_peak;
    reg [7:0]  flight1_addr;
    reg        flight2_valid;
    reg        flight2_peak;
    reg [7:0]  flight2_addr;
    reg        tag1_valid;
    reg        tag1_peak;
    reg [7:0]  tag1_addr;
    reg        tag2_valid;
    reg        tag2_peak;
    reg [7:0]  tag2_addr;
    reg [1:0]  tag2_slot;
    reg [3:0]  tag2_bin_valid;
    reg [3:0]  tag2_in_span;
    reg [15:0] tag2_offset;

    wire [5:0]  tag1_block = tag1_addr[7:2];
    wire [1:0]  tag1_slot  = (tag1_block == slot_block0) ? 2'd0 :
                             (tag1_block == slot_block1) ? 2'd1 : 2'd2;
    wire [3:0]  lane_bin_valid;
    wire [3:0]  lane_in_span;
    wire [15:0] lane_offset;

    genvar b;

    // A bin is in the span if it lies in the nine bins from the low end, or,
    // where the span wraps, at or below its high end. The offset needs only
    // four bits of either distance.
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_offset
            wire [9:0] bin     = {tag1_addr, b[1:0]};
            wire       in_low  = (bin >= span_low) & ({1'b0, bin} <= span_end);
            wire       in_head = span_wrap & (bin <= span_high);

            assign lane_bin_valid[b]     = bin < len;
            assign lane_in_span[b]       = (bin < len) & (in_low | in_head);
            assign lane_offset[4*b +: 4] = in_low ? (bin[3:0] - span_low[3:0]) : (bin[3:0] + wrap_offset);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight1_valid  <= 1'b0;
            flight1_peak   <= 1'b0;
            flight1_addr   <= 8'd0;
            flight2_valid  <= 1'b0;
            flight2_peak   <= 1'b0;
            flight2_addr   <= 8'd0;
            tag1_valid     <= 1'b0;
            tag1_peak      <= 1'b0;
            tag1_addr      <= 8'd0;
            tag2_valid     <= 1'b0;
            tag2_peak      <= 1'b0;
            tag2_addr      <= 8'd0;
            tag2_slot      <= 2'd0;
            tag2_bin_valid <= 4'd0;
            tag2_in_span   <= 4'd0;
            tag2_offset    <= 16'd0;
        end else begin
            flight1_valid <= granted & ~peak_read;
            flight1_peak  <= granted & peak_read;
            flight2_valid <= flight1_valid;
            flight2_peak  <= flight1_peak;
            tag1_valid    <= flight2_valid;
            tag1_peak     <= flight2_peak;
            tag2_valid    <= tag1_valid;
            tag2_peak     <= tag1_peak;
            if (granted) begin
                flight1_addr <= read_addr;
            end
            if (flight1_valid) begin
                flight2_addr <= flight1_addr;
            end
            if (flight2_valid) begin
                tag1_addr <= flight2_addr;
            end
            if (tag1_valid) begin
                tag2_addr      <= tag1_addr;
                tag2_slot      <= tag1_slot;
                tag2_bin_valid <= lane_bin_valid;
                tag2_in_span   <= lane_in_span;
                tag2_offset    <= lane_offset;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data, peak value and response terms
    // ------------------------------------------------------------------------
    reg  [127:0] read_data;
    reg  [31:0]  peak_value;
    reg  signed [9:0] response;
    reg  [79:0]  response_rest;
    wire [161:0] terms_i;
    wire [161:0] terms_q;
    reg  [4:0]   value_index;

    // Second register of the read data, so that the route from the banks'
    // first flops ends at a register and not in the multipliers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data  <= 128'd0;
            peak_value <= 32'd0;
        end else begin
            if (tag1_valid) begin
                read_data <= ext_rd_data;
            end
            if (tag1_peak) begin
                peak_value <= ext_peak_data;
            end
        end
    end

    // One tap a cycle from the registered peak value and the registered
    // response of the tap. All nine taps are taken from RESP with the peak,
    // so that a RESP write during the pass is first used by the next pass.
    wire               term_run   = (peak_known | tag2_peak) & (term_count < 4'd9);
    wire [3:0]         term_next  = term_count + 4'd1;
    wire signed [15:0] use_i      = peak_value[31:16];
    wire signed [15:0] use_q      = peak_value[15:0];
    wire signed [25:0] product_i  = use_i * response;
    wire signed [25:0] product_q  = use_q * response;
    wire signed [25:0] rounded_i  = product_i + 26'sd128;
    wire signed [25:0] rounded_q  = product_q + 26'sd128;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response      <= 10'd0;
            response_rest <= 80'd0;
            peak_known    <= 1'b0;
            term_count    <= 4'd0;
            value_index   <= 5'd0;
            trk_valid     <= 1'b0;
            trk_i         <= 16'd0;
            trk_q         <= 16'd0;
        end else begin
            trk_valid <= 1'b0;

            if (at_peak) begin
                response_rest <= cfg_resp[89:10];
            end else if (term_run) begin
                response_rest <= {10'd0, response_rest[79:10]};
            end

            if (new_path) begin
                response    <= cfg_resp[9:0];
                peak_known  <= 1'b0;
                term_count  <= 4'd0;
                value_index <= count[4:0];
            end else begin
                if (tag2_peak) begin
                    peak_known <= 1'b1;
                    if (value_index == 5'd0) begin
                        trk_valid <= 1'b1;
                        trk_i     <= peak_value[31:16];
                        trk_q     <= peak_value[15:0];
                    end
                end
                if (term_run) begin
                    term_count <= term_next;
                    response   <= response_rest[9:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes: subtraction, write-back and power
    // ------------------------------------------------------------------------
    reg [7:0] new_addr;
    reg [1:0] new_slot;
    reg       new_valid;
    reg [1:0] square_slot;
    reg [1:0] square_pos;
    reg       square_valid;

    wire [123:0] lane_square_i;
    wire [123:0] lane_square_q;
    wire [3:0]   lane_square_valid;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_lane
            csr_ext_lane u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .data_valid   (tag2_valid),
                .data         (read_data[32*b +: 32]),
                .bin_valid    (tag2_bin_valid[b]),
                .in_span      (tag2_in_span[b]),
                .offset       (tag2_offset[4*b +: 4]),
                .terms_i      (terms_i),
                .terms_q      (terms_q),
                .new_value    (lane_value[32*b +: 32]),
                .write_enable (lane_we[b]),
                .square_i     (lane_square_i[31*b +: 31]),
                .square_q     (lane_square_q[31*b +: 31]),
                .square_valid (lane_square_valid[b])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid    <= 1'b0;
            new_addr     <= 8'd0;
            new_slot     <= 2'd0;
            square_valid <= 1'b0;
            square_slot  <= 2'd0;
            square_pos   <= 2'd0;
        end else begin
            new_valid    <= tag2_valid;
            square_valid <= new_valid;
            if (tag2_valid) begin
                new_addr <= tag2_addr;
                new_slot <= tag2_slot;
            end
            if (new_valid) begin
                square_slot <= new_slot;
                square_pos  <= new_addr[1:0];
            end
        end
    end

    // Write-back one cycle after the new values, so that a span of four
    // address groups finishes its reads before the first write.
    // One register per tap, written with a decoded enable
    genvar k;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_term
            reg [17:0] term_i;
            reg [17:0] term_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    term_i <= 18'd0;
                    term_q <= 18'd0;
                end else if (!new_path && term_run && (term_count == k)) begin
                    term_i <= rounded_i[25:8];
                    term_q <= rounded_q[25:8];
                end
            end

            assign terms_i[18*k +: 18] = term_i;
            assign terms_q[18*k +: 18] = term_q;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
            write_addr   <= 8'd0;
            write_data   <= 128'd0;
        end else begin
            write_enable <= new_valid ? lane_we : 4'd0;
            if (new_valid && (|lane_we)) begin
                write_addr <= new_addr;
                write_data <= lane_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block maximum rebuild
    // ------------------------------------------------------------------------
    // Key {power, inverted position}: unique within a block, so the largest
    // key is the lowest bin among equal powers whatever the read order. Bins
    // at or above L get key 0, below that of position 0, which every block
    // read holds.
    wire [143:0] lane_key;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_key
            wire [31:0] power = {1'b0, lane_square_i[31*b +: 31]} + {1'b0, lane_square_q[31*b +: 31]};

            assign lane_key[36*b +: 36] = lane_square_valid[b] ? {power, ~square_pos, ~b[1:0]} : 36'd0;
        end
    endgenerate

    reg        pair_valid;
    reg [1:0]  pair_slot;
    reg [35:0] pair_key0;
    reg [35:0] pair_key1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_slot  <= 2'd0;
            pair_key0  <= 36'd0;
            pair_key1  <= 36'd0;
        end else begin
            pair_valid <= square_valid;
            if (square_valid) begin
                pair_slot <= square_slot;
                pair_key0 <= (lane_key[71:36] > lane_key[35:0]) ? lane_key[71:36] : lane_key[35:0];
                pair_key1 <= (lane_key[143:108] > lane_key[107:72]) ? lane_key[143:108] : lane_key[107:72];
            end
        end
    end

    reg [35:0] acc_key0;
    reg [35:0] acc_key1;
    reg [35:0] acc_key2;
    reg [2:0]  acc_has;

    // Three-way maximum of both pairs and the block so far, from compares
    // made side by side
    wire [35:0] acc_sel     = (pair_slot == 2'd0) ? acc_key0 : ((pair_slot == 2'd1) ? acc_key1 : acc_key2);
    wire        acc_has_sel = (pair_slot == 2'd0) ? acc_has[0] : ((pair_slot == 2'd1) ? acc_has[1] : acc_has[2]);
    wire        upper_pair  = pair_key1 > pair_key0;
    wire        acc_over0   = acc_sel > pair_key0;
    wire        acc_over1   = acc_sel > pair_key1;
    wire        acc_keep    = acc_has_sel & acc_over0 & acc_over1;
    wire [35:0] merged      = acc_keep ? acc_sel : (upper_pair ? pair_key1 : pair_key0);
    wire [2:0]  remain_sel  = (pair_slot == 2'd0) ? remain0 : ((pair_slot == 2'd1) ? remain1 : remain2);

    assign max_write       = pair_valid & (remain_sel == 3'd1);
    assign max_write_block = (pair_slot == 2'd0) ? slot_block0 : ((pair_slot == 2'd1) ? slot_block1 : slot_block2);
    assign max_write_value = {merged[35:4], ~merged[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_key0   <= 36'd0;
            acc_key1   <= 36'd0;
            acc_key2   <= 36'd0;
            acc_has    <= 3'd0;
            remain0    <= 3'd0;
            remain1    <= 3'd0;
            remain2    <= 3'd0;
            slots_left <= 2'd0;
        end else begin
            if (plan_valid) begin
                acc_has    <= 3'd0;
                remain0    <= plan_remain0;
                remain1    <= plan_remain1;
                remain2    <= plan_remain2;
                slots_left <= {1'b0, plan_slots[0]} + {1'b0, plan_slots[1]} + {1'b0, plan_slots[2]};
            end else if (pair_valid) begin
                if (pair_slot == 2'd0) begin
                    acc_key0   <= merged;
                    acc_has[0] <= 1'b1;
                    remain0    <= remain0 - 3'd1;
                end else if (pair_slot == 2'd1) begin
                    acc_key1   <= merged;
                    acc_has[1] <= 1'b1;
                    remain1    <= remain1 - 3'd1;
                end else begin
                    acc_key2   <= merged;
                    acc_has[2] <= 1'b1;
                    remain2    <= remain2 - 3'd1;
                end
                if (max_write) begin
                    slots_left <= slots_left - 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Path list
    // ------------------------------------------------------------------------
    wire list_cut;

    csr_path_list u_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .meta_write     (new_path),
        .meta_index     (count[4:0]),
        .meta_bin       (peak_bin),
        .meta_power     (peak_power[15:3]),
        .value_write    (tag2_peak),
        .value_index    (value_index),
        .value          (peak_value),
        .record_start   (pfirst_valid),
        .record_paths   (path_limit),
        .record_count   (paths),
        .record_ext_cut (cut_flag),
        .deadline       (ext_start),
        .path_valid     (path_valid),
        .path_data      (path_data),
        .path_last      (path_last),
        .path_take      (path_take),
        .cut_event      (list_cut),
        .list_busy      (list_busy)
    );

    reg extract_cut;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            extract_cut <= 1'b0;
        end else begin
            extract_cut <= finish & start_stop & ~limit_stop;
        end
    end

    assign ev_cut = extract_cut | list_cut;

endmodule
