`timescale 1ns / 1ps

module check_host_crossing;

    localparam real CorePeriod = 8.6806;
    localparam real HostPeriod = 20.0;
    localparam int Trials = 401;
    localparam real FirstRequest = 2000.0;

    logic core_clk = 1'b0;
    logic host_clk = 1'b0;
    logic rst_n = 1'b0;
    logic [2:0] reset_request = 3'b000;
    logic host_strobe = 1'b0;
    logic [7:0] host_data = 8'h00;

    wire core_por_n;
    wire core_rst_n;
    wire host_rst_n;
    wire host_por_n;
    wire [2:0] reset_busy;
    wire host_between_updates;
    wire host_fifo_empty;
    wire host_hold;
    wire host_abort;
    wire output_stop_request;
    wire core_reset_request;
    wire output_reset_request;
    wire host_reset_request;
    wire host_fifo_read_reset;
    wire host_fifo_write_reset;
    wire output_fifo_write_reset;
    wire host_busy;
    wire [2:0] fifo_level;
    wire fifo_write;
    wire [47:0] fifo_write_data;
    wire fifo_valid;
    wire [47:0] fifo_read_data;

    always #(CorePeriod / 2.0) core_clk = ~core_clk;

    initial begin
        #3.71;
        forever #(HostPeriod / 2.0) host_clk = ~host_clk;
    end

    // the host and core side of the chip's update path, wired as in wre_core

    reset_sync u_core_por_sync (
        .clk(core_clk),
        .rst_n_async(rst_n),
        .test_mode(1'b0),
        .rst_n_out(core_por_n)
    );

    reset_sync u_core_reset_sync (
        .clk(core_clk),
        .rst_n_async(rst_n & ~core_reset_request),
        .test_mode(1'b0),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_host_por_sync (
        .clk(host_clk),
        .rst_n_async(rst_n),
        .test_mode(1'b0),
        .rst_n_out(host_por_n)
    );

    reset_sync u_host_reset_sync (
        .clk(host_clk),
        .rst_n_async(rst_n & ~host_reset_request),
        .test_mode(1'b0),
        .rst_n_out(host_rst_n)
    );

    assign host_fifo_empty = ~fifo_valid;

    reset_controller u_reset_controller (
        .clk(core_clk),
        .por_n(core_por_n),
        .reset_request(reset_request),
        .reset_busy(reset_busy),
        .host_between_updates(host_between_updates),
        .host_fifo_empty(host_fifo_empty),
        .output_stopped(1'b0),
        .host_hold(host_hold),
        .host_abort(host_abort),
        .output_stop_request(output_stop_request),
        .core_reset_request(core_reset_request),
        .output_reset_request(output_reset_request),
        .host_reset_request(host_reset_request),
        .host_fifo_read_reset(host_fifo_read_reset),
        .host_fifo_write_reset(host_fifo_write_reset),
        .output_fifo_write_reset(output_fifo_write_reset)
    );

    host_receiver u_host_receiver (
        .clk(host_clk),
        .por_n(host_por_n),
        .rst_n(host_rst_n),
        .host_data(host_data),
        .host_strobe(host_strobe),
        .host_busy(host_busy),
        .host_hold(host_hold),
        .host_abort(host_abort),
        .queue_high(1'b0),
        .host_between_updates(host_between_updates),
        .fifo_level(fifo_level),
        .fifo_write(fifo_write),
        .fifo_write_data(fifo_write_data)
    );

    // The write pointer reaches its synchronizer skew_ns later than host_between_updates reaches the
    // controller's. The constraints bound each route alone, so any skew within the budget is legal. The
    // bench shifts the fifo's whole write side, clock and inputs, by skew_ns, because its pointer has no
    // port of its own. Its inputs follow its clock by 0.5 ns so that each edge takes the values from
    // before it.
    real skew_ns = 0.0;
    logic write_clk = 1'b0;
    logic write_rst_n = 1'b0;
    logic write_reset = 1'b0;
    logic write_enable = 1'b0;
    logic [47:0] write_data = '0;

    always @(host_clk) write_clk <= #(skew_ns) host_clk;
    always @(host_rst_n) write_rst_n <= #(skew_ns + 0.5) host_rst_n;
    always @(host_fifo_write_reset) write_reset <= #(skew_ns + 0.5) host_fifo_write_reset;
    always @(fifo_write) write_enable <= #(skew_ns + 0.5) fifo_write;
    always @(fifo_write_data) write_data <= #(skew_ns + 0.5) fifo_write_data;

    // the core takes every entry as soon as it is seen
    update_fifo u_update_fifo (
        .write_clk(write_clk),
        .write_rst_n(write_rst_n),
        .write_reset(write_reset),
        .write_enable(write_enable),
        .write_data(write_data),
        .write_level(fifo_level),
        .read_clk(core_clk),
        .read_rst_n(core_rst_n),
        .read_reset(host_fifo_read_reset),
        .read_enable(fifo_valid),
        .read_valid(fifo_valid),
        .read_data(fifo_read_data)
    );

    // counts of one trial
    int completed = 0;
    int applied = 0;
    int sequence_number = 0;
    bit streaming = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst_n && fifo_valid && !host_fifo_read_reset) applied++;
    end

    // The host follows the port rules: byte 0 only at an edge at which host_busy is 0, bytes 1 to 5
    // at any edge, data 3 ns after the edge.
    initial begin
        int position;
        logic [47:0] update;
        bit busy_seen;
        position = 0;
        forever begin
            @(posedge host_clk);
            busy_seen = host_busy;
            if (host_strobe && (position != 0 || !busy_seen)) begin
                position++;
                if (position == 6) begin
                    completed++;
                    position = 0;
                end
            end
            #3.0;
            if (position == 0 && !streaming) begin
                host_strobe = 1'b0;
            end else begin
                if (position == 0) begin
                    sequence_number++;
                    update = {8'h00, 6'd0, 10'(sequence_number), 32'(sequence_number)};
                end
                host_strobe = 1'b1;
                host_data = update[47 - 8 * position -: 8];
            end
        end
    end

    int losing = 0;
    int total_losing = 0;
    int failures = 0;

    task automatic trial(input real request_ns);
        real start;
        start = $realtime;
        rst_n = 1'b0;
        #200.0;
        completed = 0;
        applied = 0;
        rst_n = 1'b1;
        streaming = 1'b1;
        #(request_ns - ($realtime - start));
        reset_request = 3'b100;
        #(CorePeriod);
        reset_request = 3'b000;
        #3000.0;
        streaming = 1'b0;
        #2000.0;
        if (reset_busy != 3'b000) begin
            $display("request at %0.0f ns: the host reset has not ended", request_ns);
            failures++;
        end
        if (applied != completed) begin
            if (losing < 3) begin
                $display("request at %0.0f ns, skew %0.0f ns: the host completed %0d updates and the core applied %0d",
                         request_ns, skew_ns, completed, applied);
            end
            losing++;
        end
    endtask

    initial begin
        real skews [4];
        skews[0] = 0.0;
        skews[1] = 1.0;
        skews[2] = 3.0;
        skews[3] = 8.0;
        for (int index = 0; index < 4; index++) begin
            skew_ns = skews[index];
            losing = 0;
            for (int step = 0; step < Trials; step++) trial(FirstRequest + step);
            $display("skew %0.0f ns: an update lost at %0d of %0d request times", skew_ns, losing, Trials);
            total_losing += losing;
        end
        if (total_losing == 0 && failures == 0) begin
            $display("HOST CROSSING PASS");
        end else begin
            $display("HOST CROSSING FAIL: a host reset dropped a complete update (interface specification, Domain resets)");
        end
        $finish;
    end

endmodule
