module walk_stack #(
    parameter int STACK_DEPTH = 16,
    parameter int LEVEL_BITS = $clog2(STACK_DEPTH + 2),
    parameter int CONTINUATION_BITS = 11 + LEVEL_BITS
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_enable,

    input  logic                         continuation_write,
    input  logic [LEVEL_BITS-1:0]        continuation_write_level,
    input  logic [CONTINUATION_BITS-1:0] continuation_write_data,
    input  logic [LEVEL_BITS-1:0]        continuation_read_level,
    output logic [CONTINUATION_BITS-1:0] continuation_read_data,

    input  logic                         context_write,
    input  logic [LEVEL_BITS-1:0]        context_write_level,
    input  logic [63:0]                  context_write_data,
    input  logic [LEVEL_BITS-1:0]        context_read_level,
    output logic [63:0]                  context_read_data
);

    // the continuation has one level more than the context because a node
    // at the deepest level still reads its first child, and that dropped
    // read looks up its return link one level down
    logic [CONTINUATION_BITS-1:0] continuation [STACK_DEPTH+1];
    logic [63:0]                  context_entry [STACK_DEPTH];

    genvar level;

    // continuation entries
    for (level = 0; level <= STACK_DEPTH; level++) begin : g_continuation
        logic                         entry_clk;
        logic [CONTINUATION_BITS-1:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(continuation_write && (continuation_write_level == LEVEL_BITS'(level))),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= continuation_write_data;
            end
        end

        assign continuation[level] = value;
    end

    // context entries
    for (level = 0; level < STACK_DEPTH; level++) begin : g_context
        logic        entry_clk;
        logic [63:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(context_write && (context_write_level == LEVEL_BITS'(level))),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= context_write_data;
            end
        end

        assign context_entry[level] = value;
    end

    // read multiplexers
    always_comb begin
        continuation_read_data = '0;
        for (int entry = 0; entry <= STACK_DEPTH; entry++) begin
            if (continuation_read_level == LEVEL_BITS'(entry)) begin
                continuation_read_data = continuation[entry];
            end
        end
    end

    always_comb begin
        context_read_data = '0;
        for (int entry = 0; entry < STACK_DEPTH; entry++) begin
            if (context_read_level == LEVEL_BITS'(entry)) begin
                context_read_data = context_entry[entry];
            end
        end
    end

endmodule
