package sensor_stimulus;

    logic [11:0] temperature_code = 12'h400;
    logic [11:0] supply_code = 12'h800;

endpackage
