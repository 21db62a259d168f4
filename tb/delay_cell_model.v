`timescale 1ns / 1ps

// cell delays of the simulation stand-ins, which a run may change. At 132.890 ps an edge passes 150
// replica cells in the 20 ns out_clk period and reaches the 151st 66 ps after the sampling edge, clear of
// a race with it. The line's buffers take 50 ps, so the code (20, 1) that count 150 gives under the
// release's slope and offset passes 41 of them and leaves the data 2.05 ns after the clock, inside the
// window.
package delay_cells;

    real replica_ns = 0.132890;
    real buffer_ns = 0.050;

    function automatic bit contains(string path, string key);
        for (int index = 0; index + key.len() <= path.len(); index++) begin
            if (path.substr(index, index + key.len() - 1) == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // position of a replica cell in its chain, from the index after g_replica[, or -1
    function automatic int replica_position(string path);
        string key = "g_replica[";
        int position = -1;
        for (int index = 0; index + key.len() <= path.len(); index++) begin
            if (path.substr(index, index + key.len() - 1) == key) begin
                position = 0;
                for (int digit = index + key.len(); digit < path.len() && path[digit] >= "0"
                     && path[digit] <= "9"; digit++) begin
                    position = 10 * position + (path[digit] - "0");
                end
                return position;
            end
        end
        return position;
    endfunction

    // The simulation steps in whole picoseconds, while at counts above 141 two neighbouring counts lie
    // less than 1 ps of cell delay apart. Each cell therefore takes the difference of the rounded arrival
    // times of its own output and its input, so that the edge reaches tap i at (i + 1) * replica_ns,
    // rounded once.
    function automatic real replica_cell_ns(int position);
        return (real'(longint'((position + 1) * replica_ns * 1000.0))
                - real'(longint'(position * replica_ns * 1000.0))) / 1000.0;
    endfunction

endpackage

// stand-in for the kit's shortest delay cell, of which the replica is built, found by instance name.
// The flow may insert this cell for hold too, and those instances pass their input straight through,
// as the kit's model does without delays, so a hold cell never holds back data at gate level.
// A process that waits on its input runs about three times faster in Verilator than a continuous
// assignment with a delay, which is checked at every wake-up of the simulation. A second change within
// the delay shows at the end of the first.
module sg13g2_dlygate4sd1_1 (
    output logic X,
    input  logic A
);

    int replica_position = -1;

    initial replica_position = delay_cells::contains($sformatf("%m"), "u_delay_line")
                               ? delay_cells::replica_position($sformatf("%m")) : -1;

    always begin
        if (replica_position >= 0) #(delay_cells::replica_cell_ns(replica_position));
        X = A;
        @(A);
    end

endmodule

// stand-in for the longer kit delay cell, which the flow inserts for hold. Every instance passes its
// input straight through, as the kit's model does without delays.
module sg13g2_dlygate4sd3_1 (
    output logic X,
    input  logic A
);

    assign X = A;

endmodule
