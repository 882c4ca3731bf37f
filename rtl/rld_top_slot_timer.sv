// Slot and superframe timer with the strobe rules and the plan selection.
module rld_top_slot_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // NORTH PINS
    input  logic        pin_strobe,
    input  logic [31:0] pin_sf_number,

    // CONFIGURATION
    input  logic [15:0] slot_cycles,
    input  logic [9:0]  slots_per_sf,
    input  logic        arm_swap,

    // PLAN READ REQUEST, ONE CYCLE BEFORE B + 2
    output logic        read_request,
    output logic [8:0]  read_index,
    output logic        read_plan,

    // SLOT STATE AT B + 2
    output logic        slot_start,
    output logic [8:0]  slot_index,
    output logic [7:0]  slot_seq,
    output logic [31:0] sf_number,
    output logic        plan_valid,
    output logic        active_plan,
    output logic        swap_armed,
    output logic        running,

    // EVENTS
    output logic        ev_misaligned,
    output logic        ev_missing
);

    logic        strobe_q;
    logic [31:0] pin_sf_q;
    logic        pin_sf_clk;
    logic [15:0] remaining;
    logic        sf_clk;
    logic [9:0]  index_next;
    logic        slot_end;
    logic        sf_wrap;
    logic        boundary;
    logic        restart;
    logic        swap;

    // STROBE PIN REGISTER
    // The strobe, counter and plan selection registers are reset on the clock edge. The plan
    // store's SRAM input registers read them, and an asynchronous clear between two edges could
    // reach a plan SRAM as a write to another address or to the active plan.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= pin_strobe;
        end
    end

    rld_clock_gate u_pin_sf_gate (
        .clk         (clk),
        .enable      (pin_strobe),
        .test_enable (scan_en),
        .gated_clk   (pin_sf_clk)
    );

    always_ff @(posedge pin_sf_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_sf_q <= '0;
        end else begin
            pin_sf_q <= pin_sf_number;
        end
    end

    // BOUNDARY DECISION
    assign index_next   = {1'b0, slot_index} + 10'd1;
    assign slot_end     = running && remaining == 16'd1;
    assign sf_wrap      = slot_end && index_next >= slots_per_sf;
    assign boundary     = strobe_q || slot_end;
    assign restart      = strobe_q || sf_wrap;
    assign swap         = strobe_q && swap_armed;

    assign read_request = boundary;
    assign read_index   = restart ? 9'd0 : index_next[8:0];
    assign read_plan    = active_plan ^ swap;

    // SLOT COUNTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running    <= 1'b0;
            remaining  <= '0;
            slot_index <= '0;
            slot_seq   <= '0;
            slot_start <= 1'b0;
        end else begin
            slot_start <= boundary;
            if (boundary) begin
                running    <= 1'b1;
                remaining  <= slot_cycles;
                slot_index <= read_index;
                slot_seq   <= running ? slot_seq + 8'd1 : 8'd0;
            end else begin
                remaining  <= remaining - 16'd1;
            end
        end
    end

    // SUPERFRAME NUMBER
    rld_clock_gate u_sf_gate (
        .clk         (clk),
        .enable      (restart),
        .test_enable (scan_en),
        .gated_clk   (sf_clk)
    );

    always_ff @(posedge sf_clk or negedge rst_n) begin
        if (!rst_n) begin
            sf_number <= '0;
        end else if (strobe_q) begin
            sf_number <= pin_sf_q;
        end else begin
            sf_number <= sf_number + 32'd1;
        end
    end

    // PLAN SELECTION
    // An arm write in the strobe's own decision cycle stays armed for the next strobe.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_plan <= 1'b0;
            plan_valid  <= 1'b0;
            swap_armed  <= 1'b0;
        end else begin
            active_plan <= read_plan;
            plan_valid  <= plan_valid || swap;
            swap_armed  <= arm_swap || (swap_armed && !swap);
        end
    end

    // STROBE EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_misaligned <= 1'b0;
            ev_missing    <= 1'b0;
        end else begin
            ev_misaligned <= strobe_q && running && !sf_wrap;
            ev_missing    <= sf_wrap && !strobe_q;
        end
    end

endmodule
