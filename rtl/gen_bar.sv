module gen_bar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        take,
    input  logic [11:0] origin_x,
    input  logic [11:0] origin_y,
    input  logic [11:0] width,
    input  logic [11:0] height,
    input  logic [11:0] level,
    output logic        busy,
    output logic        valid,
    output logic [11:0] x1,
    output logic [11:0] y1
);

    logic        measuring;
    logic [11:0] length;
    logic [11:0] clamped;

    assign clamped = (level < width) ? level : width;

    // the length is registered first, so a zero-length bar ends without a record
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            valid <= 1'b0;
            length <= '0;
        end else begin
            measuring <= start;
            if (measuring) begin
                length <= clamped;
                valid <= (clamped != 12'd0);
            end else if (take) begin
                valid <= 1'b0;
            end
        end
    end

    assign busy = measuring | valid;
    assign x1 = origin_x + length - 12'd1;
    assign y1 = origin_y + height - 12'd1;

endmodule
