`timescale 1ns / 1ps

// simulation stand-in for the kit delay cell, fixed at 250 ps
module sg13g2_dlygate4sd3_1 (
    output X,
    input  A
);

    assign #0.25 X = A;

endmodule
