// Receive pin register and matched delay stages of one west port.
module rld_top_rx_pipeline (
    input  logic        clk,
    input  logic        rst_n,

    // PINS
    input  logic        pin_valid,
    input  logic        pin_start,
    input  logic        pin_end,
    input  logic [3:0]  pin_carrier,
    input  logic [31:0] pin_data,

    // TO THE SLICE FEED
    output logic        out_valid,
    output logic        out_start,
    output logic        out_end,
    output logic [3:0]  out_carrier,
    output logic [31:0] out_data
);

    localparam int STAGES = 5; // pin register at B + 1, delay stages to B + 5

    logic [STAGES-1:0] valid;
    logic [STAGES-1:0] start;
    logic [STAGES-1:0] stop;
    logic [3:0]        carrier [STAGES];
    logic [31:0]       data    [STAGES];

    // PIN REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[0]   <= 1'b0;
            start[0]   <= 1'b0;
            stop[0]    <= 1'b0;
            carrier[0] <= '0;
            data[0]    <= '0;
        end else begin
            valid[0]   <= pin_valid;
            start[0]   <= pin_start;
            stop[0]    <= pin_end;
            carrier[0] <= pin_carrier;
            data[0]    <= pin_data;
        end
    end

    // DELAY STAGES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 1; i < STAGES; i++) begin
                valid[i]   <= 1'b0;
                start[i]   <= 1'b0;
                stop[i]    <= 1'b0;
                carrier[i] <= '0;
                data[i]    <= '0;
            end
        end else begin
            for (int i = 1; i < STAGES; i++) begin
                valid[i]   <= valid[i-1];
                start[i]   <= start[i-1];
                stop[i]    <= stop[i-1];
                carrier[i] <= carrier[i-1];
                data[i]    <= data[i-1];
            end
        end
    end

    assign out_valid   = valid[STAGES-1];
    assign out_start   = start[STAGES-1];
    assign out_end     = stop[STAGES-1];
    assign out_carrier = carrier[STAGES-1];
    assign out_data    = data[STAGES-1];

endmodule
