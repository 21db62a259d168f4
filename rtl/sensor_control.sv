module sensor_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] sensor_period,
    input  logic        alarm_enable,
    input  logic [11:0] temp_limit,
    input  logic [11:0] supply_limit,
    output logic        sensor_start,
    output logic        sensor_channel,
    input  logic [11:0] sensor_result,
    input  logic        sensor_done,
    output logic [11:0] temp_reading,
    output logic        temp_valid,
    output logic [11:0] supply_reading,
    output logic        supply_valid,
    output logic        alarm_temp,
    output logic        alarm_supply,
    output logic        alarm
);

    localparam int SettleCycles = 64;

    logic [5:0]  settle_count;
    logic        settled;
    logic [15:0] period_count;
    logic [15:0] period_elapsed;
    logic        period_tick;
    logic        busy;
    logic        launch;
    logic        temp_arrival;
    logic        supply_arrival;

    // conversion period
    assign period_elapsed = period_count + 16'd1;
    assign period_tick = (sensor_period != 16'd0) & (period_elapsed >= sensor_period);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= '0;
        end else if (period_tick || sensor_period == 16'd0) begin
            period_count <= '0;
        end else begin
            period_count <= period_elapsed;
        end
    end

    // the sensor has no reset and finishes a conversion that a reset cut off.
    // After a reset nothing starts until that conversion's done, which is
    // not a reading, or a time-out longer than the 48-cycle conversion.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
            settled <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 6'd1;
            if (sensor_done || settle_count == 6'(SettleCycles - 1)) begin
                settled <= 1'b1;
            end
        end
    end

    // a period that ends during a conversion starts nothing, because the sensor ignores start while converting
    assign launch = period_tick & ~busy & settled;

    // start and channel, which resets to supply because every launch flips it and the first must select temperature
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sensor_start <= 1'b0;
            sensor_channel <= 1'b1;
            busy <= 1'b0;
        end else begin
            sensor_start <= launch;
            if (launch) begin
                sensor_channel <= ~sensor_channel;
                busy <= 1'b1;
            end else if (sensor_done) begin
                busy <= 1'b0;
            end
        end
    end

    // readings, registered straight from the sensor pins
    // busy is set only by a launch, so a done of a conversion started before a reset is never a reading
    assign temp_arrival = sensor_done & busy & ~sensor_channel;
    assign supply_arrival = sensor_done & busy & sensor_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            temp_reading <= '0;
            temp_valid <= 1'b0;
            supply_reading <= '0;
            supply_valid <= 1'b0;
        end else begin
            if (temp_arrival) begin
                temp_reading <= sensor_result;
                temp_valid <= 1'b1;
            end
            if (supply_arrival) begin
                supply_reading <= sensor_result;
                supply_valid <= 1'b1;
            end
        end
    end

    // alarm conditions, each also a status event
    assign alarm_temp = temp_valid & (temp_reading >= temp_limit);
    assign alarm_supply = supply_valid & (supply_reading < supply_limit);

    // the alarm pad is asynchronous to every clock, so it is driven straight from this register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 1'b0;
        end else begin
            alarm <= alarm_enable & (alarm_temp | alarm_supply);
        end
    end

endmodule
