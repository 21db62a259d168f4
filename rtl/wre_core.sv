module wre_core
    import wre_pkg::*;
#(
    parameter int STACK_DEPTH = 24
) (
    input  logic        core_clk,
    input  logic        out_clk,
    input  logic        host_clk,
    input  logic        spi_sclk,
    input  logic        rst_n,
    input  logic        frame_sync,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic        host_strobe,
    input  logic [7:0]  host_data,
    output logic        host_busy,
    input  logic        raster_credit,
    output logic [15:0] raster_data,
    output logic        raster_valid,
    output logic        raster_clk,
    output logic        spi_miso,
    output logic        alarm,
    output logic        sensor_start,
    output logic        sensor_channel,
    input  logic [11:0] sensor_result,
    input  logic        sensor_done,
    output logic [7:0]  scan_out
);

    // resets
    logic        core_por_n;
    logic        core_rst_n;
    logic        macro_enable;
    logic        out_por_n;
    logic        out_rst_n;
    logic        link_clear_n;
    logic        host_por_n;
    logic        host_rst_n;
    logic        core_reset_async_n;
    logic        out_reset_async_n;
    logic        host_reset_async_n;
    logic [2:0]  reset_request;
    logic [2:0]  reset_busy;
    logic        core_reset_request;
    logic        output_reset_request;
    logic        host_reset_request;
    logic        host_fifo_read_reset;
    logic        host_fifo_write_reset;
    logic        output_fifo_write_reset;
    logic        host_hold;
    logic        host_abort;
    logic        host_between_updates;
    logic        output_stop_request;
    logic        output_stopped;

    // frame control
    logic        frame_sync_seen;
    logic        frame_sync_last;
    logic        frame_sync_rise;
    logic        frame_enable;
    logic        drain_start;
    logic        drain_done;
    logic        walk_start;
    logic        walk_done;
    logic        pipeline_idle;
    logic        frame_end_request;
    logic        frame_end_written;
    logic        frame_active;
    logic        draining;
    logic [31:0] frame_count;
    logic        overrun_event;

    // host updates
    logic [2:0]  host_fifo_level;
    logic        host_fifo_write;
    logic [47:0] host_fifo_write_data;
    logic        host_fifo_valid;
    logic [47:0] host_fifo_read_data;
    logic        host_fifo_read;
    logic        host_fifo_empty;
    logic        queue_high;
    logic [8:0]  queue_level;
    logic        deferred_enable;
    logic        deferred_write;
    logic [7:0]  deferred_address;
    logic [44:0] deferred_write_data;
    logic [44:0] deferred_read_data;

    // node loop
    logic [7:0]       layer_enable;
    logic [7:0][9:0]  layer_root;
    logic             layer_request;
    logic [2:0]       layer_request_id;
    logic             layer_grant;
    logic             walk_read;
    logic [9:0]       walk_addr;
    logic [63:0]      read_lo;
    logic [63:0]      read_hi;
    logic             node_port_free;
    logic             update_enable;
    logic             update_write;
    logic [9:0]       update_addr;
    logic             update_half;
    logic [63:0]      update_data;
    logic             widget_valid;
    widget_t          widget;
    logic             widget_ready;
    logic             walker_widget_queue_empty;
    logic [31:0]      walk_cycles;
    logic [31:0]      walk_visits;

    // parameters and strings
    logic        param_write_enable;
    logic [9:0]  param_write_addr;
    logic [31:0] param_write_data;
    logic        param_read_enable;
    logic [9:0]  param_read_addr;
    logic [31:0] param_read_data;
    logic        string_write_enable;
    logic [8:0]  string_write_addr;
    logic [31:0] string_write_data;
    logic        string_read_enable;
    logic [8:0]  string_read_addr;
    logic        string_read_grant;
    logic [31:0] string_read_data;

    // back end
    logic          job_valid;
    widget_t       job_widget;
    logic [31:0]   job_param;
    logic          job_ready;
    logic          word_valid;
    logic [31:0]   word_data;
    logic          word_last;
    logic          word_ready;
    logic          record_valid;
    logic [127:0]  record;
    logic          record_ready;
    logic          fetch_idle;
    logic          generator_idle;
    logic          packer_idle;
    logic [31:0]   record_count;
    logic [8:0]    status_snapshot;
    logic          output_fifo_write;
    logic [127:0]  output_fifo_write_data;
    logic          output_fifo_full;
    logic          output_fifo_read;
    logic [127:0]  output_fifo_read_data;
    logic          output_fifo_empty;
    logic          credit_load;
    logic [7:0]    credit_init;
    logic          delay_override_enable;
    logic [5:0]    delay_override_tap;
    logic [5:0]    delay_tap_core;
    logic [7:0]    delay_count_core;

    // status events
    logic        event_walk_limit;
    logic        event_stack_full;
    logic        event_uncorrectable_low;
    logic        event_uncorrectable_high;
    logic        event_corrected_low;
    logic        event_corrected_high;
    logic        event_rmw_refused;
    logic        event_rmw_corrected;
    logic        event_queue_full;
    logic [5:0]  inject_bit_a;
    logic        inject_enable_a;
    logic [5:0]  inject_bit_b;
    logic        inject_enable_b;
    logic        inject_done;

    // control port and sensor
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [27:0] request_data;
    logic        reply_toggle;
    logic [31:0] reply_data;
    logic        access_valid;
    logic [31:0] access_read_data;
    logic        alarm_enable;
    logic [11:0] temp_limit;
    logic [11:0] supply_limit;
    logic [15:0] sensor_period;
    logic [11:0] temp_reading;
    logic        temp_valid;
    logic [11:0] supply_reading;
    logic        supply_valid;
    logic        alarm_temp;
    logic        alarm_supply;

    // scan tails are joined here by the flow
    assign scan_out = 8'h00;

    // a domain reset request is kept out of scan, where rst_n must own every asynchronous reset
    assign core_reset_async_n = test_mode ? rst_n : (rst_n & ~core_reset_request);
    assign out_reset_async_n = test_mode ? rst_n : (rst_n & ~output_reset_request);
    assign host_reset_async_n = test_mode ? rst_n : (rst_n & ~host_reset_request);

    // reset synchronizers
    reset_sync u_core_por_sync (
        .clk(core_clk),
        .rst_n_async(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_por_n),
        .macro_enable()
    );

    reset_sync #(.MACRO_ENABLE(1'b1)) u_core_reset_sync (
        .clk(core_clk),
        .rst_n_async(core_reset_async_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n),
        .macro_enable(macro_enable)
    );

    reset_sync u_out_por_sync (
        .clk(out_clk),
        .rst_n_async(rst_n),
        .test_mode(test_mode),
        .rst_n_out(out_por_n),
        .macro_enable()
    );

    reset_sync u_out_reset_sync (
        .clk(out_clk),
        .rst_n_async(out_reset_async_n),
        .test_mode(test_mode),
        .rst_n_out(out_rst_n),
        .macro_enable()
    );

    // the link's pad registers stop a record as soon as rst_n falls; they drive no SRAM input
    reset_sync #(.ASYNC_ASSERT(1'b1)) u_link_clear_sync (
        .clk(out_clk),
        .rst_n_async(out_reset_async_n),
        .test_mode(test_mode),
        .rst_n_out(link_clear_n),
        .macro_enable()
    );

    // the host port's byte framing survives domain resets, so that a host completing an
    // update after a discard is not taken as starting a new one
    reset_sync u_host_por_sync (
        .clk(host_clk),
        .rst_n_async(rst_n),
        .test_mode(test_mode),
        .rst_n_out(host_por_n),
        .macro_enable()
    );

    reset_sync u_host_reset_sync (
        .clk(host_clk),
        .rst_n_async(host_reset_async_n),
        .test_mode(test_mode),
        .rst_n_out(host_rst_n),
        .macro_enable()
    );

    assign host_fifo_empty = ~host_fifo_valid;

    reset_controller u_reset_controller (
        .clk(core_clk),
        .por_n(core_por_n),
        .reset_request(reset_request),
        .reset_busy(reset_busy),
        .host_between_updates(host_between_updates),
        .host_fifo_empty(host_fifo_empty),
        .output_stopped(output_stopped),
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

    // frame sync; the synchronizer keeps the chip reset so that a core reset sees no false edge
    sync_2ff #(.WIDTH(1)) u_frame_sync_sync (
        .clk(core_clk),
        .rst_n(core_por_n),
        .d(frame_sync),
        .q(frame_sync_seen)
    );

    always_ff @(posedge core_clk or negedge core_por_n) begin
        if (!core_por_n) begin
            frame_sync_last <= 1'b0;
        end else begin
            frame_sync_last <= frame_sync_seen;
        end
    end

    assign frame_sync_rise = frame_sync_seen & ~frame_sync_last;

    assign pipeline_idle = walker_widget_queue_empty & fetch_idle & generator_idle & packer_idle;

    frame_control u_frame_control (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .frame_sync_rise(frame_sync_rise),
        .frame_enable(frame_enable),
        .drain_done(drain_done),
        .walk_done(walk_done),
        .pipeline_idle(pipeline_idle),
        .frame_end_written(frame_end_written),
        .drain_start(drain_start),
        .walk_start(walk_start),
        .frame_end_request(frame_end_request),
        .frame_active(frame_active),
        .draining(draining),
        .frame_count(frame_count),
        .overrun_event(overrun_event)
    );

    // host update path
    host_receiver u_host_receiver (
        .clk(host_clk),
        .por_n(host_por_n),
        .rst_n(host_rst_n),
        .host_data(host_data),
        .host_strobe(host_strobe),
        .host_busy(host_busy),
        .host_hold(host_hold),
        .host_abort(host_abort),
        .queue_high(queue_high),
        .host_between_updates(host_between_updates),
        .fifo_level(host_fifo_level),
        .fifo_write(host_fifo_write),
        .fifo_write_data(host_fifo_write_data)
    );

    update_fifo u_update_fifo (
        .write_clk(host_clk),
        .write_rst_n(host_rst_n),
        .write_reset(host_fifo_write_reset),
        .write_enable(host_fifo_write),
        .write_data(host_fifo_write_data),
        .write_level(host_fifo_level),
        .read_clk(core_clk),
        .read_rst_n(core_rst_n),
        .read_reset(host_fifo_read_reset),
        .read_enable(host_fifo_read),
        .read_valid(host_fifo_valid),
        .read_data(host_fifo_read_data)
    );

    update_hazard u_update_hazard (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .fifo_valid(host_fifo_valid),
        .fifo_data(host_fifo_read_data),
        .fifo_read(host_fifo_read),
        .frame_active(frame_active),
        .drain_start(drain_start),
        .walk_done(walk_done),
        .drain_done(drain_done),
        .layer_request(layer_request),
        .layer_request_id(layer_request_id),
        .layer_grant(layer_grant),
        .node_port_free(node_port_free),
        .update_enable(update_enable),
        .update_write(update_write),
        .update_addr(update_addr),
        .update_half(update_half),
        .update_data(update_data),
        .read_lo(read_lo),
        .read_hi(read_hi),
        .param_write_enable(param_write_enable),
        .param_write_addr(param_write_addr),
        .param_write_data(param_write_data),
        .string_write_enable(string_write_enable),
        .string_write_addr(string_write_addr),
        .string_write_data(string_write_data),
        .deferred_enable(deferred_enable),
        .deferred_write(deferred_write),
        .deferred_address(deferred_address),
        .deferred_write_data(deferred_write_data),
        .deferred_read_data(deferred_read_data),
        .inject_bit_a(inject_bit_a),
        .inject_enable_a(inject_enable_a),
        .inject_bit_b(inject_bit_b),
        .inject_enable_b(inject_enable_b),
        .inject_done(inject_done),
        .event_rmw_refused(event_rmw_refused),
        .event_rmw_corrected(event_rmw_corrected),
        .event_queue_full(event_queue_full),
        .queue_level(queue_level),
        .queue_high(queue_high)
    );

    deferred_memory u_deferred_memory (
        .clk(core_clk),
        .access_enable(macro_enable),
        .enable(deferred_enable),
        .write(deferred_write),
        .address(deferred_address),
        .write_data(deferred_write_data),
        .read_data(deferred_read_data)
    );

    // node loop
    node_memory u_node_memory (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .access_enable(macro_enable),
        .walk_read(walk_read),
        .walk_addr(walk_addr),
        .read_lo(read_lo),
        .read_hi(read_hi),
        .update_enable(update_enable),
        .update_write(update_write),
        .update_addr(update_addr),
        .update_half(update_half),
        .update_data(update_data)
    );

    tree_walker #(
        .STACK_DEPTH(STACK_DEPTH)
    ) u_tree_walker (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_enable(scan_enable),
        .walk_start(walk_start),
        .layer_enable(layer_enable),
        .layer_root(layer_root),
        .walk_done(walk_done),
        .layer_request(layer_request),
        .layer_request_id(layer_request_id),
        .layer_grant(layer_grant),
        .walk_read(walk_read),
        .walk_addr(walk_addr),
        .read_lo(read_lo),
        .read_hi(read_hi),
        .node_port_free(node_port_free),
        .widget_valid(widget_valid),
        .widget(widget),
        .widget_ready(widget_ready),
        .walker_widget_queue_empty(walker_widget_queue_empty),
        .event_walk_limit(event_walk_limit),
        .event_stack_full(event_stack_full),
        .event_uncorrectable_low(event_uncorrectable_low),
        .event_uncorrectable_high(event_uncorrectable_high),
        .event_corrected_low(event_corrected_low),
        .event_corrected_high(event_corrected_high),
        .walk_cycles(walk_cycles),
        .walk_visits(walk_visits)
    );

    // parameter and string memories
    param_memory u_param_memory (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .access_enable(macro_enable),
        .write_enable(param_write_enable),
        .write_addr(param_write_addr),
        .write_data(param_write_data),
        .read_enable(param_read_enable),
        .read_addr(param_read_addr),
        .read_data(param_read_data)
    );

    string_memory u_string_memory (
        .clk(core_clk),
        .access_enable(macro_enable),
        .write_enable(string_write_enable),
        .write_addr(string_write_addr),
        .write_data(string_write_data),
        .read_enable(string_read_enable),
        .read_addr(string_read_addr),
        .read_grant(string_read_grant),
        .read_data(string_read_data)
    );

    // fetch, generators and packer
    param_fetch u_param_fetch (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .widget_valid(widget_valid),
        .widget(widget),
        .widget_ready(widget_ready),
        .param_read_enable(param_read_enable),
        .param_read_addr(param_read_addr),
        .param_read_data(param_read_data),
        .string_read_enable(string_read_enable),
        .string_read_addr(string_read_addr),
        .string_read_grant(string_read_grant),
        .string_read_data(string_read_data),
        .job_valid(job_valid),
        .job_widget(job_widget),
        .job_param(job_param),
        .job_ready(job_ready),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_last(word_last),
        .word_ready(word_ready),
        .fetch_idle(fetch_idle)
    );

    prim_generator u_prim_generator (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .job_valid(job_valid),
        .job_widget(job_widget),
        .job_param(job_param),
        .job_ready(job_ready),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_last(word_last),
        .word_ready(word_ready),
        .record_valid(record_valid),
        .record(record),
        .record_ready(record_ready),
        .generator_idle(generator_idle)
    );

    output_packer u_output_packer (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .record_valid(record_valid),
        .record(record),
        .record_ready(record_ready),
        .frame_end_request(frame_end_request),
        .frame_count(frame_count[15:0]),
        .status_snapshot(status_snapshot),
        .frame_end_written(frame_end_written),
        .record_count(record_count),
        .fifo_write_enable(output_fifo_write),
        .fifo_write_data(output_fifo_write_data),
        .fifo_full(output_fifo_full),
        .packer_idle(packer_idle)
    );

    // output fifo and raster link
    output_fifo u_output_fifo (
        .write_clk(core_clk),
        .write_rst_n(core_rst_n),
        .write_reset(output_fifo_write_reset),
        .write_access_enable(macro_enable),
        .write_enable(output_fifo_write),
        .write_data(output_fifo_write_data),
        .full(output_fifo_full),
        .read_clk(out_clk),
        .read_rst_n(out_rst_n),
        .read_enable(output_fifo_read),
        .read_data(output_fifo_read_data),
        .empty(output_fifo_empty)
    );

    output_link u_output_link (
        .out_clk(out_clk),
        .out_rst_n(out_rst_n),
        .out_por_n(out_por_n),
        .link_clear_n(link_clear_n),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .core_por_n(core_por_n),
        .fifo_read_enable(output_fifo_read),
        .fifo_read_data(output_fifo_read_data),
        .fifo_empty(output_fifo_empty),
        .raster_credit(raster_credit),
        .credit_load(credit_load),
        .credit_init(credit_init),
        .output_stop_request(output_stop_request),
        .output_stopped(output_stopped),
        .delay_override_enable(delay_override_enable),
        .delay_override_tap(delay_override_tap),
        .delay_tap_core(delay_tap_core),
        .delay_count_core(delay_count_core),
        .raster_data_core(raster_data),
        .raster_valid_core(raster_valid),
        .raster_clk_core(raster_clk)
    );

    // control port
    spi_target u_spi_target (
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .por_n(rst_n),
        .test_mode(test_mode),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .reply_toggle(reply_toggle),
        .reply_data(reply_data)
    );

    spi_bridge u_spi_bridge (
        .clk(core_clk),
        .por_n(core_por_n),
        .core_rst_n(core_rst_n),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .access_valid(access_valid),
        .access_read_data(access_read_data),
        .reply_toggle(reply_toggle),
        .reply_data(reply_data)
    );

    csr u_csr (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .por_n(core_por_n),
        .access_valid(access_valid),
        .access_write(request_write),
        .access_address(request_address),
        .access_write_data(request_data),
        .access_read_data(access_read_data),
        .frame_enable(frame_enable),
        .alarm_enable(alarm_enable),
        .layer_enable(layer_enable),
        .layer_root(layer_root),
        .credit_load(credit_load),
        .credit_init(credit_init),
        .reset_request(reset_request),
        .reset_busy(reset_busy),
        .delay_override_enable(delay_override_enable),
        .delay_override_tap(delay_override_tap),
        .delay_tap_core(delay_tap_core),
        .delay_count_core(delay_count_core),
        .inject_bit_a(inject_bit_a),
        .inject_enable_a(inject_enable_a),
        .inject_bit_b(inject_bit_b),
        .inject_enable_b(inject_enable_b),
        .inject_done(inject_done),
        .temp_limit(temp_limit),
        .supply_limit(supply_limit),
        .sensor_period(sensor_period),
        .event_walk_limit(event_walk_limit),
        .event_stack_full(event_stack_full),
        .event_uncorrectable_low(event_uncorrectable_low),
        .event_uncorrectable_high(event_uncorrectable_high),
        .event_corrected_low(event_corrected_low),
        .event_corrected_high(event_corrected_high),
        .event_rmw_corrected(event_rmw_corrected),
        .event_rmw_refused(event_rmw_refused),
        .event_queue_full(event_queue_full),
        .overrun_event(overrun_event),
        .alarm_temp(alarm_temp),
        .alarm_supply(alarm_supply),
        .frame_active(frame_active),
        .draining(draining),
        .frame_count(frame_count),
        .walk_cycles(walk_cycles),
        .walk_visits(walk_visits),
        .record_count(record_count),
        .queue_level(queue_level),
        .temp_reading(temp_reading),
        .temp_valid(temp_valid),
        .supply_reading(supply_reading),
        .supply_valid(supply_valid),
        .status_snapshot(status_snapshot)
    );

    // sensor sequencer and alarm
    sensor_control u_sensor_control (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .sensor_period(sensor_period),
        .alarm_enable(alarm_enable),
        .temp_limit(temp_limit),
        .supply_limit(supply_limit),
        .sensor_start(sensor_start),
        .sensor_channel(sensor_channel),
        .sensor_result(sensor_result),
        .sensor_done(sensor_done),
        .temp_reading(temp_reading),
        .temp_valid(temp_valid),
        .supply_reading(supply_reading),
        .supply_valid(supply_valid),
        .alarm_temp(alarm_temp),
        .alarm_supply(alarm_supply),
        .alarm(alarm)
    );

endmodule
