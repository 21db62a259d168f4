module update_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_reset,
    input  logic        write_enable,
    input  logic [47:0] write_data,
    output logic [2:0]  write_level,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        read_reset,
    input  logic        read_enable,
    output logic        read_valid,
    output logic [47:0] read_data
);

    logic [47:0] entry [4];
    logic [2:0]  write_pointer;
    logic [2:0]  write_gray;
    logic [2:0]  read_gray_seen;
    logic [2:0]  read_pointer_seen;
    logic        write_reset_seen;
    logic [2:0]  read_pointer;
    logic [2:0]  read_gray;
    logic [2:0]  write_gray_seen;
    logic [2:0]  write_pointer_next;
    logic [2:0]  read_pointer_next;

    // write side
    sync_2ff #(.WIDTH(1)) u_write_reset_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(write_reset),
        .q(write_reset_seen)
    );

    sync_2ff #(.WIDTH(3)) u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_seen)
    );

    assign read_pointer_seen = {read_gray_seen[2], read_gray_seen[2] ^ read_gray_seen[1], read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0]};
    assign write_level = write_pointer - read_pointer_seen;
    assign write_pointer_next = write_pointer + 3'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            entry[0] <= '0;
            entry[1] <= '0;
            entry[2] <= '0;
            entry[3] <= '0;
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_reset_seen) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_enable) begin
            entry[write_pointer[1:0]] <= write_data;
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // read side
    sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_seen)
    );

    // the entry was written at least two read clocks before its pointer is seen
    assign read_valid = ~read_reset & (read_gray != write_gray_seen);
    assign read_data = entry[read_pointer[1:0]];
    assign read_pointer_next = read_pointer + 3'd1;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_reset) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_enable) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

endmodule
