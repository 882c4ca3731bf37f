// Burst parser: carrier contexts, header and CRC-16 checks, 32-to-64 packing and drop rules.
module rld_slice_parser #(
    parameter int CARRIERS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // BEAT FROM THE PIN REGISTERS
    input  logic        rx_valid,
    input  logic        rx_start,
    input  logic        rx_end,
    input  logic [3:0]  rx_carrier,
    input  logic [31:0] rx_data,

    // SLOT OF THAT BEAT
    input  logic        rx_slot_start,
    input  logic [7:0]  rx_seq,
    input  logic        rx_active,
    input  logic        rx_running,

    // BANK WRITE
    input  logic [1:0]  queue_full,
    output logic        push,
    output logic        push_bank,
    output logic [8:0]  push_address,
    output logic [63:0] push_data,

    // DESCRIPTOR WRITE
    output logic        descriptor_push,
    output logic [7:0]  descriptor_tag,
    output logic [2:0]  descriptor_carrier,
    output logic [5:0]  descriptor_length,
    output logic [7:0]  descriptor_terminal,

    // EVENTS OF THIS CYCLE
    output logic [CARRIERS+1:0] hdr_raise,
    output logic [CARRIERS+1:0] inactive_raise,
    output logic [CARRIERS+1:0] overrun_raise,
    output logic [CARRIERS+1:0] len_raise,
    output logic [CARRIERS+1:0] crc_raise
);

    // RECEIVE STAGE
    // The data term of the CRC-16 and the header check are formed here, so the carrier loop keeps only the 16-bit term.
    logic        beat_valid;
    logic        beat_start;
    logic        beat_end;
    logic [2:0]  beat_carrier;
    logic [CARRIERS-1:0] beat_select;  // one-hot carrier, zero for a carrier out of range
    logic [31:0] beat_data;
    logic [15:0] data_crc;
    logic        header_good;
    logic        slot_start;
    logic [7:0]  seq_now;
    logic        active_now;
    logic        running_now;  // a slot is in progress
    logic [15:0] rx_data_crc;
    logic        rx_header_good;

    rld_slice_crc16 u_data_crc (
        .crc_in  (16'h0000),
        .data    (rx_data),
        .crc_out (rx_data_crc)
    );

    rld_slice_header_check u_header_check (
        .header (rx_data),
        .good   (rx_header_good)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            beat_start   <= 1'b0;
            beat_end     <= 1'b0;
            beat_carrier <= 3'd0;
            beat_select  <= '0;
            beat_data    <= 32'd0;
            data_crc     <= 16'd0;
            header_good  <= 1'b0;
            slot_start   <= 1'b0;
            seq_now      <= 8'd0;
            active_now   <= 1'b0;
            running_now  <= 1'b0;
        end else begin
            beat_valid   <= rx_valid;
            beat_start   <= rx_start;
            beat_end     <= rx_end;
            beat_carrier <= rx_carrier[2:0];
            for (int c = 0; c < CARRIERS; c++) begin
                beat_select[c] <= (rx_carrier == 4'(c));
            end
            beat_data    <= rx_data;
            data_crc     <= rx_data_crc;
            header_good  <= rx_header_good;
            slot_start   <= rx_slot_start;
            seq_now      <= rx_seq;
            active_now   <= rx_active;
            running_now  <= rx_running;
        end
    end

    // CARRIER CONTEXTS
    logic        open       [CARRIERS];  // header seen, trailer not yet
    logic        older      [CARRIERS];  // opened in the slot before the current one
    logic        seen       [CARRIERS];  // a header arrived in the slot in progress
    logic        hdr_error  [CARRIERS];
    logic        inactive   [CARRIERS];
    logic        overrun    [CARRIERS];
    logic        too_long   [CARRIERS];
    logic [7:0]  seq        [CARRIERS];
    logic [5:0]  length     [CARRIERS];  // LEN - 1
    logic [7:0]  terminal   [CARRIERS];
    logic [6:0]  count      [CARRIERS];  // payload words taken
    logic [15:0] crc        [CARRIERS];
    logic [31:0] half       [CARRIERS];  // last payload word, first half of a bank word

    // SLOT START
    // A burst still open when the slot after next begins is closed here, before the beat of this cycle.
    logic [CARRIERS-1:0] late;
    logic [CARRIERS-1:0] open_now;
    logic [CARRIERS-1:0] seen_now;

    always_comb begin
        for (int c = 0; c < CARRIERS; c++) begin
            late[c]     = slot_start && open[c] && older[c];
            open_now[c] = open[c] && !late[c];
            seen_now[c] = seen[c] && !slot_start;
        end
    end

    // SELECTED CONTEXT
    logic        old_hdr_error;
    logic        old_inactive;
    logic        old_overrun;
    logic        old_too_long;
    logic [7:0]  old_seq;
    logic [5:0]  old_length;
    logic [7:0]  old_terminal;
    logic [6:0]  old_count;
    logic [15:0] old_crc;
    logic [31:0] old_half;
    logic        old_open;
    logic        old_seen;

    always_comb begin
        old_hdr_error = 1'b0;
        old_inactive  = 1'b0;
        old_overrun   = 1'b0;
        old_too_long  = 1'b0;
        old_seq       = '0;
        old_length    = '0;
        old_terminal  = '0;
        old_count     = '0;
        old_crc       = '0;
        old_half      = '0;
        old_open      = 1'b0;
        old_seen      = 1'b0;
        for (int c = 0; c < CARRIERS; c++) begin
            if (beat_select[c]) begin
                old_hdr_error = old_hdr_error | hdr_error[c];
                old_inactive  = old_inactive | inactive[c];
                old_overrun   = old_overrun | overrun[c];
                old_too_long  = old_too_long | too_long[c];
                old_seq       = old_seq | seq[c];
                old_length    = old_length | length[c];
                old_terminal  = old_terminal | terminal[c];
                old_count     = old_count | count[c];
                old_crc       = old_crc | crc[c];
                old_half      = old_half | half[c];
                old_open      = old_open | open_now[c];
                old_seen      = old_seen | seen_now[c];
            end
        end
    end

    // BEAT DECODE
    logic       carrier_good;
    logic [2:0] carrier;
    logic       header_beat;
    logic       payload_beat;
    logic       trailer_beat;
    logic       burst_open;
    logic       discard;

    assign carrier_good = (beat_select != '0);
    assign carrier      = beat_carrier;
    assign burst_open   = old_open;
    assign header_beat  = beat_valid && carrier_good && beat_start && !beat_end;
    assign payload_beat = beat_valid && burst_open && !beat_start && !beat_end;
    assign trailer_beat = beat_valid && burst_open && !beat_start && beat_end;
    assign discard      = beat_valid && !header_beat && !payload_beat && !trailer_beat;

    // PAYLOAD
    logic [15:0] shifted_crc;
    logic [15:0] next_crc;
    logic        clean;
    logic        word_taken;
    logic        length_match;
    logic        pad_needed;
    logic        word_needed;
    logic        word_lost;

    rld_slice_crc16 u_context_crc (
        .crc_in  (old_crc),
        .data    (32'd0),
        .crc_out (shifted_crc)
    );

    assign next_crc = shifted_crc ^ data_crc;

    assign clean        = !old_hdr_error && !old_inactive && !old_overrun;
    assign word_taken   = (old_count <= {1'b0, old_length});
    assign length_match = !old_too_long && (old_count == ({1'b0, old_length} + 7'd1));
    assign pad_needed   = trailer_beat && clean && length_match && old_count[0];
    assign word_needed  = (payload_beat && clean && word_taken && old_count[0]) || pad_needed;
    assign word_lost    = word_needed && queue_full[old_count[1]];

    // BANK WRITE
    // Word w of a burst goes to bank w[1] at {slot_seq mod 4, carrier, w[5:2]}, high half first.
    assign push         = word_needed && !word_lost;
    assign push_bank    = old_count[1];
    assign push_address = {old_seq[1:0], carrier, old_count[5:2]};
    assign push_data    = {old_half, trailer_beat ? 32'd0 : beat_data};

    // CLOSE
    logic closing;
    logic close_hdr;
    logic close_inactive;
    logic close_overrun;
    logic close_len;
    logic close_crc;
    logic close_good;

    // A header on an open burst closes it as well, with whatever error it carries
    assign closing        = trailer_beat || (header_beat && old_open);
    assign close_hdr      = closing && old_hdr_error;
    assign close_inactive = closing && !old_hdr_error && old_inactive;
    assign close_overrun  = closing && !old_hdr_error && !old_inactive && (old_overrun || (trailer_beat && word_lost));
    assign close_len      = closing && clean && !(trailer_beat && word_lost) && !(trailer_beat && length_match);
    assign close_crc      = trailer_beat && clean && !word_lost && length_match && (old_crc != beat_data[15:0]);
    assign close_good     = trailer_beat && clean && !word_lost && length_match && (old_crc == beat_data[15:0]);

    assign descriptor_push     = close_good;
    assign descriptor_tag      = old_seq;
    assign descriptor_carrier  = carrier;
    assign descriptor_length   = old_length;
    assign descriptor_terminal = old_terminal;

    // CONTEXT UPDATE
    for (genvar c = 0; c < CARRIERS; c++) begin : g_context
        logic selected;
        logic state_clk;
        logic data_clk;

        assign selected = (header_beat || payload_beat || trailer_beat) && beat_select[c];

        rld_clock_gate u_state_gate (
            .clk         (clk),
            .enable      (selected || slot_start),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        rld_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (selected && !trailer_beat),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        logic        open_bit;
        logic        older_bit;
        logic        seen_bit;
        logic        hdr_error_bit;
        logic        inactive_bit;
        logic        overrun_bit;
        logic        too_long_bit;
        logic [7:0]  seq_value;
        logic [5:0]  length_value;
        logic [7:0]  terminal_value;
        logic [6:0]  count_value;
        logic [15:0] crc_value;
        logic [31:0] half_value;

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                open_bit      <= 1'b0;
                older_bit     <= 1'b0;
                seen_bit      <= 1'b0;
                hdr_error_bit <= 1'b0;
                inactive_bit  <= 1'b0;
                overrun_bit   <= 1'b0;
                too_long_bit  <= 1'b0;
            end else if (selected && header_beat) begin
                open_bit      <= 1'b1;
                older_bit     <= 1'b0;
                seen_bit      <= running_now;
                hdr_error_bit <= !header_good || old_seen;
                inactive_bit  <= !active_now;
                overrun_bit   <= 1'b0;
                too_long_bit  <= 1'b0;
            end else if (selected && payload_beat) begin
                older_bit     <= older_bit || slot_start;
                seen_bit      <= seen_now[c];
                overrun_bit   <= overrun_bit || word_lost;
                too_long_bit  <= too_long_bit || !word_taken;
            end else if (selected) begin
                open_bit      <= 1'b0;
                seen_bit      <= seen_now[c];
            end else begin
                open_bit      <= open_now[c];
                older_bit     <= slot_start ? open_now[c] : older_bit;
                seen_bit      <= seen_now[c];
            end
        end

        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n) begin
                seq_value      <= 8'd0;
                length_value   <= 6'd0;
                terminal_value <= 8'd0;
                count_value    <= 7'd0;
                crc_value      <= 16'hFFFF;
                half_value     <= 32'd0;
            end else if (header_beat) begin
                seq_value      <= seq_now;
                length_value   <= beat_data[23:18];
                terminal_value <= beat_data[31:24];
                count_value    <= 7'd0;
                crc_value      <= 16'hFFFF;
            end else begin
                count_value    <= word_taken ? count_value + 7'd1 : count_value;
                crc_value      <= next_crc;
                half_value     <= beat_data;
            end
        end

        assign open[c]      = open_bit;
        assign older[c]     = older_bit;
        assign seen[c]      = seen_bit;
        assign hdr_error[c] = hdr_error_bit;
        assign inactive[c]  = inactive_bit;
        assign overrun[c]   = overrun_bit;
        assign too_long[c]  = too_long_bit;
        assign seq[c]       = seq_value;
        assign length[c]    = length_value;
        assign terminal[c]  = terminal_value;
        assign count[c]     = count_value;
        assign crc[c]       = crc_value;
        assign half[c]      = half_value;
    end

    // EVENTS
    // Late closes can fall on several carriers at once, so each carrier raises its own bit.
    always_comb begin
        for (int c = 0; c < CARRIERS; c++) begin
            hdr_raise[c]      = late[c] && hdr_error[c];
            inactive_raise[c] = late[c] && !hdr_error[c] && inactive[c];
            overrun_raise[c]  = late[c] && !hdr_error[c] && !inactive[c] && overrun[c];
            len_raise[c]      = late[c] && !hdr_error[c] && !inactive[c] && !overrun[c];
            crc_raise[c]      = 1'b0;
        end
        hdr_raise[CARRIERS]        = close_hdr;
        hdr_raise[CARRIERS+1]      = discard;
        inactive_raise[CARRIERS]   = close_inactive;
        inactive_raise[CARRIERS+1] = 1'b0;
        overrun_raise[CARRIERS]    = close_overrun;
        overrun_raise[CARRIERS+1]  = 1'b0;
        len_raise[CARRIERS]        = close_len;
        len_raise[CARRIERS+1]      = 1'b0;
        crc_raise[CARRIERS]        = close_crc;
        crc_raise[CARRIERS+1]      = 1'b0;
    end

endmodule
