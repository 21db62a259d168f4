module param_fetch
    import wre_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        widget_valid,
    input  widget_t     widget,
    output logic        widget_ready,

    output logic        param_read_enable,
    output logic [9:0]  param_read_addr,
    input  logic [31:0] param_read_data,

    output logic        string_read_enable,
    output logic [8:0]  string_read_addr,
    input  logic        string_read_grant,
    input  logic [31:0] string_read_data,

    output logic        job_valid,
    output widget_t     job_widget,
    output logic [31:0] job_param,
    input  logic        job_ready,

    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        word_last,
    input  logic        word_ready,

    output logic        fetch_idle
);

    typedef enum logic [2:0] {
        IDLE,
        PARAM_READ,
        PARAM_DATA,
        JOB,
        WORDS
    } state_t;

    state_t     state;
    logic [7:0] words_left;
    logic [7:0] word_count;
    logic [8:0] label_words;
    logic       granted;
    logic       returning;
    logic       returning_last;
    logic       word_take;
    logic       issue;

    assign widget_ready = (state == IDLE);
    assign fetch_idle = (state == IDLE) & ~word_valid;

    // string words of the job
    assign label_words = {1'b0, job_param[23:16]} + 9'd3;

    always_comb begin
        case (job_widget.kind_type)
            TYPE_LABEL: word_count = {1'b0, label_words[8:2]};
            TYPE_POLYLINE: word_count = (job_param[7:1] != 7'd0) ? job_param[7:0] : 8'd0;
            default: word_count = 8'd0;
        endcase
    end

    assign granted = string_read_enable & string_read_grant;
    assign word_take = word_valid & word_ready;

    // one read in flight, and only into a free word register
    assign issue = (state == WORDS) & (words_left != 8'd0) & ~string_read_enable & ~returning & (~word_valid | word_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            job_widget <= '0;
            job_param <= '0;
            job_valid <= 1'b0;
            param_read_enable <= 1'b0;
            param_read_addr <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (widget_valid) begin
                        job_widget <= widget;
                        param_read_enable <= 1'b1;
                        param_read_addr <= widget.param_index;
                        state <= PARAM_READ;
                    end
                end
                PARAM_READ: begin
                    param_read_enable <= 1'b0;
                    state <= PARAM_DATA;
                end
                PARAM_DATA: begin
                    job_param <= param_read_data;
                    job_valid <= 1'b1;
                    state <= JOB;
                end
                JOB: begin
                    if (job_ready) begin
                        job_valid <= 1'b0;
                        state <= (word_count != 8'd0) ? WORDS : IDLE;
                    end
                end
                default: begin
                    if ((words_left == 8'd0) & ~returning) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // string reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= '0;
            string_read_enable <= 1'b0;
            string_read_addr <= '0;
            returning <= 1'b0;
            returning_last <= 1'b0;
        end else begin
            returning <= granted;
            returning_last <= granted & (words_left == 8'd1);
            if ((state == JOB) & job_ready) begin
                words_left <= word_count;
                string_read_addr <= job_widget.string_base;
                string_read_enable <= (word_count != 8'd0);
            end else if (granted) begin
                words_left <= words_left - 8'd1;
                string_read_addr <= string_read_addr + 9'd1;
                string_read_enable <= 1'b0;
            end else if (issue) begin
                string_read_enable <= 1'b1;
            end
        end
    end

    // word register towards the generator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data <= '0;
            word_last <= 1'b0;
        end else if (returning) begin
            word_valid <= 1'b1;
            word_data <= string_read_data;
            word_last <= returning_last;
        end else if (word_take) begin
            word_valid <= 1'b0;
        end
    end

endmodule
