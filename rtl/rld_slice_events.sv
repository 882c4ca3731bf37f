// Event pulse generator: one registered pulse a cycle for each event raised.
module rld_slice_events #(
    parameter int EVENTS = 6,
    parameter int WIDTH  = 10
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [EVENTS-1:0][WIDTH-1:0] raise,
    output logic [EVENTS-1:0]           pulse
);

    // Backlog stays below WIDTH + 3: every event but a late drop belongs to its own earlier beat
    for (genvar e = 0; e < EVENTS; e++) begin : g_event
        logic [WIDTH-1:0] raised;
        logic [4:0]       backlog;
        logic [5:0]       count;
        logic [5:0]       total;

        always_comb begin
            count = 6'd0;
            for (int i = 0; i < WIDTH; i++) begin
                count = count + 6'(raised[i]);
            end
        end

        assign total = 6'(backlog) + count;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                raised   <= '0;
                backlog  <= 5'd0;
                pulse[e] <= 1'b0;
            end else begin
                raised   <= raise[e];
                pulse[e] <= (total != 6'd0);
                backlog  <= (total != 6'd0) ? 5'(total - 6'd1) : 5'd0;
            end
        end
    end

endmodule
