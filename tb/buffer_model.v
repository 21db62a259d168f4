`timescale 1ns / 1ps

// simulation stand-in for the kit buffer. The output delay line's buffers (its g_cell chain and
// u_fine_cell under u_delay_line) take the stand-in delay and are found by instance name. A netlist's
// other buffers of this cell pass their input straight through, as the kit's model does.
// The process writes X itself: a continuous assignment that chooses between a delayed copy and the
// input is evaluated at every time step of the simulation and ran the bench three times slower.
// Without the delay, a clock buffer still switches in the time step of its input, ahead of the flops
// that it clocks. The first pass at time 0 may run before the instance name is read, which only
// delays the start value.
module sg13g2_buf_1 (
    output logic X,
    input  logic A
);

    bit line_cell;

    initial line_cell = delay_cells::contains($sformatf("%m"), "u_delay_line")
                        && (delay_cells::contains($sformatf("%m"), "g_cell[")
                            || delay_cells::contains($sformatf("%m"), "u_fine_cell"));

    always begin
        if (line_cell) #(delay_cells::buffer_ns);
        X = A;
        @(A);
    end

endmodule
