// ============================================================================
// csr_path_list_run16.v : path list of run 16, no replaced-record beat
// ============================================================================
`include "csr_params.vh"

module csr_path_list #(
    parameter PATHS = `CSR_TAPS / 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        meta_write,
    input  wire [4:0]  meta_index,
    input  wire [9:0]  meta_bin,
    input  wire [12:0] meta_power,
    input  wire        value_write,
    input  wire [4:0]  value_index,
    input  wire [31:0] value,
    input  wire        record_start,
    input  wire [5:0]  record_paths,
    input  wire [5:0]  record_count,
    input  wire        record_ext_cut,
    input  wire        deadline,
    output wire        path_valid,
    output wire [63:0] path_data,
    output wire        path_last,
    input  wire        path_take,
    output reg         cut_event
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    wire [PATHS*55-1:0] entries;

    genvar e;

    generate
        for (e = 0; e < PATHS; e = e + 1) begin : g_entry
            reg [22:0] meta;
            reg [31:0] peak;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    meta <= 23'd0;
                end else if (meta_write && (meta_index == e)) begin
                    meta <= {meta_bin, meta_power};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    peak <= 32'd0;
                end else if (value_write && (value_index == e)) begin
                    peak <= value;
                end
            end

            assign entries[55*e +: 55] = {peak, meta};
        end
    endgenerate

    wire [32*55-1:0] padded = {{(55*(32-PATHS)){1'b0}}, entries};

    // ------------------------------------------------------------------------
    // Record sender
    // ------------------------------------------------------------------------
    reg       sending;
    reg       cut_pending;
    reg       armed;
    reg [5:0] index;
    reg [5:0] paths;
    reg [5:0] count;
    reg       ext_cut;

    // A record that finishes while another is still being sent is queued
    reg       queued;
    reg       queued_cut;
    reg       queued_armed;
    reg [5:0] queued_paths;
    reg [5:0] queued_count;
    reg       queued_ext_cut;

    wire        busy      = sending | cut_pending;
    wire        start_new = record_start & ~busy & ~queued;
    wire        start_old = queued & ~busy;
    wire        last_beat = (index == paths - 6'd1);
    wire [54:0] entry     = padded[55*index[4:0] +: 55];
    wire        used      = index < count;

    // The next extraction's start only arms a record, which is then cut by
    // the first write of an entry that holds one of its paths and has not
    // gone out. The value write of an entry always follows that write, and
    // a beat taken in the same cycle still carries the old entry.
    wire [5:0]  write_index      = {1'b0, meta_index};
    wire [5:0]  unsent           = path_take ? index + 6'd1 : index;
    wire        overwrite        = sending & armed & meta_write & (write_index >= unsent) & (write_index < count);
    wire        queued_overwrite = queued & queued_armed & meta_write & (write_index < queued_count);
    wire        queued_lost      = queued_cut | queued_overwrite;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending        <= 1'b0;
            cut_pending    <= 1'b0;
            armed          <= 1'b0;
            index          <= 6'd0;
            paths          <= 6'd0;
            count          <= 6'd0;
            ext_cut        <= 1'b0;
            queued         <= 1'b0;
            queued_cut     <= 1'b0;
            queued_armed   <= 1'b0;
            queued_paths   <= 6'd0;
            queued_count   <= 6'd0;
            queued_ext_cut <= 1'b0;
            cut_event      <= 1'b0;
        end else begin
            cut_event <= 1'b0;

            // queue a record behind a busy sender or a waiting record
            if (record_start && (busy || queued)) begin
                queued         <= 1'b1;
                queued_cut     <= 1'b0;
                queued_armed   <= 1'b0;
                queued_paths   <= record_paths;
                queued_count   <= record_count;
                queued_ext_cut <= record_ext_cut;
            end else if (start_old) begin
                queued <= 1'b0;
            end else if (queued_overwrite) begin
                queued_cut <= 1'b1;
            end else if (deadline && queued) begin
                queued_armed <= 1'b1;
            end

            // arm at the next extraction's start
            if (start_new) begin
                armed <= 1'b0;
            end else if (start_old) begin
                armed <= queued_armed | deadline;
            end else if (deadline) begin
                armed <= 1'b1;
            end

            if (start_new) begin
                sending <= 1'b1;
                index   <= 6'd0;
                paths   <= record_paths;
                count   <= record_count;
                ext_cut <= record_ext_cut;
            end else if (start_old) begin
                sending     <= ~queued_lost;
                cut_pending <= queued_lost;
                index       <= 6'd0;
                paths       <= queued_paths;
                count       <= queued_count;
                ext_cut     <= queued_ext_cut;
                cut_event   <= queued_lost;
            end else if (overwrite) begin
                sending     <= 1'b0;
                cut_pending <= 1'b1;
                cut_event   <= 1'b1;
                if (path_take) begin
                    index <= index + 6'd1;
                end
            end else if (path_take) begin
                if (cut_pending) begin
                    cut_pending <= 1'b0;
                end else if (last_beat) begin
                    sending <= 1'b0;
                end else begin
                    index <= index + 6'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat
    // ------------------------------------------------------------------------
    wire [31:0] beat_value = (used && !cut_pending) ? entry[54:23] : 32'd0;
    wire [9:0]  beat_bin   = (used && !cut_pending) ? entry[22:13] : 10'd0;
    wire [12:0] beat_power = (used && !cut_pending) ? entry[12:0]  : 13'd0;
    wire        beat_used  = used & ~cut_pending;

    assign path_valid = busy;
    assign path_last  = cut_pending | last_beat;
    assign path_data  = {beat_value, beat_bin, index, beat_used, ext_cut, cut_pending, beat_power};

endmodule
