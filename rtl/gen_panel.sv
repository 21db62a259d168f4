module gen_panel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        take,
    input  logic [11:0] origin_x,
    input  logic [11:0] origin_y,
    input  logic [11:0] width,
    input  logic [11:0] height,
    output logic        valid,
    output logic [11:0] x1,
    output logic [11:0] y1
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else if (start) begin
            valid <= 1'b1;
        end else if (take) begin
            valid <= 1'b0;
        end
    end

    assign x1 = origin_x + width - 12'd1;
    assign y1 = origin_y + height - 12'd1;

endmodule
