// East output register of one port, placed at its pins.
module rld_top_east_register (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [7:0]  in_tag,
    input  logic [63:0] in_data,
    output logic        tx_valid,
    output logic [7:0]  tx_tag,
    output logic [63:0] tx_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            tx_tag   <= '0;
            tx_data  <= '0;
        end else begin
            tx_valid <= in_valid;
            tx_tag   <= in_tag;
            tx_data  <= in_data;
        end
    end

endmodule
