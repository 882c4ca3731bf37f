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
    logic [5:0] in_flight; // beats sent and not yet returned
    logic       exhausted;

    // PIN REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= pin_credit;
        end
    end

    // COUNT
    // The flag is formed from the next count, so a beat that takes the last credit stops the one after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            exhausted <= 1'b0;
        end else begin
            in_flight <= in_flight + 6'(beat_sent) - 6'(credit_q);
            exhausted <= !credit_q && (beat_sent ? in_flight == SWITCH_DEPTH - 6'd1 : in_flight == SWITCH_DEPTH);
        end
    end

    assign credit_ok = !exhausted;

endmodule
