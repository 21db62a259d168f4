module param_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_enable,
    input  logic        write_enable,
    input  logic [9:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [9:0]  read_addr,
    output logic [31:0] read_data
);

    logic [31:0] bank0_data;
    logic [31:0] bank1_data;
    logic        read_bank;

    sram_2p_512x32 u_bank0 (
        .write_clk(clk),
        .write_access_enable(access_enable),
        .write_enable(write_enable & ~write_addr[9]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_clk(clk),
        .read_enable(read_enable & ~read_addr[9]),
        .read_addr(read_addr[8:0]),
        .read_data(bank0_data)
    );

    sram_2p_512x32 u_bank1 (
        .write_clk(clk),
        .write_access_enable(access_enable),
        .write_enable(write_enable & write_addr[9]),
        .write_addr(write_addr[8:0]),
        .write_data(write_data),
        .read_clk(clk),
        .read_enable(read_enable & read_addr[9]),
        .read_addr(read_addr[8:0]),
        .read_data(bank1_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
        end else if (read_enable) begin
            read_bank <= read_addr[9];
        end
    end

    // bank select ahead of the reader's register, as in the node memory
    assign read_data = read_bank ? bank1_data : bank0_data;

endmodule
