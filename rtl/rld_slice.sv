// Port slice: parses, checks, stamps, buffers and releases the bursts of one carrier group.
module rld_slice #(
    parameter int CARRIERS = 8
) (
    input  logic        clk_core,
    input  logic        rst_n,

    // RECEIVE
    input  logic        rx_valid,
    input  logic        rx_start,
    input  logic        rx_end,
    input  logic [3:0]  rx_carrier,
    input  logic [31:0] rx_data,

    // SLOT AND DWELL
    input  logic        slot_start,
    input  logic [8:0]  slot_index,
    input  logic [7:0]  slot_seq,
    input  logic [31:0] sf_number,
    input  logic        dwell_active,
    input  logic [1:0]  dwell_port,
    input  logic [4:0]  dwell_beam,
    input  logic [1:0]  dwell_share,
    input  logic [1:0]  dwell_rank,

    // RELEASE
    output logic        rel_valid,
    output logic [7:0]  rel_tag,
    output logic [63:0] rel_data,
    input  logic        rel_ready,

    // EVENTS
    output logic        ev_hdr_err,
    output logic        ev_len_err,
    output logic        ev_crc_err,
    output logic        ev_inactive,
    output logic        ev_late_drop,
    output logic        ev_overrun,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // RESET
    logic reset_n;

    rld_slice_reset u_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (reset_n)
    );

    // PIN REGISTERS
    logic        rx_valid_q;
    logic        rx_start_q;
    logic        rx_end_q;
    logic [3:0]  rx_carrier_q;
    logic [31:0] rx_data_q;
    logic        slot_start_q;
    logic [8:0]  slot_index_q;
    logic [7:0]  slot_seq_q;
    logic [31:0] sf_number_q;
    logic        dwell_active_q;
    logic [1:0]  dwell_port_q;
    logic [4:0]  dwell_beam_q;
    logic [1:0]  dwell_share_q;
    logic [1:0]  dwell_rank_q;
    logic        rel_ready_q;

    always_ff @(posedge clk_core or negedge reset_n) begin
        if (!reset_n) begin
            rx_valid_q     <= 1'b0;
            rx_start_q     <= 1'b0;
            rx_end_q       <= 1'b0;
            rx_carrier_q   <= 4'd0;
            rx_data_q      <= 32'd0;
            slot_start_q   <= 1'b0;
            slot_index_q   <= 9'd0;
            slot_seq_q     <= 8'd0;
            sf_number_q    <= 32'd0;
            dwell_active_q <= 1'b0;
            dwell_port_q   <= 2'd0;
            dwell_beam_q   <= 5'd0;
            dwell_share_q  <= 2'd0;
            dwell_rank_q   <= 2'd0;
            rel_ready_q    <= 1'b0;
        end else begin
            rx_valid_q     <= rx_valid;
            rx_start_q     <= rx_start;
            rx_end_q       <= rx_end;
            rx_carrier_q   <= rx_carrier;
            rx_data_q      <= rx_data;
            slot_start_q   <= slot_start;
            slot_index_q   <= slot_index;
            slot_seq_q     <= slot_seq;
            sf_number_q    <= sf_number;
            dwell_active_q <= dwell_active;
            dwell_port_q   <= dwell_port;
            dwell_beam_q   <= dwell_beam;
            dwell_share_q  <= dwell_share;
            dwell_rank_q   <= dwell_rank;
            rel_ready_q    <= rel_ready;
        end
    end

    // SLOT CONTEXT
    logic        running;
    logic        running_now;
    logic [7:0]  seq_now;
    logic        active_now;
    logic [1:0]  release_slot;
    logic [1:0]  release_share;
    logic [1:0]  release_rank;
    logic [1:0]  release_port;
    logic [1:0]  stamp_slot;
    logic [31:0] stamp_sf_number;
    logic [8:0]  stamp_slot_index;
    logic [4:0]  stamp_beam;

    rld_slice_slot_context u_slot_context (
        .clk              (clk_core),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .slot_start       (slot_start_q),
        .slot_index       (slot_index_q),
        .slot_seq         (slot_seq_q),
        .sf_number        (sf_number_q),
        .dwell_active     (dwell_active_q),
        .dwell_port       (dwell_port_q),
        .dwell_beam       (dwell_beam_q),
        .dwell_share      (dwell_share_q),
        .dwell_rank       (dwell_rank_q),
        .running          (running),
        .running_now      (running_now),
        .seq_now          (seq_now),
        .active_now       (active_now),
        .release_slot     (release_slot),
        .release_share    (release_share),
        .release_rank     (release_rank),
        .release_port     (release_port),
        .stamp_slot       (stamp_slot),
        .stamp_sf_number  (stamp_sf_number),
        .stamp_slot_index (stamp_slot_index),
        .stamp_beam       (stamp_beam)
    );

    // PARSER
    logic [1:0]  queue_full;
    logic        push;
    logic        push_bank;
    logic [8:0]  push_address;
    logic [63:0] push_data;
    logic        descriptor_push;
    logic [7:0]  descriptor_tag;
    logic [2:0]  descriptor_push_carrier;
    logic [5:0]  descriptor_length;
    logic [7:0]  descriptor_terminal;
    logic [5:0][CARRIERS+1:0] event_raise;

    rld_slice_parser #(
        .CARRIERS (CARRIERS)
    ) u_parser (
        .clk                 (clk_core),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .rx_valid            (rx_valid_q),
        .rx_start            (rx_start_q),
        .rx_end              (rx_end_q),
        .rx_carrier          (rx_carrier_q),
        .rx_data             (rx_data_q),
        .rx_slot_start       (slot_start_q),
        .rx_seq              (seq_now),
        .rx_active           (active_now),
        .rx_running          (running_now),
        .queue_full          (queue_full),
        .push                (push),
        .push_bank           (push_bank),
        .push_address        (push_address),
        .push_data           (push_data),
        .descriptor_push     (descriptor_push),
        .descriptor_tag      (descriptor_tag),
        .descriptor_carrier  (descriptor_push_carrier),
        .descriptor_length   (descriptor_length),
        .descriptor_terminal (descriptor_terminal),
        .hdr_raise           (event_raise[0]),
        .len_raise           (event_raise[1]),
        .crc_raise           (event_raise[2]),
        .inactive_raise      (event_raise[3]),
        .overrun_raise       (event_raise[5])
    );

    // BANKS
    logic [1:0]  bank_read;
    logic [8:0]  bank_address;
    logic [63:0] bank_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        rld_slice_bank u_bank (
            .clk          (clk_core),
            .rst_n        (reset_n),
            .scan_en      (scan_en),
            .push         (push && (push_bank == 1'(b))),
            .push_address (push_address),
            .push_data    (push_data),
            .full         (queue_full[b]),
            .read         (bank_read[b]),
            .read_address (bank_address),
            .read_data    (bank_data[b])
        );
    end

    // DESCRIPTORS
    logic [4:0]          valid_row;
    logic [CARRIERS-1:0] valid_bits;
    logic [1:0]          query_slot;
    logic                write_pending;
    logic                descriptor_read;
    logic [4:0]          descriptor_row;
    logic [2:0]          descriptor_read_carrier;
    logic [31:0]         descriptor_data;

    rld_slice_descriptors #(
        .CARRIERS (CARRIERS)
    ) u_descriptors (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .push          (descriptor_push),
        .push_tag      (descriptor_tag),
        .push_carrier  (descriptor_push_carrier),
        .push_length   (descriptor_length),
        .push_terminal (descriptor_terminal),
        .read          (descriptor_read),
        .read_row      (descriptor_row),
        .read_carrier  (descriptor_read_carrier),
        .read_data     (descriptor_data),
        .clear         (slot_start_q),
        .clear_row     (slot_seq_q[4:0]),
        .valid_row     (valid_row),
        .valid_bits    (valid_bits),
        .query_slot    (query_slot),
        .write_pending (write_pending)
    );

    // SEQUENCER
    logic [2:0] late_raise;

    rld_slice_sequencer #(
        .CARRIERS (CARRIERS)
    ) u_sequencer (
        .clk                (clk_core),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .slot_start         (slot_start_q),
        .slot_start_early   (slot_start),
        .running            (running),
        .running_now        (running_now),
        .seq_now            (seq_now),
        .release_slot       (release_slot),
        .release_share      (release_share),
        .release_rank       (release_rank),
        .release_port       (release_port),
        .stamp_slot         (stamp_slot),
        .stamp_sf_number    (stamp_sf_number),
        .stamp_slot_index   (stamp_slot_index),
        .stamp_beam         (stamp_beam),
        .valid_row          (valid_row),
        .valid_bits         (valid_bits),
        .query_slot         (query_slot),
        .write_pending      (write_pending),
        .descriptor_read    (descriptor_read),
        .descriptor_row     (descriptor_row),
        .descriptor_carrier (descriptor_read_carrier),
        .descriptor_data    (descriptor_data[21:0]),
        .bank_read          (bank_read),
        .bank_address       (bank_address),
        .bank_data0         (bank_data[0]),
        .bank_data1         (bank_data[1]),
        .ready              (rel_ready_q),
        .rel_valid          (rel_valid),
        .rel_tag            (rel_tag),
        .rel_data           (rel_data),
        .late_raise         (late_raise)
    );

    assign event_raise[4] = (CARRIERS + 2)'(late_raise);

    // EVENTS
    logic [5:0] event_pulse;

    rld_slice_events #(
        .EVENTS (6),
        .WIDTH  (CARRIERS + 2)
    ) u_events (
        .clk   (clk_core),
        .rst_n (reset_n),
        .raise (event_raise),
        .pulse (event_pulse)
    );

    assign ev_hdr_err    = event_pulse[0];
    assign ev_len_err    = event_pulse[1];
    assign ev_crc_err    = event_pulse[2];
    assign ev_inactive   = event_pulse[3];
    assign ev_late_drop  = event_pulse[4];
    assign ev_overrun    = event_pulse[5];

    // SCAN
    // Chains are stitched in the flow, so the RTL drives no scan data
    assign scan_out = 4'd0;

endmodule
