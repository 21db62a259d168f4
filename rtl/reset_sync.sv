module reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b0,
    parameter bit MACRO_ENABLE = 1'b0
) (
    input  logic clk,
    input  logic rst_n_async,
    input  logic test_mode,
    output logic rst_n_out,
    output logic macro_enable
);

    logic stage1;
    logic stage2;

    // By default assertion is synchronized as well as release, so the domain's
    // registers and the SRAM inputs that they drive only change after a clock
    // edge. The clock must run while the reset is asserted.
    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_n_async) begin
            if (!rst_n_async) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage1 <= rst_n_async;
            stage2 <= stage1;
        end
    end

    // The clear that follows this stage can reach SRAM inputs after the next
    // clock edge, through the logic behind the cleared registers. The enable of
    // every macro port that can write is gated from the same stage instead, an
    // ordinary timed path, so a write cut by the reset is done whole or not at
    // all. Scan leaves the macros as the logic drives them.
    if (MACRO_ENABLE) begin : g_macro_enable
        sg13g2_or2_1 u_gate (
            .A(stage2),
            .B(test_mode),
            .X(macro_enable)
        );
    end else begin : g_no_macro_enable
        assign macro_enable = 1'b1;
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
