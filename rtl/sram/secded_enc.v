// Check bits of the 144-bit extended Hamming code over one order-store slot.

module secded_enc (
    input  wire [134:0] data,
    output wire [8:0]   check
);

    // CODE POSITION OF A DATA BIT
    function automatic [7:0] code_position(input integer index);
        integer n;
        integer count;
        begin
            code_position = 8'd0;
            count = 0;
            for (n = 3; n < 144; n = n + 1) begin
                if ((n & (n - 1)) != 0) begin
                    if (count == index)
                        code_position = n[7:0];
                    count = count + 1;
                end
            end
        end
    endfunction

    function automatic [134:0] parity_mask(input [2:0] bit_index);
        integer i;
        reg [7:0] position;
        begin
            parity_mask = 135'd0;
            for (i = 0; i < 135; i = i + 1) begin
                position = code_position(i);
                parity_mask[i] = position[bit_index];
            end
        end
    endfunction

    // HAMMING BITS
    wire [7:0] hamming;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_check
            localparam [134:0] MASK = parity_mask(j[2:0]);
            assign hamming[j] = ^(data & MASK);
        end
    endgenerate

    // OVERALL PARITY
    assign check = {^{data, hamming}, hamming};

endmodule
