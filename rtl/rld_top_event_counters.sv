// Per-slice event registers and 16-bit event counters.
module rld_top_event_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SLICE EVENT PULSES, SIX A SLICE
    input  logic [23:0] events,
    output logic [5:0]  events_any,

    // REGISTER ACCESS
    input  logic        clear,
    input  logic [4:0]  clear_index, // {slice, event}
    input  logic        read_sample,
    input  logic [4:0]  read_index,
    output logic [15:0] read_value   // two edges after the sample request
);

    localparam int COUNTERS = 24;

    logic [COUNTERS-1:0] events_q;
    logic [15:0]         count [COUNTERS];
    logic [COUNTERS-1:0] count_clk;
    logic                read_clk;
    logic [15:0]         read_next;
    logic                clear_request;
    logic [4:0]          clear_request_index;
    logic                sample_request;
    logic [4:0]          sample_request_index;

    // REQUESTS FROM THE REGISTER BLOCK
    // Registered here, beside the gates that they enable, and acted on one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_request        <= 1'b0;
            clear_request_index  <= '0;
            sample_request       <= 1'b0;
            sample_request_index <= '0;
        end else begin
            clear_request        <= clear;
            clear_request_index  <= clear_index;
            sample_request       <= read_sample;
            sample_request_index <= read_index;
        end
    end

    // EVENT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_q <= '0;
        end else begin
            events_q <= events;
        end
    end

    always_comb begin
        for (int e = 0; e < 6; e++) begin
            events_any[e] = events_q[e] || events_q[6+e] || events_q[12+e] || events_q[18+e];
        end
    end

    // COUNTERS
    // Counter 6K + E counts event E of slice K, and a clear in the same cycle as an event wins.
    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic        cleared;
        logic [15:0] value;

        assign cleared = clear_request && clear_request_index == 5'((i / 6) * 8 + i % 6);

        rld_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (cleared || events_q[i]),
            .test_enable (scan_en),
            .gated_clk   (count_clk[i])
        );

        always_ff @(posedge count_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (cleared) begin
                value <= '0;
            end else begin
                value <= value + 16'd1;
            end
        end

        assign count[i] = value;
    end

    // READ REGISTER
    rld_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (sample_request),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_comb begin
        read_next = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (sample_request_index == 5'((i / 6) * 8 + i % 6)) begin
                read_next = count[i];
            end
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= '0;
        end else begin
            read_value <= read_next;
        end
    end

endmodule
