// ============================================================================
// csr_corr_tap_mask.v : active-tap thermometer decoder
// ============================================================================
module csr_corr_tap_mask #(
    parameter TAPS = 256
) (
    input  wire [8:0]      active_taps,
    output wire [TAPS-1:0] enable
);

    localparam ROWS = (TAPS + 15) / 16;

    wire [4:0]  count_high;
    wire [3:0]  count_low;
    wire [15:0] low_below;

    assign count_high = active_taps[8:4];
    assign count_low  = active_taps[3:0];

    // Tap 16h + l is active when h < count_high, or h = count_high and
    // l < count_low.
    genvar row;
    genvar column;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_low
            assign low_below[column] = count_low > column;
        end

        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            wire row_below;
            wire row_equal;

            assign row_below = count_high > row;
            assign row_equal = count_high == row;

            for (column = 0; column < 16 && row * 16 + column < TAPS; column = column + 1) begin : g_tap
                assign enable[row * 16 + column] = row_below | (row_equal & low_below[column]);
            end
        end
    endgenerate

endmodule
