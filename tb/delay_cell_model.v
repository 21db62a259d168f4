`timescale 1ns / 1ps

// cell delays of the simulation stand-ins, which a run may change. At 252 ps an edge passes 79 replica
// cells in the 20 ns out_clk period and reaches the 80th 160 ps after the sampling edge, clear of a race
// with it, and coarse tap 4 still leaves the data 1.0 ns after the clock.
package delay_cells;

    real cell_ns = 0.252;
    real buffer_ns = 0.0;

endpackage

// simulation stand-in for the kit delay cell, 252 ps unless a run sets another delay. Verilator runs a
// process that waits on its input about three times faster than a continuous assignment with a delay,
// which it checks at every wake-up of the simulation; a second change within the delay shows at the end
// of the first.
module sg13g2_dlygate4sd3_1 (
    output logic X,
    input  logic A
);

    always begin
        #(delay_cells::cell_ns);
        X = A;
        @(A);
    end

endmodule
