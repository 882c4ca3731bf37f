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

endmodule
