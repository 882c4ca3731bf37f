// Burst header check: CRC-8 over the upper three bytes and the reserved field.
module rld_slice_header_check (
    input  logic [31:0] header,
    output logic        good
);

    logic [7:0] check;

    // CRC-8, polynomial 0x07, bytes 31:24, 23:16, 15:8, most significant bit first
    always_comb begin
        logic [7:0] state;
        state = 8'h00;
        for (int i = 31; i >= 8; i--) begin
            if (state[7] ^ header[i]) begin
                state = {state[6:0], 1'b0} ^ 8'h07;
            end else begin
                state = {state[6:0], 1'b0};
            end
        end
        check = state;
    end

    assign good = (check == header[7:0]) && (header[17:8] == 10'd0);

endmodule
