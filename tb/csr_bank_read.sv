// ============================================================================
// csr_bank_read.sv : snapshot bank reads against the grants
// ============================================================================

module csr_bank_read (
    input wire       clk,
    input wire       rst_n,
    input wire       rd_gnt,
    input wire       rd_half,
    input wire       rd_pair,
    input wire       dop_rd_gnt,
    input wire       dop_half,
    input wire [1:0] dop_bank,
    input wire       ext_rd_gnt,
    input wire       ext_half,
    input wire [7:0] bank_ren
);

    localparam int REPORT_LIMIT = 10;

    logic [7:0] granted;
    logic [7:0] granted_q   = 8'd0;
    bit         reset_seen  = 1'b0;
    int         reads       = 0;
    int         violations  = 0;

    // Banks that a grant of this cycle reads
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            granted[bank] = (rd_gnt && rd_half == bank[2] && rd_pair == bank[1]) ||
                            (dop_rd_gnt && {dop_half, dop_bank} == bank[2:0]) ||
                            (ext_rd_gnt && ext_half == bank[2]);
        end
    end

    // The macro sees a read one edge after its grant, because the wrapper
    // registers its inputs. Nothing is judged before the first reset,
    // since a run may start from a random state.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted_q  = 8'd0;
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            for (int bank = 0; bank < 8; bank++) begin
                if (bank_ren[bank] && granted_q[bank]) begin
                    reads++;
                end else if (bank_ren[bank] != granted_q[bank]) begin
                    violations++;
                    if (violations <= REPORT_LIMIT) begin
                        $error("at %0t: snapshot bank %0d (half %0d, bank %0d): read enable %0b at the macro, %0s",
                               $time, bank, bank / 4, bank % 4, bank_ren[bank],
                               granted_q[bank] ? "but a read was granted" : "with no read granted");
                    end
                end
            end
            granted_q = granted;
        end
    end

    final
        $display("BANK READS %0d reads checked, %0d violations", reads, violations);

endmodule

// Bound to the RTL module, so the runs that use it are RTL runs.
bind csr_snap_buf csr_bank_read u_bank_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_gnt     (rd_gnt),
    .rd_half    (rd_half),
    .rd_pair    (rd_pair),
    .dop_rd_gnt (dop_rd_gnt),
    .dop_half   (cur_half ^ dop_rd_prev),
    .dop_bank   (dop_rd_bin[1:0]),
    .ext_rd_gnt (ext_rd_gnt),
    .ext_half   (ext_half),
    .bank_ren   ({g_bank[7].u_sram.u_macro.A_REN, g_bank[6].u_sram.u_macro.A_REN,
                  g_bank[5].u_sram.u_macro.A_REN, g_bank[4].u_sram.u_macro.A_REN,
                  g_bank[3].u_sram.u_macro.A_REN, g_bank[2].u_sram.u_macro.A_REN,
                  g_bank[1].u_sram.u_macro.A_REN, g_bank[0].u_sram.u_macro.A_REN})
);
