`timescale 1ns / 1ps

// simulation stand-in for the kit buffer of the fine delay stage, found by its instance name.
// A netlist's other buffers of this cell pass their input straight through, as the kit's model does:
// a process, or a delay on a clock buffer alone, races the clock against the data at gate level.
module sg13g2_buf_1 (
    output logic X,
    input  logic A
);

    logic fine_line;
    logic delayed;

    function automatic bit in_fine_line(string path);
        string key = "u_fine_cell";
        for (int index = 0; index + key.len() <= path.len(); index++) begin
            if (path.substr(index, index + key.len() - 1) == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    initial fine_line = in_fine_line($sformatf("%m"));

    always begin
        #(delay_cells::buffer_ns);
        delayed = A;
        @(A);
    end

    assign X = fine_line ? delayed : A;

endmodule
