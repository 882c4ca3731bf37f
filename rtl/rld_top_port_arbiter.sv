// Beat-by-beat round-robin arbiter and crossbar output register of one east port.
module rld_top_port_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    // FIFO HEADS
    input  logic [3:0]  head_request, // one bit a slice
    input  logic [5:0]  head_tag  [4],
    input  logic [63:0] head_data [4],
    input  logic        credit_ok,
    output logic [3:0]  grant,

    // CROSSBAR OUTPUT REGISTER
    output logic        beat_valid,
    output logic [7:0]  beat_tag,
    output logic [63:0] beat_data
);

    logic [3:0]  request;
    logic [1:0]  last;
    logic [1:0]  winner;
    logic [1:0]  candidate;
    logic [5:0]  tag_next;
    logic [63:0] data_next;

    // REQUESTS
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            request[k] = head_request[k] && credit_ok;
        end
    end

    // ROUND ROBIN AFTER THE LAST GRANT
    always_comb begin
        grant  = '0;
        winner = '0;
        for (int i = 1; i <= 4; i++) begin
            candidate = last + 2'(i);
            if (grant == 4'd0 && request[candidate]) begin
                grant[candidate] = 1'b1;
                winner           = candidate;
            end
        end
    end

    // CROSSBAR
    always_comb begin
        tag_next  = '0;
        data_next = '0;
        for (int k = 0; k < 4; k++) begin
            if (grant[k]) begin
                tag_next  = tag_next | head_tag[k];
                data_next = data_next | head_data[k];
            end
        end
    end

    // OUTPUT REGISTER
    // Tag bits 7:6 carry the source slice from here on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last       <= 2'd3;
            beat_valid <= 1'b0;
            beat_tag   <= '0;
            beat_data  <= '0;
        end else begin
            beat_valid <= grant != 4'd0;
            beat_tag   <= {winner, tag_next};
            beat_data  <= data_next;
            if (grant != 4'd0) begin
                last <= winner;
            end
        end
    end

endmodule
