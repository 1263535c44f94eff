// ============================================================================
// csr_nco.v : phase accumulator and table for the derotator
// ============================================================================
module csr_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire        chip0,
    input  wire        aligned,
    input  wire [19:0] cfg_nco_freq,
    input  wire [19:0] adj,
    output reg  [7:0]  cos_value,
    output reg  [7:0]  sin_value
);

    reg  [19:0] freq_next;
    reg  [19:0] freq;
    reg  [19:0] phase;
    wire [19:0] step;
    wire [19:0] phase_next;
    wire [7:0]  table_cos;
    wire [7:0]  table_sin;

    // Frequency of the next period
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_next <= 20'd0;
        end else begin
            freq_next <= cfg_nco_freq + adj;
        end
    end

    // Frequency in force, latched with chip 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 20'd0;
        end else if (chip0) begin
            freq <= freq_next;
        end
    end

    // The sample in the input register steps the phase for the next one.
    // Chip 0 already steps with the new period's frequency.
    assign step       = (aligned && !chip0) ? freq : freq_next;
    assign phase_next = sample_valid ? phase + step : phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 20'd0;
        end else begin
            phase <= phase_next;
        end
    end

    // Table output registered beside the input register
    csr_nco_table u_table (
        .index     (phase_next[19:12]),
        .cos_value (table_cos),
        .sin_value (table_sin)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cos_value <= 8'd127;
            sin_value <= 8'd0;
        end else begin
            cos_value <= table_cos;
            sin_value <= table_sin;
        end
    end

endmodule
