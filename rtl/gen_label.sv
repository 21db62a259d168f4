module gen_label (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        take,
    input  logic [11:0] origin_x,
    input  logic [11:0] origin_y,
    input  logic [23:0] param,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    output logic        word_take,
    output logic        busy,
    output logic        valid,
    output logic [11:0] x0,
    output logic [11:0] x1,
    output logic [11:0] y1,
    output logic [7:0]  glyph
);

    logic [7:0]  advance;
    logic [7:0]  glyph_height;
    logic [7:0]  glyphs_left;
    logic [1:0]  byte_index;
    logic [31:0] glyph_bytes;
    logic [11:0] x_position;
    logic        last_glyph;

    assign advance = param[7:0];
    assign glyph_height = param[15:8];
    assign last_glyph = (glyphs_left == 8'd1);

    assign word_take = busy & ~valid & word_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            valid <= 1'b0;
            glyphs_left <= '0;
            byte_index <= '0;
            glyph_bytes <= '0;
            x_position <= '0;
        end else if (start) begin
            busy <= (param[23:16] != 8'd0);
            glyphs_left <= param[23:16];
            x_position <= origin_x;
        end else if (word_take) begin
            valid <= 1'b1;
            byte_index <= 2'd0;
            glyph_bytes <= word_data;
        end else if (take) begin
            glyphs_left <= glyphs_left - 8'd1;
            byte_index <= byte_index + 2'd1;
            glyph_bytes <= {8'd0, glyph_bytes[31:8]};
            x_position <= x_position + {4'd0, advance};
            if (last_glyph | (byte_index == 2'd3)) begin
                valid <= 1'b0;
            end
            if (last_glyph) begin
                busy <= 1'b0;
            end
        end
    end

    assign x0 = x_position;
    assign x1 = x_position + {4'd0, advance} - 12'd1;
    assign y1 = origin_y + {4'd0, glyph_height} - 12'd1;
    assign glyph = glyph_bytes[7:0];

endmodule
