// Event pulse generator: one registered pulse a cycle for each event counted.
module rld_slice_events #(
    parameter int EVENTS = 6
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [EVENTS-1:0][3:0] count,
    output logic [EVENTS-1:0] pulse
);

    // Backlog stays below CARRIERS + 3: every event but a late drop belongs to its own earlier beat
    for (genvar e = 0; e < EVENTS; e++) begin : g_event
        logic [4:0] backlog;
        logic [5:0] total;

        assign total = 6'(backlog) + 6'(count[e]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                backlog  <= 5'd0;
                pulse[e] <= 1'b0;
            end else begin
                pulse[e] <= (total != 6'd0);
                backlog  <= (total != 6'd0) ? 5'(total - 6'd1) : 5'd0;
            end
        end
    end

endmodule
