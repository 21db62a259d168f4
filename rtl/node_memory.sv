module node_memory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access_enable,

    input  logic        walk_read,
    input  logic [9:0]  walk_addr,
    output logic [63:0] read_lo,
    output logic [63:0] read_hi,

    input  logic        update_enable,
    input  logic        update_write,
    input  logic [9:0]  update_addr,
    input  logic        update_half,
    input  logic [63:0] update_data
);

    logic [8:0]  row;
    logic        bank;
    logic        bank_q;
    logic        update_read;
    logic [1:0]  read_lo_bank;
    logic [1:0]  read_hi_bank;
    logic [1:0]  write_lo_bank;
    logic [1:0]  write_hi_bank;
    logic [63:0] data_lo0;
    logic [63:0] data_lo1;
    logic [63:0] data_hi0;
    logic [63:0] data_hi1;

    // address and bank select
    assign row = walk_read ? walk_addr[8:0] : update_addr[8:0];
    assign bank = walk_read ? walk_addr[9] : update_addr[9];
    assign update_read = update_enable && !update_write;

    // the walker reads both halves, an update reads or writes one
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            read_lo_bank[b] = (bank == b[0]) && (walk_read || (update_read && !update_half));
            read_hi_bank[b] = (bank == b[0]) && (walk_read || (update_read && update_half));
            write_lo_bank[b] = (update_addr[9] == b[0]) && update_enable && update_write && !update_half;
            write_hi_bank[b] = (update_addr[9] == b[0]) && update_enable && update_write && update_half;
        end
    end

    sram_512x64 u_bank0_lo (
        .clk(clk),
        .access_enable(access_enable),
        .read(read_lo_bank[0]),
        .write(write_lo_bank[0]),
        .addr(row),
        .write_data(update_data),
        .read_data(data_lo0)
    );

    sram_512x64 u_bank0_hi (
        .clk(clk),
        .access_enable(access_enable),
        .read(read_hi_bank[0]),
        .write(write_hi_bank[0]),
        .addr(row),
        .write_data(update_data),
        .read_data(data_hi0)
    );

    sram_512x64 u_bank1_lo (
        .clk(clk),
        .access_enable(access_enable),
        .read(read_lo_bank[1]),
        .write(write_lo_bank[1]),
        .addr(row),
        .write_data(update_data),
        .read_data(data_lo1)
    );

    sram_512x64 u_bank1_hi (
        .clk(clk),
        .access_enable(access_enable),
        .read(read_hi_bank[1]),
        .write(write_hi_bank[1]),
        .addr(row),
        .write_data(update_data),
        .read_data(data_hi1)
    );

    // bank of the last read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_q <= 1'b0;
        end else if (walk_read || update_read) begin
            bank_q <= bank;
        end
    end

    assign read_lo = bank_q ? data_lo1 : data_lo0;
    assign read_hi = bank_q ? data_hi1 : data_hi0;

endmodule
