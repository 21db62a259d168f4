module deferred_memory (
    input  logic        clk,
    input  logic        access_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [44:0] write_data,
    output logic [44:0] read_data
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] spare_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // the layer of a deferred update is not kept, because the drain applies every entry
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(access_enable & enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN({3'b000, write_data}),
        .A_DLY(1'b1),
        .A_DOUT({spare_data, read_data}),
        .A_BM({48{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(48'd0),
        .A_BIST_BM(48'd0)
    );

endmodule
