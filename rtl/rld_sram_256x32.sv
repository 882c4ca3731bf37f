// Descriptor table wrapper around the 256x32 single-port SRAM, with its read register.
module rld_sram_256x32 (
    input  logic        clk,
    input  logic        select,     // from a register
    input  logic        write,      // from a register
    input  logic        read,       // from a register
    input  logic [7:0]  address,    // from a register
    input  logic [31:0] write_data, // from a register
    output logic [31:0] read_data   // two cycles after the address
);

    logic [31:0] macro_dout;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // READ REGISTER AT THE MACRO PINS
    always_ff @(posedge clk) begin
        read_data <= macro_dout;
    end

endmodule
