module host_receiver (
    input  logic        clk,
    input  logic        por_n,
    input  logic        rst_n,
    input  logic [7:0]  host_data,
    input  logic        host_strobe,
    output logic        host_busy,
    input  logic        host_hold,
    input  logic        host_abort,
    input  logic        queue_high,
    output logic        host_between_updates,
    input  logic [2:0]  fifo_level,
    output logic        fifo_write,
    output logic [47:0] fifo_write_data
);

    logic        hold_released;
    logic        abort_seen;
    logic        queue_high_seen;
    logic        hold_active;
    logic [2:0]  byte_count;
    logic        discard;
    logic [39:0] assembly;
    logic        take;
    logic        pad_strobe;
    logic [7:0]  pad_data;
    logic        pad_busy;
    logic        last_byte;
    logic [2:0]  byte_count_next;
    logic        discard_next;
    logic [3:0]  reserved_next;

    // core requests; the hold crosses inverted so that a synchronizer in reset holds the host
    sync_2ff #(.WIDTH(3)) u_core_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d({~host_hold, host_abort, queue_high}),
        .q({hold_released, abort_seen, queue_high_seen})
    );

    assign hold_active = ~hold_released;

    // input registers at the pads, with the busy value that the host saw at the same edge
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            pad_strobe <= 1'b0;
            pad_data <= 8'h00;
            pad_busy <= 1'b1;
        end else begin
            pad_strobe <= host_strobe;
            pad_data <= host_data;
            pad_busy <= host_busy;
        end
    end

    // byte 0 only while host_busy was low, bytes 1 to 5 always
    assign take = pad_strobe & ((byte_count != 3'd0) | ~pad_busy);
    assign last_byte = byte_count == 3'd5;
    assign fifo_write = take & last_byte & ~discard;
    assign fifo_write_data = {assembly, pad_data};

    // an aborted update keeps its framing and its remaining bytes are dropped, because the
    // host cannot learn of the abort and goes on to complete it
    always_comb begin
        byte_count_next = byte_count;
        if (take) begin
            byte_count_next = last_byte ? 3'd0 : byte_count + 3'd1;
        end
        discard_next = (discard | abort_seen) & (byte_count_next != 3'd0);
    end

    // framing registers, cleared by the chip reset alone
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            byte_count <= 3'd0;
            discard <= 1'b0;
            assembly <= '0;
        end else begin
            byte_count <= byte_count_next;
            discard <= discard_next;
            if (take) begin
                assembly <= {assembly[31:0], pad_data};
            end
        end
    end

    // an update in assembly already owns a fifo entry
    assign reserved_next = {1'b0, fifo_level} + {3'b000, fifo_write} + {3'b000, byte_count_next != 3'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy <= 1'b1;
            host_between_updates <= 1'b0;
        end else begin
            host_busy <= hold_active | queue_high_seen | (reserved_next >= 4'd4);
            host_between_updates <= hold_active & host_busy & ((byte_count_next == 3'd0) | discard_next);
        end
    end

endmodule
