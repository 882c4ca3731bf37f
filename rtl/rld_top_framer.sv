// Output framer of one east port: beam of each source's open burst and the delivered-burst signal.
module rld_top_framer (
    input  logic        clk,
    input  logic        rst_n,

    // FROM THE CROSSBAR
    input  logic        in_valid,
    input  logic [7:0]  in_tag,
    input  logic [63:0] in_data,

    // FRAMER REGISTER
    output logic        out_valid,
    output logic [7:0]  out_tag,
    output logic [63:0] out_data,

    // DELIVERED BURST
    output logic        delivered,
    output logic [4:0]  delivered_beam
);

    logic [4:0] beam [4];
    logic [1:0] source;
    logic       header;
    logic       closing;

    assign source  = in_tag[7:6];
    assign header  = in_valid && in_tag[5];
    assign closing = in_valid && in_tag[4] && !in_tag[3];

    // BEAM OF EACH SOURCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                beam[k] <= '0;
            end
        end else if (header) begin
            beam[source] <= in_data[22:18];
        end
    end

    // FRAMER REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid      <= 1'b0;
            out_tag        <= '0;
            out_data       <= '0;
            delivered      <= 1'b0;
            delivered_beam <= '0;
        end else begin
            out_valid      <= in_valid;
            out_tag        <= in_tag;
            out_data       <= in_data;
            delivered      <= closing;
            delivered_beam <= beam[source];
        end
    end

endmodule
