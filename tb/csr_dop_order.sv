// ============================================================================
// csr_dop_order.sv : order of bank 0 unload and last accumulation
// ============================================================================

module csr_dop_order (
    input wire       clk,
    input wire       rst_n,
    input wire       job_start,
    input wire [2:0] job_s,
    input wire [8:0] job_w,
    input wire       accum_write,
    input wire       unload_start,
    input wire [2:0] unload_bank
);

    int eighth_left   = 0;
    bit eighth_open   = 1'b0;
    bit eighth_done   = 1'b0;
    bit bank0_started = 1'b0;
    int checked       = 0;
    int violations    = 0;

    // Writes of the set's eighth snapshot, then the start of bank 0. No
    // accumulation write may follow that start until the next job.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eighth_left   = 0;
            eighth_open   = 1'b0;
            eighth_done   = 1'b0;
            bank0_started = 1'b0;
        end else begin
            if (accum_write && bank0_started) begin
                violations++;
                $error("Doppler accumulation write after bank 0 started its unload");
            end
            if (job_start) begin
                bank0_started = 1'b0;
                if (job_s == 3'd7) begin
                    eighth_open = 1'b1;
                    eighth_done = 1'b0;
                    eighth_left = job_w;
                end
            end
            if (accum_write && eighth_open) begin
                eighth_left--;
                if (eighth_left == 0) begin
                    eighth_open = 1'b0;
                    eighth_done = 1'b1;
                end
            end
            if (unload_start && unload_bank == 3'd0) begin
                checked++;
                if (!eighth_done) begin
                    violations++;
                    $error("Doppler bank 0 unload starts with %0d writes of the eighth snapshot to come",
                           eighth_open ? eighth_left : -1);
                end
                eighth_done = 1'b0;
                bank0_started = 1'b1;
            end
        end
    end

    final
        $display("DOPPLER ORDER %0d bank 0 unloads checked, %0d violations", checked, violations);

endmodule

// Bound to the RTL module, so the runs that use it are RTL runs.
bind csr_doppler csr_dop_order u_dop_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_start    (job_start),
    .job_s        (job_s),
    .job_w        (job_w),
    .accum_write  (accum_write),
    .unload_start (unload_start),
    .unload_bank  (unload_bank)
);
