module output_link
    import wre_pkg::*;
#(
    parameter int CALIBRATION_SLOPE = 35,
    parameter int CALIBRATION_OFFSET = -37,
    parameter int REPLICA_CELLS = 240,
    parameter int SAMPLE_FIRST = 64
) (
    input  logic         out_clk,
    input  logic         out_rst_n,
    input  logic         out_por_n,
    input  logic         link_clear_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_por_n,

    output logic         fifo_read_enable,
    input  logic [127:0] fifo_read_data,
    input  logic         fifo_empty,

    input  logic         raster_credit,
    input  logic         credit_load,
    input  logic [7:0]   credit_init,

    input  logic         output_stop_request,
    output logic         output_stopped,

    input  logic         delay_override_enable,
    input  logic [5:0]   delay_override_tap,
    output logic [5:0]   delay_tap_core,
    output logic [7:0]   delay_count_core,

    output logic [15:0]  raster_data_core,
    output logic         raster_valid_core,
    output logic         raster_clk_core
);

    logic         credit_synced;
    logic         credit_seen;
    logic         credit_returned;
    logic         load_toggle;
    logic         load_synced;
    logic         load_seen;
    logic         load_now;
    logic [7:0]   credit_count;
    logic         stop_synced;

    logic [6:0]   override_synced;
    logic [6:0]   override_previous;
    logic [6:0]   override_held;
    logic [9:0]   calibration_timer;
    logic         replica_launch;
    logic         replica_sampled;
    logic [REPLICA_CELLS-1:SAMPLE_FIRST] replica_taps;
    logic [REPLICA_CELLS-1:SAMPLE_FIRST] replica_sample;
    logic [7:0]   sample_count;
    logic [7:0]   replica_count;
    logic         count_valid;
    logic [7:0]   slope;
    logic [13:0]  offset;
    logic [15:0]  product;
    logic [17:0]  position;
    logic [17:0]  half_steps;
    logic [4:0]   tap_measured;
    logic         fine_measured;
    logic [4:0]   tap_wanted;
    logic         fine_wanted;
    logic [4:0]   tap_active;
    logic         fine_tap_active;

    logic [127:0] next_record;
    logic         next_valid;
    logic         frame_open;
    logic [15:0]  frame_sent;
    logic         close_due;
    logic         closing;
    logic [127:0] line_record;
    logic         read_returning;
    logic         sending;
    logic [1:0]   phase;
    logic         start;
    logic [16:0]  rise_stage;
    logic [111:0] pending;
    logic [16:0]  rise_hold;
    logic [16:0]  fall_hold;
    logic [16:0]  ddr_out;
    logic         forwarded_clock;
    logic         quiet;

    logic         report_toggle;
    logic [5:0]   report_tap;
    logic [7:0]   report_count;
    logic         report_synced;
    logic         report_seen;

    // credits, kept through an output reset
    sync_2ff u_credit_sync (
        .clk(out_clk),
        .rst_n(out_por_n),
        .d(raster_credit),
        .q(credit_synced)
    );

    always_ff @(posedge core_clk or negedge core_por_n) begin
        if (!core_por_n) begin
            load_toggle <= 1'b0;
        end else if (credit_load) begin
            load_toggle <= ~load_toggle;
        end
    end

    sync_2ff u_load_sync (
        .clk(out_clk),
        .rst_n(out_por_n),
        .d(load_toggle),
        .q(load_synced)
    );

    assign credit_returned = credit_synced ^ credit_seen;
    assign load_now = load_synced ^ load_seen;

    // credit_init is held by its register long before the toggle arrives
    always_ff @(posedge out_clk or negedge out_por_n) begin
        if (!out_por_n) begin
            credit_seen <= 1'b0;
            load_seen <= 1'b0;
            credit_count <= '0;
        end else begin
            credit_seen <= credit_synced;
            load_seen <= load_synced;
            if (load_now) begin
                credit_count <= credit_init;
            end else if (credit_returned & ~start & (credit_count != 8'hFF)) begin
                credit_count <= credit_count + 8'd1;
            end else if (start & ~credit_returned) begin
                credit_count <= credit_count - 8'd1;
            end
        end
    end

    sync_2ff u_stop_sync (
        .clk(out_clk),
        .rst_n(out_por_n),
        .d(output_stop_request),
        .q(stop_synced)
    );

    // override, taken once it has been steady for a cycle
    sync_2ff #(.WIDTH(7)) u_override_sync (
        .clk(out_clk),
        .rst_n(out_rst_n),
        .d({delay_override_enable, delay_override_tap}),
        .q(override_synced)
    );

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            override_previous <= '0;
            override_held <= '0;
        end else begin
            override_previous <= override_synced;
            if (override_synced == override_previous) begin
                override_held <= override_synced;
            end
        end
    end

    // calibration launch, at reset release and every 1,024 cycles
    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            calibration_timer <= '0;
            replica_launch <= 1'b0;
            replica_sampled <= 1'b0;
        end else begin
            calibration_timer <= calibration_timer + 10'd1;
            replica_launch <= (calibration_timer == 10'd0);
            replica_sampled <= replica_launch;
        end
    end

    delay_line #(
        .REPLICA_CELLS(REPLICA_CELLS),
        .SAMPLE_FIRST(SAMPLE_FIRST)
    ) u_delay_line (
        .data_in(ddr_out),
        .tap(tap_active),
        .fine_tap(fine_tap_active),
        .data_out({raster_valid_core, raster_data_core}),
        .clock_in(forwarded_clock),
        .clock_out(raster_clk_core),
        .replica_in(replica_launch),
        .replica_taps(replica_taps)
    );

    // The replica's edge leaves at the rising edge that raises replica_launch
    // and is sampled one full period later. These flops drive only the count,
    // which is taken at the rising edge after that. Only the taps from
    // SAMPLE_FIRST on are sampled, since no corner's edge stops before them.
    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            replica_sample <= '0;
        end else begin
            replica_sample <= replica_taps;
        end
    end

    // The count is the number of cells that the edge has passed, the index of
    // the first sampled tap still low, so that a stray high sample beyond it
    // changes nothing. It reads SAMPLE_FIRST when that tap is still low, and
    // REPLICA_CELLS when the last tap is high.
    always_comb begin
        sample_count = 8'(REPLICA_CELLS);
        for (int index = REPLICA_CELLS - 1; index >= SAMPLE_FIRST; index--) begin
            if (!replica_sample[index]) begin
                sample_count = 8'(index);
            end
        end
    end

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            replica_count <= '0;
            count_valid <= 1'b0;
        end else if (replica_sampled) begin
            replica_count <= sample_count;
            count_valid <= 1'b1;
        end
    end

    calibration_setting #(
        .SLOPE(CALIBRATION_SLOPE),
        .OFFSET(CALIBRATION_OFFSET)
    ) u_calibration_setting (
        .slope(slope),
        .offset(offset)
    );

    // Position p = slope * count - offset in 1/256 of a coarse tap, rounded to
    // the nearest half step, since the fine buffer is half a coarse step.
    // Below 0 the code is 0, and from 8,128 on it is the longest.
    assign product = slope * replica_count;
    assign position = {2'b00, product} - {{4{offset[13]}}, offset};
    assign half_steps = position + 18'd64;

    always_comb begin
        tap_measured = half_steps[12:8];
        fine_measured = half_steps[7];
        if (position[17]) begin
            tap_measured = 5'd0;
            fine_measured = 1'b0;
        end else if (half_steps[17:13] != 5'b00000) begin
            tap_measured = 5'd31;
            fine_measured = 1'b1;
        end
    end

    assign tap_wanted = override_held[6] ? override_held[4:0] : tap_measured;
    assign fine_wanted = override_held[6] ? override_held[5] : fine_measured;

    // a code changes only with no record on the line this cycle or the next
    assign quiet = ~rise_stage[16] & ~fall_hold[16];

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            tap_active <= '0;
            fine_tap_active <= '0;
        end else if (quiet) begin
            tap_active <= tap_wanted;
            fine_tap_active <= fine_wanted;
        end
    end

    // prefetch from the FIFO
    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            fifo_read_enable <= 1'b0;
            read_returning <= 1'b0;
            next_record <= '0;
            next_valid <= 1'b0;
        end else begin
            fifo_read_enable <= ~fifo_empty & ~fifo_read_enable & ~read_returning
                                & (~next_valid | (start & ~closing));
            read_returning <= fifo_read_enable;
            next_record <= fifo_read_data;
            if (read_returning) begin
                next_valid <= 1'b1;
            end else if (start & ~closing) begin
                next_valid <= 1'b0;
            end
        end
    end

    // frame on the line, kept through an output or core reset
    always_ff @(posedge out_clk or negedge out_por_n) begin
        if (!out_por_n) begin
            frame_open <= 1'b0;
            frame_sent <= '0;
        end else if (start) begin
            if (line_record[127:124] == KIND_FRAME_END) begin
                frame_open <= 1'b0;
                frame_sent <= '0;
            end else begin
                frame_open <= 1'b1;
                if (frame_sent != 16'hFFFF) begin
                    frame_sent <= frame_sent + 16'd1;
                end
            end
        end
    end

    // An output or core reset sets close_due. A frame still open on the line is then closed by the
    // link's own FRAME_END before any record from the FIFO, which has lost the rest of that frame.
    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            close_due <= 1'b1;
        end else begin
            close_due <= closing & ~start;
        end
    end

    assign closing = close_due & frame_open;
    assign line_record = closing ? {KIND_FRAME_END, 76'd0, frame_sent, 32'd0} : next_record;

    // record sequencing, four out_clk cycles a record
    assign start = (next_valid | closing) & (credit_count != 8'd0) & ~stop_synced & count_valid
                   & (~sending | (phase == 2'd3));

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            sending <= 1'b0;
            phase <= '0;
            rise_stage <= '0;
            pending <= '0;
            output_stopped <= 1'b0;
        end else begin
            if (start) begin
                sending <= 1'b1;
                phase <= 2'd0;
                rise_stage <= {1'b1, line_record[127:112]};
                pending <= line_record[111:0];
            end else begin
                if (phase == 2'd3) begin
                    sending <= 1'b0;
                end
                phase <= phase + {1'b0, sending};
                rise_stage <= {sending & (phase != 2'd3), pending[95:80]};
                pending <= {pending[79:0], 32'd0};
            end
            output_stopped <= stop_synced & ~sending;
        end
    end

    always_ff @(posedge out_clk or negedge link_clear_n) begin
        if (!link_clear_n) begin
            fall_hold <= '0;
        end else begin
            fall_hold <= {rise_stage[16], pending[111:96]};
        end
    end

    // The rising-edge half is loaded on the falling edge, so neither mux input
    // changes while out_clk selects it and the pad sees one change per edge.
    always_ff @(negedge out_clk or negedge link_clear_n) begin
        if (!link_clear_n) begin
            rise_hold <= '0;
        end else begin
            rise_hold <= rise_stage;
        end
    end

    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_ddr
        sg13g2_mux2_1 u_ddr_mux (
            .A0(fall_hold[bit_index]),
            .A1(rise_hold[bit_index]),
            .S(out_clk),
            .X(ddr_out[bit_index])
        );
    end

    // forwarded clock through the same mux arc as the data
    sg13g2_mux2_1 u_clock_mux (
        .A0(1'b0),
        .A1(1'b1),
        .S(out_clk),
        .X(forwarded_clock)
    );

    // delay report to the core, refreshed every fourth cycle
    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            report_toggle <= 1'b0;
            report_tap <= '0;
            report_count <= '0;
        end else if (calibration_timer[1:0] == 2'd3) begin
            report_toggle <= ~report_toggle;
            report_tap <= {fine_tap_active, tap_active};
            report_count <= replica_count;
        end
    end

    sync_2ff u_report_sync (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .d(report_toggle),
        .q(report_synced)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            report_seen <= 1'b0;
            delay_tap_core <= '0;
            delay_count_core <= '0;
        end else begin
            report_seen <= report_synced;
            if (report_synced ^ report_seen) begin
                delay_tap_core <= report_tap;
                delay_count_core <= report_count;
            end
        end
    end

endmodule
