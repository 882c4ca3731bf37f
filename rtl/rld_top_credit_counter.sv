// Credit pin register and credit count of one east port.
module rld_top_credit_counter (
    input  logic clk,
    input  logic rst_n,
    input  logic pin_credit,
    input  logic beat_sent,
    output logic credit_ok
);

    localparam logic [5:0] SWITCH_DEPTH = 6'd32;

    logic       credit_q;
    logic [5:0] count;

    // PIN REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pin_credit;
        end
    end

    // COUNT
    // The flag is formed from the count's next value so that a grant of the last credit stops the next one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= SWITCH_DEPTH;
            credit_ok <= 1'b1;
        end else begin
            count     <= count + 6'(credit_q) - 6'(beat_sent);
            credit_ok <= credit_q || (beat_sent ? count[5:1] != 5'd0 : count != 6'd0);
        end
    end

endmodule
