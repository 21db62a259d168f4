module csr (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             por_n,

    input  logic             access_valid,
    input  logic             access_write,
    input  logic [6:0]       access_address,
    input  logic [27:0]      access_write_data,
    output logic [31:0]      access_read_data,

    output logic             frame_enable,
    output logic             alarm_enable,
    output logic [7:0]       layer_enable,
    output logic [7:0][9:0]  layer_root,
    output logic             credit_load,
    output logic [7:0]       credit_init,
    output logic [2:0]       reset_request,
    input  logic [2:0]       reset_busy,
    output logic             delay_override_enable,
    output logic [5:0]       delay_override_tap,
    input  logic [5:0]       delay_tap_core,
    input  logic [7:0]       delay_count_core,
    output logic [5:0]       inject_bit_a,
    output logic             inject_enable_a,
    output logic [5:0]       inject_bit_b,
    output logic             inject_enable_b,
    input  logic             inject_done,
    output logic [11:0]      temp_limit,
    output logic [11:0]      supply_limit,
    output logic [15:0]      sensor_period,

    input  logic             event_walk_limit,
    input  logic             event_stack_full,
    input  logic             event_uncorrectable_low,
    input  logic             event_uncorrectable_high,
    input  logic             event_corrected_low,
    input  logic             event_corrected_high,
    input  logic             event_rmw_corrected,
    input  logic             event_rmw_refused,
    input  logic             event_queue_full,
    input  logic             overrun_event,
    input  logic             alarm_temp,
    input  logic             alarm_supply,
    input  logic             frame_active,
    input  logic             draining,
    input  logic [31:0]      frame_count,
    input  logic [31:0]      walk_cycles,
    input  logic [31:0]      walk_visits,
    input  logic [31:0]      record_count,
    input  logic [8:0]       queue_level,
    input  logic [11:0]      temp_reading,
    input  logic             temp_valid,
    input  logic [11:0]      supply_reading,
    input  logic             supply_valid,
    output logic [8:0]       status_snapshot
);

    localparam logic [6:0] ADDRESS_ID                = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL           = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS            = 7'h02;
    localparam logic [6:0] ADDRESS_LAYER_ENABLE      = 7'h03;
    localparam logic [6:0] ADDRESS_LAYER_ROOT        = 7'h04;
    localparam logic [6:0] ADDRESS_CREDIT_INIT       = 7'h0C;
    localparam logic [6:0] ADDRESS_RESET_REQ         = 7'h0D;
    localparam logic [6:0] ADDRESS_DELAY_CTRL        = 7'h0E;
    localparam logic [6:0] ADDRESS_INJECT            = 7'h0F;
    localparam logic [6:0] ADDRESS_FRAME_COUNT       = 7'h10;
    localparam logic [6:0] ADDRESS_WALK_CYCLES       = 7'h11;
    localparam logic [6:0] ADDRESS_WALK_VISITS       = 7'h12;
    localparam logic [6:0] ADDRESS_RECORD_COUNT      = 7'h13;
    localparam logic [6:0] ADDRESS_ECC_CORRECTED     = 7'h14;
    localparam logic [6:0] ADDRESS_ECC_UNCORRECTABLE = 7'h15;
    localparam logic [6:0] ADDRESS_RMW_REFUSED       = 7'h16;
    localparam logic [6:0] ADDRESS_OVERRUN_COUNT     = 7'h17;
    localparam logic [6:0] ADDRESS_QUEUE_LEVEL       = 7'h18;
    localparam logic [6:0] ADDRESS_SENSOR_TEMP       = 7'h19;
    localparam logic [6:0] ADDRESS_SENSOR_SUPPLY     = 7'h1A;
    localparam logic [6:0] ADDRESS_ALARM_LIMITS      = 7'h1B;
    localparam logic [6:0] ADDRESS_SENSOR_PERIOD     = 7'h1C;

    localparam logic [31:0] ID_VALUE = 32'h5752_4501;

    logic        write_strobe;
    logic        layer_root_address;
    logic [2:0]  layer_select;
    logic [8:0]  status;
    logic [8:0]  status_events;
    logic [15:0] ecc_corrected;
    logic [15:0] ecc_uncorrectable;
    logic [15:0] rmw_refused_count;
    logic [15:0] overrun_count;
    logic [16:0] ecc_corrected_sum;
    logic [16:0] ecc_uncorrectable_sum;
    logic [16:0] rmw_refused_sum;
    logic [16:0] overrun_sum;

    assign write_strobe = access_valid & access_write;

    // LAYER_ROOT0 to LAYER_ROOT7 sit at 0x04 to 0x0B
    assign layer_root_address = (access_address >= ADDRESS_LAYER_ROOT) & (access_address < ADDRESS_CREDIT_INIT);
    assign layer_select = {~access_address[2], access_address[1:0]};

    // configuration, kept through a core domain reset
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            frame_enable <= 1'b0;
            alarm_enable <= 1'b1;
            layer_enable <= '0;
            layer_root <= '0;
            delay_override_enable <= 1'b0;
            delay_override_tap <= '0;
            temp_limit <= 12'hC00;
            supply_limit <= 12'h600;
            sensor_period <= 16'h1000;
        end else if (write_strobe) begin
            if (access_address == ADDRESS_CONTROL) begin
                frame_enable <= access_write_data[0];
                alarm_enable <= access_write_data[1];
            end
            if (access_address == ADDRESS_LAYER_ENABLE) begin
                layer_enable <= access_write_data[7:0];
            end
            if (layer_root_address) begin
                layer_root[layer_select] <= access_write_data[9:0];
            end
            if (access_address == ADDRESS_DELAY_CTRL) begin
                delay_override_tap <= access_write_data[13:8];
                delay_override_enable <= access_write_data[15];
            end
            if (access_address == ADDRESS_ALARM_LIMITS) begin
                temp_limit <= access_write_data[11:0];
                supply_limit <= access_write_data[27:16];
            end
            if (access_address == ADDRESS_SENSOR_PERIOD) begin
                sensor_period <= access_write_data[15:0];
            end
        end
    end

    // credit load and reset requests
    assign credit_load = write_strobe & (access_address == ADDRESS_CREDIT_INIT);
    assign reset_request = (write_strobe && access_address == ADDRESS_RESET_REQ) ? access_write_data[2:0] : 3'b000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_init <= '0;
        end else if (credit_load) begin
            credit_init <= access_write_data[7:0];
        end
    end

    // error injection, armed until the next node half is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_bit_a <= '0;
            inject_enable_a <= 1'b0;
            inject_bit_b <= '0;
            inject_enable_b <= 1'b0;
        end else if (write_strobe && access_address == ADDRESS_INJECT) begin
            inject_bit_a <= access_write_data[5:0];
            inject_enable_a <= access_write_data[6];
            inject_bit_b <= access_write_data[13:8];
            inject_enable_b <= access_write_data[14];
        end else if (inject_done) begin
            inject_enable_a <= 1'b0;
            inject_enable_b <= 1'b0;
        end
    end

    // sticky status, an event wins over a clear in the same cycle
    assign status_events = {alarm_supply,
                            alarm_temp,
                            event_queue_full,
                            overrun_event,
                            event_rmw_refused,
                            event_uncorrectable_high,
                            event_uncorrectable_low,
                            event_stack_full,
                            event_walk_limit};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= '0;
        end else if (write_strobe && access_address == ADDRESS_STATUS) begin
            status <= (status & ~access_write_data[8:0]) | status_events;
        end else begin
            status <= status | status_events;
        end
    end

    assign status_snapshot = status;

    // saturating event counters
    assign ecc_corrected_sum = {1'b0, ecc_corrected}
                             + {16'd0, event_corrected_low}
                             + {16'd0, event_corrected_high}
                             + {16'd0, event_rmw_corrected};
    assign ecc_uncorrectable_sum = {1'b0, ecc_uncorrectable}
                                 + {16'd0, event_uncorrectable_low}
                                 + {16'd0, event_uncorrectable_high};
    assign rmw_refused_sum = {1'b0, rmw_refused_count} + {16'd0, event_rmw_refused};
    assign overrun_sum = {1'b0, overrun_count} + {16'd0, overrun_event};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected <= '0;
            ecc_uncorrectable <= '0;
            rmw_refused_count <= '0;
            overrun_count <= '0;
        end else begin
            ecc_corrected <= ecc_corrected_sum[16] ? 16'hFFFF : ecc_corrected_sum[15:0];
            ecc_uncorrectable <= ecc_uncorrectable_sum[16] ? 16'hFFFF : ecc_uncorrectable_sum[15:0];
            rmw_refused_count <= rmw_refused_sum[16] ? 16'hFFFF : rmw_refused_sum[15:0];
            overrun_count <= overrun_sum[16] ? 16'hFFFF : overrun_sum[15:0];
        end
    end

    // read multiplexer
    always_comb begin
        access_read_data = '0;
        if (layer_root_address) begin
            access_read_data[9:0] = layer_root[layer_select];
        end
        case (access_address)
            ADDRESS_ID: access_read_data = ID_VALUE;
            ADDRESS_CONTROL: access_read_data[1:0] = {alarm_enable, frame_enable};
            ADDRESS_STATUS: access_read_data = {14'd0, draining, frame_active, 7'd0, status};
            ADDRESS_LAYER_ENABLE: access_read_data[7:0] = layer_enable;
            ADDRESS_CREDIT_INIT: access_read_data[7:0] = credit_init;
            ADDRESS_RESET_REQ: access_read_data[2:0] = reset_busy;
            ADDRESS_DELAY_CTRL: access_read_data = {8'd0, delay_count_core, delay_override_enable, 1'b0, delay_override_tap, 2'd0, delay_tap_core};
            ADDRESS_INJECT: access_read_data = {17'd0, inject_enable_b, inject_bit_b, 1'b0, inject_enable_a, inject_bit_a};
            ADDRESS_FRAME_COUNT: access_read_data = frame_count;
            ADDRESS_WALK_CYCLES: access_read_data = walk_cycles;
            ADDRESS_WALK_VISITS: access_read_data = walk_visits;
            ADDRESS_RECORD_COUNT: access_read_data = record_count;
            ADDRESS_ECC_CORRECTED: access_read_data[15:0] = ecc_corrected;
            ADDRESS_ECC_UNCORRECTABLE: access_read_data[15:0] = ecc_uncorrectable;
            ADDRESS_RMW_REFUSED: access_read_data[15:0] = rmw_refused_count;
            ADDRESS_OVERRUN_COUNT: access_read_data[15:0] = overrun_count;
            ADDRESS_QUEUE_LEVEL: access_read_data[8:0] = queue_level;
            ADDRESS_SENSOR_TEMP: access_read_data = {temp_valid, 19'd0, temp_reading};
            ADDRESS_SENSOR_SUPPLY: access_read_data = {supply_valid, 19'd0, supply_reading};
            ADDRESS_ALARM_LIMITS: access_read_data = {4'd0, supply_limit, 4'd0, temp_limit};
            ADDRESS_SENSOR_PERIOD: access_read_data[15:0] = sensor_period;
            default: ;
        endcase
    end

endmodule
