module spi_target (
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        por_n,
    input  logic        test_mode,
    output logic        request_toggle,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [27:0] request_data,
    input  logic        reply_toggle,
    input  logic [31:0] reply_data
);

    logic        armed;
    logic        arm_n;
    logic        session_n;
    logic [5:0]  bit_count;
    logic [37:0] shift;
    logic        reading;
    logic        reply_seen;
    logic        answered;
    logic        read_request;
    logic        write_request;
    logic        read_load;
    logic        read_window;
    logic [4:0]  read_position;
    logic [31:0] read_word;
    logic        read_bit;

    // session after rst_n
    // a master that rst_n did not reset may still be clocking a transaction
    // when rst_n rises, so no session opens until spi_cs_n has been high.
    // Both inputs of the flop are asynchronous and it never samples a new
    // value, so a clock edge at the release of either leaves it unchanged.
    assign arm_n = ~(spi_cs_n & por_n & ~test_mode);

    set_reset_flop u_armed (
        .clk(spi_sclk),
        .rst_n(por_n),
        .set_n(arm_n),
        .q(armed)
    );

    // spi_cs_n high clears the transaction state, except in scan where rst_n owns every reset
    assign session_n = test_mode ? por_n : (por_n & ~spi_cs_n & armed);

    // transaction state
    always_ff @(posedge spi_sclk or negedge session_n) begin
        if (!session_n) begin
            bit_count <= '0;
            shift <= '0;
            reading <= 1'b0;
        end else begin
            if (bit_count != 6'd48) begin
                bit_count <= bit_count + 6'd1;
            end
            shift <= {shift[36:0], spi_mosi};
            if (bit_count == 6'd7) begin
                reading <= shift[6];
            end
        end
    end

    // reply toggle from the core
    sync_2ff #(.WIDTH(1)) u_reply_sync (
        .clk(spi_sclk),
        .rst_n(por_n),
        .d(reply_toggle),
        .q(reply_seen)
    );

    // a new request waits until the previous one is answered, so a held word is never overwritten
    assign answered = (reply_seen == request_toggle);
    assign read_request = (bit_count == 6'd7) & shift[6] & answered;
    assign write_request = (bit_count == 6'd39) & ~reading & answered;

    // holding register and request toggle, cleared only by the chip reset
    always_ff @(posedge spi_sclk or negedge por_n) begin
        if (!por_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= '0;
            request_data <= '0;
        end else if (read_request) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b0;
            request_address <= {shift[5:0], spi_mosi};
        end else if (write_request) begin
            request_toggle <= ~request_toggle;
            request_write <= 1'b1;
            request_address <= shift[37:31];
            request_data <= {shift[26:0], spi_mosi};
        end
    end

    // read word, kept when no reply has arrived so that the previous read is returned
    assign read_load = reading & (bit_count == 6'd15) & answered;

    always_ff @(posedge spi_sclk or negedge por_n) begin
        if (!por_n) begin
            read_word <= '0;
        end else if (read_load) begin
            read_word <= reply_data;
        end
    end

    // miso, launched on rising edges 16 to 47
    assign read_window = reading & (bit_count >= 6'd15) & (bit_count <= 6'd46);
    assign read_position = 5'd14 - bit_count[4:0];
    assign read_bit = read_load ? reply_data[31] : read_word[read_position];

    always_ff @(posedge spi_sclk or negedge session_n) begin
        if (!session_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= read_window & read_bit;
        end
    end

endmodule
