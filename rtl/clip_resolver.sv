module clip_resolver
    import wre_pkg::*;
#(
    parameter int STACK_DEPTH = 16,
    parameter int LEVEL_BITS = $clog2(STACK_DEPTH + 2)
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  visit_valid,
    input  logic [2:0]            visit_layer,
    input  logic [9:0]            visit_index,
    input  logic [LEVEL_BITS-1:0] visit_level,
    input  logic                  visit_descended,
    input  logic                  visit_hidden,
    input  logic [2:0]            visit_type,
    input  logic [11:0]           visit_dx,
    input  logic [11:0]           visit_dy,
    input  logic [11:0]           visit_width,
    input  logic [11:0]           visit_height,
    input  logic [9:0]            visit_param_index,
    input  logic [8:0]            visit_string_base,
    input  logic [7:0]            visit_color,

    output logic [LEVEL_BITS-1:0] context_read_level,
    input  logic [63:0]           context_read_data,
    output logic                  context_write,
    output logic [LEVEL_BITS-1:0] context_write_level,
    output logic [63:0]           context_write_data,

    output logic                  redirect,
    output logic                  busy,
    output logic                  event_stack_full,

    output logic                  push,
    output widget_t               push_widget
);

    // origin stage registers
    logic                  origin_valid;
    logic [2:0]            origin_layer;
    logic [9:0]            origin_index;
    logic [LEVEL_BITS-1:0] origin_level;
    logic                  origin_descended;
    logic                  origin_hidden;
    logic [2:0]            origin_type;
    logic [11:0]           origin_dx;
    logic [11:0]           origin_dy;
    logic [11:0]           origin_width;
    logic [11:0]           origin_height;
    logic [9:0]            origin_param_index;
    logic [8:0]            origin_string_base;
    logic [7:0]            origin_color;

    // clip stage registers
    logic                  clip_valid;
    logic [2:0]            clip_layer;
    logic [9:0]            clip_index;
    logic [LEVEL_BITS-1:0] clip_level;
    logic                  clip_descended;
    logic                  clip_early_cull;
    logic                  clip_deepest;
    logic [2:0]            clip_type;
    logic [11:0]           clip_x;
    logic [11:0]           clip_y;
    logic [11:0]           clip_width;
    logic [11:0]           clip_height;
    logic [9:0]            clip_param_index;
    logic [8:0]            clip_string_base;
    logic [7:0]            clip_color;
    logic [9:0]            clip_parent_sx0;
    logic [9:0]            clip_parent_sy0;
    logic [9:0]            clip_parent_sx1;
    logic [9:0]            clip_parent_sy1;
    logic [13:0]           clip_x_limit;
    logic [13:0]           clip_y_limit;

    logic [11:0] parent_x;
    logic [11:0] parent_y;
    logic [9:0]  parent_sx0;
    logic [9:0]  parent_sy0;
    logic [9:0]  parent_sx1;
    logic [9:0]  parent_sy1;

    logic [13:0] x_wide;
    logic [13:0] y_wide;
    logic [13:0] x_end;
    logic [13:0] y_end;
    logic        x_overlap;
    logic        y_overlap;
    logic        culled;
    logic        drawable;
    logic [9:0]  sx0;
    logic [9:0]  sy0;
    logic [9:0]  sx1;
    logic [9:0]  sy1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            origin_valid <= 1'b0;
            origin_layer <= '0;
            origin_index <= '0;
            origin_level <= '0;
            origin_descended <= 1'b0;
            origin_hidden <= 1'b0;
            origin_type <= '0;
            origin_dx <= '0;
            origin_dy <= '0;
            origin_width <= '0;
            origin_height <= '0;
            origin_param_index <= '0;
            origin_string_base <= '0;
            origin_color <= '0;
        end else begin
            origin_valid <= visit_valid;
            origin_layer <= visit_layer;
            origin_index <= visit_index;
            origin_level <= visit_level;
            origin_descended <= visit_descended;
            origin_hidden <= visit_hidden;
            origin_type <= visit_type;
            origin_dx <= visit_dx;
            origin_dy <= visit_dy;
            origin_width <= visit_width;
            origin_height <= visit_height;
            origin_param_index <= visit_param_index;
            origin_string_base <= visit_string_base;
            origin_color <= visit_color;
        end
    end

    // parent context, the screen for a root
    assign context_read_level = origin_level - LEVEL_BITS'(1);

    always_comb begin
        if (origin_level == '0) begin
            parent_x = 12'd0;
            parent_y = 12'd0;
            parent_sx0 = 10'd0;
            parent_sy0 = 10'd0;
            parent_sx1 = SCREEN_X_MAX;
            parent_sy1 = SCREEN_Y_MAX;
        end else begin
            parent_x = context_read_data[63:52];
            parent_y = context_read_data[51:40];
            parent_sx0 = context_read_data[39:30];
            parent_sy0 = context_read_data[29:20];
            parent_sx1 = context_read_data[19:10];
            parent_sy1 = context_read_data[9:0];
        end
    end

    // origin, and the lowest origin whose clip still reaches the parent scissor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_valid <= 1'b0;
            clip_layer <= '0;
            clip_index <= '0;
            clip_level <= '0;
            clip_descended <= 1'b0;
            clip_early_cull <= 1'b0;
            clip_deepest <= 1'b0;
            clip_type <= '0;
            clip_x <= '0;
            clip_y <= '0;
            clip_width <= '0;
            clip_height <= '0;
            clip_param_index <= '0;
            clip_string_base <= '0;
            clip_color <= '0;
            clip_parent_sx0 <= '0;
            clip_parent_sy0 <= '0;
            clip_parent_sx1 <= '0;
            clip_parent_sy1 <= '0;
            clip_x_limit <= '0;
            clip_y_limit <= '0;
        end else begin
            clip_valid <= origin_valid;
            clip_layer <= origin_layer;
            clip_index <= origin_index;
            clip_level <= origin_level;
            clip_descended <= origin_descended;
            clip_early_cull <= origin_hidden || (origin_width == 12'd0) || (origin_height == 12'd0);
            clip_deepest <= (origin_level == LEVEL_BITS'(STACK_DEPTH));
            clip_type <= origin_type;
            clip_x <= parent_x + origin_dx;
            clip_y <= parent_y + origin_dy;
            clip_width <= origin_width;
            clip_height <= origin_height;
            clip_param_index <= origin_param_index;
            clip_string_base <= origin_string_base;
            clip_color <= origin_color;
            clip_parent_sx0 <= parent_sx0;
            clip_parent_sy0 <= parent_sy0;
            clip_parent_sx1 <= parent_sx1;
            clip_parent_sy1 <= parent_sy1;
            clip_x_limit <= {4'd0, parent_sx0} - {2'd0, origin_width};
            clip_y_limit <= {4'd0, parent_sy0} - {2'd0, origin_height};
        end
    end

    // intersection with the parent scissor, computed without wrap
    assign x_wide = {{2{clip_x[11]}}, clip_x};
    assign y_wide = {{2{clip_y[11]}}, clip_y};
    assign x_overlap = ($signed(x_wide) <= $signed({4'd0, clip_parent_sx1})) && ($signed(x_wide) > $signed(clip_x_limit));
    assign y_overlap = ($signed(y_wide) <= $signed({4'd0, clip_parent_sy1})) && ($signed(y_wide) > $signed(clip_y_limit));
    assign culled = clip_early_cull || !x_overlap || !y_overlap;

    // the walker has read the first child already, so send it back
    assign redirect = clip_valid && clip_descended && (culled || clip_deepest);
    assign event_stack_full = clip_valid && clip_descended && clip_deepest && !culled;
    assign busy = origin_valid || clip_valid;

    // scissor
    assign x_end = x_wide + {2'd0, clip_width} - 14'd1;
    assign y_end = y_wide + {2'd0, clip_height} - 14'd1;
    assign sx0 = ($signed(x_wide) > $signed({4'd0, clip_parent_sx0})) ? clip_x[9:0] : clip_parent_sx0;
    assign sy0 = ($signed(y_wide) > $signed({4'd0, clip_parent_sy0})) ? clip_y[9:0] : clip_parent_sy0;
    assign sx1 = ($signed(x_end) < $signed({4'd0, clip_parent_sx1})) ? x_end[9:0] : clip_parent_sx1;
    assign sy1 = ($signed(y_end) < $signed({4'd0, clip_parent_sy1})) ? y_end[9:0] : clip_parent_sy1;

    // context for the children
    assign context_write = clip_valid;
    assign context_write_level = clip_level;
    assign context_write_data = {clip_x, clip_y, sx0, sy0, sx1, sy1};

    // widget
    assign drawable = (clip_type >= TYPE_PANEL) && (clip_type <= TYPE_DIAL);
    assign push = clip_valid && !culled && drawable;

    assign push_widget.layer = clip_layer;
    assign push_widget.index = clip_index;
    assign push_widget.kind_type = clip_type;
    assign push_widget.origin_x = clip_x;
    assign push_widget.origin_y = clip_y;
    assign push_widget.width = clip_width;
    assign push_widget.height = clip_height;
    assign push_widget.param_index = clip_param_index;
    assign push_widget.string_base = clip_string_base;
    assign push_widget.color = clip_color;
    assign push_widget.sx0 = sx0;
    assign push_widget.sy0 = sy0;
    assign push_widget.sx1 = sx1;
    assign push_widget.sy1 = sy1;

endmodule
