module calibration_setting #(
    parameter int SLOPE = 0,
    parameter int OFFSET = 0
) (
    output logic [5:0]  slope,
    output logic [11:0] offset
);

    // Each bit is a kit tie cell, kept by synthesis as an instance, so the
    // calibration's arithmetic stays general. A new slope or offset fitted to
    // the routed layout changes only the masters of these cells.
    localparam logic [5:0]  SLOPE_BITS = 6'(SLOPE);
    localparam logic [11:0] OFFSET_BITS = 12'(OFFSET);

    for (genvar index = 0; index < 6; index++) begin : g_slope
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

    for (genvar index = 0; index < 12; index++) begin : g_offset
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
