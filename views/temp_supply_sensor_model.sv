module temp_supply_sensor (
    input  logic        clk,
    input  logic        start,
    input  logic        channel,
    output logic [11:0] result,
    output logic        done
);

    localparam int ConversionCycles = 48;

    logic        converting;
    logic [5:0]  cycle;
    logic [11:0] sample;

    // the sensor has no reset pin, so the model starts idle at time 0
    initial begin
        converting = 1'b0;
        cycle = '0;
        sample = '0;
        result = '0;
        done = 1'b0;
    end

    // the reading is sampled when the conversion starts, as a track and hold would
    always @(posedge clk) begin
        done <= 1'b0;
        if (converting) begin
            if (cycle == 6'(ConversionCycles - 1)) begin
                converting <= 1'b0;
                result <= sample;
                done <= 1'b1;
            end else begin
                cycle <= cycle + 6'd1;
            end
        end else if (start) begin
            converting <= 1'b1;
            cycle <= '0;
            sample <= channel ? sensor_stimulus::supply_code : sensor_stimulus::temperature_code;
        end
    end

endmodule
