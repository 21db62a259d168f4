`timescale 1ns / 1ps

// cell delays of the simulation stand-ins, which a run may change. At 252 ps an edge passes 79 replica
// cells in the 20 ns out_clk period and reaches the 80th 160 ps after the sampling edge, clear of a race
// with it. The line cell and the fine buffer take 100 ps and 50 ps, so the code (27, 0) that count 79
// gives under the release's slope and offset leaves the data 2.7 ns after the clock, inside the window.
package delay_cells;

    real replica_ns = 0.252;
    real line_ns = 0.100;
    real buffer_ns = 0.050;

endpackage

// Stand-ins for the kit delay cells: the longer cell of the replica and the shorter cell of the line.
// A process that waits on its input runs about three times faster in Verilator than a continuous
// assignment with a delay, which is checked at every wake-up of the simulation. A second change within
// the delay shows at the end of the first.
module sg13g2_dlygate4sd3_1 (
    output logic X,
    input  logic A
);

    always begin
        #(delay_cells::replica_ns);
        X = A;
        @(A);
    end

endmodule

module sg13g2_dlygate4sd1_1 (
    output logic X,
    input  logic A
);

    always begin
        #(delay_cells::line_ns);
        X = A;
        @(A);
    end

endmodule
