module reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan drives every asynchronous reset straight from the pad
    assign rst_n_out = test_mode ? rst_n_async : stage2;

endmodule
