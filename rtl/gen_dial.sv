module gen_dial (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        take,
    input  logic [11:0] origin_x,
    input  logic [11:0] origin_y,
    input  logic [11:0] width,
    input  logic [11:0] height,
    input  logic [20:0] param,
    output logic        busy,
    output logic        valid,
    output logic [11:0] x0,
    output logic [11:0] y0,
    output logic [11:0] x1,
    output logic [11:0] y1
);

    logic [9:0]         angle;
    logic [5:0]         length_low;
    logic [4:0]         length_high;
    logic [9:0]         fold_angle;
    logic [7:0]         fold_offset;

    logic [5:0]         stage;
    logic [7:0]         table_index;
    logic               table_full;
    logic               table_negative;
    logic [10:0]        table_value;
    logic [10:0]        magnitude;
    logic               magnitude_negative;
    logic signed [11:0] signed_magnitude;
    logic signed [11:0] sine;
    logic signed [11:0] cosine;
    logic signed [18:0] x_low;
    logic signed [17:0] x_high;
    logic signed [18:0] y_low;
    logic signed [17:0] y_high;
    logic signed [23:0] x_product;
    logic signed [23:0] y_product;
    logic [11:0]        x_offset;
    logic [11:0]        y_offset;

    assign angle = param[9:0];
    assign length_low = param[15:10];
    assign length_high = param[20:16];

    // table fold, sine at the start cycle and cosine one cycle later
    assign fold_angle = start ? angle : angle + 10'd256;
    assign fold_offset = fold_angle[7:0];

    sine_table u_sine_table (
        .index(table_index),
        .magnitude(table_value)
    );

    assign signed_magnitude = magnitude_negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

    // length is split in two unsigned parts to halve the multiplier depth
    assign x_product = 24'(x_low) + (24'(x_high) <<< 6);
    assign y_product = 24'(y_low) + (24'(y_high) <<< 6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
            valid <= 1'b0;
            table_index <= '0;
            table_full <= 1'b0;
            table_negative <= 1'b0;
            magnitude <= '0;
            magnitude_negative <= 1'b0;
            sine <= '0;
            cosine <= '0;
            x_low <= '0;
            x_high <= '0;
            y_low <= '0;
            y_high <= '0;
            x_offset <= '0;
            y_offset <= '0;
            x0 <= '0;
            y0 <= '0;
            x1 <= '0;
            y1 <= '0;
        end else begin
            stage <= {stage[4:0], start};

            table_index <= fold_angle[8] ? 8'd0 - fold_offset : fold_offset;
            table_full <= fold_angle[8] & (fold_offset == 8'd0);
            table_negative <= fold_angle[9];

            magnitude <= table_full ? 11'd2047 : table_value;
            magnitude_negative <= table_negative;

            if (stage[1]) begin
                sine <= signed_magnitude;
            end
            if (stage[2]) begin
                cosine <= signed_magnitude;
            end

            x_low <= $signed({1'b0, length_low}) * cosine;
            x_high <= $signed({1'b0, length_high}) * cosine;
            y_low <= $signed({1'b0, length_low}) * sine;
            y_high <= $signed({1'b0, length_high}) * sine;

            x_offset <= x_product[22:11];
            y_offset <= y_product[22:11];

            x0 <= origin_x + {1'b0, width[11:1]};
            y0 <= origin_y + {1'b0, height[11:1]};
            x1 <= x0 + x_offset;
            y1 <= y0 + y_offset;

            if (stage[5]) begin
                valid <= 1'b1;
            end else if (take) begin
                valid <= 1'b0;
            end
        end
    end

    assign busy = (stage != 6'd0) | valid;

endmodule
