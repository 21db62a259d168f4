module reset_controller (
    input  logic       clk,
    input  logic       por_n,
    input  logic [2:0] reset_request,
    output logic [2:0] reset_busy,
    input  logic       host_between_updates,
    input  logic       host_fifo_empty,
    input  logic       output_stopped,
    output logic       host_hold,
    output logic       host_abort,
    output logic       output_stop_request,
    output logic       core_reset_request,
    output logic       output_reset_request,
    output logic       host_reset_request,
    output logic       host_fifo_read_reset,
    output logic       host_fifo_write_reset,
    output logic       output_fifo_write_reset
);

    typedef enum logic [2:0] {
        IDLE,
        STOP,
        RESET,
        WAIT_HELD,
        WAIT_FREE
    } reset_state_t;

    reset_state_t state;
    logic [9:0]   timer;
    logic         select_core;
    logic         select_output;
    logic         select_host;
    logic         between_seen;
    logic [2:0]   between_history;
    logic         between_steady;
    logic         stopped_seen;
    logic         use_host;
    logic         use_output;
    logic         host_quiet;
    logic         output_quiet;
    logic         host_free;
    logic         output_free;

    sync_2ff #(.WIDTH(2)) u_handshake_sync (
        .clk(clk),
        .rst_n(por_n),
        .d({host_between_updates, output_stopped}),
        .q({between_seen, stopped_seen})
    );

    // The update fifo's write pointer can leave the host_clk edge that raises
    // host_between_updates and crosses in its own synchronizer. The 8.0 ns route bound can put
    // one core_clk edge between the two, clock skew at most one more, and a metastable first
    // stage another. The empty flag adds no register, so it is judged only after four cycles
    // of between_seen.
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            between_history <= 3'b000;
        end else begin
            between_history <= {between_history[1:0], between_seen};
        end
    end

    assign between_steady = between_seen & (between_history == 3'b111);

    // a core reset also holds the host port and stops the link
    assign use_host = select_core | select_host;
    assign use_output = select_core | select_output;

    assign host_quiet = ~use_host | (select_host ? (between_steady & host_fifo_empty) : between_seen);
    assign output_quiet = ~use_output | stopped_seen;
    assign host_free = ~use_host | ~between_seen;
    assign output_free = ~use_output | ~stopped_seen;

    assign reset_busy = {select_host, select_output, select_core};

    // host_hold leaves reset high so that host_busy stays up until the core domain runs
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            state <= IDLE;
            timer <= 10'd0;
            select_core <= 1'b0;
            select_output <= 1'b0;
            select_host <= 1'b0;
            host_hold <= 1'b1;
            host_abort <= 1'b0;
            output_stop_request <= 1'b0;
            core_reset_request <= 1'b0;
            output_reset_request <= 1'b0;
            host_reset_request <= 1'b0;
            host_fifo_read_reset <= 1'b0;
            host_fifo_write_reset <= 1'b0;
            output_fifo_write_reset <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    host_hold <= reset_request[0] | reset_request[2];
                    output_stop_request <= reset_request[0] | reset_request[1];
                    timer <= 10'd0;
                    if (reset_request != 3'b000) begin
                        select_core <= reset_request[0];
                        select_output <= reset_request[1];
                        select_host <= reset_request[2];
                        state <= STOP;
                    end
                end

                // wait for the update boundary and the end of the record in progress
                STOP: begin
                    if (timer != 10'd1023) begin
                        timer <= timer + 10'd1;
                    end
                    host_abort <= use_host & ~between_seen & (timer == 10'd1023);
                    if (host_quiet & output_quiet) begin
                        host_abort <= 1'b0;
                        timer <= 10'd0;
                        core_reset_request <= select_core;
                        output_reset_request <= use_output;
                        host_reset_request <= select_host;
                        host_fifo_read_reset <= select_host;
                        host_fifo_write_reset <= select_core;
                        output_fifo_write_reset <= use_output;
                        state <= RESET;
                    end
                end

                // release in reverse order: output fifo, fifo pointers and output domain, then core and host
                RESET: begin
                    timer <= timer + 10'd1;
                    if (timer == 10'd15) begin
                        output_fifo_write_reset <= 1'b0;
                    end
                    if (timer == 10'd16) begin
                        output_reset_request <= 1'b0;
                        host_fifo_read_reset <= 1'b0;
                        host_fifo_write_reset <= 1'b0;
                    end
                    if (timer == 10'd17) begin
                        core_reset_request <= 1'b0;
                        host_reset_request <= 1'b0;
                        state <= WAIT_HELD;
                    end
                end

                // both far sides must be out of reset and still held before the hold drops
                WAIT_HELD: begin
                    if ((~use_host | between_seen) & output_quiet) begin
                        host_hold <= 1'b0;
                        output_stop_request <= 1'b0;
                        state <= WAIT_FREE;
                    end
                end

                default: begin
                    if (host_free & output_free) begin
                        select_core <= 1'b0;
                        select_output <= 1'b0;
                        select_host <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
