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
    output logic [31:0] read_value   // three edges after the sample request
);

    localparam int BEAMS = 32;

    logic [2:0]       increment_next [BEAMS];
    logic [2:0]       increment      [BEAMS];
    logic [15:0]      count_low      [BEAMS];
    logic [15:0]      count_high     [BEAMS];
    logic [BEAMS-1:0] carry;
    logic [BEAMS-1:0] low_clk;
    logic [BEAMS-1:0] high_clk;

    logic [BEAMS-1:0] clear_select;
    logic             sample_request;
    logic [BEAMS-1:0] sample_select;
    logic             fold_request;
    logic             sample_clk;
    logic             fold_clk;
    logic [15:0]      selected_low;
    logic [15:0]      selected_high;
    logic             selected_carry;
    logic [15:0]      sample_low;
    logic [15:0]      sample_high;
    logic             sample_carry;

    // REQUESTS FROM THE REGISTER BLOCK
    // Registered here, beside the gates that they enable, and acted on one cycle later. The index is
    // decoded before the register, so each counter has its own clear and sample select: the sample
    // is an AND-OR of the counters behind one-hot selects, and no index fans out to all 32 counters
    // in the cycle that samples them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_select   <= '0;
            sample_request <= 1'b0;
            sample_select  <= '0;
            fold_request   <= 1'b0;
        end else begin
            for (int b = 0; b < BEAMS; b++) begin
                clear_select[b]  <= clear && clear_index == 5'(b);
                sample_select[b] <= read_sample && read_index == 5'(b);
            end
            sample_request <= read_sample;
            fold_request   <= sample_request;
        end
    end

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
    // The count of beam b is {high, low} plus a pending carry into the high half, so the high
    // half's add starts from a register. A clear wins over an increment in the same cycle and
    // drops a pending carry.
    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
        logic        cleared;
        logic [16:0] low_sum;
        logic [15:0] low;
        logic [15:0] high;
        logic        low_carry;

        assign cleared = clear_select[b];
        assign low_sum = {1'b0, low} + 17'(increment[b]);

        // Low half
        rld_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (cleared || increment[b] != 3'd0),
            .test_enable (scan_en),
            .gated_clk   (low_clk[b])
        );

        always_ff @(posedge low_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                low <= '0;
            end else if (cleared) begin
                low <= '0;
            end else begin
                low <= low_sum[15:0];
            end
        end

        // Carry
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                low_carry <= 1'b0;
            end else begin
                low_carry <= low_sum[16] && !cleared;
            end
        end

        // High half
        rld_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (cleared || low_carry),
            .test_enable (scan_en),
            .gated_clk   (high_clk[b])
        );

        always_ff @(posedge high_clk[b] or negedge rst_n) begin
            if (!rst_n) begin
                high <= '0;
            end else if (cleared) begin
                high <= '0;
            end else begin
                high <= high + 16'(low_carry);
            end
        end

        assign count_low[b]  = low;
        assign count_high[b] = high;
        assign carry[b]      = low_carry;
    end

    // READ SAMPLE
    // Both halves and the pending carry are taken on one edge, which gives the exact count.
    rld_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_request),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_comb begin
        selected_low   = '0;
        selected_high  = '0;
        selected_carry = 1'b0;
        for (int b = 0; b < BEAMS; b++) begin
            selected_low   = selected_low | ({16{sample_select[b]}} & count_low[b]);
            selected_high  = selected_high | ({16{sample_select[b]}} & count_high[b]);
            selected_carry = selected_carry | (sample_select[b] & carry[b]);
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_low   <= '0;
            sample_high  <= '0;
            sample_carry <= 1'b0;
        end else begin
            sample_low   <= selected_low;
            sample_high  <= selected_high;
            sample_carry <= selected_carry;
        end
    end

    // READ REGISTER
    rld_clock_gate u_fold_gate (
        .clk         (clk),
        .enable      (fold_request),
        .test_enable (scan_en),
        .gated_clk   (fold_clk)
    );

    always_ff @(posedge fold_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_value <= '0;
        end else begin
            read_value <= {sample_high + 16'(sample_carry), sample_low};
        end
    end

endmodule
