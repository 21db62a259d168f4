module delay_line (
    input  logic [16:0] data_in,
    input  logic [3:0]  tap,
    input  logic [2:0]  fine_tap,
    output logic [16:0] data_out,
    input  logic        clock_in,
    output logic        clock_out,
    input  logic        replica_in,
    output logic [95:0] replica_taps
);

    // coarse tap t passes t delay cells and fine tap f passes f buffers, so
    // code 0 is the undelayed signal
    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
        logic [15:0] line;
        logic [3:0]  group;
        logic        coarse;

        assign line[0] = data_in[bit_index];

        for (genvar position = 1; position < 16; position++) begin : g_cell
            sg13g2_dlygate4sd3_1 u_cell (
                .A(line[position-1]),
                .X(line[position])
            );
        end

        // tap select as a fixed tree of kit muxes, alike for every bit
        for (genvar quarter = 0; quarter < 4; quarter++) begin : g_group
            sg13g2_mux4_1 u_select (
                .A0(line[4*quarter]),
                .A1(line[4*quarter+1]),
                .A2(line[4*quarter+2]),
                .A3(line[4*quarter+3]),
                .S0(tap[0]),
                .S1(tap[1]),
                .X(group[quarter])
            );
        end

        sg13g2_mux4_1 u_select (
            .A0(group[0]),
            .A1(group[1]),
            .A2(group[2]),
            .A3(group[3]),
            .S0(tap[2]),
            .S1(tap[3]),
            .X(coarse)
        );

        // fine line: the mux2 passes 0 or 1 buffer, the mux4 0, 2, 4 or 6
        // more, which keeps the steps more even than 0 to 3 and then 4
        logic [7:0] fine_line;
        logic [7:1] fine_input;
        logic       fine_group;

        assign fine_line[0] = coarse;
        assign fine_input[1] = coarse;
        assign fine_input[2] = fine_group;
        assign fine_input[7:3] = fine_line[6:2];

        for (genvar position = 1; position < 8; position++) begin : g_fine_cell
            sg13g2_buf_1 u_cell (
                .A(fine_input[position]),
                .X(fine_line[position])
            );
        end

        sg13g2_mux2_1 u_fine_group (
            .A0(fine_line[0]),
            .A1(fine_line[1]),
            .S(fine_tap[0]),
            .X(fine_group)
        );

        sg13g2_mux4_1 u_fine_select (
            .A0(fine_group),
            .A1(fine_line[3]),
            .A2(fine_line[5]),
            .A3(fine_line[7]),
            .S0(fine_tap[1]),
            .S1(fine_tap[2]),
            .X(data_out[bit_index])
        );
    end

    // The forwarded clock passes the same four mux levels at code 0, so the
    // clock and the data differ by the delay cells and buffers alone.
    logic clock_group;
    logic clock_coarse;
    logic clock_fine_group;

    sg13g2_mux4_1 u_clock_group (
        .A0(clock_in),
        .A1(1'b0),
        .A2(1'b0),
        .A3(1'b0),
        .S0(1'b0),
        .S1(1'b0),
        .X(clock_group)
    );

    sg13g2_mux4_1 u_clock_select (
        .A0(clock_group),
        .A1(1'b0),
        .A2(1'b0),
        .A3(1'b0),
        .S0(1'b0),
        .S1(1'b0),
        .X(clock_coarse)
    );

    sg13g2_mux2_1 u_clock_fine_group (
        .A0(clock_coarse),
        .A1(1'b0),
        .S(1'b0),
        .X(clock_fine_group)
    );

    sg13g2_mux4_1 u_clock_fine_select (
        .A0(clock_fine_group),
        .A1(1'b0),
        .A2(1'b0),
        .A3(1'b0),
        .S0(1'b0),
        .S1(1'b0),
        .X(clock_out)
    );

    // replica, measured against the out_clk period
    for (genvar position = 0; position < 96; position++) begin : g_replica
        if (position == 0) begin : g_first
            sg13g2_dlygate4sd3_1 u_cell (
                .A(replica_in),
                .X(replica_taps[0])
            );
        end else begin : g_next
            sg13g2_dlygate4sd3_1 u_cell (
                .A(replica_taps[position-1]),
                .X(replica_taps[position])
            );
        end
    end

endmodule
