module string_memory (
    input  logic        clk,
    input  logic        access_enable,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic        read_grant,
    output logic [31:0] read_data
);

    // an update write takes the single port, a read waits
    assign read_grant = read_enable & ~write_enable;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(access_enable & (write_enable | read_enable)),
        .A_WEN(write_enable),
        .A_REN(read_grant),
        .A_ADDR(write_enable ? write_addr : read_addr),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
