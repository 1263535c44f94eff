// ============================================================================
// csr_doppler_lane.v : one Doppler bin, its bank and adder
// ============================================================================
module csr_doppler_lane #(
    parameter [2:0] BANK = 3'd0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        clock_enable,
    input  wire        cmd_read,
    input  wire        cmd_write,
    input  wire [7:0]  cmd_addr,
    input  wire [2:0]  job_s,
    input  wire        first_snapshot,
    input  wire [15:0] term_i,
    input  wire [15:0] term_q,
    input  wire [16:0] term_rot_i,
    input  wire [16:0] term_rot_q,
    output reg  [47:0] bank_data,
    output wire [47:0] write_data
);

    wire        gclk;
    reg         mem_en;
    reg         mem_we;
    reg  [7:0]  mem_addr;
    reg  [47:0] mem_din;
    wire [47:0] mem_dout;
    reg  [2:0]  twiddle;
    reg         overwrite;
    wire [16:0] base_i;
    wire [16:0] base_q;
    wire [16:0] pick_i;
    wire [16:0] pick_q;
    wire        negate_i;
    wire        negate_q;
    wire [23:0] addend_i;
    wire [23:0] addend_q;
    wire [23:0] prior_i;
    wire [23:0] prior_q;
    wire [23:0] sum_i;
    wire [23:0] sum_q;

    csr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_mode),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Term rot(m) with m = BANK * s mod 8: rot(1) or the sample itself,
    // then a quarter turn by m[2:1]
    // ------------------------------------------------------------------------

    // Registered here to keep the job registers off the adder path. The first
    // write of a job comes four edges after its start, so the lag is harmless.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle   <= 3'd0;
            overwrite <= 1'b0;
        end else begin
            twiddle   <= BANK * job_s;
            overwrite <= first_snapshot;
        end
    end

    assign base_i   = twiddle[0] ? term_rot_i : {term_i[15], term_i};
    assign base_q   = twiddle[0] ? term_rot_q : {term_q[15], term_q};
    assign pick_i   = twiddle[1] ? base_q : base_i;
    assign pick_q   = twiddle[1] ? base_i : base_q;
    assign negate_i = twiddle[2];
    assign negate_q = twiddle[2] ^ twiddle[1];

    // Negation goes in as inverted bits plus the adder's carry input
    assign addend_i = {{7{pick_i[16]}}, pick_i} ^ {24{negate_i}};
    assign addend_q = {{7{pick_q[16]}}, pick_q} ^ {24{negate_q}};
    assign prior_i  = overwrite ? 24'd0 : bank_data[47:24];
    assign prior_q  = overwrite ? 24'd0 : bank_data[23:0];
    assign sum_i    = prior_i + addend_i + {23'd0, negate_i};
    assign sum_q    = prior_q + addend_q + {23'd0, negate_q};

    // ------------------------------------------------------------------------
    // Bank and its registers. The enable stays on the free clock so that the
    // macro is idle whenever the gate is shut.
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en <= 1'b0;
        end else begin
            mem_en <= cmd_read || cmd_write;
        end
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mem_we    <= 1'b0;
            mem_addr  <= 8'd0;
            mem_din   <= 48'd0;
            bank_data <= 48'd0;
        end else begin
            mem_we    <= cmd_write;
            mem_addr  <= cmd_addr;
            mem_din   <= {sum_i, sum_q};
            bank_data <= mem_dout;
        end
    end

    assign write_data = mem_din;

    csr_sram_256x48 u_bank (
        .clk  (clk),
        .en   (mem_en),
        .we   (mem_we),
        .addr (mem_addr),
        .din  (mem_din),
        .dout (mem_dout)
    );

endmodule
