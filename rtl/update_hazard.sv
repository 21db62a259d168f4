module update_hazard
    import wre_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fifo_valid,
    input  logic [47:0] fifo_data,
    output logic        fifo_read,

    input  logic        frame_active,
    input  logic        drain_start,
    input  logic        walk_done,
    output logic        drain_done,

    input  logic        layer_request,
    input  logic [2:0]  layer_request_id,
    output logic        layer_grant,

    input  logic        node_port_free,
    output logic        update_enable,
    output logic        update_write,
    output logic [9:0]  update_addr,
    output logic        update_half,
    output logic [63:0] update_data,
    input  logic [63:0] read_lo,
    input  logic [63:0] read_hi,

    output logic        param_write_enable,
    output logic [9:0]  param_write_addr,
    output logic [31:0] param_write_data,
    output logic        string_write_enable,
    output logic [8:0]  string_write_addr,
    output logic [31:0] string_write_data,

    output logic        deferred_enable,
    output logic        deferred_write,
    output logic [7:0]  deferred_address,
    output logic [44:0] deferred_write_data,
    input  logic [44:0] deferred_read_data,

    input  logic [5:0]  inject_bit_a,
    input  logic        inject_enable_a,
    input  logic [5:0]  inject_bit_b,
    input  logic        inject_enable_b,
    output logic        inject_done,

    output logic        event_rmw_refused,
    output logic        event_rmw_corrected,
    output logic        event_queue_full,
    output logic [8:0]  queue_level,
    output logic        queue_high
);

    typedef enum logic [2:0] {
        NODE_IDLE,
        NODE_READ,
        NODE_WAIT,
        NODE_MERGE,
        NODE_WRITE
    } node_state_t;

    localparam logic [8:0] QUEUE_BUSY_LEVEL = 9'd248;

    logic [7:0]  pending;
    logic [7:0]  deferred_layer;
    logic        draining;
    logic [7:0]  queue_head;
    logic [7:0]  queue_tail;
    logic        drain_read;
    logic        drain_arrive;
    logic        drained_valid;
    logic [44:0] drained_entry;
    logic [2:0]  apply_op;
    logic [9:0]  apply_index;
    logic [31:0] apply_value;
    node_state_t node_state;
    logic [63:0] read_word;
    logic [63:0] write_word;

    logic [2:0]  fifo_layer;
    logic        apply_idle;
    logic        node_idle;
    logic        grant_now;
    logic        eligible;
    logic        fifo_apply;
    logic        append_now;
    logic        drained_apply;
    logic        apply_now;
    logic [44:0] apply_entry;
    logic        drain_issue;
    logic        drain_done_now;
    logic [8:0]  queue_level_next;
    logic [7:0]  layers_above;

    logic        node_init;
    logic        node_upper;
    logic [56:0] read_data;
    logic        read_single_error;
    logic        read_uncorrectable;
    logic [56:0] merged_data;
    logic [63:0] merged_codeword;
    logic [63:0] inject_mask;
    logic        refuse;

    // decision on the fifo head
    assign fifo_layer = fifo_data[44:42];
    assign node_idle = node_state == NODE_IDLE;
    assign apply_idle = node_idle & ~param_write_enable & ~string_write_enable;
    assign grant_now = layer_request & ~layer_grant & apply_idle;

    // pending layers are applied at once unless an earlier update of the layer waits; outside a frame every layer counts as pending
    assign eligible = (pending[fifo_layer] | ~frame_active)
                    & ~deferred_layer[fifo_layer]
                    & ~(grant_now & (layer_request_id == fifo_layer));

    assign fifo_apply = fifo_valid & eligible & node_idle;
    assign append_now = fifo_valid & ~eligible & ~queue_level[8];
    assign fifo_read = fifo_apply | append_now;

    // drain, one entry at a time
    assign drained_apply = drained_valid & node_idle;
    assign drain_issue = draining & (queue_level != 9'd0) & ~drain_read & ~drain_arrive & ~drained_valid & ~append_now;

    // an update appended in the last cycle of the drain would be left behind a pending layer
    assign drain_done_now = draining & (queue_level == 9'd0) & ~append_now;

    assign apply_now = fifo_apply | drained_apply;
    assign apply_entry = drained_valid ? drained_entry : {fifo_data[47:45], fifo_data[41:0]};
    assign queue_level_next = queue_level + {8'd0, append_now} - {8'd0, drained_apply};

    always_comb begin
        for (int layer = 0; layer < 8; layer++) begin
            layers_above[layer] = layer > int'(layer_request_id);
        end
    end

    // layer states and handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 8'hFF;
            deferred_layer <= 8'h00;
            draining <= 1'b0;
            drain_done <= 1'b0;
            layer_grant <= 1'b0;
        end else begin
            layer_grant <= grant_now;
            drain_done <= drain_done_now;

            if (drain_start) begin
                draining <= 1'b1;
            end else if (drain_done_now) begin
                draining <= 1'b0;
            end

            // a grant of layer L also closes every layer below L that the walk skipped
            if (drain_start | walk_done) begin
                pending <= 8'h00;
            end else if (drain_done_now) begin
                pending <= 8'hFF;
            end else if (grant_now) begin
                pending <= pending & layers_above;
            end

            if (drain_done_now) begin
                deferred_layer <= 8'h00;
            end else if (append_now) begin
                deferred_layer[fifo_layer] <= 1'b1;
            end
        end
    end

    // deferred queue; host_busy follows one cycle late, well inside the margin below 256
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_level <= 9'd0;
            queue_head <= 8'd0;
            queue_tail <= 8'd0;
            queue_high <= 1'b0;
            event_queue_full <= 1'b0;
            deferred_enable <= 1'b0;
            deferred_write <= 1'b0;
            deferred_address <= 8'd0;
            deferred_write_data <= '0;
            drain_read <= 1'b0;
            drain_arrive <= 1'b0;
            drained_valid <= 1'b0;
            drained_entry <= '0;
        end else begin
            queue_level <= queue_level_next;
            queue_high <= queue_level >= QUEUE_BUSY_LEVEL;
            event_queue_full <= append_now & (queue_level >= (drained_apply ? QUEUE_BUSY_LEVEL : QUEUE_BUSY_LEVEL - 9'd1));

            deferred_enable <= append_now | drain_issue;
            deferred_write <= append_now;
            if (append_now) begin
                deferred_address <= queue_tail;
                deferred_write_data <= {fifo_data[47:45], fifo_data[41:0]};
                queue_tail <= queue_tail + 8'd1;
            end else if (drain_issue) begin
                deferred_address <= queue_head;
                queue_head <= queue_head + 8'd1;
            end

            drain_read <= drain_issue;
            drain_arrive <= drain_read;
            if (drain_arrive) begin
                drained_entry <= deferred_read_data;
            end
            if (drain_arrive) begin
                drained_valid <= 1'b1;
            end else if (drained_apply) begin
                drained_valid <= 1'b0;
            end
        end
    end

    // node half merge
    assign node_init = (apply_op == OP_NODE_INIT_LO) | (apply_op == OP_NODE_INIT_HI);
    assign node_upper = (apply_op == OP_NODE_LO_B) | (apply_op == OP_NODE_HI_B);
    assign update_half = (apply_op == OP_NODE_HI_A) | (apply_op == OP_NODE_HI_B) | (apply_op == OP_NODE_INIT_HI);

    secded_decode u_decode (
        .codeword(read_word),
        .data(read_data),
        .single_error(read_single_error),
        .uncorrectable(read_uncorrectable)
    );

    always_comb begin
        if (node_init) begin
            merged_data = {25'd0, apply_value};
        end else if (node_upper) begin
            merged_data = {apply_value[24:0], read_data[31:0]};
        end else begin
            merged_data = {read_data[56:32], apply_value};
        end
    end

    secded_encode u_encode (
        .data(merged_data),
        .codeword(merged_codeword)
    );

    assign inject_mask = ({63'd0, inject_enable_a} << inject_bit_a) | ({63'd0, inject_enable_b} << inject_bit_b);
    assign refuse = ~node_init & read_uncorrectable;

    // node port, only in cycles that the walker leaves free
    assign update_enable = node_port_free & ((node_state == NODE_READ) | (node_state == NODE_WRITE));
    assign update_write = node_state == NODE_WRITE;
    assign update_addr = apply_index;
    assign update_data = write_word;

    // apply pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_op <= 3'd0;
            apply_index <= 10'd0;
            apply_value <= 32'd0;
            param_write_enable <= 1'b0;
            string_write_enable <= 1'b0;
            node_state <= NODE_IDLE;
            read_word <= '0;
            write_word <= '0;
            inject_done <= 1'b0;
            event_rmw_refused <= 1'b0;
            event_rmw_corrected <= 1'b0;
        end else begin
            param_write_enable <= apply_now & (apply_entry[44:42] == OP_PARAM);
            string_write_enable <= apply_now & (apply_entry[44:42] == OP_STRING);
            if (apply_now) begin
                apply_op <= apply_entry[44:42];
                apply_index <= apply_entry[41:32];
                apply_value <= apply_entry[31:0];
            end

            inject_done <= (node_state == NODE_MERGE) & ~refuse;
            event_rmw_refused <= (node_state == NODE_MERGE) & refuse;
            event_rmw_corrected <= (node_state == NODE_MERGE) & ~node_init & read_single_error;

            case (node_state)
                NODE_IDLE: begin
                    if (apply_now & (apply_entry[44:43] == 2'b11)) begin
                        node_state <= NODE_MERGE;
                    end else if (apply_now & (apply_entry[44:42] >= OP_NODE_LO_A)) begin
                        node_state <= NODE_READ;
                    end
                end
                NODE_READ: begin
                    if (node_port_free) begin
                        node_state <= NODE_WAIT;
                    end
                end
                NODE_WAIT: begin
                    read_word <= update_half ? read_hi : read_lo;
                    node_state <= NODE_MERGE;
                end
                NODE_MERGE: begin
                    write_word <= merged_codeword ^ inject_mask;
                    if (refuse) begin
                        node_state <= NODE_IDLE;
                    end else begin
                        node_state <= NODE_WRITE;
                    end
                end
                default: begin
                    if (node_port_free) begin
                        node_state <= NODE_IDLE;
                    end
                end
            endcase
        end
    end

    assign param_write_addr = apply_index;
    assign param_write_data = apply_value;
    assign string_write_addr = apply_index[8:0];
    assign string_write_data = apply_value;

endmodule
