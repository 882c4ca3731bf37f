// Stamp, dwell and port sharing of the four slots in flight, and the slot in progress.
module rld_slice_slot_context (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SLOT INPUTS FROM THE PIN REGISTERS
    input  logic        slot_start,
    input  logic [8:0]  slot_index,
    input  logic [7:0]  slot_seq,
    input  logic [31:0] sf_number,
    input  logic        dwell_active,
    input  logic [1:0]  dwell_port,
    input  logic [4:0]  dwell_beam,
    input  logic [1:0]  dwell_share,
    input  logic [1:0]  dwell_rank,

    // SLOT IN PROGRESS
    output logic        running,
    output logic        running_now,
    output logic [7:0]  seq_now,
    output logic        active_now,

    // RELEASE PORT
    input  logic [1:0]  release_slot,
    output logic [1:0]  release_share,
    output logic [1:0]  release_rank,
    output logic [1:0]  release_port,

    // STAMP PORT
    input  logic [1:0]  stamp_slot,
    output logic [31:0] stamp_sf_number,
    output logic [8:0]  stamp_slot_index,
    output logic [4:0]  stamp_beam
);

    // CURRENT SLOT
    logic [7:0] current_seq;
    logic       current_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            current_seq    <= 8'd0;
            current_active <= 1'b0;
        end else if (slot_start) begin
            running        <= 1'b1;
            current_seq    <= slot_seq;
            current_active <= dwell_active;
        end
    end

    // A beat in the first cycle of a slot belongs to it, so the pin registers take precedence
    assign running_now = running || slot_start;
    assign seq_now     = slot_start ? slot_seq : current_seq;
    assign active_now  = slot_start ? dwell_active : (running && current_active);

    // ENTRIES
    logic [31:0] entry_sf_number  [4];
    logic [8:0]  entry_slot_index [4];
    logic [4:0]  entry_beam       [4];
    logic [1:0]  entry_port       [4];
    logic [1:0]  entry_share      [4];
    logic [1:0]  entry_rank       [4];

    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic entry_clk;

        rld_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_start && (slot_seq[1:0] == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [51:0] stored;

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= 52'd0;
            end else begin
                stored <= {sf_number, slot_index, dwell_beam, dwell_port, dwell_share, dwell_rank};
            end
        end

        assign {entry_sf_number[i], entry_slot_index[i], entry_beam[i], entry_port[i], entry_share[i], entry_rank[i]} = stored;
    end

    // READ PORTS
    assign release_share    = entry_share[release_slot];
    assign release_rank     = entry_rank[release_slot];
    assign release_port     = entry_port[release_slot];
    assign stamp_sf_number  = entry_sf_number[stamp_slot];
    assign stamp_slot_index = entry_slot_index[stamp_slot];
    assign stamp_beam       = entry_beam[stamp_slot];

endmodule
