// Delivered-burst counters of the 32 beams, each taking up to four increments a cycle.
module rld_top_beam_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // DELIVERED BURSTS FROM THE FRAMERS
    input  logic [3:0]  delivered,
    input  logic [4:0]  delivered_beam [4],

    // REGISTER ACCESS
    input  logic        clear,
    input  logic [4:0]  clear_index,
    input  logic        read_sample,
    input  logic [4:0]  read_index,
    output logic [31:0] read_value
);

    localparam int BEAMS = 32;

    logic [2:0]       increment_next [BEAMS];
    logic [2:0]       increment      [BEAMS];
    logic [31:0]      count          [BEAMS];
    logic [BEAMS-1:0] count_clk;
    logic             read_clk;

    // INCREMENT PER BEAM
    always_comb begin
        for (int b = 0; b < BEAMS; b++) begin
            increment_next[b] = '0;
            for (int p = 0; p < 4; p++) begin
                if (delivered[p] && delivered_beam[p] == 5'(b)) begin
                    increment_next[b] = increment_next[b] + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < BEAMS; b++) begin
                increment[b] <= '0;
            end
        end else begin
            for (int b = 0; b < BEAMS; b++) begin
                increment[b] <= increment_next[b];
            end
        end
    end

    // COUNTERS
    // A clear in the same cycle as an increment wins.
    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
        logic        cleared;
        logic [31:0] value;

        assign cleared = clear && clear_index == 5'(b);

        rld_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (cleared || increment[b] != 3'd0),
            .test_enable (scan_en),
            .gated_clk   (count_clk[b])
        );

        always_ff @(posedge count_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else if (cleared) begin
                value <= '0;
            end else begin
                value <= value + 32'(increment[b]);
            end
        end

        assign count[b] = value;
    end

    // READ REGISTER
    rld_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_sample),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= '0;
        end else begin
            read_value <= count[read_index];
        end
    end

endmodule
