`timescale 1ns / 1ps

module check_update_latency;

    localparam real CorePeriod = 8.6806;
    localparam real HostPeriod = 20.0;

    logic core_clk = 1'b0;
    logic out_clk = 1'b0;
    logic host_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n;
    logic spi_cs_n = 1'b1;
    logic host_strobe = 1'b0;
    logic [7:0] host_data = 8'h00;
    wire [15:0] raster_data;
    wire raster_valid;
    wire raster_clk;
    wire host_busy;
    wire spi_miso;
    wire alarm;

    wre_chip dut (
        .core_clk(core_clk),
        .out_clk(out_clk),
        .host_clk(host_clk),
        .spi_sclk(spi_sclk),
        .rst_n(rst_n),
        .frame_sync(1'b0),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(1'b0),
        .test_mode(1'b0),
        .scan_enable(1'b0),
        .host_strobe(host_strobe),
        .raster_credit(1'b0),
        .host_data(host_data),
        .raster_data(raster_data),
        .raster_valid(raster_valid),
        .raster_clk(raster_clk),
        .host_busy(host_busy),
        .spi_miso(spi_miso),
        .alarm(alarm)
    );

    always #(CorePeriod / 2.0) core_clk = ~core_clk;
    always #10.0 out_clk = ~out_clk;

    // the host clock is held for a fraction of a core period between updates, so each update
    // meets the core clock at another phase
    real host_shift = 0.0;

    initial begin
        #3.0;
        forever begin
            host_clk = 1'b1;
            #(HostPeriod / 2.0);
            host_clk = 1'b0;
            #(HostPeriod / 2.0);
            if (host_shift > 0.0) begin
                #(host_shift);
                host_shift = 0.0;
            end
        end
    end

    // parameter SRAM write: the core edge at which the enable is high
    realtime write_time = -1.0;
    logic [9:0] write_addr;

    always @(posedge core_clk) begin
        if (dut.u_core.u_param_memory.write_enable === 1'b1) begin
            write_time = $realtime;
            write_addr = dut.u_core.u_param_memory.write_addr;
        end
    end

    // the host presents each byte 3 ns after an edge, and the chip takes it at the next edge
    task automatic host_update(input logic [47:0] update, output realtime last_edge);
        int position;
        position = 0;
        @(posedge host_clk);
        #3.0;
        while (position < 6) begin
            bit busy_seen;
            host_strobe = 1'b1;
            host_data = update[47 - 8 * position -: 8];
            #(HostPeriod - 3.5);
            busy_seen = host_busy;
            @(posedge host_clk);
            last_edge = $realtime;
            if (position != 0 || !busy_seen) position++;
            #3.0;
        end
        host_strobe = 1'b0;
        host_data = 8'h00;
    endtask

    int limit = 12;
    int trials = 48;
    int failures = 0;
    real worst = 0.0;
    real best = 1.0e9;
    int histogram [0:31];

    initial begin
        realtime last_edge;
        real cycles;
        void'($value$plusargs("limit=%d", limit));
        void'($value$plusargs("trials=%d", trials));
        for (int bin = 0; bin < 32; bin++) histogram[bin] = 0;

        #1.0;
        rst_n = 1'b0;
        #300.0;
        rst_n = 1'b1;
        #2000.0;
        if (host_busy !== 1'b0) begin
            $display("host_busy is %b after reset", host_busy);
            failures++;
        end

        // parameter updates to a pending layer, one at a time with the path empty
        for (int trial = 0; trial < trials; trial++) begin
            write_time = -1.0;
            host_update({3'd0, 3'd1, 10'(trial), 32'hC0DE_0000 + 32'(trial)}, last_edge);
            wait (write_time >= 0.0 || $realtime > last_edge + 40 * CorePeriod);
            if (write_time < 0.0 || write_addr !== 10'(trial)) begin
                $display("trial %0d: no parameter write for the update", trial);
                failures++;
            end else begin
                cycles = (write_time - last_edge) / CorePeriod;
                if (cycles > worst) worst = cycles;
                if (cycles < best) best = cycles;
                histogram[int'($floor(cycles))]++;
                if (cycles > limit) begin
                    $display("trial %0d: %0.2f core cycles from the last byte to the parameter write", trial, cycles);
                    failures++;
                end
            end
            #200.0;
            host_shift = CorePeriod / trials;
        end

        for (int bin = 0; bin < 32; bin++) begin
            if (histogram[bin] > 0) $display("  %2d to %2d core cycles: %0d updates", bin, bin + 1, histogram[bin]);
        end
        $display("%0d updates at %0d host clock phases: %0.2f to %0.2f core cycles, limit %0d", trials, trials,
                 best, worst, limit);
        if (failures == 0) $display("UPDATE LATENCY PASS");
        else $display("UPDATE LATENCY FAIL");
        $finish;
    end

endmodule
