`timescale 1ns / 1ps

module sram_port_watch #(
    parameter int AddressWidth = 9,
    parameter int DataWidth = 32,
    parameter Name = ""
) (
    input logic                    checking,
    input logic                    clk,
    input logic                    men,
    input logic                    wen,
    input logic                    ren,
    input logic [AddressWidth-1:0] addr,
    input logic [DataWidth-1:0]    din,
    output int                     violations,
    output int                     writes
);

    realtime last_edge = -1.0;
    realtime change_time;
    logic [AddressWidth+2:0] previous;

    initial violations = 0;
    initial writes = 0;

    final $display("%s: %0d writes in the trials, %0d input changes off the clock edge", Name, writes, violations);

    always @(posedge clk) begin
        last_edge = $realtime;
        previous = {men, wen, ren, addr};
        if (checking && men && wen) writes++;
    end

    // judged 1 ps after the change, once an edge of the same time step has been seen
    always @(men or wen or ren or addr or din) begin
        change_time = $realtime;
        #0.001;
        if (checking && change_time != last_edge) begin
            violations++;
            if (violations <= 2) begin
                $display("%s: enable, write, read, address %b %b %b %h became %b %b %b %h at %0.3f ns, %0.3f ns after its clock edge",
                         Name, previous[AddressWidth+2], previous[AddressWidth+1], previous[AddressWidth], previous[AddressWidth-1:0],
                         men, wen, ren, addr, change_time, change_time - last_edge);
            end
        end
    end

endmodule

module check_sram_reset;

    localparam real CorePeriod = 8.6806;
    localparam int Ports = 18;
    localparam int Trials = 8;
    localparam int Panels = 48;
    localparam int Nodes [8] = '{100, 101, 102, 103, 600, 601, 602, 603};

    logic core_clk = 1'b0;
    logic out_clk = 1'b0;
    logic host_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n;
    logic frame_sync = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic host_strobe = 1'b0;
    logic [7:0] host_data = 8'h00;
    logic raster_credit = 1'b0;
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

    always #(CorePeriod / 2.0) core_clk = ~core_clk;

    initial begin
        #3.71;
        forever #10.0 out_clk = ~out_clk;
    end

    initial begin
        #1.3;
        forever #10.0 host_clk = ~host_clk;
    end

    // every input of every port of the node, parameter, string, deferred and output fifo macros

    bit checking = 1'b0;
    int violations [Ports];
    int writes [Ports];

    sram_port_watch #(.AddressWidth(9), .DataWidth(64), .Name("node bank0_lo port A")) u_watch0 (
        .checking(checking),
        .clk(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_CLK),
        .men(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_MEN),
        .wen(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_WEN),
        .ren(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_REN),
        .addr(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_ADDR),
        .din(dut.u_core.u_node_memory.u_bank0_lo.u_macro.A_DIN),
        .violations(violations[0]),
        .writes(writes[0])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(64), .Name("node bank0_hi port A")) u_watch1 (
        .checking(checking),
        .clk(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_CLK),
        .men(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_MEN),
        .wen(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_WEN),
        .ren(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_REN),
        .addr(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_ADDR),
        .din(dut.u_core.u_node_memory.u_bank0_hi.u_macro.A_DIN),
        .violations(violations[1]),
        .writes(writes[1])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(64), .Name("node bank1_lo port A")) u_watch2 (
        .checking(checking),
        .clk(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_CLK),
        .men(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_MEN),
        .wen(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_WEN),
        .ren(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_REN),
        .addr(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_ADDR),
        .din(dut.u_core.u_node_memory.u_bank1_lo.u_macro.A_DIN),
        .violations(violations[2]),
        .writes(writes[2])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(64), .Name("node bank1_hi port A")) u_watch3 (
        .checking(checking),
        .clk(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_CLK),
        .men(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_MEN),
        .wen(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_WEN),
        .ren(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_REN),
        .addr(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_ADDR),
        .din(dut.u_core.u_node_memory.u_bank1_hi.u_macro.A_DIN),
        .violations(violations[3]),
        .writes(writes[3])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(32), .Name("string port A")) u_watch4 (
        .checking(checking),
        .clk(dut.u_core.u_string_memory.u_macro.A_CLK),
        .men(dut.u_core.u_string_memory.u_macro.A_MEN),
        .wen(dut.u_core.u_string_memory.u_macro.A_WEN),
        .ren(dut.u_core.u_string_memory.u_macro.A_REN),
        .addr(dut.u_core.u_string_memory.u_macro.A_ADDR),
        .din(dut.u_core.u_string_memory.u_macro.A_DIN),
        .violations(violations[4]),
        .writes(writes[4])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(48), .Name("deferred port A")) u_watch5 (
        .checking(checking),
        .clk(dut.u_core.u_deferred_memory.u_macro.A_CLK),
        .men(dut.u_core.u_deferred_memory.u_macro.A_MEN),
        .wen(dut.u_core.u_deferred_memory.u_macro.A_WEN),
        .ren(dut.u_core.u_deferred_memory.u_macro.A_REN),
        .addr(dut.u_core.u_deferred_memory.u_macro.A_ADDR),
        .din(dut.u_core.u_deferred_memory.u_macro.A_DIN),
        .violations(violations[5]),
        .writes(writes[5])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(32), .Name("parameter bank0 port A")) u_watch6 (
        .checking(checking),
        .clk(dut.u_core.u_param_memory.u_bank0.u_macro.A_CLK),
        .men(dut.u_core.u_param_memory.u_bank0.u_macro.A_MEN),
        .wen(dut.u_core.u_param_memory.u_bank0.u_macro.A_WEN),
        .ren(dut.u_core.u_param_memory.u_bank0.u_macro.A_REN),
        .addr(dut.u_core.u_param_memory.u_bank0.u_macro.A_ADDR),
        .din(dut.u_core.u_param_memory.u_bank0.u_macro.A_DIN),
        .violations(violations[6]),
        .writes(writes[6])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(32), .Name("parameter bank0 port B")) u_watch7 (
        .checking(checking),
        .clk(dut.u_core.u_param_memory.u_bank0.u_macro.B_CLK),
        .men(dut.u_core.u_param_memory.u_bank0.u_macro.B_MEN),
        .wen(dut.u_core.u_param_memory.u_bank0.u_macro.B_WEN),
        .ren(dut.u_core.u_param_memory.u_bank0.u_macro.B_REN),
        .addr(dut.u_core.u_param_memory.u_bank0.u_macro.B_ADDR),
        .din(dut.u_core.u_param_memory.u_bank0.u_macro.B_DIN),
        .violations(violations[7]),
        .writes(writes[7])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(32), .Name("parameter bank1 port A")) u_watch8 (
        .checking(checking),
        .clk(dut.u_core.u_param_memory.u_bank1.u_macro.A_CLK),
        .men(dut.u_core.u_param_memory.u_bank1.u_macro.A_MEN),
        .wen(dut.u_core.u_param_memory.u_bank1.u_macro.A_WEN),
        .ren(dut.u_core.u_param_memory.u_bank1.u_macro.A_REN),
        .addr(dut.u_core.u_param_memory.u_bank1.u_macro.A_ADDR),
        .din(dut.u_core.u_param_memory.u_bank1.u_macro.A_DIN),
        .violations(violations[8]),
        .writes(writes[8])
    );

    sram_port_watch #(.AddressWidth(9), .DataWidth(32), .Name("parameter bank1 port B")) u_watch9 (
        .checking(checking),
        .clk(dut.u_core.u_param_memory.u_bank1.u_macro.B_CLK),
        .men(dut.u_core.u_param_memory.u_bank1.u_macro.B_MEN),
        .wen(dut.u_core.u_param_memory.u_bank1.u_macro.B_WEN),
        .ren(dut.u_core.u_param_memory.u_bank1.u_macro.B_REN),
        .addr(dut.u_core.u_param_memory.u_bank1.u_macro.B_ADDR),
        .din(dut.u_core.u_param_memory.u_bank1.u_macro.B_DIN),
        .violations(violations[9]),
        .writes(writes[9])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word0 port A")) u_watch10 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word0.u_macro.A_CLK),
        .men(dut.u_core.u_output_fifo.u_word0.u_macro.A_MEN),
        .wen(dut.u_core.u_output_fifo.u_word0.u_macro.A_WEN),
        .ren(dut.u_core.u_output_fifo.u_word0.u_macro.A_REN),
        .addr(dut.u_core.u_output_fifo.u_word0.u_macro.A_ADDR),
        .din(dut.u_core.u_output_fifo.u_word0.u_macro.A_DIN),
        .violations(violations[10]),
        .writes(writes[10])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word0 port B")) u_watch11 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word0.u_macro.B_CLK),
        .men(dut.u_core.u_output_fifo.u_word0.u_macro.B_MEN),
        .wen(dut.u_core.u_output_fifo.u_word0.u_macro.B_WEN),
        .ren(dut.u_core.u_output_fifo.u_word0.u_macro.B_REN),
        .addr(dut.u_core.u_output_fifo.u_word0.u_macro.B_ADDR),
        .din(dut.u_core.u_output_fifo.u_word0.u_macro.B_DIN),
        .violations(violations[11]),
        .writes(writes[11])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word1 port A")) u_watch12 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word1.u_macro.A_CLK),
        .men(dut.u_core.u_output_fifo.u_word1.u_macro.A_MEN),
        .wen(dut.u_core.u_output_fifo.u_word1.u_macro.A_WEN),
        .ren(dut.u_core.u_output_fifo.u_word1.u_macro.A_REN),
        .addr(dut.u_core.u_output_fifo.u_word1.u_macro.A_ADDR),
        .din(dut.u_core.u_output_fifo.u_word1.u_macro.A_DIN),
        .violations(violations[12]),
        .writes(writes[12])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word1 port B")) u_watch13 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word1.u_macro.B_CLK),
        .men(dut.u_core.u_output_fifo.u_word1.u_macro.B_MEN),
        .wen(dut.u_core.u_output_fifo.u_word1.u_macro.B_WEN),
        .ren(dut.u_core.u_output_fifo.u_word1.u_macro.B_REN),
        .addr(dut.u_core.u_output_fifo.u_word1.u_macro.B_ADDR),
        .din(dut.u_core.u_output_fifo.u_word1.u_macro.B_DIN),
        .violations(violations[13]),
        .writes(writes[13])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word2 port A")) u_watch14 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word2.u_macro.A_CLK),
        .men(dut.u_core.u_output_fifo.u_word2.u_macro.A_MEN),
        .wen(dut.u_core.u_output_fifo.u_word2.u_macro.A_WEN),
        .ren(dut.u_core.u_output_fifo.u_word2.u_macro.A_REN),
        .addr(dut.u_core.u_output_fifo.u_word2.u_macro.A_ADDR),
        .din(dut.u_core.u_output_fifo.u_word2.u_macro.A_DIN),
        .violations(violations[14]),
        .writes(writes[14])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word2 port B")) u_watch15 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word2.u_macro.B_CLK),
        .men(dut.u_core.u_output_fifo.u_word2.u_macro.B_MEN),
        .wen(dut.u_core.u_output_fifo.u_word2.u_macro.B_WEN),
        .ren(dut.u_core.u_output_fifo.u_word2.u_macro.B_REN),
        .addr(dut.u_core.u_output_fifo.u_word2.u_macro.B_ADDR),
        .din(dut.u_core.u_output_fifo.u_word2.u_macro.B_DIN),
        .violations(violations[15]),
        .writes(writes[15])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word3 port A")) u_watch16 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word3.u_macro.A_CLK),
        .men(dut.u_core.u_output_fifo.u_word3.u_macro.A_MEN),
        .wen(dut.u_core.u_output_fifo.u_word3.u_macro.A_WEN),
        .ren(dut.u_core.u_output_fifo.u_word3.u_macro.A_REN),
        .addr(dut.u_core.u_output_fifo.u_word3.u_macro.A_ADDR),
        .din(dut.u_core.u_output_fifo.u_word3.u_macro.A_DIN),
        .violations(violations[16]),
        .writes(writes[16])
    );

    sram_port_watch #(.AddressWidth(8), .DataWidth(32), .Name("output word3 port B")) u_watch17 (
        .checking(checking),
        .clk(dut.u_core.u_output_fifo.u_word3.u_macro.B_CLK),
        .men(dut.u_core.u_output_fifo.u_word3.u_macro.B_MEN),
        .wen(dut.u_core.u_output_fifo.u_word3.u_macro.B_WEN),
        .ren(dut.u_core.u_output_fifo.u_word3.u_macro.B_REN),
        .addr(dut.u_core.u_output_fifo.u_word3.u_macro.B_ADDR),
        .din(dut.u_core.u_output_fifo.u_word3.u_macro.B_DIN),
        .violations(violations[17]),
        .writes(writes[17])
    );
    // spi, mode 0, 20 MHz
    task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
        logic [39:0] outgoing;
        outgoing = {1'b0, address, data};
        spi_cs_n = 1'b0;
        spi_mosi = outgoing[39];
        #25.0;
        for (int edge_number = 1; edge_number <= 40; edge_number++) begin
            spi_sclk = 1'b1;
            #10.0;
            if (edge_number < 40) spi_mosi = outgoing[39 - edge_number];
            #15.0;
            spi_sclk = 1'b0;
            #25.0;
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #1000.0;
    endtask

    // byte 0 only at an edge at which host_busy is 0; a reset ends the update
    bit host_stop = 1'b0;

    task automatic host_update(input logic [47:0] update);
        int position;
        @(posedge host_clk);
        #3.0;
        position = 0;
        while (position < 6 && !host_stop) begin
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

    function automatic logic [47:0] update_of(input logic [2:0] op, input logic [2:0] layer, input logic [9:0] index,
                                              input logic [31:0] data);
        return {op, layer, index, data};
    endfunction

    // a chain of panels in layer 0, their parameter word, which the fetch reads although a panel does not
    // use it, and nodes of layer 1 in both banks for read-modify-writes
    task automatic load_tree();
        for (int node = 0; node < Panels; node++) begin
            logic [31:0] low;
            low = {6'((node * 8) % 64), 3'd1, 1'b1, node < Panels - 1 ? 1'b1 : 1'b0, 1'b0, 10'(node + 1), 10'd0};
            host_update(update_of(3'd6, 3'd0, 10'(node), low));
            host_update(update_of(3'd7, 3'd0, 10'(node), {8'd0, 12'd16, 12'd40}));
        end
        host_update(update_of(3'd0, 3'd0, 10'd0, 32'd0));
        for (int node = 0; node < 8; node++) begin
            host_update(update_of(3'd6, 3'd1, 10'(Nodes[node]), 32'h0040_0000));
            host_update(update_of(3'd7, 3'd1, 10'(Nodes[node]), {8'd0, 12'd8, 12'd8}));
        end
    endtask

    // parameter and string writes, node read-modify-writes of both halves in layer 1, and parameter
    // writes in layer 0, which wait in the deferred queue while layer 0 is walked or drawn
    task automatic host_traffic();
        int count;
        count = 0;
        while (!host_stop) begin
            case (count % 5)
                0: host_update(update_of(3'd0, 3'd2, 10'((count % 2) * 512 + count % 64), 32'(count * 977)));
                1: host_update(update_of(3'd1, 3'd2, 10'(count % 512), 32'(count * 7919)));
                2: host_update(update_of(3'd3, 3'd1, 10'(Nodes[count % 8]), 32'(count % 64)));
                3: host_update(update_of(3'd5, 3'd1, 10'(Nodes[(count + 3) % 8]), 32'(count % 64)));
                default: host_update(update_of(3'd0, 3'd0, 10'(300 + count % 64), 32'(count)));
            endcase
            count++;
        end
    endtask

    function automatic int total_violations();
        int total;
        total = 0;
        for (int port = 0; port < Ports; port++) total += violations[port];
        return total;
    endfunction

    initial begin
        #600000.0;
        $display("SRAM RESET FAIL watchdog at %0t", $time);
        $finish;
    end

    // Each trial starts a frame while the host streams updates, and rst_n falls 3.3 ns after a core_clk
    // edge, a different number of core cycles after frame_sync in each trial.
    initial begin
        int seen;
        #1.0;
        rst_n = 1'b0;
        #250.0;
        rst_n = 1'b1;
        #1000.0;
        load_tree();
        for (int trial = 0; trial < Trials; trial++) begin
            spi_write(7'h0C, 32'd200);
            spi_write(7'h03, 32'h01);
            spi_write(7'h01, 32'h01);
            host_stop = 1'b0;
            fork
                host_traffic();
            join_none
            #1500.0;
            frame_sync = 1'b1;
            #100.0;
            frame_sync = 1'b0;
            checking = 1'b1;
            #(400.0 + 173.0 * trial);
            @(posedge core_clk);
            #3.3;
            seen = total_violations();
            rst_n = 1'b0;
            host_stop = 1'b1;
            #1.0;
            $display("trial %0d: rst_n fell at %0.1f ns, %0d macro inputs changed off their clock edges", trial,
                     $realtime - 1.0, total_violations() - seen);
            #249.0;
            checking = 1'b0;
            rst_n = 1'b1;
            #1000.0;
        end
        if (total_violations() == 0) begin
            $display("SRAM RESET PASS");
        end else begin
            $display("SRAM RESET FAIL: an SRAM macro input changed off its clock edge at rst_n (chip specification, Reset tests)");
        end
        $finish;
    end

endmodule
