module wre_chip (
    input  wire        core_clk,
    input  wire        out_clk,
    input  wire        host_clk,
    input  wire        spi_sclk,
    input  wire        rst_n,
    input  wire        frame_sync,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    input  wire        test_mode,
    input  wire        scan_enable,
    input  wire        host_strobe,
    input  wire        raster_credit,
    input  wire [7:0]  host_data,
    output wire [15:0] raster_data,
    output wire        raster_valid,
    output wire        raster_clk,
    output wire        host_busy,
    output wire        spi_miso,
    output wire        alarm
);

    wire        core_clk_core;
    wire        out_clk_core;
    wire        host_clk_core;
    wire        spi_sclk_core;
    wire        rst_n_core;
    wire        frame_sync_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        test_mode_core;
    wire        scan_enable_core;
    wire        host_strobe_core;
    wire        raster_credit_core;
    wire [7:0]  host_data_core;
    wire [15:0] raster_data_core;
    wire [7:0]  raster_data_pad;
    wire        raster_valid_core;
    wire        raster_clk_core;
    wire        host_busy_core;
    wire        spi_miso_core;
    wire        alarm_core;
    wire [7:0]  scan_out;
    wire        sensor_start;
    wire        sensor_channel;
    wire [11:0] sensor_result;
    wire        sensor_done;

    // input pads

    sg13g2_IOPadIn u_pad_core_clk (
        .pad(core_clk),
        .p2c(core_clk_core)
    );

    sg13g2_IOPadIn u_pad_out_clk (
        .pad(out_clk),
        .p2c(out_clk_core)
    );

    sg13g2_IOPadIn u_pad_host_clk (
        .pad(host_clk),
        .p2c(host_clk_core)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad(spi_sclk),
        .p2c(spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad(rst_n),
        .p2c(rst_n_core)
    );

    sg13g2_IOPadIn u_pad_frame_sync (
        .pad(frame_sync),
        .p2c(frame_sync_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad(spi_cs_n),
        .p2c(spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad(spi_mosi),
        .p2c(spi_mosi_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad(test_mode),
        .p2c(test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_enable (
        .pad(scan_enable),
        .p2c(scan_enable_core)
    );

    sg13g2_IOPadIn u_pad_host_strobe (
        .pad(host_strobe),
        .p2c(host_strobe_core)
    );

    sg13g2_IOPadIn u_pad_raster_credit (
        .pad(raster_credit),
        .p2c(raster_credit_core)
    );

    sg13g2_IOPadIn u_pad_host_data_0 (
        .pad(host_data[0]),
        .p2c(host_data_core[0])
    );

    sg13g2_IOPadIn u_pad_host_data_1 (
        .pad(host_data[1]),
        .p2c(host_data_core[1])
    );

    sg13g2_IOPadIn u_pad_host_data_2 (
        .pad(host_data[2]),
        .p2c(host_data_core[2])
    );

    sg13g2_IOPadIn u_pad_host_data_3 (
        .pad(host_data[3]),
        .p2c(host_data_core[3])
    );

    sg13g2_IOPadIn u_pad_host_data_4 (
        .pad(host_data[4]),
        .p2c(host_data_core[4])
    );

    sg13g2_IOPadIn u_pad_host_data_5 (
        .pad(host_data[5]),
        .p2c(host_data_core[5])
    );

    sg13g2_IOPadIn u_pad_host_data_6 (
        .pad(host_data[6]),
        .p2c(host_data_core[6])
    );

    sg13g2_IOPadIn u_pad_host_data_7 (
        .pad(host_data[7]),
        .p2c(host_data_core[7])
    );

    // scan chain tails leave on raster_data[7:0] in test mode. The select is a
    // kit cell so that its scan input survives synthesis as a pin, where the
    // flow joins each chain tail after placement.
    for (genvar index = 0; index < 8; index++) begin : scan_select
        sg13g2_mux2_1 u_cell (
            .A0(raster_data_core[index]),
            .A1(scan_out[index]),
            .S(test_mode_core),
            .X(raster_data_pad[index])
        );
    end

    // The other raster pads pass through the same cell in both modes, so
    // every raster pad, the forwarded clock's too, sees one delay from the
    // core and the delay line alone sets the data's offset from the clock.
    wire [9:0] raster_match_in;
    wire [9:0] raster_match_pad;

    assign raster_match_in = {raster_clk_core, raster_valid_core, raster_data_core[15:8]};

    for (genvar index = 0; index < 10; index++) begin : pad_match
        sg13g2_mux2_1 u_cell (
            .A0(raster_match_in[index]),
            .A1(raster_match_in[index]),
            .S(test_mode_core),
            .X(raster_match_pad[index])
        );
    end

    // raster link pads

    sg13g2_IOPadOut30mA u_pad_raster_data_0 (
        .pad(raster_data[0]),
        .c2p(raster_data_pad[0])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_1 (
        .pad(raster_data[1]),
        .c2p(raster_data_pad[1])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_2 (
        .pad(raster_data[2]),
        .c2p(raster_data_pad[2])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_3 (
        .pad(raster_data[3]),
        .c2p(raster_data_pad[3])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_4 (
        .pad(raster_data[4]),
        .c2p(raster_data_pad[4])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_5 (
        .pad(raster_data[5]),
        .c2p(raster_data_pad[5])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_6 (
        .pad(raster_data[6]),
        .c2p(raster_data_pad[6])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_7 (
        .pad(raster_data[7]),
        .c2p(raster_data_pad[7])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_8 (
        .pad(raster_data[8]),
        .c2p(raster_match_pad[0])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_9 (
        .pad(raster_data[9]),
        .c2p(raster_match_pad[1])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_10 (
        .pad(raster_data[10]),
        .c2p(raster_match_pad[2])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_11 (
        .pad(raster_data[11]),
        .c2p(raster_match_pad[3])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_12 (
        .pad(raster_data[12]),
        .c2p(raster_match_pad[4])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_13 (
        .pad(raster_data[13]),
        .c2p(raster_match_pad[5])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_14 (
        .pad(raster_data[14]),
        .c2p(raster_match_pad[6])
    );

    sg13g2_IOPadOut30mA u_pad_raster_data_15 (
        .pad(raster_data[15]),
        .c2p(raster_match_pad[7])
    );

    sg13g2_IOPadOut30mA u_pad_raster_valid (
        .pad(raster_valid),
        .c2p(raster_match_pad[8])
    );

    sg13g2_IOPadOut30mA u_pad_raster_clk (
        .pad(raster_clk),
        .c2p(raster_match_pad[9])
    );

    // other outputs

    sg13g2_IOPadOut16mA u_pad_host_busy (
        .pad(host_busy),
        .c2p(host_busy_core)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad(spi_miso),
        .c2p(spi_miso_core)
    );

    sg13g2_IOPadOut16mA u_pad_alarm (
        .pad(alarm),
        .c2p(alarm_core)
    );

    // Sensor supply pads. Like the other supply pads they have no port, and
    // the layout joins their pad pins to the sensor's own supply nets.
    (* keep *)
    sg13g2_IOPadAnalog u_pad_sensor_vdda (
        .pad(),
        .padres()
    );

    (* keep *)
    sg13g2_IOPadAnalog u_pad_sensor_vssa (
        .pad(),
        .padres()
    );

    // supply pads

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_s_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_s_iovss_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_s_iovss_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_s_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_n_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_pad_n_vss ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_w_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_w_vss_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_w_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_w_iovss_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_w_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_w_vss_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_w_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_w_iovss_1 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_e_vdd_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_e_vss_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_e_vdd_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_e_vss_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_e_iovdd_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_e_iovss_1 ();

    // sensor
    temp_supply_sensor u_sensor (
        .clk(core_clk_core),
        .start(sensor_start),
        .channel(sensor_channel),
        .result(sensor_result),
        .done(sensor_done)
    );

    // core
    wre_core u_core (
        .core_clk(core_clk_core),
        .out_clk(out_clk_core),
        .host_clk(host_clk_core),
        .spi_sclk(spi_sclk_core),
        .rst_n(rst_n_core),
        .frame_sync(frame_sync_core),
        .spi_cs_n(spi_cs_n_core),
        .spi_mosi(spi_mosi_core),
        .test_mode(test_mode_core),
        .scan_enable(scan_enable_core),
        .host_strobe(host_strobe_core),
        .host_data(host_data_core),
        .host_busy(host_busy_core),
        .raster_credit(raster_credit_core),
        .raster_data(raster_data_core),
        .raster_valid(raster_valid_core),
        .raster_clk(raster_clk_core),
        .spi_miso(spi_miso_core),
        .alarm(alarm_core),
        .sensor_start(sensor_start),
        .sensor_channel(sensor_channel),
        .sensor_result(sensor_result),
        .sensor_done(sensor_done),
        .scan_out(scan_out)
    );

endmodule
