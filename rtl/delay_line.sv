module delay_line (
    input  logic [16:0] data_in,
    input  logic [3:0]  tap,
    output logic [16:0] data_out,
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

        assign data_out[bit_index] = line[tap];
    end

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
