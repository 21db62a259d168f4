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

    // scan drives every asynchronous reset straight from the pad. The select is
    // a kit mux: with both data inputs high its output holds while test_mode
    // changes, since only a low data input can pull its inner node up. The
    // or-and-invert gate that synthesis made of the same expression pulsed the
    // reset low when test_mode rose ahead of the nand gate feeding its other
    // input, and reset the domain on entry to test mode.
    sg13g2_mux2_1 u_bypass (
        .A0(stage2),
        .A1(rst_n_async),
        .S(test_mode),
        .X(rst_n_out)
    );

endmodule
