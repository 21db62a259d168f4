module output_packer
    import wre_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_valid,
    input  logic [127:0] record,
    output logic         record_ready,

    input  logic         frame_end_request,
    input  logic [15:0]  frame_count,
    input  logic [8:0]   status_snapshot,
    output logic         frame_end_written,
    output logic [31:0]  record_count,

    output logic         fifo_write_enable,
    output logic [127:0] fifo_write_data,
    input  logic         fifo_full,

    output logic         packer_idle
);

    logic         held_valid;
    logic         held_frame_end;
    logic [127:0] held;
    logic         load_record;
    logic         load_frame_end;
    logic         frame_end_pending;
    logic [15:0]  frame_records;

    assign fifo_write_enable = held_valid & ~fifo_full;
    assign fifo_write_data = held;
    assign record_ready = ~held_valid | ~fifo_full;
    assign load_record = record_valid & record_ready;
    assign load_frame_end = frame_end_pending & ~held_valid & ~record_valid;
    assign packer_idle = ~held_valid & ~frame_end_pending;

    // the held word only reaches the FIFO with held_valid, so it needs no reset
    always_ff @(posedge clk) begin
        if (load_record) begin
            held <= record;
        end else if (load_frame_end) begin
            held <= {KIND_FRAME_END, 44'd0, frame_count, 16'd0, frame_records, 23'd0, status_snapshot};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_frame_end <= 1'b0;
            frame_end_pending <= 1'b0;
        end else begin
            if (load_record) begin
                held_valid <= 1'b1;
                held_frame_end <= 1'b0;
            end else if (load_frame_end) begin
                held_valid <= 1'b1;
                held_frame_end <= 1'b1;
            end else if (fifo_write_enable) begin
                held_valid <= 1'b0;
            end
            if (frame_end_request) begin
                frame_end_pending <= 1'b1;
            end else if (load_frame_end) begin
                frame_end_pending <= 1'b0;
            end
        end
    end

    // counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end_written <= 1'b0;
            frame_records <= '0;
            record_count <= '0;
        end else begin
            frame_end_written <= fifo_write_enable & held_frame_end;
            if (fifo_write_enable) begin
                record_count <= record_count + 32'd1;
                if (held_frame_end) begin
                    frame_records <= '0;
                end else if (frame_records != 16'hFFFF) begin
                    frame_records <= frame_records + 16'd1;
                end
            end
        end
    end

endmodule
