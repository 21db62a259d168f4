module secded_encode (
    input  logic [56:0] data,
    output logic [63:0] codeword
);

    // data bit j goes to the j-th position that is not a power of two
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

    logic [63:0] placed;

    // data positions
    always_comb begin
        placed = '0;
        for (int j = 0; j < 57; j++) begin
            placed[data_position(j)] = data[j];
        end
    end

    // check bits and overall parity
    always_comb begin
        codeword = placed;
        for (int k = 0; k < 6; k++) begin
            codeword[1 << k] = ^(placed & check_mask(k));
        end
        codeword[0] = ^codeword[63:1];
    end

endmodule
