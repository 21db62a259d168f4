module tree_walker
    import wre_pkg::*;
#(
    parameter int STACK_DEPTH = 16
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,

    input  logic            walk_start,
    input  logic [7:0]      layer_enable,
    input  logic [7:0][9:0] layer_root,
    output logic            walk_done,

    output logic            layer_request,
    output logic [2:0]      layer_request_id,
    input  logic            layer_grant,

    output logic            walk_read,
    output logic [9:0]      walk_addr,
    input  logic [63:0]     read_lo,
    input  logic [63:0]     read_hi,
    output logic            node_port_free,

    output logic            widget_valid,
    output widget_t         widget,
    input  logic            widget_ready,
    output logic            walker_widget_queue_empty,

    output logic            event_walk_limit,
    output logic            event_stack_full,
    output logic            event_uncorrectable_low,
    output logic            event_uncorrectable_high,
    output logic            event_corrected_low,
    output logic            event_corrected_high,
    output logic [31:0]     walk_cycles,
    output logic [31:0]     walk_visits
);

    localparam int LEVEL_BITS = $clog2(STACK_DEPTH + 2);
    localparam int CONTINUATION_BITS = 11 + LEVEL_BITS;

    typedef enum logic [2:0] {
        IDLE,
        NEXT_LAYER,
        REQUEST,
        WAIT,
        ISSUE,
        READ,
        DECODE,
        FINISH
    } state_t;

    state_t state;

    // walk registers
    logic [7:0]            layers_left;
    logic [7:0][9:0]       roots;
    logic [9:0]            node_addr;
    logic [LEVEL_BITS-1:0] node_level;
    logic [63:0]           node_low;
    logic [63:0]           node_high;
    logic [10:0]           visit_count;
    logic [12:0]           cycle_count;
    logic [10:0]           last_visits;
    logic [12:0]           last_cycles;

    // decoded node
    logic [56:0] low_data;
    // verilator lint_off UNUSEDSIGNAL
    logic [56:0] high_data;
    // verilator lint_on UNUSEDSIGNAL
    logic        low_single;
    logic        low_uncorrectable;
    logic        high_single;
    logic        high_uncorrectable;
    logic        has_child;
    logic        has_sibling;
    logic        visible;
    logic        descend;

    // link select
    logic [CONTINUATION_BITS-1:0] parent_entry;
    logic                         parent_end;
    logic [9:0]                   parent_addr;
    logic [LEVEL_BITS-1:0]        parent_level;
    logic                         own_end;
    logic [9:0]                   own_addr;
    logic [LEVEL_BITS-1:0]        own_level;
    logic                         next_end;
    logic [9:0]                   next_addr;
    logic [LEVEL_BITS-1:0]        next_level;

    logic       redirect;
    logic       resolver_busy;
    logic       resolver_stack_full;
    logic       limit_reached;
    logic       limit_stop;
    logic       visit;
    logic       queue_room;
    logic       queue_empty;
    logic       first_layer_found;
    logic [2:0] first_layer;
    logic       walk_limit_hit;

    logic [LEVEL_BITS-1:0] context_read_level;
    logic [63:0]           context_read_data;
    logic                  context_write;
    logic [LEVEL_BITS-1:0] context_write_level;
    logic [63:0]           context_write_data;
    logic                  push;
    widget_t               push_widget;

    // node word register, loaded every cycle and used only in the decode cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            node_low <= '0;
            node_high <= '0;
        end else begin
            node_low <= read_lo;
            node_high <= read_hi;
        end
    end

    secded_decode u_decode_low (
        .codeword(node_low),
        .data(low_data),
        .single_error(low_single),
        .uncorrectable(low_uncorrectable)
    );

    secded_decode u_decode_high (
        .codeword(node_high),
        .data(high_data),
        .single_error(high_single),
        .uncorrectable(high_uncorrectable)
    );

    assign has_child = low_data[LO_HAS_CHILD];
    assign has_sibling = low_data[LO_HAS_SIBLING];
    assign visible = low_data[LO_VISIBLE];
    assign descend = visible && has_child && !low_uncorrectable;

    // return link of the parent level, the layer end for a root
    assign {parent_end, parent_addr, parent_level} = (node_level == '0) ? {1'b1, 10'd0, LEVEL_BITS'(0)} : parent_entry;

    // return link that follows this node's subtree
    assign own_end = has_sibling ? 1'b0 : parent_end;
    assign own_addr = has_sibling ? low_data[LO_NEXT_SIBLING +: 10] : parent_addr;
    assign own_level = has_sibling ? node_level : parent_level;

    // link select: stack return, first child or next sibling
    always_comb begin
        if (redirect || low_uncorrectable) begin
            next_end = parent_end;
            next_addr = parent_addr;
            next_level = parent_level;
        end else if (descend) begin
            next_end = 1'b0;
            next_addr = low_data[LO_FIRST_CHILD +: 10];
            next_level = node_level + LEVEL_BITS'(1);
        end else begin
            next_end = own_end;
            next_addr = own_addr;
            next_level = own_level;
        end
    end

    // a node read after 1,024 visits is not a visit and ends the walk
    assign limit_reached = visit_count[10];
    assign limit_stop = (state == DECODE) && limit_reached && !redirect;
    assign visit = (state == DECODE) && !limit_reached && !redirect;

    // node memory port
    assign walk_read = (state == ISSUE) || ((state == DECODE) && !limit_stop && !next_end && queue_room);
    assign walk_addr = (state == ISSUE) ? node_addr : next_addr;
    assign node_port_free = (state != ISSUE) && (state != DECODE);

    // lowest layer still to walk
    always_comb begin
        first_layer_found = 1'b0;
        first_layer = 3'd0;
        for (int layer = 7; layer >= 0; layer--) begin
            if (layers_left[layer]) begin
                first_layer_found = 1'b1;
                first_layer = 3'(layer);
            end
        end
    end

    assign walk_limit_hit = limit_stop || ((state == NEXT_LAYER) && first_layer_found && limit_reached);

    // walk sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            layers_left <= '0;
            roots <= '0;
            layer_request <= 1'b0;
            layer_request_id <= 3'd0;
            node_addr <= '0;
            node_level <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (walk_start) begin
                        layers_left <= layer_enable;
                        roots <= layer_root;
                        state <= NEXT_LAYER;
                    end
                end
                NEXT_LAYER: begin
                    if (!first_layer_found || limit_reached) begin
                        state <= FINISH;
                    end else begin
                        layers_left[first_layer] <= 1'b0;
                        layer_request <= 1'b1;
                        layer_request_id <= first_layer;
                        node_addr <= roots[first_layer];
                        node_level <= '0;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (layer_grant) begin
                        layer_request <= 1'b0;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (redirect) begin
                        node_addr <= parent_addr;
                        node_level <= parent_level;
                        if (parent_end) begin
                            state <= NEXT_LAYER;
                        end
                    end else if (!resolver_busy && queue_room) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    state <= READ;
                end
                READ: begin
                    state <= DECODE;
                end
                DECODE: begin
                    node_addr <= next_addr;
                    node_level <= next_level;
                    if (limit_stop) begin
                        state <= FINISH;
                    end else if (next_end) begin
                        state <= NEXT_LAYER;
                    end else if (queue_room) begin
                        state <= READ;
                    end else begin
                        state <= WAIT;
                    end
                end
                FINISH: begin
                    if (!resolver_busy) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // counters of the running walk, copied out when it ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_count <= '0;
            cycle_count <= '0;
            last_visits <= '0;
            last_cycles <= '0;
            walk_done <= 1'b0;
        end else begin
            walk_done <= 1'b0;
            if ((state == IDLE) && walk_start) begin
                visit_count <= '0;
                cycle_count <= '0;
            end
            if (visit) begin
                visit_count <= visit_count + 11'd1;
            end
            // a redirect while the child read is held back still costs the
            // visit time of that read, so the count does not depend on stalls
            if (((state == DECODE) && !limit_stop) || ((state == WAIT) && redirect)) begin
                cycle_count <= cycle_count + 13'd2;
            end
            if ((state == FINISH) && !resolver_busy) begin
                last_visits <= visit_count;
                last_cycles <= cycle_count;
                walk_done <= 1'b1;
            end
        end
    end

    assign walk_visits = {21'd0, last_visits};
    assign walk_cycles = {19'd0, last_cycles};

    // status events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_walk_limit <= 1'b0;
            event_stack_full <= 1'b0;
            event_uncorrectable_low <= 1'b0;
            event_uncorrectable_high <= 1'b0;
            event_corrected_low <= 1'b0;
            event_corrected_high <= 1'b0;
        end else begin
            event_walk_limit <= walk_limit_hit;
            event_stack_full <= resolver_stack_full;
            event_uncorrectable_low <= visit && low_uncorrectable;
            event_uncorrectable_high <= visit && high_uncorrectable;
            event_corrected_low <= visit && low_single;
            event_corrected_high <= visit && high_single;
        end
    end

    walk_stack #(
        .STACK_DEPTH(STACK_DEPTH)
    ) u_stack (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .continuation_write(state == DECODE),
        .continuation_write_level(node_level),
        .continuation_write_data({own_end, own_addr, own_level}),
        .continuation_read_level(node_level - LEVEL_BITS'(1)),
        .continuation_read_data(parent_entry),
        .context_write(context_write),
        .context_write_level(context_write_level),
        .context_write_data(context_write_data),
        .context_read_level(context_read_level),
        .context_read_data(context_read_data)
    );

    clip_resolver #(
        .STACK_DEPTH(STACK_DEPTH)
    ) u_resolver (
        .clk(clk),
        .rst_n(rst_n),
        .visit_valid(visit),
        .visit_layer(layer_request_id),
        .visit_index(node_addr),
        .visit_level(node_level),
        .visit_descended(descend),
        .visit_hidden(!visible || low_uncorrectable || high_uncorrectable),
        .visit_type(low_data[LO_TYPE +: 3]),
        .visit_dx(low_data[LO_DX +: 12]),
        .visit_dy(low_data[LO_DY +: 12]),
        .visit_width(high_data[HI_WIDTH +: 12]),
        .visit_height(high_data[HI_HEIGHT +: 12]),
        .visit_param_index(high_data[HI_PARAM_INDEX +: 10]),
        .visit_string_base(high_data[HI_STRING_BASE +: 9]),
        .visit_color(high_data[HI_COLOR +: 8]),
        .context_read_level(context_read_level),
        .context_read_data(context_read_data),
        .context_write(context_write),
        .context_write_level(context_write_level),
        .context_write_data(context_write_data),
        .redirect(redirect),
        .busy(resolver_busy),
        .event_stack_full(resolver_stack_full),
        .push(push),
        .push_widget(push_widget)
    );

    widget_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_enable(test_enable),
        .push(push),
        .push_widget(push_widget),
        .widget_valid(widget_valid),
        .widget(widget),
        .widget_ready(widget_ready),
        .empty(queue_empty),
        .room(queue_room)
    );

    assign walker_widget_queue_empty = queue_empty;

endmodule
