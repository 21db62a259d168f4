`timescale 1ns / 1ps

// cell delays of the simulation stand-ins, which a run may change. At 252 ps an edge passes 79 replica
// cells in the 20 ns out_clk period and reaches the 80th 160 ps after the sampling edge, clear of a race
// with it. The line's buffers take 50 ps, so the code (26, 0) that count 79 gives under the release's
// slope and offset passes 52 of them and leaves the data 2.6 ns after the clock, inside the window.
package delay_cells;

    real replica_ns = 0.252;
    real buffer_ns = 0.050;

    function automatic bit contains(string path, string key);
        for (int index = 0; index + key.len() <= path.len(); index++) begin
            if (path.substr(index, index + key.len() - 1) == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

endpackage

// stand-in for the longer kit delay cell of the replica, found by instance name. The flow also inserts
// this cell for hold, and those instances pass their input straight through, as the kit's model does
// without delays, so a hold cell never holds back data at gate level.
// A process that waits on its input runs about three times faster in Verilator than a continuous
// assignment with a delay, which is checked at every wake-up of the simulation. A second change within
// the delay shows at the end of the first.
module sg13g2_dlygate4sd3_1 (
    output logic X,
    input  logic A
);

    bit replica_cell;

    initial replica_cell = delay_cells::contains($sformatf("%m"), "u_delay_line")
                           && delay_cells::contains($sformatf("%m"), "g_replica[");

    always begin
        if (replica_cell) #(delay_cells::replica_ns);
        X = A;
        @(A);
    end

endmodule
