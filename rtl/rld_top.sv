// Return-link burst demultiplexer and aligner: four port slices, hopping plan, crossbar and register block.
module rld_top (
    // CLOCK AND RESET
    input  logic        clk_core,
    input  logic        core_rst_n,

    // WEST RECEIVE PORTS
    input  logic        rx0_valid,
    input  logic        rx0_start,
    input  logic        rx0_end,
    input  logic [3:0]  rx0_carrier,
    input  logic [31:0] rx0_data,
    input  logic        rx1_valid,
    input  logic        rx1_start,
    input  logic        rx1_end,
    input  logic [3:0]  rx1_carrier,
    input  logic [31:0] rx1_data,
    input  logic        rx2_valid,
    input  logic        rx2_start,
    input  logic        rx2_end,
    input  logic [3:0]  rx2_carrier,
    input  logic [31:0] rx2_data,
    input  logic        rx3_valid,
    input  logic        rx3_start,
    input  logic        rx3_end,
    input  logic [3:0]  rx3_carrier,
    input  logic [31:0] rx3_data,

    // EAST OUTPUT PORTS
    output logic        tx0_valid,
    output logic [7:0]  tx0_tag,
    output logic [63:0] tx0_data,
    input  logic        tx0_credit,
    output logic        tx1_valid,
    output logic [7:0]  tx1_tag,
    output logic [63:0] tx1_data,
    input  logic        tx1_credit,
    output logic        tx2_valid,
    output logic [7:0]  tx2_tag,
    output logic [63:0] tx2_data,
    input  logic        tx2_credit,
    output logic        tx3_valid,
    output logic [7:0]  tx3_tag,
    output logic [63:0] tx3_data,
    input  logic        tx3_credit,

    // NORTH TIMING
    input  logic        sf_strobe,
    input  logic [31:0] sf_number,

    // SOUTH APB3
    input  logic        pclk,
    input  logic        presetn,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // SOUTH TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [6:0]  scan_in,
    output logic [6:0]  scan_out
);

    // RESETS
    logic        core_rst_sync_n;
    logic        apb_rst_n;
    logic        core_ready_apb;
    logic [3:0]  slice_rst_n;

    rld_top_reset u_reset (
        .clk_core        (clk_core),
        .pclk            (pclk),
        .core_rst_n      (core_rst_n),
        .presetn         (presetn),
        .test_mode       (test_mode),
        .core_rst_sync_n (core_rst_sync_n),
        .apb_rst_sync_n  (apb_rst_n),
        .core_ready_apb  (core_ready_apb)
    );

    for (genvar k = 0; k < 4; k++) begin : g_slice_reset
        rld_top_reset_retime u_retime (
            .clk       (clk_core),
            .rst_in_n  (core_rst_sync_n),
            .rst_pin_n (core_rst_n),
            .test_mode (test_mode),
            .rst_out_n (slice_rst_n[k])
        );
    end

    // RECEIVE PIPELINES
    logic [3:0]  pin_rx_valid;
    logic [3:0]  pin_rx_start;
    logic [3:0]  pin_rx_end;
    logic [3:0]  pin_rx_carrier [4];
    logic [31:0] pin_rx_data    [4];
    logic [3:0]  delay_valid;
    logic [3:0]  delay_start;
    logic [3:0]  delay_end;
    logic [3:0]  delay_carrier  [4];
    logic [31:0] delay_data     [4];

    assign pin_rx_valid      = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
    assign pin_rx_start      = {rx3_start, rx2_start, rx1_start, rx0_start};
    assign pin_rx_end        = {rx3_end, rx2_end, rx1_end, rx0_end};
    assign pin_rx_carrier[0] = rx0_carrier;
    assign pin_rx_carrier[1] = rx1_carrier;
    assign pin_rx_carrier[2] = rx2_carrier;
    assign pin_rx_carrier[3] = rx3_carrier;
    assign pin_rx_data[0]    = rx0_data;
    assign pin_rx_data[1]    = rx1_data;
    assign pin_rx_data[2]    = rx2_data;
    assign pin_rx_data[3]    = rx3_data;

    for (genvar k = 0; k < 4; k++) begin : g_rx
        rld_top_rx_pipeline u_pipeline (
            .clk         (clk_core),
            .rst_n       (core_rst_sync_n),
            .pin_valid   (pin_rx_valid[k]),
            .pin_start   (pin_rx_start[k]),
            .pin_end     (pin_rx_end[k]),
            .pin_carrier (pin_rx_carrier[k]),
            .pin_data    (pin_rx_data[k]),
            .out_valid   (delay_valid[k]),
            .out_start   (delay_start[k]),
            .out_end     (delay_end[k]),
            .out_carrier (delay_carrier[k]),
            .out_data    (delay_data[k])
        );
    end

    // SLOT TIMER
    logic [15:0] slot_cycles;
    logic [9:0]  slots_per_sf;
    logic        arm_swap;
    logic        plan_read_request;
    logic [8:0]  plan_read_index;
    logic        plan_read_plan;
    logic        timer_start;
    logic [8:0]  timer_index;
    logic [7:0]  timer_seq;
    logic [31:0] timer_sf_number;
    logic        plan_valid;
    logic        active_plan;
    logic        swap_armed;
    logic        slots_running;
    logic        ev_misaligned;
    logic        ev_missing;

    rld_top_slot_timer u_slot_timer (
        .clk           (clk_core),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .pin_strobe    (sf_strobe),
        .pin_sf_number (sf_number),
        .slot_cycles   (slot_cycles),
        .slots_per_sf  (slots_per_sf),
        .arm_swap      (arm_swap),
        .read_request  (plan_read_request),
        .read_index    (plan_read_index),
        .read_plan     (plan_read_plan),
        .slot_start    (timer_start),
        .slot_index    (timer_index),
        .slot_seq      (timer_seq),
        .sf_number     (timer_sf_number),
        .plan_valid    (plan_valid),
        .active_plan   (active_plan),
        .swap_armed    (swap_armed),
        .running       (slots_running),
        .ev_misaligned (ev_misaligned),
        .ev_missing    (ev_missing)
    );

    // PLAN STORE
    logic        plan_access_request;
    logic        plan_access_write;
    logic [8:0]  plan_access_index;
    logic [31:0] plan_access_data;
    logic        plan_access_grant;
    logic        plan_access_read_valid;
    logic [31:0] plan_read_data;

    rld_top_plan_store u_plan_store (
        .clk               (clk_core),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .slot_request      (plan_read_request),
        .slot_index        (plan_read_index),
        .slot_plan         (plan_read_plan),
        .access_request    (plan_access_request),
        .access_write      (plan_access_write),
        .access_index      (plan_access_index),
        .access_data       (plan_access_data),
        .shadow_plan       (!active_plan),
        .access_grant      (plan_access_grant),
        .access_read_valid (plan_access_read_valid),
        .read_data         (plan_read_data)
    );

    // DWELL DECODE
    logic        decode_start;
    logic [8:0]  decode_index;
    logic [7:0]  decode_seq;
    logic [31:0] decode_sf_number;
    logic [3:0]  decode_active;
    logic [7:0]  decode_port;
    logic [19:0] decode_beam;
    logic [7:0]  decode_share;
    logic [7:0]  decode_rank;

    rld_top_dwell_decode u_dwell_decode (
        .clk           (clk_core),
        .rst_n         (core_rst_sync_n),
        .slot_start    (timer_start),
        .slot_index    (timer_index),
        .slot_seq      (timer_seq),
        .sf_number     (timer_sf_number),
        .plan_valid    (plan_valid),
        .record        (plan_read_data),
        .out_start     (decode_start),
        .out_index     (decode_index),
        .out_seq       (decode_seq),
        .out_sf_number (decode_sf_number),
        .out_active    (decode_active),
        .out_port      (decode_port),
        .out_beam      (decode_beam),
        .out_share     (decode_share),
        .out_rank      (decode_rank)
    );

    // SLICE FEEDS
    logic [3:0]  feed_rx_valid;
    logic [3:0]  feed_rx_start;
    logic [3:0]  feed_rx_end;
    logic [3:0]  feed_rx_carrier [4];
    logic [31:0] feed_rx_data    [4];
    logic [3:0]  feed_slot_start;
    logic [8:0]  feed_slot_index [4];
    logic [7:0]  feed_slot_seq   [4];
    logic [31:0] feed_sf_number  [4];
    logic [3:0]  feed_active;
    logic [1:0]  feed_port       [4];
    logic [4:0]  feed_beam       [4];
    logic [1:0]  feed_share      [4];
    logic [1:0]  feed_rank       [4];

    for (genvar k = 0; k < 4; k++) begin : g_feed
        rld_top_slice_feed u_feed (
            .clk           (clk_core),
            .rst_n         (core_rst_sync_n),
            .in_valid      (delay_valid[k]),
            .in_start      (delay_start[k]),
            .in_end        (delay_end[k]),
            .in_carrier    (delay_carrier[k]),
            .in_data       (delay_data[k]),
            .in_slot_start (decode_start),
            .in_slot_index (decode_index),
            .in_slot_seq   (decode_seq),
            .in_sf_number  (decode_sf_number),
            .in_active     (decode_active[k]),
            .in_port       (decode_port[2*k +: 2]),
            .in_beam       (decode_beam[5*k +: 5]),
            .in_share      (decode_share[2*k +: 2]),
            .in_rank       (decode_rank[2*k +: 2]),
            .rx_valid      (feed_rx_valid[k]),
            .rx_start      (feed_rx_start[k]),
            .rx_end        (feed_rx_end[k]),
            .rx_carrier    (feed_rx_carrier[k]),
            .rx_data       (feed_rx_data[k]),
            .slot_start    (feed_slot_start[k]),
            .slot_index    (feed_slot_index[k]),
            .slot_seq      (feed_slot_seq[k]),
            .sf_number     (feed_sf_number[k]),
            .dwell_active  (feed_active[k]),
            .dwell_port    (feed_port[k]),
            .dwell_beam    (feed_beam[k]),
            .dwell_share   (feed_share[k]),
            .dwell_rank    (feed_rank[k])
        );
    end

    // PORT SLICES
    logic [3:0]  rel_valid;
    logic [7:0]  rel_tag        [4];
    logic [63:0] rel_data       [4];
    logic [3:0]  rel_ready;
    logic [23:0] slice_events;
    logic [3:0]  slice_scan_out [4];

    rld_slice u_slice0 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[0]),
        .rx_valid     (feed_rx_valid[0]),
        .rx_start     (feed_rx_start[0]),
        .rx_end       (feed_rx_end[0]),
        .rx_carrier   (feed_rx_carrier[0]),
        .rx_data      (feed_rx_data[0]),
        .slot_start   (feed_slot_start[0]),
        .slot_index   (feed_slot_index[0]),
        .slot_seq     (feed_slot_seq[0]),
        .sf_number    (feed_sf_number[0]),
        .dwell_active (feed_active[0]),
        .dwell_port   (feed_port[0]),
        .dwell_beam   (feed_beam[0]),
        .dwell_share  (feed_share[0]),
        .dwell_rank   (feed_rank[0]),
        .rel_valid    (rel_valid[0]),
        .rel_tag      (rel_tag[0]),
        .rel_data     (rel_data[0]),
        .rel_ready    (rel_ready[0]),
        .ev_hdr_err   (slice_events[0]),
        .ev_len_err   (slice_events[1]),
        .ev_crc_err   (slice_events[2]),
        .ev_inactive  (slice_events[3]),
        .ev_late_drop (slice_events[4]),
        .ev_overrun   (slice_events[5]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:0]),
        .scan_out     (slice_scan_out[0])
    );

    rld_slice u_slice1 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[1]),
        .rx_valid     (feed_rx_valid[1]),
        .rx_start     (feed_rx_start[1]),
        .rx_end       (feed_rx_end[1]),
        .rx_carrier   (feed_rx_carrier[1]),
        .rx_data      (feed_rx_data[1]),
        .slot_start   (feed_slot_start[1]),
        .slot_index   (feed_slot_index[1]),
        .slot_seq     (feed_slot_seq[1]),
        .sf_number    (feed_sf_number[1]),
        .dwell_active (feed_active[1]),
        .dwell_port   (feed_port[1]),
        .dwell_beam   (feed_beam[1]),
        .dwell_share  (feed_share[1]),
        .dwell_rank   (feed_rank[1]),
        .rel_valid    (rel_valid[1]),
        .rel_tag      (rel_tag[1]),
        .rel_data     (rel_data[1]),
        .rel_ready    (rel_ready[1]),
        .ev_hdr_err   (slice_events[6]),
        .ev_len_err   (slice_events[7]),
        .ev_crc_err   (slice_events[8]),
        .ev_inactive  (slice_events[9]),
        .ev_late_drop (slice_events[10]),
        .ev_overrun   (slice_events[11]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (slice_scan_out[0]),
        .scan_out     (slice_scan_out[1])
    );

    rld_slice u_slice2 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[2]),
        .rx_valid     (feed_rx_valid[2]),
        .rx_start     (feed_rx_start[2]),
        .rx_end       (feed_rx_end[2]),
        .rx_carrier   (feed_rx_carrier[2]),
        .rx_data      (feed_rx_data[2]),
        .slot_start   (feed_slot_start[2]),
        .slot_index   (feed_slot_index[2]),
        .slot_seq     (feed_slot_seq[2]),
        .sf_number    (feed_sf_number[2]),
        .dwell_active (feed_active[2]),
        .dwell_port   (feed_port[2]),
        .dwell_beam   (feed_beam[2]),
        .dwell_share  (feed_share[2]),
        .dwell_rank   (feed_rank[2]),
        .rel_valid    (rel_valid[2]),
        .rel_tag      (rel_tag[2]),
        .rel_data     (rel_data[2]),
        .rel_ready    (rel_ready[2]),
        .ev_hdr_err   (slice_events[12]),
        .ev_len_err   (slice_events[13]),
        .ev_crc_err   (slice_events[14]),
        .ev_inactive  (slice_events[15]),
        .ev_late_drop (slice_events[16]),
        .ev_overrun   (slice_events[17]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (slice_scan_out[1]),
        .scan_out     (slice_scan_out[2])
    );

    rld_slice u_slice3 (
        .clk_core     (clk_core),
        .rst_n        (slice_rst_n[3]),
        .rx_valid     (feed_rx_valid[3]),
        .rx_start     (feed_rx_start[3]),
        .rx_end       (feed_rx_end[3]),
        .rx_carrier   (feed_rx_carrier[3]),
        .rx_data      (feed_rx_data[3]),
        .slot_start   (feed_slot_start[3]),
        .slot_index   (feed_slot_index[3]),
        .slot_seq     (feed_slot_seq[3]),
        .sf_number    (feed_sf_number[3]),
        .dwell_active (feed_active[3]),
        .dwell_port   (feed_port[3]),
        .dwell_beam   (feed_beam[3]),
        .dwell_share  (feed_share[3]),
        .dwell_rank   (feed_rank[3]),
        .rel_valid    (rel_valid[3]),
        .rel_tag      (rel_tag[3]),
        .rel_data     (rel_data[3]),
        .rel_ready    (rel_ready[3]),
        .ev_hdr_err   (slice_events[18]),
        .ev_len_err   (slice_events[19]),
        .ev_crc_err   (slice_events[20]),
        .ev_inactive  (slice_events[21]),
        .ev_late_drop (slice_events[22]),
        .ev_overrun   (slice_events[23]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (slice_scan_out[2]),
        .scan_out     (slice_scan_out[3])
    );

    // SCAN
    // Chains 4 and 6 run through the top's own clk_core flops and chain 5 through its pclk flops.
    // The flow stitches them, so their outputs stay low here.
    assign scan_out = {3'b000, slice_scan_out[3]};

    // CROSSBAR FIFOS
    logic [3:0]  head_request [4]; // by slice, one bit a port
    logic [3:0]  port_request [4]; // by port, one bit a slice
    logic [5:0]  head_tag     [4];
    logic [63:0] head_data [4];
    logic [3:0]  pop;
    logic [3:0]  grant     [4]; // by port, one bit a slice

    for (genvar k = 0; k < 4; k++) begin : g_fifo
        assign pop[k] = grant[0][k] || grant[1][k] || grant[2][k] || grant[3][k];

        rld_top_xbar_fifo u_fifo (
            .clk          (clk_core),
            .rst_n        (core_rst_sync_n),
            .scan_en      (scan_en),
            .write        (rel_valid[k]),
            .write_tag    (rel_tag[k]),
            .write_data   (rel_data[k]),
            .ready        (rel_ready[k]),
            .head_request (head_request[k]),
            .head_tag     (head_tag[k]),
            .head_data    (head_data[k]),
            .pop          (pop[k])
        );
    end

    // OUTPUT PORTS
    logic [3:0]  pin_credit;
    logic [3:0]  credit_ok;
    logic [3:0]  xbar_valid;
    logic [7:0]  xbar_tag       [4];
    logic [63:0] xbar_data      [4];
    logic [3:0]  transit_valid;
    logic [7:0]  transit_tag    [4];
    logic [63:0] transit_data   [4];
    logic [3:0]  framer_valid;
    logic [7:0]  framer_tag     [4];
    logic [63:0] framer_data    [4];
    logic [3:0]  delivered;
    logic [4:0]  delivered_beam [4];
    logic [3:0]  east_valid;
    logic [7:0]  east_tag       [4];
    logic [63:0] east_data      [4];

    assign pin_credit = {tx3_credit, tx2_credit, tx1_credit, tx0_credit};

    for (genvar p = 0; p < 4; p++) begin : g_port
        rld_top_credit_counter u_credit (
            .clk        (clk_core),
            .rst_n      (core_rst_sync_n),
            .pin_credit (pin_credit[p]),
            .beat_sent  (grant[p] != 4'd0),
            .credit_ok  (credit_ok[p])
        );

        for (genvar k = 0; k < 4; k++) begin : g_request
            assign port_request[p][k] = head_request[k][p];
        end

        rld_top_port_arbiter u_arbiter (
            .clk          (clk_core),
            .rst_n        (core_rst_sync_n),
            .head_request (port_request[p]),
            .head_tag     (head_tag),
            .head_data    (head_data),
            .credit_ok    (credit_ok[p]),
            .grant        (grant[p]),
            .beat_valid   (xbar_valid[p]),
            .beat_tag     (xbar_tag[p]),
            .beat_data    (xbar_data[p])
        );

        rld_top_transit_register u_transit (
            .clk       (clk_core),
            .rst_n     (core_rst_sync_n),
            .in_valid  (xbar_valid[p]),
            .in_tag    (xbar_tag[p]),
            .in_data   (xbar_data[p]),
            .out_valid (transit_valid[p]),
            .out_tag   (transit_tag[p]),
            .out_data  (transit_data[p])
        );

        rld_top_framer u_framer (
            .clk            (clk_core),
            .rst_n          (core_rst_sync_n),
            .in_valid       (transit_valid[p]),
            .in_tag         (transit_tag[p]),
            .in_data        (transit_data[p]),
            .out_valid      (framer_valid[p]),
            .out_tag        (framer_tag[p]),
            .out_data       (framer_data[p]),
            .delivered      (delivered[p]),
            .delivered_beam (delivered_beam[p])
        );

        rld_top_east_register u_east (
            .clk      (clk_core),
            .rst_n    (core_rst_sync_n),
            .in_valid (framer_valid[p]),
            .in_tag   (framer_tag[p]),
            .in_data  (framer_data[p]),
            .tx_valid (east_valid[p]),
            .tx_tag   (east_tag[p]),
            .tx_data  (east_data[p])
        );
    end

    assign tx0_valid = east_valid[0];
    assign tx0_tag   = east_tag[0];
    assign tx0_data  = east_data[0];
    assign tx1_valid = east_valid[1];
    assign tx1_tag   = east_tag[1];
    assign tx1_data  = east_data[1];
    assign tx2_valid = east_valid[2];
    assign tx2_tag   = east_tag[2];
    assign tx2_data  = east_data[2];
    assign tx3_valid = east_valid[3];
    assign tx3_tag   = east_tag[3];
    assign tx3_data  = east_data[3];

    // COUNTERS
    logic [4:0]  counter_index;
    logic        counter_sample;
    logic        beam_clear;
    logic [31:0] beam_value;
    logic        event_clear;
    logic [15:0] event_value;
    logic [5:0]  events_any;

    rld_top_beam_counters u_beam_counters (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .delivered      (delivered),
        .delivered_beam (delivered_beam),
        .clear          (beam_clear),
        .clear_index    (counter_index),
        .read_sample    (counter_sample),
        .read_index     (counter_index),
        .read_value     (beam_value)
    );

    rld_top_event_counters u_event_counters (
        .clk         (clk_core),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .events      (slice_events),
        .events_any  (events_any),
        .clear       (event_clear),
        .clear_index (counter_index),
        .read_sample (counter_sample),
        .read_index  (counter_index),
        .read_value  (event_value)
    );

    // REGISTER BLOCK
    logic        apb_request;
    logic [9:0]  hold_address;
    logic [31:0] hold_write_data;
    logic        hold_write;
    logic        core_ack;
    logic [31:0] core_read_data;
    logic        core_error;
    logic        core_irq;

    rld_top_registers u_registers (
        .clk             (clk_core),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .request         (apb_request),
        .hold_address    (hold_address),
        .hold_write_data (hold_write_data),
        .hold_write      (hold_write),
        .ack             (core_ack),
        .read_data       (core_read_data),
        .error           (core_error),
        .slot_cycles     (slot_cycles),
        .slots_per_sf    (slots_per_sf),
        .arm_swap        (arm_swap),
        .slot_index      (timer_index),
        .slot_seq        (timer_seq),
        .sf_number       (timer_sf_number),
        .swap_armed      (swap_armed),
        .events_any      (events_any),
        .ev_misaligned   (ev_misaligned),
        .ev_missing      (ev_missing),
        .irq_level       (core_irq),
        .counter_index   (counter_index),
        .counter_sample  (counter_sample),
        .beam_clear      (beam_clear),
        .beam_value      (beam_value),
        .event_clear     (event_clear),
        .event_value     (event_value),
        .plan_request    (plan_access_request),
        .plan_write      (plan_access_write),
        .plan_index      (plan_access_index),
        .plan_data       (plan_access_data),
        .plan_grant      (plan_access_grant),
        .plan_read_valid (plan_access_read_valid),
        .plan_read_data  (plan_read_data)
    );

    rld_top_apb u_apb (
        .pclk            (pclk),
        .rst_n           (apb_rst_n),
        .scan_en         (scan_en),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .irq             (irq),
        .core_ready      (core_ready_apb),
        .core_status     ({slots_running, plan_valid, swap_armed, active_plan}),
        .core_irq        (core_irq),
        .ack             (core_ack),
        .core_read_data  (core_read_data),
        .core_error      (core_error),
        .request         (apb_request),
        .hold_address    (hold_address),
        .hold_write_data (hold_write_data),
        .hold_write      (hold_write)
    );

endmodule
