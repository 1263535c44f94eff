// ============================================================================
// csr_doppler_reader.v : window reads from the snapshot buffer
// ============================================================================
module csr_doppler_reader (
    input  wire        clk,
    input  wire        rst_n,

    // Job
    input  wire        job_start,
    input  wire [15:0] job_snap,
    input  wire [8:0]  job_w,
    input  wire [9:0]  job_bin0,
    input  wire        job_wrap,
    input  wire [9:0]  job_head_end,
    input  wire [9:0]  job_tail_bin,

    // Writer progress
    input  wire        wr_snap_valid,
    input  wire [15:0] wr_period,
    input  wire [9:0]  wr_bin,
    input  wire        wr_done,

    // Snapshot buffer read port
    output reg         dop_rd_req,
    output reg  [9:0]  dop_rd_bin,
    output wire        dop_rd_prev,
    input  wire        dop_rd_gnt,
    input  wire [31:0] dop_rd_data,
    input  wire        dop_rd_dvalid,

    // Buffer towards the accumulator
    input  wire        pop,
    output wire        buffer_valid,
    output wire [31:0] buffer_data,
    output wire        fetch_last,
    output reg         busy
);

    reg  [8:0]  fetch_left;
    reg  [2:0]  credits;
    reg  [2:0]  count;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [31:0] entry [0:3];
    reg         written_any;
    reg  [15:0] written_period;
    wire        grant;
    wire [9:0]  bin_after;
    wire [9:0]  next_bin;
    wire [8:0]  next_left;
    wire [2:0]  next_credits;
    wire [15:0] written_lead;
    wire        complete;
    wire        readable;

    // Half select, so this must follow the writer's period in the same cycle
    assign dop_rd_prev = wr_period[0] ^ job_snap[0];

    // ------------------------------------------------------------------------
    // Snapshots written in full
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_any    <= 1'b0;
            written_period <= 16'd0;
        end else if (wr_done) begin
            written_any    <= 1'b1;
            written_period <= wr_period;
        end
    end

    assign written_lead = written_period - job_snap;
    assign complete     = written_any && (written_lead < 16'h8000);

    // ------------------------------------------------------------------------
    // Request for the next window bin. The wrapped head, bins 0 up to
    // job_head_end - 1, goes first and the tail from job_tail_bin after it,
    // so the reader never waits for the writer at the period end and then
    // again at the start of the next one.
    // ------------------------------------------------------------------------
    assign grant        = dop_rd_req && dop_rd_gnt;
    assign fetch_last   = grant && (fetch_left == 9'd1);
    assign bin_after    = (job_wrap && dop_rd_bin + 10'd1 == job_head_end) ? job_tail_bin : dop_rd_bin + 10'd1;
    assign next_bin     = grant ? bin_after : dop_rd_bin;
    assign next_left    = fetch_left - {8'd0, grant};
    assign next_credits = credits + {2'b00, grant} - {2'b00, pop};
    assign readable     = complete || (wr_snap_valid && wr_period == job_snap && next_bin < wr_bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            fetch_left <= 9'd0;
            dop_rd_bin <= 10'd0;
            dop_rd_req <= 1'b0;
            credits    <= 3'd0;
        end else begin
            credits <= next_credits;
            if (job_start) begin
                busy       <= 1'b1;
                fetch_left <= job_w;
                dop_rd_bin <= job_bin0;
                dop_rd_req <= 1'b0;
            end else begin
                busy       <= busy && (next_left != 9'd0);
                fetch_left <= next_left;
                dop_rd_bin <= next_bin;
                dop_rd_req <= busy && (next_left != 9'd0) && (next_credits < 3'd4) && readable;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Four-entry buffer, filled three cycles after each grant
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count         <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
        end else begin
            count <= count + {2'b00, dop_rd_dvalid} - {2'b00, pop};
            if (dop_rd_dvalid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry[0] <= 32'd0;
            entry[1] <= 32'd0;
            entry[2] <= 32'd0;
            entry[3] <= 32'd0;
        end else if (dop_rd_dvalid) begin
            entry[write_pointer] <= dop_rd_data;
        end
    end

    assign buffer_valid = (count != 3'd0);
    assign buffer_data  = entry[read_pointer];

endmodule
