module delay_line #(
    parameter int REPLICA_CELLS = 240,
    parameter int SAMPLE_FIRST = 64
) (
    input  logic [16:0] data_in,
    input  logic [4:0]  tap,
    input  logic        fine_tap,
    output logic [16:0] data_out,
    input  logic        clock_in,
    output logic        clock_out,
    input  logic        replica_in,
    output logic [REPLICA_CELLS-1:SAMPLE_FIRST] replica_taps
);

    // coarse tap t passes 2t buffers and the fine tap one more, so code 0 is
    // the undelayed signal. The kit's buffer rises and falls alike, where its
    // delay cells fall up to 12% slower, which would spread the two edges of
    // a bit by up to 0.28 ns at the slow corner over a line this long.
    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
        logic [62:0] line;
        logic [7:0]  group;
        logic [1:0]  half;
        logic        coarse;
        logic        fine_cell;

        assign line[0] = data_in[bit_index];

        for (genvar position = 1; position < 63; position++) begin : g_cell
            sg13g2_buf_1 u_cell (
                .A(line[position-1]),
                .X(line[position])
            );
        end

        // tap select as a fixed tree of kit muxes, alike for every bit
        for (genvar eighth = 0; eighth < 8; eighth++) begin : g_group
            sg13g2_mux4_1 u_select (
                .A0(line[8*eighth]),
                .A1(line[8*eighth+2]),
                .A2(line[8*eighth+4]),
                .A3(line[8*eighth+6]),
                .S0(tap[0]),
                .S1(tap[1]),
                .X(group[eighth])
            );
        end

        for (genvar side = 0; side < 2; side++) begin : g_half
            sg13g2_mux4_1 u_select (
                .A0(group[4*side]),
                .A1(group[4*side+1]),
                .A2(group[4*side+2]),
                .A3(group[4*side+3]),
                .S0(tap[2]),
                .S1(tap[3]),
                .X(half[side])
            );
        end

        sg13g2_mux2_1 u_select (
            .A0(half[0]),
            .A1(half[1]),
            .S(tap[4]),
            .X(coarse)
        );

        // fine stage: one buffer, half a coarse step
        sg13g2_buf_1 u_fine_cell (
            .A(coarse),
            .X(fine_cell)
        );

        sg13g2_mux2_1 u_fine_select (
            .A0(coarse),
            .A1(fine_cell),
            .S(fine_tap),
            .X(data_out[bit_index])
        );
    end

    // The forwarded clock passes the same four mux levels at code 0, so the
    // clock and the data differ by the line's buffers alone.
    logic clock_group;
    logic clock_half;
    logic clock_coarse;

    sg13g2_mux4_1 u_clock_group (
        .A0(clock_in),
        .A1(1'b0),
        .A2(1'b0),
        .A3(1'b0),
        .S0(1'b0),
        .S1(1'b0),
        .X(clock_group)
    );

    sg13g2_mux4_1 u_clock_half (
        .A0(clock_group),
        .A1(1'b0),
        .A2(1'b0),
        .A3(1'b0),
        .S0(1'b0),
        .S1(1'b0),
        .X(clock_half)
    );

    sg13g2_mux2_1 u_clock_select (
        .A0(clock_half),
        .A1(1'b0),
        .S(1'b0),
        .X(clock_coarse)
    );

    sg13g2_mux2_1 u_clock_fine_select (
        .A0(clock_coarse),
        .A1(1'b0),
        .S(1'b0),
        .X(clock_out)
    );

    // replica, measured against the out_clk period, of the kit's shortest
    // delay cell, so that one count is a small part of a coarse step. Only
    // the taps from SAMPLE_FIRST on leave the module to be sampled.
    logic [REPLICA_CELLS-1:0] replica_line;

    for (genvar position = 0; position < REPLICA_CELLS; position++) begin : g_replica
        if (position == 0) begin : g_first
            sg13g2_dlygate4sd1_1 u_cell (
                .A(replica_in),
                .X(replica_line[0])
            );
        end else begin : g_next
            sg13g2_dlygate4sd1_1 u_cell (
                .A(replica_line[position-1]),
                .X(replica_line[position])
            );
        end
    end

    assign replica_taps = replica_line[REPLICA_CELLS-1:SAMPLE_FIRST];

endmodule
