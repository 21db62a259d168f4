`timescale 1ns / 1ps

// simulation stand-in for the kit buffer. The output delay line's buffers (its g_cell chain and
// u_fine_cell under u_delay_line) take the stand-in delay and are found by instance name. A netlist's
// other buffers of this cell pass their input straight through, as the kit's model does.
// Each cell's process writes X itself: a continuous assignment that chooses between the delayed and the
// direct input is evaluated at every time step of the simulation and ran the bench three times slower.
// The straight-through process has no delay, so a clock buffer still switches in the time step of its
// input, ahead of the flops that it clocks.
module sg13g2_buf_1 (
    output logic X,
    input  logic A
);

    initial begin
        if (delay_cells::contains($sformatf("%m"), "u_delay_line")
            && (delay_cells::contains($sformatf("%m"), "g_cell[")
                || delay_cells::contains($sformatf("%m"), "u_fine_cell"))) begin
            forever begin
                #(delay_cells::buffer_ns);
                X = A;
                @(A);
            end
        end else begin
            forever begin
                X = A;
                @(A);
            end
        end
    end

endmodule
