// Release sequencer: descriptor prefetch, beat slots, cut rule and the release output register.
module rld_slice_sequencer #(
    parameter int CARRIERS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // SLOT IN PROGRESS
    input  logic                slot_start,
    input  logic                slot_start_early,
    input  logic                running,
    input  logic                running_now,
    input  logic [7:0]          seq_now,

    // SLOT CONTEXT
    output logic [1:0]          release_slot,
    input  logic [1:0]          release_share,
    input  logic [1:0]          release_rank,
    input  logic [1:0]          release_port,
    output logic [1:0]          stamp_slot,
    input  logic [31:0]         stamp_sf_number,
    input  logic [8:0]          stamp_slot_index,
    input  logic [4:0]          stamp_beam,

    // DESCRIPTORS
    output logic [4:0]          valid_row,
    input  logic [CARRIERS-1:0] valid_bits,
    output logic [1:0]          query_slot,
    input  logic                write_pending,
    output logic                descriptor_read,
    output logic [4:0]          descriptor_row,
    output logic [2:0]          descriptor_carrier,
    input  logic [21:0]         descriptor_data,

    // BANKS
    output logic [1:0]          bank_read,
    output logic [8:0]          bank_address,
    input  logic [63:0]         bank_data0,
    input  logic [63:0]         bank_data1,

    // RELEASE
    input  logic                ready,
    output logic                rel_valid,
    output logic [7:0]          rel_tag,
    output logic [63:0]         rel_data,
    output logic [2:0]          late_raise
);

    // BEAT SLOTS
    // Phases are cycles since the slice's slot began, mod 2, 3 and 4; they restart with slot_start.
    logic       phase2_reg;
    logic [1:0] phase3_reg;
    logic [1:0] phase4_reg;
    logic [3:0] age_reg;
    logic [3:0] age_prev_reg;
    logic       phase2_now;
    logic [1:0] phase3_now;
    logic [1:0] phase4_now;
    logic [3:0] age_now;
    logic [3:0] age_prev_now;  // cycles since the slot before the current one began
    logic       phase2_next;
    logic [1:0] phase3_next;
    logic [1:0] phase4_next;
    logic       phase2_after;
    logic [1:0] phase3_after;
    logic [1:0] phase4_after;

    assign phase2_now   = slot_start ? 1'b0 : phase2_reg;
    assign phase3_now   = slot_start ? 2'd0 : phase3_reg;
    assign phase4_now   = slot_start ? 2'd0 : phase4_reg;
    assign age_now      = slot_start ? 4'd0 : age_reg;
    assign age_prev_now = slot_start ? age_reg : age_prev_reg;
    assign phase2_next  = !phase2_now;
    assign phase3_next  = (phase3_now == 2'd2) ? 2'd0 : phase3_now + 2'd1;
    assign phase4_next  = phase4_now + 2'd1;
    assign phase2_after = phase2_now;
    assign phase3_after = (phase3_next == 2'd2) ? 2'd0 : phase3_next + 2'd1;
    assign phase4_after = phase4_now + 2'd2;

    // A slot that begins next cycle restarts the count, so two cycles ahead it reads 1 for every n
    logic phase_restart;

    assign phase_restart = slot_start_early;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase2_reg   <= 1'b0;
            phase3_reg   <= 2'd0;
            phase4_reg   <= 2'd0;
            age_reg      <= 4'd0;
            age_prev_reg <= 4'd0;
        end else begin
            phase2_reg   <= phase2_next;
            phase3_reg   <= phase3_next;
            phase4_reg   <= phase4_next;
            age_reg      <= (age_now == 4'd15) ? 4'd15 : age_now + 4'd1;
            age_prev_reg <= (age_prev_now == 4'd15) ? 4'd15 : age_prev_now + 4'd1;
        end
    end

    function automatic logic beat_slot(
        input logic [1:0] share,
        input logic [1:0] rank,
        input logic       phase2,
        input logic [1:0] phase3,
        input logic [1:0] phase4
    );
        case (share)
            2'd0:    beat_slot = 1'b1;
            2'd1:    beat_slot = (phase2 == rank[0]);
            2'd2:    beat_slot = (phase3 == rank);
            default: beat_slot = (phase4 == rank);
        endcase
    endfunction

    // DESCRIPTOR FETCH
    // Slot release_seq is fetched six cycles into slot release_seq + 2. When slot release_seq + 3 begins
    // earlier than that, the count from the start of slot release_seq + 2 goes on across the boundary.
    localparam int FIFO_DEPTH = 4;

    logic [7:0]          release_seq;
    logic                fetching;
    logic [CARRIERS-1:0] pending;
    logic [7:0]          release_lag;
    logic                window_open;
    logic                fetch_start;
    logic                fetch_done;
    logic                pick;
    logic [2:0]          pick_carrier;
    logic                pick1_valid;
    logic                pick2_valid;
    logic                pick3_valid;
    logic [2:0]          pick1_carrier;
    logic [2:0]          pick2_carrier;
    logic [2:0]          pick3_carrier;
    logic [2:0]          fifo_count;
    logic                fifo_room;
    logic                fifo_push;
    logic                release_cut;
    logic                discard;
    logic [CARRIERS-1:0] discard_bits;
    logic [CARRIERS-1:0] discard_rest;
    logic                discard_drop;
    logic                discard_done;
    logic                advance;

    assign release_lag = seq_now - release_seq;
    assign window_open = running_now && (((release_lag >= 8'd4) && !release_lag[7]) || ((release_lag == 8'd3) && (age_prev_now >= 4'd5)) || ((release_lag == 8'd2) && (age_now >= 4'd5)));
    assign fetch_start = !fetching && window_open && !write_pending;
    assign fetch_done  = fetching && !release_cut && (pending == '0) && !pick1_valid && !pick2_valid && !pick3_valid;
    assign fifo_room   = (fifo_count + 3'(pick1_valid) + 3'(pick2_valid) + 3'(pick3_valid)) < 3'(FIFO_DEPTH);

    // One read every other cycle leaves the table port to queued descriptor writes
    assign pick = fetching && !release_cut && (pending != '0) && fifo_room && !pick1_valid;

    // CUT SLOT DISCARD
    // A slot already cut is counted from its valid bits, one burst a cycle, without descriptor reads.
    // The release then keeps up with any run of short slots, and reads each row before its next turn clears it.
    assign release_cut  = running_now && (release_lag >= 8'd4) && !release_lag[7];
    assign discard      = release_cut && (fetching || fetch_start);
    assign discard_bits = fetching ? pending : valid_bits;
    assign discard_rest = discard_bits & (discard_bits - 1'b1);
    assign discard_drop = discard && (discard_bits != '0);
    assign discard_done = discard && (discard_rest == '0) && !pick1_valid && !pick2_valid && !pick3_valid;
    assign advance      = fetch_done || discard_done;

    always_comb begin
        pick_carrier = 3'd0;
        for (int c = CARRIERS - 1; c >= 0; c--) begin
            if (pending[c]) begin
                pick_carrier = 3'(c);
            end
        end
    end

    assign valid_row          = release_seq[4:0];
    assign query_slot         = release_seq[1:0];
    assign release_slot       = release_seq[1:0];
    assign descriptor_read    = pick;
    assign descriptor_row     = release_seq[4:0];
    assign descriptor_carrier = pick_carrier;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_seq   <= 8'd0;
            fetching      <= 1'b0;
            pending       <= '0;
            pick1_valid   <= 1'b0;
            pick2_valid   <= 1'b0;
            pick3_valid   <= 1'b0;
            pick1_carrier <= 3'd0;
            pick2_carrier <= 3'd0;
            pick3_carrier <= 3'd0;
        end else begin
            if (slot_start && !running) begin
                release_seq <= seq_now;
            end else if (advance) begin
                release_seq <= release_seq + 8'd1;
            end
            if (fetch_start && !discard_done) begin
                fetching <= 1'b1;
                pending  <= release_cut ? discard_rest : valid_bits;
            end else if (advance) begin
                fetching <= 1'b0;
            end else if (discard) begin
                pending <= discard_rest;
            end else if (pick) begin
                pending[pick_carrier] <= 1'b0;
            end
            pick1_valid   <= pick;
            pick2_valid   <= pick1_valid;
            pick3_valid   <= pick2_valid;
            pick1_carrier <= pick_carrier;
            pick2_carrier <= pick1_carrier;
            pick3_carrier <= pick2_carrier;
        end
    end

    // A set valid bit with a tag of another slot is stale and is skipped
    assign fifo_push = pick3_valid && (descriptor_data[21:14] == release_seq);

    // PREFETCH FIFO
    logic [1:0] entry_slot     [FIFO_DEPTH];
    logic [2:0] entry_carrier  [FIFO_DEPTH];
    logic [5:0] entry_length   [FIFO_DEPTH];
    logic [7:0] entry_terminal [FIFO_DEPTH];
    logic [1:0] entry_share    [FIFO_DEPTH];
    logic [1:0] entry_rank     [FIFO_DEPTH];
    logic [1:0] entry_port     [FIFO_DEPTH];
    logic [1:0] fifo_head;
    logic [1:0] fifo_tail;
    logic       fifo_pop;

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic entry_clk;

        rld_clock_gate u_gate (
            .clk         (clk),
            .enable      (fifo_push && (fifo_tail == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [24:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= {release_seq[1:0], pick3_carrier, descriptor_data[13:0], release_share, release_rank, release_port};
        end

        assign {entry_slot[i], entry_carrier[i], entry_length[i], entry_terminal[i], entry_share[i], entry_rank[i], entry_port[i]} = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head  <= 2'd0;
            fifo_tail  <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_tail <= fifo_tail + 2'd1;
            end
            if (fifo_pop) begin
                fifo_head <= fifo_head + 2'd1;
            end
            fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
        end
    end

    // ENTRY CUT FLAGS
    // The slot number mod 4 matches an entry only while slot s+4 lasts, which can be one cycle, so the
    // match is kept in a flag until the entry is written again. An entry pushed late takes the full lag.
    logic [FIFO_DEPTH-1:0] entry_cut;
    logic [FIFO_DEPTH-1:0] entry_cut_now;

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry_cut
        assign entry_cut_now[i] = entry_cut[i] || (seq_now[1:0] == entry_slot[i]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_cut <= '0;
        end else begin
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                if (fifo_push && (fifo_tail == 2'(i))) begin
                    entry_cut[i] <= release_cut;
                end else begin
                    entry_cut[i] <= entry_cut_now[i];
                end
            end
        end
    end

    // HEAD OF THE FIFO
    // Lag of the head's slot, mod 4: 2 in its own window, 3 when backlogged or after a short slot s+2.
    // Its cut flag is set once slot s+4 has begun.
    logic       head_valid;
    logic [1:0] head_slot;
    logic [2:0] head_carrier;
    logic [1:0] head_share;
    logic [1:0] head_rank;
    logic [1:0] head_lag;
    logic       head_cut;
    logic       head_ready;

    assign head_valid   = (fifo_count != 3'd0);
    assign head_slot    = entry_slot[fifo_head];
    assign head_carrier = entry_carrier[fifo_head];
    assign head_share   = entry_share[fifo_head];
    assign head_rank    = entry_rank[fifo_head];
    assign head_lag     = seq_now[1:0] - head_slot;
    assign head_cut     = head_valid && entry_cut_now[fifo_head];
    assign head_ready   = ((head_lag == 2'd3) && (age_prev_now >= 4'd11)) || ((head_lag == 2'd2) && (age_now >= 4'd11));

    // BURST IN TRANSFER
    logic       burst_open;   // header started, last beat not yet
    logic [1:0] burst_slot;
    logic [2:0] burst_carrier;
    logic [5:0] burst_length;
    logic [7:0] burst_terminal;
    logic [1:0] burst_share;
    logic [1:0] burst_rank;
    logic [1:0] burst_port;
    logic [4:0] beat_index;   // next payload beat to start
    logic       candidate;    // a read of beat_index is in the bank address register
    logic [4:0] last_index;
    logic       burst_cut;
    logic       burst_cut_held;  // slot s+4 of the open burst has begun

    assign last_index = burst_length[5:1];
    assign burst_cut  = burst_cut_held || (running_now && (seq_now[1:0] == burst_slot));

    // START STAGE
    localparam logic [1:0] KIND_HEADER  = 2'd0;
    localparam logic [1:0] KIND_PAYLOAD = 2'd1;
    localparam logic [1:0] KIND_CLOSE   = 2'd2;

    logic       start_valid;
    logic [1:0] start_kind;
    logic       start_bank;
    logic       start_last;
    logic [1:0] start_slot;
    logic [2:0] start_carrier;
    logic [1:0] start_port;
    logic       start_cut;

    // A beat that starts in the first cycle of slot s+4 is replaced: a header is dropped, a payload beat closes the burst.
    // It was decided a cycle before, when its slot was not yet cut, so the match mod 4 is exact here and needs no flag.
    assign start_cut = start_valid && (start_kind != KIND_CLOSE) && running_now && (seq_now[1:0] == start_slot);

    // DECISIONS FOR THE NEXT CYCLE
    logic       header_slot;
    logic       header_read_slot;
    logic       burst_slot_next;
    logic       burst_slot_after;
    logic       start_header;
    logic       first_read;
    logic       confirm;
    logic       confirm_last;
    logic       close_beat;
    logic       next_read;
    logic [4:0] read_index;
    logic       drain;

    assign header_slot      = beat_slot(head_share, head_rank, phase2_next, phase3_next, phase4_next);
    assign header_read_slot = phase_restart ? beat_slot(head_share, head_rank, 1'b1, 2'd1, 2'd1)
                                            : beat_slot(head_share, head_rank, phase2_after, phase3_after, phase4_after);
    assign burst_slot_next  = beat_slot(burst_share, burst_rank, phase2_next, phase3_next, phase4_next);
    assign burst_slot_after = phase_restart ? beat_slot(burst_share, burst_rank, 1'b1, 2'd1, 2'd1)
                                            : beat_slot(burst_share, burst_rank, phase2_after, phase3_after, phase4_after);

    assign start_header = head_valid && !head_cut && head_ready && !burst_open && header_slot && ready;
    assign first_read   = start_header && header_read_slot;
    assign drain        = head_cut;
    assign fifo_pop     = start_header || drain;

    assign confirm      = burst_open && candidate && !burst_cut && burst_slot_next && ready;
    assign confirm_last = confirm && (beat_index == last_index);
    assign close_beat   = burst_open && burst_cut && !start_valid && burst_slot_next && ready;
    assign read_index   = confirm ? beat_index + 5'd1 : beat_index;
    assign next_read    = burst_open && !burst_cut && !confirm_last && burst_slot_after && ready;

    // BANK READS
    // Beat j reads bank j[0]; the read is issued one cycle ahead and dropped if the beat is not confirmed.
    logic [4:0] address_index;
    logic [1:0] address_slot;
    logic [2:0] address_carrier;

    assign address_index   = first_read ? 5'd0 : read_index;
    assign address_slot    = first_read ? head_slot : burst_slot;
    assign address_carrier = first_read ? head_carrier : burst_carrier;
    assign bank_read[0]    = (first_read || next_read) && !address_index[0];
    assign bank_read[1]    = (first_read || next_read) && address_index[0];
    assign bank_address    = {address_slot, address_carrier, address_index[4:1]};

    // TRANSFER STATE
    logic burst_clk;

    rld_clock_gate u_burst_gate (
        .clk         (clk),
        .enable      (start_header),
        .test_enable (scan_en),
        .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_slot     <= 2'd0;
            burst_carrier  <= 3'd0;
            burst_length   <= 6'd0;
            burst_terminal <= 8'd0;
            burst_share    <= 2'd0;
            burst_rank     <= 2'd0;
            burst_port     <= 2'd0;
        end else begin
            burst_slot     <= head_slot;
            burst_carrier  <= head_carrier;
            burst_length   <= entry_length[fifo_head];
            burst_terminal <= entry_terminal[fifo_head];
            burst_share    <= head_share;
            burst_rank     <= head_rank;
            burst_port     <= entry_port[fifo_head];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_open     <= 1'b0;
            burst_cut_held <= 1'b0;
            beat_index     <= 5'd0;
            candidate      <= 1'b0;
        end else begin
            if (start_header) begin
                burst_open <= 1'b1;
            end else if (confirm_last || close_beat || (start_cut && burst_open)) begin
                burst_open <= 1'b0;
            end
            burst_cut_held <= burst_open && burst_cut;
            if (start_header) begin
                beat_index <= 5'd0;
            end else if (confirm) begin
                beat_index <= beat_index + 5'd1;
            end
            candidate <= first_read || next_read;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_valid   <= 1'b0;
            start_kind    <= KIND_HEADER;
            start_bank    <= 1'b0;
            start_last    <= 1'b0;
            start_slot    <= 2'd0;
            start_carrier <= 3'd0;
            start_port    <= 2'd0;
        end else begin
            start_valid <= start_header || confirm || close_beat;
            if (start_header) begin
                start_kind    <= KIND_HEADER;
                start_bank    <= 1'b0;
                start_last    <= 1'b0;
                start_slot    <= head_slot;
                start_carrier <= head_carrier;
                start_port    <= entry_port[fifo_head];
            end else if (confirm) begin
                start_kind    <= KIND_PAYLOAD;
                start_bank    <= beat_index[0];
                start_last    <= (beat_index == last_index);
                start_slot    <= burst_slot;
                start_carrier <= burst_carrier;
                start_port    <= burst_port;
            end else if (close_beat) begin
                start_kind    <= KIND_CLOSE;
                start_bank    <= 1'b0;
                start_last    <= 1'b1;
                start_slot    <= burst_slot;
                start_carrier <= burst_carrier;
                start_port    <= burst_port;
            end
        end
    end

    // One event for each truncated and each unsent burst; a beat is either started or closing, never both
    assign late_raise = {start_cut || close_beat, discard_drop, drain};

    // MACRO STAGE
    logic       macro_valid;
    logic [1:0] macro_kind;
    logic       macro_bank;
    logic       macro_last;
    logic [2:0] macro_carrier;
    logic [1:0] macro_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid   <= 1'b0;
            macro_kind    <= KIND_HEADER;
            macro_bank    <= 1'b0;
            macro_last    <= 1'b0;
            macro_carrier <= 3'd0;
            macro_port    <= 2'd0;
        end else begin
            macro_valid   <= start_valid && !(start_cut && (start_kind == KIND_HEADER));
            macro_kind    <= start_cut ? KIND_CLOSE : start_kind;
            macro_bank    <= start_bank;
            macro_last    <= start_last || start_cut;
            macro_carrier <= start_carrier;
            macro_port    <= start_port;
        end
    end

    // OUTPUT REGISTER
    logic [63:0] header_data;
    logic [63:0] beat_data;
    logic        output_clk;

    assign stamp_slot  = burst_slot;
    assign header_data = {stamp_sf_number, stamp_slot_index, stamp_beam, burst_carrier, burst_length, burst_terminal, 1'b0};

    always_comb begin
        case (macro_kind)
            KIND_HEADER:  beat_data = header_data;
            KIND_PAYLOAD: beat_data = macro_bank ? bank_data1 : bank_data0;
            default:      beat_data = 64'd0;
        endcase
    end

    rld_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (macro_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
        end else begin
            rel_valid <= macro_valid;
        end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_tag  <= 8'd0;
            rel_data <= 64'd0;
        end else begin
            rel_tag  <= {macro_port, macro_kind == KIND_HEADER, macro_last, macro_kind == KIND_CLOSE, macro_carrier};
            rel_data <= beat_data;
        end
    end

endmodule
