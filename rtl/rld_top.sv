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
    input  logic [5:0]  scan_in,
    output logic [5:0]  scan_out
);

endmodule
