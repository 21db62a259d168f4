module output_fifo (
    input  logic         write_clk,
    input  logic         write_rst_n,
    input  logic         write_reset,
    input  logic         write_access_enable,
    input  logic         write_enable,
    input  logic [127:0] write_data,
    output logic         full,

    input  logic         read_clk,
    input  logic         read_rst_n,
    input  logic         read_enable,
    output logic [127:0] read_data,
    output logic         empty
);

    logic [8:0] write_pointer;
    logic [8:0] write_pointer_next;
    logic [8:0] write_gray;
    logic [8:0] write_gray_next;
    logic [8:0] read_gray_synced;
    logic [8:0] read_pointer;
    logic [8:0] read_pointer_next;
    logic [8:0] read_gray;
    logic [8:0] read_gray_next;
    logic [8:0] write_gray_synced;

    // write side, core clock
    assign write_pointer_next = write_pointer + {8'd0, write_enable};
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

    sync_2ff #(.WIDTH(9)) u_read_gray_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // full is held while the write side is in reset, so the packer waits
    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
            full <= 1'b1;
        end else if (write_reset) begin
            write_pointer <= '0;
            write_gray <= '0;
            full <= 1'b1;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray <= write_gray_next;
            full <= (write_gray_next == {~read_gray_synced[8:7], read_gray_synced[6:0]});
        end
    end

    // read side, output clock
    assign read_pointer_next = read_pointer + {8'd0, read_enable};
    assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

    sync_2ff #(.WIDTH(9)) u_write_gray_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            empty <= 1'b1;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_gray_next;
            empty <= (read_gray_next == write_gray_synced);
        end
    end

    sram_2p_256x32 u_word0 (
        .write_clk(write_clk),
        .write_access_enable(write_access_enable),
        .write_enable(write_enable),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data[31:0]),
        .read_clk(read_clk),
        .read_enable(read_enable),
        .read_addr(read_pointer[7:0]),
        .read_data(read_data[31:0])
    );

    sram_2p_256x32 u_word1 (
        .write_clk(write_clk),
        .write_access_enable(write_access_enable),
        .write_enable(write_enable),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data[63:32]),
        .read_clk(read_clk),
        .read_enable(read_enable),
        .read_addr(read_pointer[7:0]),
        .read_data(read_data[63:32])
    );

    sram_2p_256x32 u_word2 (
        .write_clk(write_clk),
        .write_access_enable(write_access_enable),
        .write_enable(write_enable),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data[95:64]),
        .read_clk(read_clk),
        .read_enable(read_enable),
        .read_addr(read_pointer[7:0]),
        .read_data(read_data[95:64])
    );

    sram_2p_256x32 u_word3 (
        .write_clk(write_clk),
        .write_access_enable(write_access_enable),
        .write_enable(write_enable),
        .write_addr(write_pointer[7:0]),
        .write_data(write_data[127:96]),
        .read_clk(read_clk),
        .read_enable(read_enable),
        .read_addr(read_pointer[7:0]),
        .read_data(read_data[127:96])
    );

endmodule
