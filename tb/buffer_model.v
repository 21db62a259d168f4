`timescale 1ns / 1ps

// simulation stand-in for the kit buffer. The output delay line's buffers (its g_cell chain and
// u_fine_cell under u_delay_line) take the stand-in delay and are found by instance name. A netlist's
// other buffers of this cell are a plain assignment, as in the kit's model, and their process ends at
// once. Do not make them copy the input in a process that waits on it: in Verilator such a copy missed
// changes of its input at the start, and two placement buffers of the routed netlist then held a
// random start value for microseconds.
module sg13g2_buf_1 (
    output logic X,
    input  logic A
);

    bit line_cell;
    logic delayed;

    initial line_cell = delay_cells::contains($sformatf("%m"), "u_delay_line")
                        && (delay_cells::contains($sformatf("%m"), "g_cell[")
                            || delay_cells::contains($sformatf("%m"), "u_fine_cell"));

    initial begin
        #0.001;
        while (line_cell) begin
            #(delay_cells::buffer_ns);
            delayed = A;
            @(A);
        end
    end

    assign X = line_cell ? delayed : A;

endmodule
