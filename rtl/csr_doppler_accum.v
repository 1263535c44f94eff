// ============================================================================
// csr_doppler_accum.v : Doppler accumulation sequence and shared rotation
// ============================================================================
module csr_doppler_accum (
    input  wire        clk,
    input  wire        rst_n,

    // Job
    input  wire        job_start,
    input  wire [8:0]  job_w,
    input  wire [7:0]  job_index0,

    // Reader buffer
    input  wire        buffer_valid,
    input  wire [31:0] buffer_data,
    output wire        pop,

    // Lane commands
    output wire        lane_read,
    output wire        lane_write,
    output wire [7:0]  lane_addr,
    output wire        lane_enable,
    input  wire        first_snapshot,
    output reg  [15:0] term_i,
    output reg  [15:0] term_q,
    output reg  [16:0] term_rot_i,
    output reg  [16:0] term_rot_q,
    output wire        busy
);

    reg  [8:0]         proc_left;
    reg  [7:0]         proc_index;
    reg                stage1_valid;
    reg                stage2_valid;
    reg                stage3_valid;
    reg  [7:0]         stage1_addr;
    reg  [7:0]         stage2_addr;
    reg  [7:0]         stage3_addr;
    reg  signed [15:0] stage1_i;
    reg  signed [15:0] stage1_q;
    wire signed [16:0] pair_sum;
    wire signed [16:0] pair_diff;
    wire signed [16:0] rot_i;
    wire signed [16:0] rot_q;
    wire [7:0]         unused_sum_low;
    wire [7:0]         unused_diff_low;
    wire [7:0]         index_after;

    // ------------------------------------------------------------------------
    // One window bin at most every two cycles. A bin takes a read at its pop
    // edge and a write three edges later, so a pop is refused in the cycle
    // after a pop and in the cycle whose edge carries an earlier bin's write.
    // ------------------------------------------------------------------------
    assign pop         = (proc_left != 9'd0) && buffer_valid && !stage1_valid && !stage3_valid;
    assign index_after = ({1'b0, proc_index} + 9'd1 == job_w) ? 8'd0 : proc_index + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_left  <= 9'd0;
            proc_index <= 8'd0;
        end else if (job_start) begin
            proc_left  <= job_w;
            proc_index <= job_index0;
        end else if (pop) begin
            proc_left  <= proc_left - 9'd1;
            proc_index <= index_after;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline: pop and bank read, rotation, bank data, sum and write
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage1_addr  <= 8'd0;
            stage2_addr  <= 8'd0;
            stage3_addr  <= 8'd0;
        end else begin
            stage1_valid <= pop;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage1_addr  <= proc_index;
            stage2_addr  <= stage1_addr;
            stage3_addr  <= stage2_addr;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_i <= 16'sd0;
            stage1_q <= 16'sd0;
        end else if (pop) begin
            stage1_i <= buffer_data[31:16];
            stage1_q <= buffer_data[15:0];
        end
    end

    // rot(1) = (((I + Q) * 181 + 128) >>> 8, ((Q - I) * 181 + 128) >>> 8)
    assign pair_sum    = stage1_i + stage1_q;
    assign pair_diff   = stage1_q - stage1_i;
    assign {rot_i, unused_sum_low}  = pair_sum * 9'sd181 + 25'sd128;
    assign {rot_q, unused_diff_low} = pair_diff * 9'sd181 + 25'sd128;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_i     <= 16'd0;
            term_q     <= 16'd0;
            term_rot_i <= 17'd0;
            term_rot_q <= 17'd0;
        end else if (stage1_valid) begin
            term_i     <= stage1_i;
            term_q     <= stage1_q;
            term_rot_i <= rot_i;
            term_rot_q <= rot_q;
        end
    end

    // ------------------------------------------------------------------------
    // Lane commands; the first snapshot of a set writes without a read
    // ------------------------------------------------------------------------
    assign lane_read   = pop && !first_snapshot;
    assign lane_write  = stage3_valid;
    assign lane_addr   = stage3_valid ? stage3_addr : proc_index;
    assign lane_enable = pop || stage2_valid || stage3_valid;
    assign busy        = (proc_left != 9'd0) || stage1_valid || stage2_valid || stage3_valid;

endmodule
