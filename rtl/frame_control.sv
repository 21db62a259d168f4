module frame_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_sync_rise,
    input  logic        frame_enable,
    input  logic        drain_done,
    input  logic        walk_done,
    input  logic        pipeline_idle,
    input  logic        frame_end_written,
    output logic        drain_start,
    output logic        walk_start,
    output logic        frame_end_request,
    output logic        frame_active,
    output logic        draining,
    output logic [31:0] frame_count,
    output logic        overrun_event
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        WALK,
        FLUSH,
        FINISH
    } frame_state_t;

    frame_state_t state;
    logic         start_pending;
    logic         sync_seen;
    logic         frame_ended;
    logic         start_now;

    assign sync_seen = frame_sync_rise & frame_enable;
    assign frame_ended = (state == IDLE) | ((state == FINISH) & frame_end_written);

    // a held start is taken ahead of a new edge in the same cycle
    assign start_now = frame_ended & (start_pending | sync_seen);

    assign frame_active = state != IDLE;
    assign draining = state == DRAIN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            start_pending <= 1'b0;
            drain_start <= 1'b0;
            walk_start <= 1'b0;
            frame_end_request <= 1'b0;
            frame_count <= 32'd0;
            overrun_event <= 1'b0;
        end else begin
            drain_start <= start_now;
            walk_start <= (state == DRAIN) & drain_done;
            frame_end_request <= (state == FLUSH) & pipeline_idle;
            overrun_event <= ~start_now & start_pending & sync_seen;

            if (start_now) begin
                start_pending <= start_pending & sync_seen;
            end else begin
                start_pending <= start_pending | sync_seen;
            end

            if (start_now) begin
                frame_count <= frame_count + 32'd1;
            end

            case (state)
                IDLE: begin
                    if (start_now) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_done) begin
                        state <= WALK;
                    end
                end
                WALK: begin
                    if (walk_done) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (pipeline_idle) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (start_now) begin
                        state <= DRAIN;
                    end else if (frame_end_written) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
