// Deliberate test bug: mutant 100 of the top's draw, pending_snap loaded every cycle
// ============================================================================
// csr_doppler_ctrl.v : Doppler set, window and job scheduling
// ============================================================================
module csr_doppler_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // Writer progress
    input  wire [15:0] wr_period,
    input  wire [9:0]  wr_len,
    input  wire [3:0]  wr_q,
    input  wire        wr_first,

    // First path of each snapshot
    input  wire        pfirst_valid,
    input  wire [15:0] pfirst_snap,
    input  wire        pfirst_found,
    input  wire [9:0]  pfirst_bin,

    input  wire [7:0]  cfg_lead,
    input  wire        set_valid,

    // Job state of the reader, accumulator and unload
    input  wire        fetch_last,
    input  wire        reader_busy,
    input  wire        accum_busy,
    input  wire        unload_idle,
    input  wire        unload_lanes_busy,

    // Accumulation job
    output reg         job_start,
    output reg  [15:0] job_snap,
    output reg  [2:0]  job_s,
    output reg  [8:0]  job_w,
    output reg  [9:0]  job_bin0,
    output reg         job_wrap,
    output reg  [9:0]  job_head_end,
    output reg  [9:0]  job_tail_bin,
    output reg  [7:0]  job_index0,

    // Unload
    output wire        unload_start,
    output reg  [2:0]  unload_bank,
    output reg         tag_valid,
    output reg  [9:0]  tag_w0,
    output reg  [8:0]  tag_w,

    // To the extractor
    output reg         dop_done,
    output reg  [15:0] dop_done_snap
);

    reg         pending_valid;
    reg  [15:0] pending_snap;
    reg  [2:0]  pending_s;
    reg  [9:0]  pending_len;
    reg  [11:0] pending_candidate;
    reg         mod_busy;
    reg  [11:0] mod_value;
    reg  [9:0]  mod_len;
    reg         job_active;
    reg  [9:0]  set_w0;
    reg  [8:0]  set_w;
    reg         path_found_even;
    reg  [15:0] path_snap_even;
    reg  [9:0]  path_bin_even;
    reg         path_found_odd;
    reg  [15:0] path_snap_odd;
    reg  [9:0]  path_bin_odd;
    reg         idle_done;
    reg  [15:0] idle_done_snap;
    reg         unload_pending;
    wire        path_found;
    wire [15:0] path_snap;
    wire [9:0]  path_bin;
    wire        path_match;
    wire [11:0] candidate;
    wire        take;
    wire        accum_idle;
    wire        mod_negative;
    wire        mod_over;
    wire [8:0]  window;
    wire [10:0] window_end;

    // ------------------------------------------------------------------------
    // First-path bins of the last two snapshots
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_found_even <= 1'b0;
            path_snap_even  <= 16'd0;
            path_bin_even   <= 10'd0;
            path_found_odd  <= 1'b0;
            path_snap_odd   <= 16'd0;
            path_bin_odd    <= 10'd0;
        end else if (pfirst_valid) begin
            if (pfirst_snap[0]) begin
                path_found_odd  <= pfirst_found;
                path_snap_odd   <= pfirst_snap;
                path_bin_odd    <= pfirst_bin;
            end else begin
                path_found_even <= pfirst_found;
                path_snap_even  <= pfirst_snap;
                path_bin_even   <= pfirst_bin;
            end
        end
    end

    // Snapshot n - 2 has the parity of n
    assign path_found = wr_period[0] ? path_found_odd : path_found_even;
    assign path_snap  = wr_period[0] ? path_snap_odd : path_snap_even;
    assign path_bin   = wr_period[0] ? path_bin_odd : path_bin_even;
    assign path_match = path_found && (path_snap == wr_period - 16'd2);
    assign candidate  = path_match ? {2'b00, path_bin} - {4'd0, cfg_lead} : {2'b00, set_w0};

    // ------------------------------------------------------------------------
    // Accumulating periods queue one job each
    // ------------------------------------------------------------------------
    // Idle already in the cycle in which job_active clears, so that bank 0
    // starts in the cycle after the last accumulation write
    assign accum_idle = !pending_valid && !mod_busy && (!job_active || (!job_start && !reader_busy && !accum_busy));
    assign take       = pending_valid && !job_active && !mod_busy && !unload_lanes_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid     <= 1'b0;
            pending_s         <= 3'd0;
            pending_len       <= 10'd0;
            pending_candidate <= 12'd0;
        end else if (wr_first && !wr_q[3]) begin
            pending_valid     <= 1'b1;
            pending_s         <= wr_q[2:0];
            pending_len       <= wr_len;
            pending_candidate <= candidate;
        end else if (take) begin
            pending_valid     <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_snap <= 16'd0;
        end else begin
            pending_snap <= wr_period;
        end
    end

    // ------------------------------------------------------------------------
    // Window start modulo L, one add or subtract a cycle
    // ------------------------------------------------------------------------
    assign mod_negative = mod_value[11];
    assign mod_over     = !mod_negative && (mod_value[10:0] >= {1'b0, mod_len});

    // Later snapshots of a set keep the window length of its first one,
    // while their start is still reduced modulo their own L.
    assign window       = (job_s == 3'd0) ? mod_len[9:2] + {8'd0, &mod_len[1:0]} : set_w;
    assign window_end   = mod_value[10:0] + {2'b00, window};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mod_busy     <= 1'b0;
            mod_value    <= 12'd0;
            mod_len      <= 10'd63;
            job_start    <= 1'b0;
            job_active   <= 1'b0;
            job_snap     <= 16'd0;
            job_s        <= 3'd0;
            job_w        <= 9'd0;
            job_bin0     <= 10'd0;
            job_wrap     <= 1'b0;
            job_head_end <= 10'd0;
            job_tail_bin <= 10'd0;
            job_index0   <= 8'd0;
            set_w0       <= 10'd0;
            set_w        <= 9'd0;
        end else begin
            job_start <= 1'b0;
            if (take) begin
                mod_busy  <= 1'b1;
                mod_value <= (pending_s == 3'd0) ? pending_candidate : {2'b00, set_w0};
                mod_len   <= pending_len;
                job_snap  <= pending_snap;
                job_s     <= pending_s;
            end else if (mod_busy && mod_negative) begin
                mod_value <= mod_value + {2'b00, mod_len};
            end else if (mod_busy && mod_over) begin
                mod_value <= mod_value - {2'b00, mod_len};
            end else if (mod_busy) begin
                mod_busy     <= 1'b0;
                job_start    <= 1'b1;
                job_active   <= 1'b1;
                job_w        <= window;
                job_wrap     <= (window_end > {1'b0, mod_len});
                job_bin0     <= (window_end > {1'b0, mod_len}) ? 10'd0 : mod_value[9:0];
                job_head_end <= window_end[9:0] - mod_len;
                job_tail_bin <= mod_value[9:0];
                job_index0   <= (window_end > {1'b0, mod_len}) ? mod_len[7:0] - mod_value[7:0] : 8'd0;
                if (job_s == 3'd0) begin
                    set_w0 <= mod_value[9:0];
                    set_w  <= window;
                end
            end else if (job_active && !job_start && !reader_busy && !accum_busy) begin
                job_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Unload one bank a period; bank 0 waits for the last write of the set
    // ------------------------------------------------------------------------
    // A request always starts in its own period. A cut record leaves its
    // beat in the unload's buffer and frees it within four cycles, and the
    // eighth snapshot's last write comes W + d cycles into the period with
    // q = 8.
    assign unload_start = unload_pending && !wr_first && unload_idle && (unload_bank != 3'd0 || accum_idle);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unload_pending <= 1'b0;
            unload_bank    <= 3'd0;
        end else if (wr_first) begin
            unload_pending <= wr_q[3];
            unload_bank    <= wr_q[2:0];
        end else if (unload_start) begin
            unload_pending <= 1'b0;
        end
    end

    // Tag of the set, held through its eight unloads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_w0    <= 10'd0;
            tag_w     <= 9'd0;
        end else if (wr_first && wr_q == 4'd8) begin
            tag_valid <= set_valid;
            tag_w0    <= set_w0;
            tag_w     <= set_w;
        end
    end

    // ------------------------------------------------------------------------
    // Reader finished, or nothing to read in an unloading period
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_done      <= 1'b0;
            idle_done_snap <= 16'd0;
            dop_done       <= 1'b0;
            dop_done_snap  <= 16'd0;
        end else begin
            if (wr_first && wr_q[3]) begin
                idle_done      <= 1'b1;
                idle_done_snap <= wr_period;
            end else if (!fetch_last) begin
                idle_done      <= 1'b0;
            end
            dop_done <= fetch_last || idle_done;
            if (fetch_last) begin
                dop_done_snap <= job_snap;
            end else if (idle_done) begin
                dop_done_snap <= idle_done_snap;
            end
        end
    end

endmodule
