`timescale 1ns / 1ps

// simulation stand-ins for the kit tie cells, which hold the calibration's slope and offset
module sg13g2_tiehi (
    output logic L_HI
);

    assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
    output logic L_LO
);

    assign L_LO = 1'b0;

endmodule
