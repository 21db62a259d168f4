module calibration_setting #(
    parameter int SLOPE = 0,
    parameter int OFFSET = 0
) (
    output logic [7:0]  slope,
    output logic [13:0] offset
);

    // Each bit is a kit tie cell, kept by synthesis as an instance, so the
    // calibration's arithmetic stays general. A new slope or offset fitted to
    // the routed layout changes only the masters of these cells.
    localparam logic [7:0]  SLOPE_BITS = 8'(SLOPE);
    localparam logic [13:0] OFFSET_BITS = 14'(OFFSET);

    for (genvar index = 0; index < 8; index++) begin : g_slope
        if (SLOPE_BITS[index]) begin : g_tie
            sg13g2_tiehi u_tie (
                .L_HI(slope[index])
            );
        end else begin : g_tie
            sg13g2_tielo u_tie (
                .L_LO(slope[index])
            );
        end
    end

    for (genvar index = 0; index < 14; index++) begin : g_offset
        if (OFFSET_BITS[index]) begin : g_tie
            sg13g2_tiehi u_tie (
                .L_HI(offset[index])
            );
        end else begin : g_tie
            sg13g2_tielo u_tie (
                .L_LO(offset[index])
            );
        end
    end

endmodule
