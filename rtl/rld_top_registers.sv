// Core side of the register block: configuration, interrupt status and the access sequencer.
module rld_top_registers #(
    parameter int CARRIERS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // HANDSHAKE FROM THE APB SIDE
    input  logic        request,
    input  logic [9:0]  hold_address,
    input  logic [31:0] hold_write_data,
    input  logic        hold_write,
    output logic        ack,
    output logic [31:0] read_data,
    output logic        error,

    // CONFIGURATION
    output logic [15:0] slot_cycles,
    output logic [9:0]  slots_per_sf,
    output logic        arm_swap,

    // SLOT TIMER STATE
    input  logic [8:0]  slot_index,
    input  logic [7:0]  slot_seq,
    input  logic [31:0] sf_number,
    input  logic        swap_armed,

    // INTERRUPTS
    input  logic [5:0]  events_any,
    input  logic        ev_misaligned,
    input  logic        ev_missing,
    output logic        irq_level,

    // COUNTERS
    output logic [4:0]  counter_index,
    output logic        counter_sample,
    output logic        beam_clear,
    input  logic [31:0] beam_value,
    output logic        event_clear,
    input  logic [15:0] event_value,

    // PLAN WINDOW
    output logic        plan_request,
    output logic        plan_write,
    output logic [8:0]  plan_index,
    output logic [31:0] plan_data,
    input  logic        plan_grant,
    input  logic        plan_read_valid,
    input  logic [31:0] plan_read_data
);

    localparam logic [15:0] SLOT_CYCLES_MIN   = 16'(66 * CARRIERS);
    localparam logic [15:0] SLOT_CYCLES_RESET = 16'd528;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        EXECUTE,
        SETTLE,
        ANSWER,
        PLAN,
        PLAN_READ,
        RAISE
    } state_t;

    state_t      state;
    logic        request_sync;
    logic        withdrawn;
    logic        start;
    logic        command_clk;
    logic [9:0]  command_address;
    logic [31:0] command_data;
    logic        command_write;

    logic        at_control;
    logic        at_slot_cycles;
    logic        at_slots_per_sf;
    logic        at_irq_status;
    logic        at_irq_enable;
    logic        at_slot;
    logic        at_superframe;
    logic        at_event;
    logic        at_beam;
    logic        at_plan;
    logic        in_map;
    logic        out_of_range;

    logic        is_control;
    logic        is_slot_cycles;
    logic        is_slots_per_sf;
    logic        is_irq_status;
    logic        is_irq_enable;
    logic        is_slot;
    logic        is_superframe;
    logic        is_event;
    logic        is_beam;
    logic        is_error;

    logic        write_now;
    logic        slot_cycles_write;
    logic        slots_per_sf_write;
    logic        irq_enable_write;
    logic        slot_cycles_clk;
    logic        slots_per_sf_clk;
    logic        irq_enable_clk;
    logic [7:0]  irq_enable;
    logic [7:0]  irq_status;
    logic [7:0]  irq_clear;
    logic [31:0] read_next;

    // REQUEST SYNCHRONIZER
    rld_sync #(.WIDTH(1)) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    assign start = state == IDLE && request_sync && !ack;

    // COMMAND CAPTURE
    // The held address and data are stable while the request is high, and are taken in once.
    // No reset: the plan store's address and write data registers read these, and a clear between
    // two edges could reach a plan SRAM as part of an address or record.
    rld_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_address <= hold_address;
        command_data    <= hold_write_data;
        command_write   <= hold_write;
    end

    // ADDRESS DECODE
    assign at_control      = command_address == 10'h002;
    assign at_slot_cycles  = command_address == 10'h003;
    assign at_slots_per_sf = command_address == 10'h004;
    assign at_irq_status   = command_address == 10'h005;
    assign at_irq_enable   = command_address == 10'h006;
    assign at_slot         = command_address == 10'h007;
    assign at_superframe   = command_address == 10'h008;
    assign at_event        = command_address[9:5] == 5'b00010 && command_address[2:0] < 3'd6;
    assign at_beam         = command_address[9:5] == 5'b00100;
    assign at_plan         = command_address[9];

    assign in_map = at_control || at_slot_cycles || at_slots_per_sf || at_irq_status || at_irq_enable
                 || at_slot || at_superframe || at_event || at_beam || at_plan;

    // VALUE CHECKS
    always_comb begin
        out_of_range = 1'b0;
        if (command_write && at_slot_cycles) begin
            out_of_range = command_data > 32'hFFFF || command_data[15:0] < SLOT_CYCLES_MIN;
        end
        if (command_write && at_slots_per_sf) begin
            out_of_range = command_data > 32'd512 || command_data == 32'd0;
        end
        if (command_write && at_plan) begin
            out_of_range = swap_armed;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            is_control      <= 1'b0;
            is_slot_cycles  <= 1'b0;
            is_slots_per_sf <= 1'b0;
            is_irq_status   <= 1'b0;
            is_irq_enable   <= 1'b0;
            is_slot         <= 1'b0;
            is_superframe   <= 1'b0;
            is_event        <= 1'b0;
            is_beam         <= 1'b0;
            is_error        <= 1'b0;
        end else if (state == DECODE) begin
            is_control      <= at_control;
            is_slot_cycles  <= at_slot_cycles;
            is_slots_per_sf <= at_slots_per_sf;
            is_irq_status   <= at_irq_status;
            is_irq_enable   <= at_irq_enable;
            is_slot         <= at_slot;
            is_superframe   <= at_superframe;
            is_event        <= at_event;
            is_beam         <= at_beam;
            is_error        <= !in_map || out_of_range;
        end
    end

    // SEQUENCER
    // A counter read is sampled from DECODE and its value is ready in ANSWER. A write whose
    // request is registered beside its clock gate lands at the end of SETTLE, before the answer.
    // The acknowledge rises one edge after the answer is loaded, so that a core reset that falls
    // at the loading edge clears the acknowledge before the APB side can take a mixed answer.
    // A request that falls while it is served has been withdrawn by a presetn: the service then
    // ends without an acknowledge, even if the next access's request is up by RAISE, and that
    // access is served from IDLE with its own command.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            ack       <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            if (!request_sync) begin
                ack <= 1'b0;
            end
            if (state == IDLE) begin
                withdrawn <= 1'b0;
            end else if (!request_sync) begin
                withdrawn <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (at_plan && !out_of_range) begin
                        state <= PLAN;
                    end else begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    state <= SETTLE;
                end
                SETTLE: begin
                    state <= ANSWER;
                end
                ANSWER: begin
                    state <= RAISE;
                end
                PLAN: begin
                    if (plan_grant && command_write) begin
                        state <= RAISE;
                    end else if (plan_grant) begin
                        state <= PLAN_READ;
                    end
                end
                PLAN_READ: begin
                    if (plan_read_valid) begin
                        state <= RAISE;
                    end
                end
                RAISE: begin
                    // Only the request that started the service is answered, and only while it
                    // is up: after a presetn during the access no acknowledge is left for the
                    // next one, and none goes to a request that rose after the fall.
                    state <= IDLE;
                    ack   <= request_sync && !withdrawn;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ANSWER
    // No reset: the APB side takes these with an acknowledge that it may already have seen when
    // the core reset falls, so a clear here would reach prdata and pslverr in mid-cycle.
    always_ff @(posedge clk) begin
        if (state == ANSWER) begin
            error     <= is_error;
            read_data <= read_next;
        end else if (state == PLAN && plan_grant && command_write) begin
            error     <= 1'b0;
            read_data <= '0;
        end else if (state == PLAN_READ && plan_read_valid) begin
            error     <= 1'b0;
            read_data <= plan_read_data;
        end
    end

    // READ DATA
    always_comb begin
        read_next = '0;
        if (is_slot_cycles) begin
            read_next = {16'd0, slot_cycles};
        end
        if (is_slots_per_sf) begin
            read_next = {22'd0, slots_per_sf};
        end
        if (is_irq_status) begin
            read_next = {24'd0, irq_status};
        end
        if (is_irq_enable) begin
            read_next = {24'd0, irq_enable};
        end
        if (is_slot) begin
            read_next = {8'd0, slot_seq, 7'd0, slot_index};
        end
        if (is_superframe) begin
            read_next = sf_number;
        end
        if (is_event) begin
            read_next = {16'd0, event_value};
        end
        if (is_beam) begin
            read_next = beam_value;
        end
        if (is_error) begin
            read_next = '0;
        end
    end

    // WRITE STROBES
    assign write_now      = state == EXECUTE && command_write && !is_error;
    assign arm_swap       = write_now && is_control && command_data[0];
    assign beam_clear     = write_now && is_beam;
    assign event_clear    = write_now && is_event;
    assign counter_index  = command_address[4:0];
    assign counter_sample = state == DECODE;

    assign plan_request = state == PLAN;
    assign plan_write   = command_write;
    assign plan_index   = command_address[8:0];
    assign plan_data    = command_data;

    // CONFIGURATION
    // Write requests are registered beside the gates and act one cycle later, while the held
    // command data is still stable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycles_write  <= 1'b0;
            slots_per_sf_write <= 1'b0;
            irq_enable_write   <= 1'b0;
        end else begin
            slot_cycles_write  <= write_now && is_slot_cycles;
            slots_per_sf_write <= write_now && is_slots_per_sf;
            irq_enable_write   <= write_now && is_irq_enable;
        end
    end

    rld_clock_gate u_slot_cycles_gate (
        .clk         (clk),
        .enable      (slot_cycles_write),
        .test_enable (scan_en),
        .gated_clk   (slot_cycles_clk)
    );

    always_ff @(posedge slot_cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycles <= SLOT_CYCLES_RESET;
        end else begin
            slot_cycles <= command_data[15:0];
        end
    end

    // Reset on the clock edge: the slot timer's read index, which the plan SRAMs' address register
    // reads, follows this value.
    rld_clock_gate u_slots_per_sf_gate (
        .clk         (clk),
        .enable      (slots_per_sf_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slots_per_sf_clk)
    );

    always_ff @(posedge slots_per_sf_clk) begin
        if (!rst_n) begin
            slots_per_sf <= 10'd512;
        end else begin
            slots_per_sf <= command_data[9:0];
        end
    end

    rld_clock_gate u_irq_enable_gate (
        .clk         (clk),
        .enable      (irq_enable_write),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    always_ff @(posedge irq_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
        end else begin
            irq_enable <= command_data[7:0];
        end
    end

    // INTERRUPT STATUS
    // An event in the same cycle as its write-one-to-clear stays set, so no event is lost.
    assign irq_clear = write_now && is_irq_status ? command_data[7:0] : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_level  <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | {ev_missing, ev_misaligned, events_any};
            irq_level  <= (irq_status & irq_enable) != 8'd0;
        end
    end

endmodule
