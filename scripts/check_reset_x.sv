`timescale 1ns / 1ps

module check_reset_x;

    logic core_clk = 1'b0;
    logic out_clk = 1'b0;
    logic host_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n;
    logic frame_sync = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic host_strobe = 1'b0;
    logic raster_credit = 1'b0;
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
        .frame_sync(frame_sync),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .test_mode(1'b0),
        .scan_enable(1'b0),
        .host_strobe(host_strobe),
        .raster_credit(raster_credit),
        .host_data(host_data),
        .raster_data(raster_data),
        .raster_valid(raster_valid),
        .raster_clk(raster_clk),
        .host_busy(host_busy),
        .spi_miso(spi_miso),
        .alarm(alarm)
    );

    // clocks, free running through the reset as the specification requires
    always #4.3403 core_clk = ~core_clk;
    always #10.0 out_clk = ~out_clk;
    always #10.015 host_clk = ~host_clk;

    // control outputs: every output port, then core signals that decide what the ports do next
    wire [15:0] port_controls = {raster_data[15:0]};
`ifdef NETLIST
    // core_controls lists the nets of a netlist that keep the RTL names below, and the reset
    // synchronizers' stages, written by check_reset_x.py for that netlist
    `include "netlist_controls.svh"
    wire [4:0] pin_controls = {raster_valid, raster_clk, host_busy, spi_miso, alarm};
    localparam int ControlCount = $bits({port_controls, pin_controls, core_controls});
`else
    wire [5:0] pin_controls = {raster_valid, raster_clk, host_busy, spi_miso, alarm, dut.u_core.scan_out[0]};
    wire [31:0] core_controls = {
        dut.u_core.core_rst_n,
        dut.u_core.out_rst_n,
        dut.u_core.host_rst_n,
        dut.u_core.reset_busy,
        dut.u_core.frame_active,
        dut.u_core.draining,
        dut.u_core.walk_start,
        dut.u_core.walk_done,
        dut.u_core.layer_request,
        dut.u_core.layer_grant,
        dut.u_core.walk_read,
        dut.u_core.widget_valid,
        dut.u_core.host_fifo_valid,
        dut.u_core.host_fifo_read,
        dut.u_core.host_fifo_write,
        dut.u_core.update_enable,
        dut.u_core.param_write_enable,
        dut.u_core.string_write_enable,
        dut.u_core.deferred_enable,
        dut.u_core.output_fifo_write,
        dut.u_core.output_fifo_full,
        dut.u_core.output_fifo_read,
        dut.u_core.output_fifo_empty,
        dut.u_core.access_valid,
        dut.u_core.sensor_start,
        dut.u_core.sensor_channel
    };
    wire [7:0] walker_state = {5'd0, dut.u_core.u_tree_walker.state};
    wire [7:0] credit_count = dut.u_core.u_output_link.credit_count;
    wire [3:0] tap_active = dut.u_core.u_output_link.tap_active;
    localparam int ControlCount = $bits({port_controls, pin_controls, core_controls, walker_state, credit_count,
                                         tap_active});
`endif

    int checks = 0;
    int failures = 0;
    bit checking = 1'b0;
    string phase = "reset";

    task automatic check_known(input string where);
        checks++;
        // each group is reduced on its own: one $isunknown over the 74-bit concatenation read
        // X or Z where every bit printed 0 or 1, depending on the simulation's file paths
`ifdef NETLIST
        if ((^port_controls) === 1'bx || (^pin_controls) === 1'bx || (^core_controls) === 1'bx) begin
            failures++;
            if (failures <= 10) begin
                $display("X or Z %s at %0t: raster_data %b, valid/clk/busy/miso/alarm %b", where, $time,
                         port_controls, pin_controls);
                $display("  core controls %b", core_controls);
            end
        end
`else
        if ((^port_controls) === 1'bx || (^pin_controls) === 1'bx || (^core_controls) === 1'bx ||
            (^walker_state) === 1'bx || (^credit_count) === 1'bx || (^tap_active) === 1'bx) begin
            failures++;
            if (failures <= 10) begin
                $display("X or Z %s at %0t: raster_data %b, valid/clk/busy/miso/alarm/scan %b", where, $time,
                         port_controls, pin_controls);
                $display("  core controls %b, walker state %b, credits %b, tap %b", core_controls, walker_state,
                         credit_count, tap_active);
            end
        end
`endif
    endtask

    initial begin
        #200000.0;
        $display("RESET X FAIL watchdog at %0t", $time);
        $finish;
    end

    always @(negedge core_clk) begin
        if (checking) check_known(phase);
    end

    // spi, mode 0, 20 MHz
    task automatic spi_access(input bit read, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        logic [55:0] outgoing;
        int edges;
        edges = read ? 48 : 40;
        outgoing = {read, address, read ? 32'h0 : data, 16'h0};
        read_data = '0;
        spi_cs_n = 1'b0;
        spi_mosi = outgoing[55];
        #25.0;
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            if (read && edge_number >= 17) read_data[48 - edge_number] = spi_miso;
            spi_sclk = 1'b1;
            #10.0;
            if (edge_number < 56) spi_mosi = outgoing[55 - edge_number];
            #15.0;
            spi_sclk = 1'b0;
            #25.0;
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #100.0;
    endtask

    task automatic host_update(input logic [47:0] update);
        int position;
        realtime deadline;
        deadline = $time + 5000.0;
        @(posedge host_clk);
        #3.0;
        position = 0;
        while (position < 6) begin
            if ($time > deadline) begin
                failures++;
                $display("host_busy held the update past %0.1f ns", deadline);
                break;
            end
            host_strobe = 1'b1;
            host_data = update[47 - 8 * position -: 8];
            #16.0;
            if (position != 0 || !host_busy) position++;
            @(posedge host_clk);
            #3.0;
        end
        host_strobe = 1'b0;
        host_data = 8'h00;
    endtask

    // power-up contents: X, or random words with +random_sram
    task automatic fill_memories();
        if (!$test$plusargs("random_sram")) return;
`ifdef NETLIST
        // a flattened netlist keeps the macro instances under escaped names
        for (int row = 0; row < 512; row++) begin
            dut.\u_core.u_node_memory.u_bank0_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.\u_core.u_node_memory.u_bank0_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.\u_core.u_node_memory.u_bank1_lo.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.\u_core.u_node_memory.u_bank1_hi.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.\u_core.u_param_memory.u_bank0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.\u_core.u_param_memory.u_bank1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.\u_core.u_string_memory.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = $urandom;
        end
        for (int row = 0; row < 256; row++) begin
            dut.\u_core.u_deferred_memory.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.\u_core.u_output_fifo.u_word0.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.\u_core.u_output_fifo.u_word1.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.\u_core.u_output_fifo.u_word2.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.\u_core.u_output_fifo.u_word3.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
        end
`else
        for (int row = 0; row < 512; row++) begin
            dut.u_core.u_node_memory.u_bank0_lo.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.u_core.u_node_memory.u_bank0_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.u_core.u_node_memory.u_bank1_lo.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.u_core.u_node_memory.u_bank1_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.u_core.u_param_memory.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.u_core.u_param_memory.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.u_core.u_string_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = $urandom;
        end
        for (int row = 0; row < 256; row++) begin
            dut.u_core.u_deferred_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row] = {$urandom, $urandom};
            dut.u_core.u_output_fifo.u_word0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.u_core.u_output_fifo.u_word1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.u_core.u_output_fifo.u_word2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
            dut.u_core.u_output_fifo.u_word3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[row] = $urandom;
        end
`endif
    endtask

    initial begin
        logic [31:0] value;
        bit walk;
        walk = $test$plusargs("walk");
        $timeformat(-9, 1, " ns", 0);
        fill_memories();

        // rst_n starts unknown, so that its fall at 1 ns is an edge for every asynchronous reset
        #1.0;
        rst_n = 1'b0;

        // check from the last 50 ns of a 250 ns reset on
        #199.0;
        checking = 1'b1;
        #50.0;
        rst_n = 1'b1;
        phase = "after reset";
        #3000.0;

        // traffic on every port that has a control output
        phase = "spi read";
        spi_access(1'b1, 7'h00, 32'h0, value);
        if (value !== 32'h5752_4501) begin
            failures++;
            $display("ID reads %h", value);
        end
        phase = "host update";
        host_update({3'd0, 3'd1, 10'd17, 32'h0000_1234});
        spi_access(1'b0, 7'h0C, 32'd4, value);
        raster_credit = 1'b1;
        if (walk) begin
            phase = "walk of the power-up contents";
            spi_access(1'b0, 7'h03, 32'hFF, value);
            spi_access(1'b0, 7'h01, 32'd1, value);
        end
        frame_sync = 1'b1;
        #100.0;
        frame_sync = 1'b0;
        #40000.0;
        phase = "second reset";
        rst_n = 1'b0;
        #250.0;
        rst_n = 1'b1;
        #2000.0;

        checking = 1'b0;
        $display("%0d checks of %0d control signals, %0d with X or Z", checks, ControlCount, failures);
        if (failures == 0 && checks > 1000) $display("RESET X PASS");
        else $display("RESET X FAIL");
        $finish;
    end

endmodule
