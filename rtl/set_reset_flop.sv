module set_reset_flop (
    input  logic clk,
    input  logic rst_n,
    input  logic set_n,
    output logic q
);

    // the kit has a flop with both asynchronous inputs only as a scan flop.
    // It holds its value between the two inputs, and the flow stitches its
    // scan inputs into the chain of its clock. With both inputs low the set
    // wins, so set_n must never be low while rst_n is.
    sg13g2_sdfbbp_1 u_flop (
        .CLK(clk),
        .D(q),
        .SCD(1'b0),
        .SCE(1'b0),
        .RESET_B(rst_n),
        .SET_B(set_n),
        .Q(q),
        .Q_N()
    );

endmodule
