module secded_decode (
    input  logic [63:0] codeword,
    output logic [56:0] data,
    output logic        single_error,
    output logic        uncorrectable
);

    function automatic int data_position(int bit_index);
        int position;
        int count;
        position = 2;
        count = -1;
        while (count < bit_index) begin
            position = position + 1;
            if ((position & (position - 1)) != 0) begin
                count = count + 1;
            end
        end
        return position;
    endfunction

    function automatic logic [63:0] check_mask(int check_index);
        logic [63:0] mask;
        mask = '0;
        for (int position = 1; position < 64; position++) begin
            mask[position] = ((position >> check_index) & 1) == 1;
        end
        return mask;
    endfunction

    logic [5:0] syndrome;
    logic       parity;

    // syndrome and overall parity
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            syndrome[k] = ^(codeword & check_mask(k));
        end
    end

    assign parity = ^codeword;

    // correct the data bit that the syndrome names
    always_comb begin
        for (int j = 0; j < 57; j++) begin
            data[j] = codeword[data_position(j)] ^ (parity & (syndrome == 6'(data_position(j))));
        end
    end

    assign single_error = parity;
    assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
