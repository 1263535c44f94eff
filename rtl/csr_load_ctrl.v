// ============================================================================
// csr_load_ctrl.v : weight load and swap timing for the partitions
// ============================================================================
module csr_load_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       cfg_load_req,
    input  wire [3:0] cfg_code_sel,
    input  wire       chip0,
    input  wire       aligned,
    input  wire       swap_hold,
    output reg        corr_load,
    output reg  [3:0] cfg_code_sel_o,
    output reg        corr_swap,
    output reg        swap_pending,
    output wire       load_busy
);

    // The partition shifts its last shadow bit in 259 edges after the edge
    // that raises corr_load. The swap strobe needs three more edges to reach
    // the partition, so 257 cycles of busy are the shortest safe count.
    localparam [8:0] LOAD_CYCLES = 9'd257;

    reg        loading;
    reg  [8:0] load_count;
    reg        queued;
    reg  [3:0] queued_sel;
    reg        swap_s2;
    wire       start;
    wire       swap_take;

    // A request that arrives during a load or before its swap waits, so
    // the shadow weights are never overwritten before they are used.
    assign start     = (queued || cfg_load_req) && !loading && !swap_pending;
    assign swap_take = swap_pending && (!aligned || (chip0 && !swap_hold));

    // A code write waits on this, so that it never meets the reads of a load
    // in the code SRAMs. It covers the edge that starts a load as well, so
    // that no load starts beside a code write, but not a request that waits
    // for the swap of an ended load.
    assign load_busy = loading || start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued     <= 1'b0;
            queued_sel <= 4'd0;
        end else if (cfg_load_req && !(start && !queued)) begin
            queued     <= 1'b1;
            queued_sel <= cfg_code_sel;
        end else if (start) begin
            queued     <= 1'b0;
        end
    end

    // Load strobe and busy count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_load      <= 1'b0;
            cfg_code_sel_o <= 4'd0;
            loading        <= 1'b0;
            load_count     <= 9'd0;
        end else begin
            corr_load <= start;
            if (start) begin
                cfg_code_sel_o <= queued ? queued_sel : cfg_code_sel;
                loading        <= 1'b1;
                load_count     <= LOAD_CYCLES;
            end else if (loading) begin
                loading        <= (load_count != 9'd1);
                load_count     <= load_count - 9'd1;
            end
        end
    end

    // Swap with the next chip 0, or at once while unaligned. The strobe
    // leaves at edge 3 beside the bin-0 sample, so every partition takes
    // it at edge 4 together with that sample.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            swap_s2      <= 1'b0;
            corr_swap    <= 1'b0;
        end else begin
            if (loading && load_count == 9'd1) begin
                swap_pending <= 1'b1;
            end else if (swap_take) begin
                swap_pending <= 1'b0;
            end
            swap_s2   <= swap_take;
            corr_swap <= swap_s2;
        end
    end

endmodule
