// ============================================================================
// csr_corr_tree.v : pipelined adder tree over the taps
// ============================================================================
module csr_corr_tree #(
    parameter TAPS = 256
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [TAPS*16-1:0] taps,
    input  wire [TAPS-1:0]    weights,
    input  wire [8:0]         active_taps,
    output wire [15:0]        psum_i,
    output wire [15:0]        psum_q
);

    // Nodes per stage, each adding up to four neighbours
    localparam GROUPS = (TAPS + 3) / 4;
    localparam NODES2 = (GROUPS + 3) / 4;
    localparam NODES3 = (NODES2 + 3) / 4;

    wire [TAPS-1:0]      enables;
    wire [GROUPS*10-1:0] stage1_i;
    wire [GROUPS*10-1:0] stage1_q;
    wire [GROUPS-1:0]    stage1_carry;
    wire [NODES2*12-1:0] stage2_i;
    wire [NODES2*12-1:0] stage2_q;
    wire [NODES2-1:0]    stage2_carry;
    wire [NODES3*14-1:0] stage3_i;
    wire [NODES3*14-1:0] stage3_q;
    wire [NODES3-1:0]    stage3_carry;
    wire [4*14-1:0]      root_i;
    wire [4*14-1:0]      root_q;
    wire [3:0]           root_carries;

    csr_corr_tap_mask #(
        .TAPS (TAPS)
    ) u_mask (
        .active_taps (active_taps),
        .enable      (enables)
    );

    genvar node;
    genvar child;

    generate

        // --------------------------------------------------------------------
        // Stage 1: taps 4g to 4g+3, levels 1 and 2
        // --------------------------------------------------------------------
        for (node = 0; node < GROUPS; node = node + 1) begin : g_stage1
            wire [63:0] samples;
            wire [3:0]  group_weights;
            wire [3:0]  group_enables;

            for (child = 0; child < 4; child = child + 1) begin : g_tap
                if (4 * node + child < TAPS) begin : g_used
                    assign samples[16*child+15:16*child] = taps[16*(4*node+child)+15:16*(4*node+child)];
                    assign group_weights[child]          = weights[4*node+child];
                    assign group_enables[child]          = enables[4*node+child];
                end else begin : g_empty
                    assign samples[16*child+15:16*child] = 16'd0;
                    assign group_weights[child]          = 1'b0;
                    assign group_enables[child]          = 1'b0;
                end
            end

            csr_corr_tap_group u_group (
                .clk     (clk),
                .rst_n   (rst_n),
                .samples (samples),
                .weights (group_weights),
                .enables (group_enables),
                .sum_i   (stage1_i[10*node+9:10*node]),
                .sum_q   (stage1_q[10*node+9:10*node]),
                .carry   (stage1_carry[node])
            );
        end

        // --------------------------------------------------------------------
        // Stage 2: levels 3 and 4
        // --------------------------------------------------------------------
        for (node = 0; node < NODES2; node = node + 1) begin : g_stage2
            wire [39:0] operands_i;
            wire [39:0] operands_q;
            wire [3:0]  carries;

            for (child = 0; child < 4; child = child + 1) begin : g_child
                if (4 * node + child < GROUPS) begin : g_used
                    assign operands_i[10*child+9:10*child] = stage1_i[10*(4*node+child)+9:10*(4*node+child)];
                    assign operands_q[10*child+9:10*child] = stage1_q[10*(4*node+child)+9:10*(4*node+child)];
                    assign carries[child]                   = stage1_carry[4*node+child];
                end else begin : g_empty
                    assign operands_i[10*child+9:10*child] = 10'd0;
                    assign operands_q[10*child+9:10*child] = 10'd0;
                    assign carries[child]                   = 1'b0;
                end
            end

            // The fourth correction goes on to the next stage, shared by
            // I and Q
            if (4 * node + 3 < GROUPS) begin : g_carry
                reg carry;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        carry <= 1'b0;
                    end else begin
                        carry <= carries[3];
                    end
                end

                assign stage2_carry[node] = carry;
            end else begin : g_no_carry
                assign stage2_carry[node] = 1'b0;
            end

            csr_corr_adder_node #(
                .IN_WIDTH (10)
            ) u_node_i (
                .clk      (clk),
                .rst_n    (rst_n),
                .operands (operands_i),
                .carries  ({1'b0, carries[2:0]}),
                .sum      (stage2_i[12*node+11:12*node])
            );

            csr_corr_adder_node #(
                .IN_WIDTH (10)
            ) u_node_q (
                .clk      (clk),
                .rst_n    (rst_n),
                .operands (operands_q),
                .carries  ({1'b0, carries[2:0]}),
                .sum      (stage2_q[12*node+11:12*node])
            );
        end

        // --------------------------------------------------------------------
        // Stage 3: levels 5 and 6
        // --------------------------------------------------------------------
        for (node = 0; node < NODES3; node = node + 1) begin : g_stage3
            wire [47:0] operands_i;
            wire [47:0] operands_q;
            wire [3:0]  carries;

            for (child = 0; child < 4; child = child + 1) begin : g_child
                if (4 * node + child < NODES2) begin : g_used
                    assign operands_i[12*child+11:12*child] = stage2_i[12*(4*node+child)+11:12*(4*node+child)];
                    assign operands_q[12*child+11:12*child] = stage2_q[12*(4*node+child)+11:12*(4*node+child)];
                    assign carries[child]                   = stage2_carry[4*node+child];
                end else begin : g_empty
                    assign operands_i[12*child+11:12*child] = 12'd0;
                    assign operands_q[12*child+11:12*child] = 12'd0;
                    assign carries[child]                   = 1'b0;
                end
            end

            // The fourth correction goes on to the next stage, shared by
            // I and Q
            if (4 * node + 3 < NODES2) begin : g_carry
                reg carry;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        carry <= 1'b0;
                    end else begin
                        carry <= carries[3];
                    end
                end

                assign stage3_carry[node] = carry;
            end else begin : g_no_carry
                assign stage3_carry[node] = 1'b0;
            end

            csr_corr_adder_node #(
                .IN_WIDTH (12)
            ) u_node_i (
                .clk      (clk),
                .rst_n    (rst_n),
                .operands (operands_i),
                .carries  ({1'b0, carries[2:0]}),
                .sum      (stage3_i[14*node+13:14*node])
            );

            csr_corr_adder_node #(
                .IN_WIDTH (12)
            ) u_node_q (
                .clk      (clk),
                .rst_n    (rst_n),
                .operands (operands_q),
                .carries  ({1'b0, carries[2:0]}),
                .sum      (stage3_q[14*node+13:14*node])
            );
        end

        // --------------------------------------------------------------------
        // Stage 4: levels 7 and 8, the partial sums
        // --------------------------------------------------------------------
        // With 128 taps only two stage-3 nodes exist, so this stage adds
        // one level and the latency stays the same.
        for (child = 0; child < 4; child = child + 1) begin : g_root
            if (child < NODES3) begin : g_used
                assign root_i[14*child+13:14*child] = stage3_i[14*child+13:14*child];
                assign root_q[14*child+13:14*child] = stage3_q[14*child+13:14*child];
                assign root_carries[child]          = stage3_carry[child];
            end else begin : g_empty
                assign root_i[14*child+13:14*child] = 14'd0;
                assign root_q[14*child+13:14*child] = 14'd0;
                assign root_carries[child]          = 1'b0;
            end
        end

    endgenerate

    csr_corr_adder_node #(
        .IN_WIDTH (14)
    ) u_root_i (
        .clk      (clk),
        .rst_n    (rst_n),
        .operands (root_i),
        .carries  (root_carries),
        .sum      (psum_i)
    );

    csr_corr_adder_node #(
        .IN_WIDTH (14)
    ) u_root_q (
        .clk      (clk),
        .rst_n    (rst_n),
        .operands (root_q),
        .carries  (root_carries),
        .sum      (psum_q)
    );

endmodule
