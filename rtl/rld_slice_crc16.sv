// CRC-16 (polynomial 0x1021) advanced by one 32-bit word, most significant bit first.
module rld_slice_crc16 (
    input  logic [15:0] crc_in,
    input  logic [31:0] data,
    output logic [15:0] crc_out
);

    always_comb begin
        logic [15:0] state;
        state = crc_in;
        for (int i = 31; i >= 0; i--) begin
            if (state[15] ^ data[i]) begin
                state = {state[14:0], 1'b0} ^ 16'h1021;
            end else begin
                state = {state[14:0], 1'b0};
            end
        end
        crc_out = state;
    end

endmodule
