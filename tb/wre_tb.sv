`timescale 1ns / 1ps

// a copy of the design with its own cases defines their folder
`ifndef CASE_FOLDER
`define CASE_FOLDER "tests/cases"
`endif

module wre_tb;

    localparam int ProgramWords = 8192;
    localparam int FrameWords = 8192;
    localparam int TimeSlots = 65536;

    localparam logic [7:0] OpEnd = 8'd0;
    localparam logic [7:0] OpUpdate = 8'd1;
    localparam logic [7:0] OpSpiWrite = 8'd2;
    localparam logic [7:0] OpSpiRead = 8'd3;
    localparam logic [7:0] OpFrameSync = 8'd4;
    localparam logic [7:0] OpExpectFrame = 8'd5;
    localparam logic [7:0] OpWait = 8'd6;
    localparam logic [7:0] OpCreditHold = 8'd7;
    localparam logic [7:0] OpExpectAlt = 8'd8;
    localparam logic [7:0] OpExpectCut = 8'd9;
    localparam logic [7:0] OpExpectPrefix = 8'd10;
    localparam logic [7:0] OpSensor = 8'd11;
    localparam logic [7:0] OpResetChip = 8'd12;
    localparam logic [7:0] OpFrameSyncAt = 8'd13;
    localparam logic [7:0] OpSpiWriteAt = 8'd14;
    localparam logic [7:0] OpUpdatePause = 8'd15;
    localparam logic [7:0] OpCheckPin = 8'd16;
    localparam logic [7:0] OpWaitPin = 8'd17;
    localparam logic [7:0] OpOutHigh = 8'd18;
    localparam logic [7:0] OpCheckDelay = 8'd19;
    localparam logic [7:0] OpCredits = 8'd20;
    localparam logic [7:0] OpMark = 8'd21;
    localparam logic [7:0] OpCheckSent = 8'd22;
    localparam logic [7:0] OpSpiReadRange = 8'd23;
    localparam logic [7:0] OpFork = 8'd24;
    localparam logic [7:0] OpJoin = 8'd25;
    localparam logic [7:0] OpFigureRate = 8'd26;
    localparam logic [7:0] OpWalkFigure = 8'd27;
    localparam logic [7:0] OpAltSummary = 8'd28;
    localparam logic [7:0] OpSpiCut = 8'd30;
    localparam logic [7:0] OpLog = 8'd31;
    localparam logic [7:0] OpTestMode = 8'd32;
    localparam logic [7:0] OpSweepMark = 8'd33;
    localparam logic [7:0] OpSweepPoint = 8'd34;
    localparam logic [7:0] OpSweepCheck = 8'd35;
    localparam logic [7:0] OpExpectEither = 8'd36;
    localparam logic [7:0] OpAlignHost = 8'd37;
    localparam logic [7:0] OpCellDelay = 8'd38;
    localparam logic [7:0] OpCheckCode = 8'd39;
    localparam logic [7:0] OpLineMark = 8'd40;
    localparam logic [7:0] OpExpectLine = 8'd41;
    localparam logic [7:0] OpWindowCheck = 8'd42;
    localparam logic [7:0] OpRule = 8'd43;
    localparam logic [7:0] OpSpiTail = 8'd44;
    localparam logic [7:0] OpExpectClosed = 8'd45;
    localparam logic [7:0] OpAlarmWatch = 8'd46;

    localparam logic [6:0] AddressCreditInit = 7'h0C;
    localparam logic [6:0] AddressDelayControl = 7'h0E;
    localparam logic [6:0] AddressWalkCycles = 7'h11;
    localparam logic [6:0] AddressWalkVisits = 7'h12;

    // ports

    logic core_clk = 1'b0;
    logic out_clk = 1'b0;
    logic host_clk = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n = 1'b1;
    logic frame_sync = 1'b0;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    logic test_mode = 1'b0;
    logic scan_enable = 1'b0;
    logic host_strobe = 1'b0;
    logic raster_credit = 1'b0;
    logic [7:0] host_data = 8'h00;
    wire [15:0] raster_data;
    wire raster_valid;
    wire raster_clk;
    wire host_busy;
    wire spi_miso;
    wire alarm;

    // run_segment is recursive and so not inlined; verilator misses its writes as a process's and would not
    // re-evaluate logic that reads spi_mosi through gates, so this process drives the pin
    logic spi_mosi_next = 1'b0;

    always begin
        @(spi_mosi_next);
        spi_mosi = spi_mosi_next;
    end

    wre_chip dut (
        .core_clk(core_clk),
        .out_clk(out_clk),
        .host_clk(host_clk),
        .spi_sclk(spi_sclk),
        .rst_n(rst_n),
        .frame_sync(frame_sync),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .test_mode(test_mode),
        .scan_enable(scan_enable),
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

    // clocks

    real core_period = 8.6806;
    real host_high = 10.1;
    real host_low = 9.9;
    real out_high = 10.1;
    real out_low = 9.9;
    real spi_half = 25.0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #1.13;
        forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    // the high phase is 10.1 ns, off half the period, so that a replica sampled on the falling edge
    // would read another count
    initial begin
        #3.71;
        forever begin
            out_clk = 1'b1;
            #(out_high);
            out_clk = 1'b0;
            #(out_low);
        end
    end

    // host_clk takes the edges of out_clk: the two domains never meet, and shared edges save the
    // simulator a wake-up for each host edge
    initial begin
        #3.71;
        forever begin
            host_clk = 1'b1;
            #(host_high);
            host_clk = 1'b0;
            #(host_low);
        end
    end

    // run state

    string test_name;
    logic [63:0] program_words [0:ProgramWords-1];
    logic [127:0] frame_words [0:FrameWords-1];
    int reset_count = 0;
    bit link_check = 1'b0;
    int failures = 0;

    task automatic fail(input string message);
        $display("records received %0d, credits returned %0d, credit hold %b, in record %b, queued %0d",
                 records_total, credits_returned, credit_hold, in_record, received.size());
        $display("BENCH FAIL %s at %0t ps", message, $time);
        failures++;
        $finish;
        wait (1'b0);
    endtask

    // Checks of a named rule report each miss and let the run go on, so that one run shows every case
    // of the rule. The run still ends without BENCH PASS.
    string rule = "";

    task automatic check_fail(input string message);
        if (rule == "") fail(message);
        $display("BENCH FAIL %s: %s at %0t ps", rule, message, $time);
        failures++;
    endtask

    function automatic string rule_name(input int number);
        case (number)
            1: return "host update port, a paused update completed after a host or core reset";
            2: return "SPI control port, no transaction before spi_cs_n rises after rst_n";
            4: return "sensor and alarm, each reading in its own channel after a core reset";
            5: return "records, a frame cut by a domain reset closed by FRAME_END";
            default: return "";
        endcase
    endfunction

    bit alarm_watch = 1'b0;

    always @(posedge alarm) begin
        if (alarm_watch) check_fail("alarm rose with the temperature below and the supply above their limits");
    end

    // raster chip model

    logic [127:0] received [$];
    real record_start [0:TimeSlots-1];
    real record_done [0:TimeSlots-1];
    int records_total = 0;
    int credits_returned = 0;
    int credit_capacity = -1;
    bit credit_hold = 1'b0;
    bit in_record = 1'b0;
    int transfer = 0;
    logic [127:0] assembling;
    real last_edge_time = 0.0;
    int edge_index = 0;
    real last_activity = 0.0;

    real pending_delta = 0.0;
    int pending_edge = -1;
    real window_minimum = 1.0e9;
    real window_maximum = -1.0e9;
    bit delay_check = 1'b0;
    logic [5:0] expected_code = '0;
    real delay_base = 0.0;
    bit delay_base_known = 1'b0;

    logic last_edge_rising = 1'b0;
    int sampled_edge = 0;

    bit window_check = 1'b1;
    int record_first_edge = 0;
    int previous_first_edge = -100;
    real line_delays [$];
    bit line_joined [$];

    // in test mode raster_data[7:0] carry the scan chain outputs, which are no part of a record
    wire [15:0] raster_record_data = test_mode ? {raster_data[15:8], 8'h00} : raster_data;

    // an idle link is sampled only when a pin changes, which keeps the simulation from waking at
    // every edge; a transfer is sampled 6 ns after its edge
    initial begin
        forever begin
            @(raster_clk);
            last_edge_time = $realtime;
            last_edge_rising = raster_clk;
            edge_index++;
            if (in_record || raster_valid || raster_data != 16'h0000) begin
                sampled_edge = edge_index;
                fork
                    sample_transfer(last_edge_rising, edge_index, last_edge_time);
                join_none
            end
        end
    end

    task automatic sample_transfer(input logic rising, input int this_edge, input real edge_time);
        #(edge_time + 6.0 - $realtime);
        if (!link_check) begin
            in_record = 1'b0;
            return;
        end
        if (in_record) begin
            if (!raster_valid) begin
                fail($sformatf("raster_valid fell inside a record at transfer %0d", transfer));
            end
            assembling[127 - 16 * transfer -: 16] = raster_record_data;
            transfer++;
            if (transfer == 8) begin
                finish_record();
            end
        end else if (raster_valid) begin
            if (!rising) begin
                fail("record started on a falling edge of raster_clk");
            end
            if (credit_capacity >= 0 && records_total - credits_returned >= credit_capacity) begin
                fail($sformatf("record sent without a credit (%0d outstanding of %0d)",
                               records_total - credits_returned, credit_capacity));
            end
            in_record = 1'b1;
            transfer = 1;
            assembling = '0;
            assembling[127:112] = raster_record_data;
            record_start[records_total % TimeSlots] = edge_time;
            record_first_edge = this_edge;
            window_minimum = 1.0e9;
            window_maximum = -1.0e9;
            if (pending_edge == this_edge) begin
                window_minimum = pending_delta;
                window_maximum = pending_delta;
            end
        end else if ((test_mode ? {raster_data[15:8], 8'h00} : raster_data) != 16'h0000) begin
            // in test mode raster_data[7:0] carry the scan chain outputs
            fail($sformatf("raster_data is %h outside a record", raster_data));
        end
    endtask

    // delay of a code {fine, coarse} through the line's stand-in buffers, over that of code 0: coarse tap
    // t passes 2t buffers and the fine tap one more
    function automatic real code_delay(input logic [5:0] code);
        return real'(2 * int'(code[4:0]) + int'(code[5])) * delay_cells::buffer_ns;
    endfunction

    task automatic finish_record();
        in_record = 1'b0;
        record_done[records_total % TimeSlots] = $realtime;
        records_total++;
        last_activity = $realtime;
        received.push_back(assembling);
        line_delays.push_back(window_maximum >= 0.0 ? window_minimum : -1.0);
        line_joined.push_back(record_first_edge == previous_first_edge + 8);
        previous_first_edge = record_first_edge;
        if (window_maximum >= 0.0) begin
            if (window_maximum - window_minimum > 0.02) begin
                fail($sformatf("output delay changed inside a record (%0.3f to %0.3f ns)",
                               window_minimum, window_maximum));
            end
            if (window_check && (window_minimum < 1.0 || window_maximum > 4.5)) begin
                fail($sformatf("raster output changed %0.3f ns after the clock edge", window_minimum));
            end
            if (delay_check) begin
                if (!delay_base_known) begin
                    delay_base = window_minimum - code_delay(expected_code);
                    delay_base_known = 1'b1;
                    $display("output delay %0.3f ns at coarse %0d, fine %0d", window_minimum, expected_code[4:0],
                             expected_code[5]);
                end else if (window_minimum - (delay_base + code_delay(expected_code)) > 0.02
                             || (delay_base + code_delay(expected_code)) - window_minimum > 0.02) begin
                    fail($sformatf("output delay %0.3f ns does not match coarse %0d, fine %0d", window_minimum,
                                   expected_code[4:0], expected_code[5]));
                end
            end
        end
    endtask

    // a pin that changes in the time step of a raster_clk edge may be seen before the edge process runs
    function automatic real edge_offset(output int this_edge);
        if (raster_clk !== last_edge_rising) begin
            this_edge = edge_index + 1;
            return 0.0;
        end
        this_edge = edge_index;
        return $realtime - last_edge_time;
    endfunction

    always @(raster_record_data or raster_valid) begin
        real delta;
        int this_edge;
        delta = edge_offset(this_edge);
        if (in_record) begin
            if (delta < window_minimum) window_minimum = delta;
            if (delta > window_maximum) window_maximum = delta;
        end else begin
            pending_delta = delta;
            pending_edge = this_edge;
            if (this_edge == edge_index && sampled_edge != edge_index && (raster_valid || raster_data != 16'h0000)) begin
                sampled_edge = edge_index;
                fork
                    sample_transfer(last_edge_rising, edge_index, last_edge_time);
                join_none
            end
        end
    end

    // raster_valid spans whole records and falls at the offset from raster_clk at which it rose, so a
    // new delay code never takes effect inside a record or between records sent back to back
    real valid_rise_offset = 0.0;
    int valid_rise_edge = -1;
    int valid_rise_reset = 0;

    always @(raster_valid) begin
        real delta;
        int this_edge;
        int transfers;
        delta = edge_offset(this_edge);
        if (raster_valid === 1'b1) begin
            valid_rise_offset = delta;
            valid_rise_edge = this_edge;
            valid_rise_reset = reset_count;
        end else if (raster_valid === 1'b0 && valid_rise_edge >= 0 && link_check && !test_mode
                     && reset_count == valid_rise_reset) begin
            transfers = this_edge - valid_rise_edge;
            if (transfers == 0 || transfers % 8 != 0) begin
                fail($sformatf("raster_valid was high for %0d transfers", transfers));
            end
            if (delta - valid_rise_offset > 0.002 || valid_rise_offset - delta > 0.002) begin
                fail($sformatf("raster_valid rose %0.3f ns and fell %0.3f ns after its raster_clk edge",
                               valid_rise_offset, delta));
            end
            valid_rise_edge = -1;
        end
    end

    // credits go back 200 ns after a record, at most one toggle every 70 ns
    initial begin
        forever begin
            real due;
            wait (credits_returned < records_total && !credit_hold);
            due = record_done[credits_returned % TimeSlots] + 200.0;
            if ($realtime < due) #(due - $realtime);
            if (!credit_hold) begin
                raster_credit = ~raster_credit;
                credits_returned++;
                #70.0;
            end
        end
    end

    // spi master

    bit spi_taken = 1'b0;
    real reset_rise_time = -100.0;
    real write_taken_time = -1.0;
    real read_taken_time = -1.0;

    task automatic spi_transaction(input bit read, input logic [6:0] address, input logic [31:0] data,
                                   input bit fast, input int cut_edges, output logic [31:0] read_data);
        logic [55:0] outgoing;
        int edges;
        wait (!spi_taken);
        spi_taken = 1'b1;
        // spi_cs_n stays high for 50 ns after rst_n rises, as between transactions
        if ($realtime < reset_rise_time + 50.0) #(reset_rise_time + 50.0 - $realtime);
        edges = read ? 48 : 40;
        if (cut_edges > 0) edges = cut_edges;
        outgoing = {read, address, read ? 32'h0 : data, 16'h0};
        read_data = '0;
        spi_cs_n = 1'b0;
        spi_mosi_next = outgoing[55];
        #(spi_half);
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            #(spi_half - 0.5);
            if (read && edge_number >= 17) begin
                read_data[48 - edge_number] = spi_miso;
            end else if (spi_miso !== 1'b0) begin
                fail($sformatf("spi_miso is %b before rising edge %0d", spi_miso, edge_number));
            end
            #0.5;
            spi_sclk = 1'b1;
            if (!read && edge_number == 40) write_taken_time = $realtime;
            if (read && edge_number == 8) read_taken_time = $realtime;
            #(0.4 * spi_half);
            if (edge_number < 56) spi_mosi_next = outgoing[55 - edge_number];
            #(0.6 * spi_half);
            if (fast && edge_number == edges) begin
                spi_sclk = 1'b0;
                spi_cs_n = 1'b1;
            end else begin
                spi_sclk = 1'b0;
            end
        end
        if (spi_cs_n == 1'b0) begin
            #(spi_half);
            spi_cs_n = 1'b1;
        end
        spi_mosi_next = 1'b0;
        #20.0;
        if (spi_miso !== 1'b0) fail("spi_miso is not 0 while spi_cs_n is high");
        #40.0;
        spi_taken = 1'b0;
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input bit fast);
        logic [31:0] unused;
        spi_transaction(1'b0, address, data, fast, 0, unused);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
        spi_transaction(1'b1, address, 32'h0, 1'b0, 0, data);
    endtask

    // host update driver

    bit host_taken = 1'b0;
    real host_free_time = -1.0;
    real last_byte_time = -1.0;

    function automatic logic [7:0] update_byte(input logic [47:0] update, input int position);
        return update[47 - 8 * position -: 8];
    endfunction

    task automatic host_update(input logic [47:0] update, input int pause_after, input real pause_ns,
                               input bit restart);
        int position;
        int reset_seen;
        bit busy_seen;
        bit paused;
        reset_seen = reset_count;
        wait (!host_taken);
        host_taken = 1'b1;
        position = 0;
        paused = 1'b0;
        if ($realtime != host_free_time) begin
            @(posedge host_clk);
            #3.0;
        end
        while (position < 6) begin
            host_strobe = 1'b1;
            host_data = update_byte(update, position);
            #(host_high + host_low - 3.5);
            busy_seen = host_busy;
            @(posedge host_clk);
            if (reset_count != reset_seen) break;
            if (position != 0 || !busy_seen) position++;
            if (position == 6) last_byte_time = $realtime;
            if ($test$plusargs("host_debug")) $display("host edge %0t busy_seen %b position %0d data %h", $time, busy_seen, position, host_data);
            #3.0;
            if (position == pause_after && !paused && position < 6) begin
                paused = 1'b1;
                host_strobe = 1'b0;
                host_data = 8'h5A;
                #(pause_ns);
                @(posedge host_clk);
                #3.0;
                if (restart) position = 0;
            end
        end
        host_strobe = 1'b0;
        host_data = 8'hA5;
        host_free_time = $realtime;
        host_taken = 1'b0;
    endtask

    // frame sync

    real frame_sync_fall = 0.0;
    real frame_sync_rise = 0.0;

    task automatic pulse_frame_sync();
        if ($realtime - frame_sync_fall < 60.0) #(60.0 - ($realtime - frame_sync_fall));
        frame_sync = 1'b1;
        frame_sync_rise = $realtime;
        #60.0;
        frame_sync = 1'b0;
        frame_sync_fall = $realtime;
    endtask

    // frame checks

    task automatic take_frame(output logic [127:0] frame [$]);
        real deadline;
        logic [127:0] record;
        frame = {};
        deadline = $realtime + 400000.0;
        forever begin
            while (received.size() == 0) begin
                if ($realtime > deadline) fail("no FRAME_END within 400 us");
                #100.0;
            end
            record = received.pop_front();
            frame.push_back(record);
            if (record[127:124] == 4'hF) break;
        end
    endtask

    function automatic int first_difference(input logic [127:0] frame [$], input int offset, input int count);
        for (int index = 0; index < count && index < frame.size(); index++) begin
            if (frame[index] !== frame_words[offset + index]) return index;
        end
        if (frame.size() != count) return (frame.size() < count) ? frame.size() : count;
        return -1;
    endfunction

    task automatic report_difference(input logic [127:0] frame [$], input int offset, input int count,
                                     input int index);
        $display("frame of %0d records, expected %0d; first difference at record %0d", frame.size(), count,
                 index);
        for (int shown = index; shown < index + 3; shown++) begin
            if (shown < count) $display("  expected %h", frame_words[offset + shown]);
            if (shown < frame.size()) $display("  received %h", frame[shown]);
        end
        if (frame.size() > 0) $display("  last received %h", frame[frame.size() - 1]);
    endtask

    int alternative_seen [0:7];

    // each record is the one of the first or of the second frame, for updates that a reset may have cut
    task automatic expect_either(input int first_offset, input int second_offset, input int count,
                                 input bit both_needed);
        logic [127:0] frame [$];
        int first_only;
        int second_only;
        take_frame(frame);
        if (frame.size() != count) begin
            report_difference(frame, first_offset, count, first_difference(frame, first_offset, count));
            fail($sformatf("frame of %0d records, expected %0d", frame.size(), count));
        end
        first_only = 0;
        second_only = 0;
        for (int index = 0; index < count; index++) begin
            logic [127:0] first;
            logic [127:0] second;
            first = frame_words[first_offset + index];
            second = frame_words[second_offset + index];
            if (frame[index] !== first && frame[index] !== second) begin
                $display("  expected %h", first);
                $display("        or %h", second);
                $display("  received %h", frame[index]);
                fail($sformatf("record %0d matches neither outcome", index));
            end
            if (first !== second) begin
                if (frame[index] === first) first_only++;
                else second_only++;
            end
        end
        $display("outcomes: %0d records as after the update, %0d as before", first_only, second_only);
        if (both_needed && (first_only == 0 || second_only == 0)) fail("the sweep did not cross the transfer");
    endtask

    // one point per reset: a register write's 40th edge, the fall of rst_n or a register read's 8th edge,
    // against the edge that took byte 5 of an update, the rise of frame_sync or a write's or read's edge
    real sweep_reference = 0.0;
    real reset_fall_time = -1.0;
    real sweep_points [$];

    task automatic check_sweep(input real low, input real high);
        real covered [$];
        real widest;
        foreach (sweep_points[index]) begin
            if (sweep_points[index] >= low && sweep_points[index] <= high) covered.push_back(sweep_points[index]);
        end
        covered.sort();
        widest = high - low;
        if (covered.size() > 0) begin
            widest = (covered[0] - low > high - covered[covered.size() - 1]) ? covered[0] - low
                                                                            : high - covered[covered.size() - 1];
            for (int index = 1; index < covered.size(); index++) begin
                if (covered[index] - covered[index - 1] > widest) widest = covered[index] - covered[index - 1];
            end
        end
        $display("sweep: %0d of %0d points from %0.2f to %0.2f ns, widest gap %0.2f ns", covered.size(),
                 sweep_points.size(), low, high, widest);
        if (widest > core_period) fail("the sweep missed a core cycle of the transfer");
        sweep_points = {};
    endtask

    task automatic expect_frame(input int offset, input int count);
        logic [127:0] frame [$];
        int difference;
        take_frame(frame);
        difference = first_difference(frame, offset, count);
        if (difference >= 0) begin
            report_difference(frame, offset, count, difference);
            check_fail("frame differs from the model");
        end
    endtask

    task automatic expect_alternatives(input int program_counter, input int candidates);
        logic [127:0] frame [$];
        bit matched;
        take_frame(frame);
        matched = 1'b0;
        for (int candidate = 0; candidate < candidates && !matched; candidate++) begin
            logic [63:0] word;
            word = program_words[program_counter + 1 + candidate];
            if (first_difference(frame, int'(word[23:0]), int'(word[55:32])) < 0) begin
                matched = 1'b1;
                alternative_seen[candidate]++;
            end
        end
        if (!matched) begin
            logic [63:0] word;
            word = program_words[program_counter + 1];
            report_difference(frame, int'(word[23:0]), int'(word[55:32]),
                              first_difference(frame, int'(word[23:0]), int'(word[55:32])));
            fail("frame matches none of the allowed outcomes");
        end
    endtask

    // The link closes a frame that a domain reset cut after some of its records with a FRAME_END of
    // its own: frame number 0, status 0 and the count of the records that it sent.
    function automatic logic [127:0] closing_record(input int sent);
        return {4'hF, 76'h0, 16'(sent), 32'h0};
    endfunction

    // the records since the last check: the start of a frame cut by a domain reset, a FRAME_END unless
    // none of its records was sent, and then the whole of the next frame
    task automatic expect_closed(input int cut_offset, input int cut_count, input int next_offset,
                                 input int next_count, input bit none_sent);
        logic [127:0] frame [$];
        int prefix;
        int difference;
        wait_link_quiet();
        frame = received;
        received = {};
        prefix = 0;
        while (prefix < frame.size() && prefix < cut_count - 1 && frame[prefix] === frame_words[cut_offset + prefix]) begin
            prefix++;
        end
        $display("cut frame: %0d of %0d records sent, %0d records received in all", prefix, cut_count, frame.size());
        if (none_sent && prefix > 0) check_fail($sformatf("%0d records sent of a frame cut before its first credit", prefix));
        if (prefix == 0 && frame.size() > 0 && frame[0][127:124] == 4'hF && next_count > 1) begin
            check_fail("a FRAME_END was sent for a cut frame none of whose records was sent");
            frame.pop_front();
        end
        if (prefix > 0) begin
            if (prefix >= frame.size()) begin
                check_fail("the cut frame was not closed and nothing followed it");
                return;
            end
            if (frame[prefix][127:124] != 4'hF) begin
                $display("  record %0d received %h", prefix, frame[prefix]);
                check_fail($sformatf("record %0d follows %0d records of the cut frame, kind %0d, and is no FRAME_END",
                                     prefix, prefix, frame[prefix][127:124]));
            end else begin
                prefix++;
            end
            for (int index = 0; index < prefix; index++) frame.pop_front();
        end
        difference = first_difference(frame, next_offset, next_count);
        if (difference >= 0) begin
            report_difference(frame, next_offset, next_count, difference);
            check_fail("the frame after the cut differs from the model");
        end
    endtask

    // records still in the fifo at an output reset are discarded, FRAME_END among them if the
    // packer had already written it, and the rest of the frame follows the link's closing record
    task automatic expect_cut(input int offset, input int count);
        logic [127:0] frame [$];
        int prefix;
        int after;
        int tail;
        wait_link_quiet();
        frame = received;
        received = {};
        prefix = 0;
        while (prefix < frame.size() && frame[prefix] === frame_words[offset + prefix]) prefix++;
        after = prefix;
        if (prefix > 0 && prefix < count) begin
            if (prefix == frame.size() || frame[prefix] !== closing_record(prefix)) begin
                report_difference(frame, offset, count, prefix);
                $display("  closing %h", closing_record(prefix));
                fail("a frame cut by an output reset was not closed by the link");
            end
            after++;
        end
        tail = frame.size() - after;
        if (prefix + tail > count) fail($sformatf("%0d records after an output reset, more than the frame's %0d",
                                                  prefix + tail, count));
        for (int index = 0; index < tail; index++) begin
            if (frame[after + index] !== frame_words[offset + count - tail + index]) begin
                report_difference(frame, offset, count, after + index);
                fail("records after an output reset are not the rest of the frame");
            end
        end
        $display("output reset: %0d records sent, %0d closing, %0d discarded, %0d after", prefix, after - prefix,
                 count - prefix - tail, tail);
    endtask

    // A domain reset closes a frame cut on the link. rst_n clears the link, so with rst_n alone there is
    // no closing record, and when rst_n follows a domain reset it may come before the link has closed.
    task automatic expect_prefix(input int offset, input int count, input bit gap_allowed, input bit closed,
                                 input bit close_optional);
        int prefix;
        int after;
        int start;
        wait_link_quiet();
        prefix = 0;
        while (prefix < received.size() && received[prefix] === frame_words[offset + prefix]) prefix++;
        if (prefix >= count) fail("a frame cut by a reset ended normally");
        after = prefix;
        if (closed && prefix > 0) begin
            if (prefix < received.size() && received[prefix][127:124] == 4'hF) begin
                if (received[prefix] !== closing_record(prefix)) begin
                    report_difference(received, offset, count, prefix);
                    $display("  closing %h", closing_record(prefix));
                    fail("the link's closing record differs");
                end
                after++;
            end else if (!close_optional) begin
                report_difference(received, offset, count, prefix);
                fail("a frame cut by a domain reset was not closed by the link");
            end
        end
        start = prefix;
        if (gap_allowed && after < received.size()) begin
            if (after == prefix && prefix > 0) fail("records followed a cut frame that the link had not closed");
            while (start < count - 1 && frame_words[offset + start] !== received[after]) start++;
        end
        for (int index = after; index < received.size(); index++) begin
            if (start + index - after >= count - 1
                || received[index] !== frame_words[offset + start + index - after]) begin
                report_difference(received, offset, count, index);
                fail("records before a reset are not the start of the frame");
            end
        end
        $display("reset cut the frame after %0d of %0d records, %0d closing, %0d skipped", prefix, count,
                 after - prefix, start - prefix);
        received = {};
    endtask

    // a link that has sent nothing since the run began is quiet already; otherwise the 1.5 us count from
    // the call at the earliest, because records can follow a reset that has just been requested
    task automatic wait_link_quiet();
        real start;
        if (records_total == 0 && !in_record && !raster_valid) return;
        start = $realtime;
        forever begin
            #250.0;
            if (!in_record && $realtime - last_activity > 1500.0 && $realtime - start > 1500.0) break;
        end
    endtask

    // pins

    function automatic logic pin_value(input int pin);
        case (pin)
            0: return host_busy;
            1: return alarm;
            default: return raster_valid;
        endcase
    endfunction

    function automatic string pin_name(input int pin);
        case (pin)
            0: return "host_busy";
            1: return "alarm";
            default: return "raster_valid";
        endcase
    endfunction

    task automatic reset_chip(input real length_ns);
        reset_count++;
        credit_capacity = -1;
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        in_record = 1'b0;
        host_strobe = 1'b0;
        host_taken = 1'b0;
        #(length_ns - 1.0);
        if (host_busy !== 1'b1) fail("host_busy is not 1 during rst_n");
        if (raster_valid !== 1'b0) fail("raster_valid is not 0 during rst_n");
        if (alarm !== 1'b0) fail("alarm is not 0 during rst_n");
        if (spi_miso !== 1'b0) fail("spi_miso is not 0 during rst_n");
        #1.0;
        rst_n = 1'b1;
        reset_rise_time = $realtime;
    endtask

    // A master that is not reset with the chip: rst_n falls after rising edge reset_edge and the master
    // goes on with its edges and spi_mosi bits (edge 1 takes bit edges - 1), keeping spi_cs_n low.
    task automatic spi_through_reset(input logic [55:0] bits, input int edges, input int reset_edge,
                                     input real reset_delay_ns, input real reset_ns);
        wait (!spi_taken);
        spi_taken = 1'b1;
        spi_cs_n = 1'b0;
        spi_mosi_next = bits[edges - 1];
        #(spi_half);
        for (int edge_number = 1; edge_number <= edges; edge_number++) begin
            #(spi_half);
            spi_sclk = 1'b1;
            if (edge_number == reset_edge) begin
                fork
                    begin
                        #(reset_delay_ns);
                        reset_chip(reset_ns);
                    end
                join_none
            end
            #(0.4 * spi_half);
            if (edge_number < edges) spi_mosi_next = bits[edges - 1 - edge_number];
            #(0.6 * spi_half);
            spi_sclk = 1'b0;
        end
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_mosi_next = 1'b0;
        #60.0;
        spi_taken = 1'b0;
    endtask

    // program interpreter

    int mark_count = 0;
    int forks_running = 0;

    task automatic check_read(input logic [6:0] address, input logic [31:0] value, input logic [31:0] expected,
                              input logic [31:0] mask);
        if ((value & mask) !== (expected & mask)) begin
            check_fail($sformatf("register %02h reads %h, expected %h under mask %h", address, value, expected, mask));
        end
    endtask

    // delay codes, {fine, coarse}

    int calibration_slope = 0;
    int calibration_offset = 0;
    bit calibration_given = 1'b0;
    bit line_constant_known = 1'b0;
    real line_constant = 0.0;

    // p = S c - B in 1/256 of a coarse step, rounded to the nearest half step
    function automatic logic [5:0] calibrated_code(input int count);
        int position;
        int half_steps;
        position = calibration_slope * count - calibration_offset;
        if (position < 0) return 6'd0;
        if (position >= 8128) return {1'b1, 5'd31};
        half_steps = (position + 64) >>> 7;
        return {1'(half_steps % 2), 5'(half_steps / 2)};
    endfunction

    // bit 8 set: the calibrated code of the count in bits 7:0; clear: the code itself
    function automatic logic [5:0] code_of(input logic [8:0] code_spec);
        return code_spec[8] ? calibrated_code(int'(code_spec[7:0])) : code_spec[5:0];
    endfunction

    function automatic real line_delay(input logic [5:0] code);
        return line_constant + code_delay(code);
    endfunction

    task automatic need_calibration();
        if (!calibration_given) fail("no +calibration_slope and +calibration_offset given for the calibration's S and B");
        if (calibration_slope < 0 || calibration_slope > 255 || calibration_offset < -8192 || calibration_offset > 8191) begin
            fail($sformatf("slope %0d or offset %0d outside the tie cells' range", calibration_slope,
                           calibration_offset));
        end
    endtask

    // DELAY_CTRL until it shows the count, the override fields and the code in use
    task automatic check_code(input logic [63:0] word);
        logic [7:0] count;
        logic [5:0] in_use;
        logic [31:0] expected;
        logic [31:0] value;
        real deadline;
        need_calibration();
        count = word[7:0];
        in_use = word[15] ? word[13:8] : calibrated_code(int'(count));
        expected = {8'd0, count, word[15], 1'b0, word[13:8], 2'd0, in_use};
        deadline = $realtime + 15000.0;
        forever begin
            spi_read(AddressDelayControl, value);
            if (value === expected) break;
            if ($realtime > deadline) begin
                fail($sformatf("DELAY_CTRL reads %h, expected %h (count %0d, coarse %0d, fine %0d)", value,
                               expected, count, in_use[4:0], in_use[5]));
            end
        end
        $display("count %0d: coarse %0d, fine %0d%s", count, in_use[4:0], in_use[5],
                 word[15] ? " by override" : "");
    endtask

    // the records since the last mark at one line delay, or at one and then at the other, changing only
    // after an idle transfer
    task automatic expect_line(input logic [63:0] word);
        logic [5:0] codes [2];
        real delays [2];
        int seen [2];
        int phase;
        int run;
        int longest;
        if (word[8] || word[17]) need_calibration();
        codes[0] = code_of(word[8:0]);
        codes[1] = code_of(word[17:9]);
        if (word[19] && codes[0] == codes[1]) begin
            fail($sformatf("both counts give coarse %0d, fine %0d under this S and B, so no change of code can be seen",
                           codes[0][4:0], codes[0][5]));
        end
        if (line_delays.size() == 0) fail("no records to measure the line delay on");
        if (!line_constant_known) begin
            if (word[8:0] != 9'h000) fail("the line delay's constant is taken at code 0, which no check has sent yet");
            line_constant = line_delays[0];
            line_constant_known = 1'b1;
            $display("line delay at code 0: %0.3f ns", line_constant);
            if (line_constant > 0.5 * delay_cells::buffer_ns) begin
                fail("code 0 passes a buffer of the line");
            end
        end
        for (int index = 0; index < 2; index++) begin
            delays[index] = line_delay(codes[index]);
            seen[index] = 0;
        end
        phase = 0;
        run = 0;
        longest = 0;
        foreach (line_delays[index]) begin
            real delay;
            delay = line_delays[index];
            run = line_joined[index] ? run + 1 : 1;
            if (run > longest) longest = run;
            if (delay < 0.0) continue;
            if (phase == 0 && word[18] && (delay - delays[1]) * (delay - delays[1]) < 1.0e-6) begin
                if (line_joined[index]) fail($sformatf("line delay changed at record %0d, sent back to back", index));
                phase = 1;
            end
            if ((delay - delays[phase]) * (delay - delays[phase]) >= 1.0e-6) begin
                fail($sformatf("record %0d leaves %0.3f ns after its edge, expected %0.3f ns (coarse %0d, fine %0d)",
                               index, delay, delays[phase], codes[phase][4:0], codes[phase][5]));
            end
            seen[phase]++;
        end
        $display("line delay: %0d records at %0.3f ns (coarse %0d, fine %0d)%s; up to %0d records back to back",
                 seen[0], delays[0], codes[0][4:0], codes[0][5],
                 word[18] ? $sformatf(", then %0d at %0.3f ns (coarse %0d, fine %0d)", seen[1], delays[1],
                                      codes[1][4:0], codes[1][5]) : "", longest);
        if (word[19] && (seen[0] == 0 || seen[1] == 0)) fail("the line delay did not change within the frame");
        line_delays = {};
        line_joined = {};
    endtask

    task automatic run_segment(input int first, input int last, input bit background);
        int program_counter;
        int reset_seen;
        logic [63:0] word;
        logic [7:0] op;
        logic [31:0] value;
        program_counter = first;
        reset_seen = reset_count;
        while (program_counter < last) begin
            if (background && reset_count != reset_seen) break;
            word = program_words[program_counter];
            op = word[63:56];
            case (op)
                OpEnd: break;
                OpUpdate: host_update(word[47:0], 7, 0.0, 1'b0);
                OpSpiWrite: spi_write(word[46:40], word[31:0], word[52]);
                OpSpiRead: begin
                    spi_read(word[46:40], value);
                    check_read(word[46:40], value, word[31:0], program_words[program_counter + 1][31:0]);
                    program_counter++;
                end
                OpSpiReadRange: begin
                    spi_read(word[46:40], value);
                    if (value < word[31:0] || value > program_words[program_counter + 1][31:0]) begin
                        fail($sformatf("register %02h reads %0d, outside %0d to %0d", word[46:40], value,
                                       word[31:0], program_words[program_counter + 1][31:0]));
                    end
                    $display("register %02h reads %0d", word[46:40], value);
                    program_counter++;
                end
                OpSpiCut: begin
                    spi_transaction(word[55], word[46:40], word[31:0], 1'b0, int'(word[54:48]), value);
                end
                OpFrameSync: pulse_frame_sync();
                OpFrameSyncAt: begin
                    real delay_ns;
                    delay_ns = real'(word[31:0]) / 1000.0;
                    fork
                        begin
                            #(delay_ns);
                            pulse_frame_sync();
                        end
                    join_none
                end
                OpExpectFrame: expect_frame(int'(word[23:0]), int'(word[55:32]));
                OpExpectAlt: begin
                    expect_alternatives(program_counter, int'(word[7:0]));
                    program_counter += int'(word[7:0]);
                end
                OpExpectCut: expect_cut(int'(word[23:0]), int'(word[55:32]));
                OpExpectPrefix: expect_prefix(int'(word[23:0]), int'(word[55:32]), word[24], word[25], word[26]);
                OpWait: #(real'(word[31:0]));
                OpCreditHold: begin
                    if (word[0]) begin
                        wait (credits_returned == records_total);
                        credit_hold = 1'b1;
                    end else begin
                        credit_hold = 1'b0;
                    end
                end
                OpCredits: begin
                    wait_link_quiet();
                    wait (credits_returned == records_total);
                    #300.0;
                    spi_write(AddressCreditInit, {24'h0, word[7:0]}, 1'b0);
                    #1250.0;
                    credit_capacity = int'(word[7:0]);
                end
                OpSensor: begin
                    sensor_stimulus::temperature_code = word[11:0];
                    sensor_stimulus::supply_code = word[27:16];
                end
                OpResetChip: reset_chip(real'(word[31:0]));
                OpUpdatePause: begin
                    host_update(program_words[program_counter + 1][47:0], int'(word[51:48]),
                                real'(word[31:0]), word[52]);
                    program_counter++;
                end
                OpSpiWriteAt: begin
                    logic [63:0] write_word;
                    real delay_ns;
                    write_word = program_words[program_counter + 1];
                    delay_ns = real'(word[31:0]);
                    fork
                        begin
                            #(delay_ns);
                            spi_write(write_word[46:40], write_word[31:0], write_word[52]);
                        end
                    join_none
                    program_counter++;
                end
                OpCheckPin: begin
                    if (pin_value(int'(word[15:8])) !== word[0]) begin
                        fail($sformatf("%s is %b, expected %b", pin_name(int'(word[15:8])),
                                       pin_value(int'(word[15:8])), word[0]));
                    end
                end
                OpWaitPin: begin
                    real deadline;
                    deadline = $realtime + real'(word[47:16]);
                    while (pin_value(int'(word[15:8])) !== word[0]) begin
                        if ($realtime > deadline) begin
                            fail($sformatf("%s did not become %b within %0d ns", pin_name(int'(word[15:8])),
                                           word[0], word[47:16]));
                        end
                        #5.0;
                    end
                end
                OpOutHigh: begin
                    out_high = real'(word[31:0]) / 1000.0;
                    out_low = 20.0 - out_high;
                end
                OpCheckDelay: begin
                    // bit 9 turns the check on, and with bit 8 it takes the code that DELAY_CTRL shows in use
                    delay_check = word[9];
                    if (word[8]) begin
                        spi_read(AddressDelayControl, value);
                        expected_code = value[5:0];
                        $display("coarse %0d, fine %0d in use at count %0d", value[4:0], value[5], value[23:16]);
                    end else begin
                        expected_code = word[5:0];
                    end
                end
                OpMark: mark_count = records_total;
                OpCheckSent: begin
                    if (records_total - mark_count != int'(word[31:0])) begin
                        fail($sformatf("%0d records sent on %0d credits", records_total - mark_count, word[31:0]));
                    end
                end
                OpFork: begin
                    int last_word;
                    last_word = program_counter + 1 + int'(word[31:0]);
                    forks_running++;
                    fork
                        begin
                            run_segment(program_counter + 1, last_word, 1'b1);
                            forks_running--;
                        end
                    join_none
                    program_counter = last_word - 1;
                end
                OpJoin: wait (forks_running == 0);
                OpFigureRate: begin
                    int first_record;
                    int count;
                    real rate;
                    first_record = int'(word[47:24]);
                    count = int'(word[23:0]);
                    rate = count / ((record_start[first_record + count] - record_start[first_record]) / 1000.0);
                    $display("FIGURE primitives_per_us %0.3f", rate);
                    if (rate < 12.5) fail($sformatf("link rate %0.3f records per us is below 12.5", rate));
                end
                OpWalkFigure: begin
                    logic [31:0] cycles;
                    logic [31:0] visits;
                    spi_read(AddressWalkCycles, cycles);
                    spi_read(AddressWalkVisits, visits);
                    if (visits == 0) fail("WALK_VISITS is 0");
                    $display("FIGURE walk_cycles_per_node %0.4f", real'(cycles) / real'(visits));
                    if (visits != word[31:0]) fail($sformatf("WALK_VISITS is %0d, expected %0d", visits, word[31:0]));
                    if (cycles != 2 * visits) fail($sformatf("WALK_CYCLES is %0d for %0d visits", cycles, visits));
                end
                OpAltSummary: begin
                    int distinct;
                    distinct = 0;
                    for (int index = 0; index < 8; index++) begin
                        if (alternative_seen[index] > 0) distinct++;
                    end
                    $display("outcomes: none %0d, first %0d, both %0d", alternative_seen[0], alternative_seen[1],
                             alternative_seen[2]);
                    if (distinct < int'(word[7:0])) fail("the sweep did not cross the layer change");
                    for (int index = 0; index < 8; index++) alternative_seen[index] = 0;
                end
                OpLog: $display("step %0d at %0t ps", word[31:0], $time);
                OpAlignHost: begin
                    wait (!host_taken);
                    @(posedge host_clk);
                    #3.0;
                    host_free_time = $realtime;
                end
                OpSweepMark: begin
                    case (word[1:0])
                        2'd0: sweep_reference = last_byte_time;
                        2'd1: sweep_reference = frame_sync_rise;
                        2'd2: sweep_reference = write_taken_time;
                        default: sweep_reference = read_taken_time;
                    endcase
                end
                OpSweepPoint: begin
                    real point;
                    case (word[1:0])
                        2'd0: point = write_taken_time - sweep_reference;
                        2'd1: point = reset_fall_time - sweep_reference;
                        default: point = read_taken_time - sweep_reference;
                    endcase
                    sweep_points.push_back(point);
                    $display("sweep point %0.2f ns", point);
                end
                OpSweepCheck: begin
                    check_sweep(real'($signed(word[31:0])) / 1000.0,
                                real'($signed(program_words[program_counter + 1][31:0])) / 1000.0);
                    program_counter++;
                end
                OpExpectEither: begin
                    expect_either(int'(word[23:0]), int'(program_words[program_counter + 1][23:0]),
                                  int'(word[55:32]), word[24]);
                    program_counter++;
                end
                OpTestMode: begin
                    test_mode = word[0];
                    scan_enable = word[1];
                    if (word[0]) begin
                        core_period = 40.0;
                        host_high = 20.0;
                        host_low = 20.0;
                        out_high = 20.0;
                        out_low = 20.0;
                    end else begin
                        core_period = 8.6806;
                        void'($value$plusargs("period_ns=%f", core_period));
                        host_high = 10.1;
                        host_low = 9.9;
                        out_high = 10.1;
                        out_low = 9.9;
                    end
                end
                // replica cell in fs, line buffer in ps
                OpCellDelay: begin
                    delay_cells::replica_ns = real'(word[31:0]) / 1.0e6;
                    delay_cells::buffer_ns = real'(word[47:32]) / 1000.0;
                end
                OpCheckCode: check_code(word);
                OpLineMark: begin
                    line_delays = {};
                    line_joined = {};
                end
                OpExpectLine: expect_line(word);
                OpWindowCheck: window_check = word[0];
                OpRule: rule = rule_name(int'(word[7:0]));
                OpAlarmWatch: alarm_watch = word[0];
                // edges in bits 7:0, the edge after which rst_n falls in 15:8, its delay and length in ns
                // in 31:16 and 47:32, and the spi_mosi bits in the next word
                OpSpiTail: begin
                    spi_through_reset(program_words[program_counter + 1][55:0], int'(word[7:0]), int'(word[15:8]),
                                      real'(word[31:16]), real'(word[47:32]));
                    program_counter++;
                end
                OpExpectClosed: begin
                    expect_closed(int'(word[23:0]), int'(word[55:32]), int'(program_words[program_counter + 1][23:0]),
                                  int'(program_words[program_counter + 1][55:32]), word[24]);
                    program_counter++;
                end
                default: fail($sformatf("unknown command %h at word %0d", word, program_counter));
            endcase
            program_counter++;
        end
    endtask

    // watchdog

    initial begin
        #1500000.0;
        fail("watchdog: run did not finish within 1.5 ms");
    end

    initial begin
        string program_file;
        string frame_file;
        for (int index = 0; index < 8; index++) alternative_seen[index] = 0;
        calibration_given = $value$plusargs("calibration_slope=%d", calibration_slope)
                            && $value$plusargs("calibration_offset=%d", calibration_offset);
        if (calibration_given) begin
            $display("calibration: S %0d, B %0d, p from %0d at count 64 to %0d at count 240", calibration_slope,
                     calibration_offset, 64 * calibration_slope - calibration_offset,
                     240 * calibration_slope - calibration_offset);
            if (64 * calibration_slope - calibration_offset >= 0) begin
                $display("calibration: no count reaches the lower clamp (p < 0), since p is at least %0d",
                         64 * calibration_slope - calibration_offset);
            end
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test given");
            $finish;
        end
        program_file = {`CASE_FOLDER, "/", test_name, ".prog"};
        frame_file = {`CASE_FOLDER, "/", test_name, ".frames"};
        for (int index = 0; index < ProgramWords; index++) program_words[index] = '0;
        $readmemh(program_file, program_words);
        $readmemh(frame_file, frame_words);
        if (program_words[0] === '0 || program_words[0] === 'x) begin
            $display("BENCH FAIL cannot read %s", program_file);
            $finish;
        end

        // reset from whatever state the chip starts in, at the minimum length. The silicon clears a
        // register while its reset input is low, but a simulator acts only on the falling edge, which a
        // reset already low at time 0 never shows, so rst_n falls and spi_cs_n rises after the start.
        // The SPI session's reset falls only from an open session, which a random start may not have,
        // so spi_cs_n first rises and falls with no clock to open one.
        #0.1;
        spi_cs_n = 1'b1;
        #0.2;
        spi_cs_n = 1'b0;
        #0.2;
        rst_n = 1'b0;
        spi_cs_n = 1'b1;
        #200.0;
        rst_n = 1'b1;
        #500.0;
        link_check = 1'b1;

        run_segment(0, ProgramWords, 1'b0);
        wait (forks_running == 0);
        if (received.size() != 0) fail($sformatf("%0d records received that no check expected", received.size()));
        $display("run %s finished at %0t ps after %0d records", test_name, $time, records_total);
        if (failures == 0) $display("BENCH PASS");
        $finish;
    end

endmodule
