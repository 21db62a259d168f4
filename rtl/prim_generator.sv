module prim_generator
    import wre_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         job_valid,
    input  widget_t      job_widget,
    input  logic [31:0]  job_param,
    output logic         job_ready,

    input  logic         word_valid,
    input  logic [31:0]  word_data,
    input  logic         word_last,
    output logic         word_ready,

    output logic         record_valid,
    output logic [127:0] record,
    input  logic         record_ready,

    output logic         generator_idle
);

    logic [2:0]  layer;
    logic [9:0]  index;
    logic [2:0]  kind_type;
    logic [11:0] origin_x;
    logic [11:0] origin_y;
    logic [11:0] width;
    logic [11:0] height;
    logic [7:0]  color;
    logic [9:0]  sx0;
    logic [9:0]  sy0;
    logic [9:0]  sx1;
    logic [9:0]  sy1;
    logic [31:0] param;
    logic        starting;
    logic        active;
    logic        take;

    logic        panel_valid;
    logic [11:0] panel_x1;
    logic [11:0] panel_y1;
    logic        label_busy;
    logic        label_valid;
    logic        label_word_take;
    logic [11:0] label_x0;
    logic [11:0] label_x1;
    logic [11:0] label_y1;
    logic [7:0]  label_glyph;
    logic        polyline_busy;
    logic        polyline_valid;
    logic        polyline_word_take;
    logic [11:0] polyline_x0;
    logic [11:0] polyline_y0;
    logic [11:0] polyline_x1;
    logic [11:0] polyline_y1;
    logic        bar_busy;
    logic        bar_valid;
    logic [11:0] bar_x1;
    logic [11:0] bar_y1;
    logic        dial_busy;
    logic        dial_valid;
    logic [11:0] dial_x0;
    logic [11:0] dial_y0;
    logic [11:0] dial_x1;
    logic [11:0] dial_y1;

    logic [7:0]  attr;
    logic [11:0] x0;
    logic [11:0] y0;
    logic [11:0] x1;
    logic [11:0] y1;

    assign active = starting | panel_valid | label_busy | polyline_busy | bar_busy | dial_busy;
    assign job_ready = ~active;
    assign generator_idle = ~active;

    // job register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starting <= 1'b0;
            layer <= '0;
            index <= '0;
            kind_type <= '0;
            origin_x <= '0;
            origin_y <= '0;
            width <= '0;
            height <= '0;
            color <= '0;
            sx0 <= '0;
            sy0 <= '0;
            sx1 <= '0;
            sy1 <= '0;
            param <= '0;
        end else begin
            starting <= job_valid & job_ready;
            if (job_valid & job_ready) begin
                layer <= job_widget.layer;
                index <= job_widget.index;
                kind_type <= job_widget.kind_type;
                origin_x <= job_widget.origin_x;
                origin_y <= job_widget.origin_y;
                width <= job_widget.width;
                height <= job_widget.height;
                color <= job_widget.color;
                sx0 <= job_widget.sx0;
                sy0 <= job_widget.sy0;
                sx1 <= job_widget.sx1;
                sy1 <= job_widget.sy1;
                param <= job_param;
            end
        end
    end

    assign take = record_valid & record_ready;

    gen_panel u_gen_panel (
        .clk(clk),
        .rst_n(rst_n),
        .start(starting & (kind_type == TYPE_PANEL)),
        .take(take),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .width(width),
        .height(height),
        .valid(panel_valid),
        .x1(panel_x1),
        .y1(panel_y1)
    );

    gen_label u_gen_label (
        .clk(clk),
        .rst_n(rst_n),
        .start(starting & (kind_type == TYPE_LABEL)),
        .take(take),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .param(param[23:0]),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_take(label_word_take),
        .busy(label_busy),
        .valid(label_valid),
        .x0(label_x0),
        .x1(label_x1),
        .y1(label_y1),
        .glyph(label_glyph)
    );

    gen_polyline u_gen_polyline (
        .clk(clk),
        .rst_n(rst_n),
        .start(starting & (kind_type == TYPE_POLYLINE)),
        .take(take),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .points(param[7:0]),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_last(word_last),
        .word_take(polyline_word_take),
        .busy(polyline_busy),
        .valid(polyline_valid),
        .x0(polyline_x0),
        .y0(polyline_y0),
        .x1(polyline_x1),
        .y1(polyline_y1)
    );

    gen_bar u_gen_bar (
        .clk(clk),
        .rst_n(rst_n),
        .start(starting & (kind_type == TYPE_BAR)),
        .take(take),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .width(width),
        .height(height),
        .level(param[11:0]),
        .busy(bar_busy),
        .valid(bar_valid),
        .x1(bar_x1),
        .y1(bar_y1)
    );

    gen_dial u_gen_dial (
        .clk(clk),
        .rst_n(rst_n),
        .start(starting & (kind_type == TYPE_DIAL)),
        .take(take),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .width(width),
        .height(height),
        .param(param[20:0]),
        .busy(dial_busy),
        .valid(dial_valid),
        .x0(dial_x0),
        .y0(dial_y0),
        .x1(dial_x1),
        .y1(dial_y1)
    );

    assign word_ready = label_word_take | polyline_word_take;

    // only the generator of the current type is ever busy
    assign record_valid = panel_valid | label_valid | polyline_valid | bar_valid | dial_valid;

    always_comb begin
        case (kind_type)
            TYPE_LABEL: begin
                attr = label_glyph;
                x0 = label_x0;
                y0 = origin_y;
                x1 = label_x1;
                y1 = label_y1;
            end
            TYPE_POLYLINE: begin
                attr = param[15:8];
                x0 = polyline_x0;
                y0 = polyline_y0;
                x1 = polyline_x1;
                y1 = polyline_y1;
            end
            TYPE_BAR: begin
                attr = 8'd0;
                x0 = origin_x;
                y0 = origin_y;
                x1 = bar_x1;
                y1 = bar_y1;
            end
            TYPE_DIAL: begin
                attr = param[31:24];
                x0 = dial_x0;
                y0 = dial_y0;
                x1 = dial_x1;
                y1 = dial_y1;
            end
            default: begin
                attr = 8'd0;
                x0 = origin_x;
                y0 = origin_y;
                x1 = panel_x1;
                y1 = panel_y1;
            end
        endcase
    end

    // record kinds 1 to 5 carry the node type numbers
    assign record = {1'b0, kind_type, layer, index, color, attr, x0, y0, x1, y1, sx0, sy0, sx1, sy1, 7'd0};

endmodule
