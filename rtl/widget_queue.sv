module widget_queue
    import wre_pkg::*;
(
    input  logic    clk,
    input  logic    rst_n,
    input  logic    test_enable,

    input  logic    push,
    input  widget_t push_widget,

    output logic    widget_valid,
    output widget_t widget,
    input  logic    widget_ready,

    output logic    empty,
    output logic    room
);

    widget_t    entry [8];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] level;
    logic       pop;

    genvar index;

    for (index = 0; index < 8; index++) begin : g_entry
        logic    entry_clk;
        widget_t value;

        clock_gate u_gate (
            .clk(clk),
            .enable(push && (write_pointer == 3'(index))),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= push_widget;
            end
        end

        assign entry[index] = value;
    end

    assign pop = widget_valid && widget_ready;

    // pointers and fill level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            level <= 4'd0;
        end else begin
            write_pointer <= write_pointer + 3'(push);
            read_pointer <= read_pointer + 3'(pop);
            level <= level + 4'(push) - 4'(pop);
        end
    end

    assign empty = (level == 4'd0);
    assign widget_valid = !empty;
    assign widget = entry[read_pointer];

    // a node read issued now can be followed by three pushes: the node in
    // the last resolver stage, the node being decoded and the new node
    assign room = (level <= 4'd5);

endmodule
