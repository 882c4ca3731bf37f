// Transit register of one east port, between the crossbar region and its framer.
module rld_top_transit_register (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [7:0]  in_tag,
    input  logic [63:0] in_data,
    output logic        out_valid,
    output logic [7:0]  out_tag,
    output logic [63:0] out_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_tag   <= '0;
            out_data  <= '0;
        end else begin
            out_valid <= in_valid;
            out_tag   <= in_tag;
            out_data  <= in_data;
        end
    end

endmodule
