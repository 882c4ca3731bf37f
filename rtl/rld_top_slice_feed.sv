// Last receive delay and slot fan-out register, placed next to one slice.
module rld_top_slice_feed (
    input  logic        clk,
    input  logic        rst_n,

    // RECEIVE AT B + 5
    input  logic        in_valid,
    input  logic        in_start,
    input  logic        in_end,
    input  logic [3:0]  in_carrier,
    input  logic [31:0] in_data,

    // SLOT AND DWELL AT B + 5
    input  logic        in_slot_start,
    input  logic [8:0]  in_slot_index,
    input  logic [7:0]  in_slot_seq,
    input  logic [31:0] in_sf_number,
    input  logic        in_active,
    input  logic [1:0]  in_port,
    input  logic [4:0]  in_beam,
    input  logic [1:0]  in_share,
    input  logic [1:0]  in_rank,

    // TO THE SLICE PINS AT B + 6
    output logic        rx_valid,
    output logic        rx_start,
    output logic        rx_end,
    output logic [3:0]  rx_carrier,
    output logic [31:0] rx_data,
    output logic        slot_start,
    output logic [8:0]  slot_index,
    output logic [7:0]  slot_seq,
    output logic [31:0] sf_number,
    output logic        dwell_active,
    output logic [1:0]  dwell_port,
    output logic [4:0]  dwell_beam,
    output logic [1:0]  dwell_share,
    output logic [1:0]  dwell_rank
);

    // RECEIVE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid   <= 1'b0;
            rx_start   <= 1'b0;
            rx_end     <= 1'b0;
            rx_carrier <= '0;
            rx_data    <= '0;
        end else begin
            rx_valid   <= in_valid;
            rx_start   <= in_start;
            rx_end     <= in_end;
            rx_carrier <= in_carrier;
            rx_data    <= in_data;
        end
    end

    // SLOT AND DWELL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start   <= 1'b0;
            slot_index   <= '0;
            slot_seq     <= '0;
            sf_number    <= '0;
            dwell_active <= 1'b0;
            dwell_port   <= '0;
            dwell_beam   <= '0;
            dwell_share  <= '0;
            dwell_rank   <= '0;
        end else begin
            slot_start   <= in_slot_start;
            slot_index   <= in_slot_index;
            slot_seq     <= in_slot_seq;
            sf_number    <= in_sf_number;
            dwell_active <= in_active;
            dwell_port   <= in_port;
            dwell_beam   <= in_beam;
            dwell_share  <= in_share;
            dwell_rank   <= in_rank;
        end
    end

endmodule
