module delay_line (
    input  logic [16:0] data_in,
    input  logic [3:0]  tap,
    output logic [16:0] data_out,
    input  logic        clock_in,
    output logic        clock_out,
    input  logic        replica_in,
    output logic [63:0] replica_taps
);

    // tap t passes t cells, so tap 0 is the undelayed signal
    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
        logic [15:0] line;

        assign line[0] = data_in[bit_index];

        for (genvar position = 1; position < 16; position++) begin : g_cell
            sg13g2_dlygate4sd3_1 u_cell (
                .A(line[position-1]),
                .X(line[position])
            );
        end

        // tap select as a fixed tree of kit muxes, alike for every bit
        logic [3:0] group;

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
            .X(data_out[bit_index])
        );
    end

    // The forwarded clock passes the same two mux levels at tap 0, so the
    // clock and the data differ by the delay cells alone.
    logic clock_group;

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
        .X(clock_out)
    );

    // replica, measured against the out_clk half period
    for (genvar position = 0; position < 64; position++) begin : g_replica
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
