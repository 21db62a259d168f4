package wre_pkg;

    // widget handed from the resolver to the fetch
    typedef struct packed {
        logic [2:0]  layer;
        logic [9:0]  index;
        logic [2:0]  kind_type;
        logic [11:0] origin_x;
        logic [11:0] origin_y;
        logic [11:0] width;
        logic [11:0] height;
        logic [9:0]  param_index;
        logic [8:0]  string_base;
        logic [7:0]  color;
        logic [9:0]  sx0;
        logic [9:0]  sy0;
        logic [9:0]  sx1;
        logic [9:0]  sy1;
    } widget_t;

    // node types
    localparam logic [2:0] TYPE_GROUP    = 3'd0;
    localparam logic [2:0] TYPE_PANEL    = 3'd1;
    localparam logic [2:0] TYPE_LABEL    = 3'd2;
    localparam logic [2:0] TYPE_POLYLINE = 3'd3;
    localparam logic [2:0] TYPE_BAR      = 3'd4;
    localparam logic [2:0] TYPE_DIAL     = 3'd5;

    // record kinds
    localparam logic [3:0] KIND_PANEL     = 4'd1;
    localparam logic [3:0] KIND_GLYPH     = 4'd2;
    localparam logic [3:0] KIND_LINE      = 4'd3;
    localparam logic [3:0] KIND_BAR       = 4'd4;
    localparam logic [3:0] KIND_NEEDLE    = 4'd5;
    localparam logic [3:0] KIND_FRAME_END = 4'd15;

    // update operations
    localparam logic [2:0] OP_PARAM        = 3'd0;
    localparam logic [2:0] OP_STRING       = 3'd1;
    localparam logic [2:0] OP_NODE_LO_A    = 3'd2;
    localparam logic [2:0] OP_NODE_LO_B    = 3'd3;
    localparam logic [2:0] OP_NODE_HI_A    = 3'd4;
    localparam logic [2:0] OP_NODE_HI_B    = 3'd5;
    localparam logic [2:0] OP_NODE_INIT_LO = 3'd6;
    localparam logic [2:0] OP_NODE_INIT_HI = 3'd7;

    // node low half, data bit positions
    localparam int LO_FIRST_CHILD  = 0;
    localparam int LO_NEXT_SIBLING = 10;
    localparam int LO_HAS_CHILD    = 20;
    localparam int LO_HAS_SIBLING  = 21;
    localparam int LO_VISIBLE      = 22;
    localparam int LO_TYPE         = 23;
    localparam int LO_DX           = 26;
    localparam int LO_DY           = 38;

    // node high half, data bit positions
    localparam int HI_WIDTH       = 0;
    localparam int HI_HEIGHT      = 12;
    localparam int HI_PARAM_INDEX = 24;
    localparam int HI_STRING_BASE = 34;
    localparam int HI_COLOR       = 43;

    // screen
    localparam logic [9:0] SCREEN_X_MAX = 10'd1023;
    localparam logic [9:0] SCREEN_Y_MAX = 10'd767;

    localparam int WALK_VISIT_LIMIT = 1024;

endpackage
