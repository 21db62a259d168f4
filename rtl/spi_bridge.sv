module spi_bridge (
    input  logic        clk,
    input  logic        por_n,
    input  logic        core_rst_n,
    input  logic        request_toggle,
    input  logic        request_write,
    output logic        access_valid,
    input  logic [31:0] access_read_data,
    output logic        reply_toggle,
    output logic [31:0] reply_data
);

    logic request_seen;
    logic request_last;

    // request toggle from the spi domain
    sync_2ff #(.WIDTH(1)) u_request_sync (
        .clk(clk),
        .rst_n(por_n),
        .d(request_toggle),
        .q(request_seen)
    );

    // the held request waits while the core domain is in reset and is carried out after release
    assign access_valid = (request_seen != request_last) & core_rst_n;

    // last-seen flop and reply, cleared only by the chip reset so that a core reset never replays a request
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            request_last <= 1'b0;
            reply_toggle <= 1'b0;
            reply_data <= '0;
        end else if (access_valid) begin
            request_last <= request_seen;
            reply_toggle <= ~reply_toggle;
            if (!request_write) begin
                reply_data <= access_read_data;
            end
        end
    end

endmodule
