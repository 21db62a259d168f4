(* blackbox *)
module temp_supply_sensor (
    input         clk,
    input         start,
    input         channel,
    output [11:0] result,
    output        done
);
endmodule
