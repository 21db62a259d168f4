module gen_polyline (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        take,
    input  logic [11:0] origin_x,
    input  logic [11:0] origin_y,
    input  logic [7:0]  points,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_last,
    output logic        word_take,
    output logic        busy,
    output logic        valid,
    output logic [11:0] x0,
    output logic [11:0] y0,
    output logic [11:0] x1,
    output logic [11:0] y1
);

    logic have_point;

    // each word after the first closes one segment
    assign valid = busy & have_point & word_valid;
    assign word_take = busy & word_valid & (~have_point | take);

    assign x1 = origin_x + word_data[11:0];
    assign y1 = origin_y + word_data[23:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            have_point <= 1'b0;
            x0 <= '0;
            y0 <= '0;
        end else if (start) begin
            busy <= (points[7:1] != 7'd0);
            have_point <= 1'b0;
        end else if (word_take) begin
            x0 <= x1;
            y0 <= y1;
            have_point <= 1'b1;
            if (word_last) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
