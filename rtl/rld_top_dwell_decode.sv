// Slot state delay and dwell decode, with the port sharing count and rank of each slice.
module rld_top_dwell_decode (
    input  logic        clk,
    input  logic        rst_n,

    // SLOT STATE AT B + 2
    input  logic        slot_start,
    input  logic [8:0]  slot_index,
    input  logic [7:0]  slot_seq,
    input  logic [31:0] sf_number,
    input  logic        plan_valid,

    // DWELL RECORD, IN THE READ REGISTER AT B + 4
    input  logic [31:0] record,

    // DECODED SLOT AT B + 5
    output logic        out_start,
    output logic [8:0]  out_index,
    output logic [7:0]  out_seq,
    output logic [31:0] out_sf_number,
    output logic [3:0]  out_active,
    output logic [7:0]  out_port,  // two bits a slice
    output logic [19:0] out_beam,  // five bits a slice
    output logic [7:0]  out_share, // n - 1, two bits a slice
    output logic [7:0]  out_rank   // r, two bits a slice
);

    logic [1:0]  start_pipe;
    logic [8:0]  index_pipe  [2];
    logic [7:0]  seq_pipe    [2];
    logic [31:0] sf_pipe     [2];
    logic [1:0]  valid_pipe;
    logic [3:0]  active;
    logic [1:0]  port        [4];
    logic [2:0]  count       [4];
    logic [1:0]  rank        [4];
    logic [7:0]  share_next;
    logic [7:0]  rank_next;

    // SLOT STATE DELAY, B + 3 AND B + 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pipe <= '0;
            valid_pipe <= '0;
            for (int i = 0; i < 2; i++) begin
                index_pipe[i] <= '0;
                seq_pipe[i]   <= '0;
                sf_pipe[i]    <= '0;
            end
        end else begin
            start_pipe    <= {start_pipe[0], slot_start};
            valid_pipe    <= {valid_pipe[0], plan_valid};
            index_pipe[0] <= slot_index;
            seq_pipe[0]   <= slot_seq;
            sf_pipe[0]    <= sf_number;
            index_pipe[1] <= index_pipe[0];
            seq_pipe[1]   <= seq_pipe[0];
            sf_pipe[1]    <= sf_pipe[0];
        end
    end

    // PORT SHARING
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            active[k] = record[8*k+7] && valid_pipe[1];
            port[k]   = record[8*k+5 +: 2];
        end
        for (int k = 0; k < 4; k++) begin
            count[k] = '0;
            rank[k]  = '0;
            for (int j = 0; j < 4; j++) begin
                if (active[j] && port[j] == port[k]) begin
                    count[k] = count[k] + 3'd1;
                    if (j < k) begin
                        rank[k] = rank[k] + 2'd1;
                    end
                end
            end
        end
        for (int k = 0; k < 4; k++) begin
            share_next[2*k +: 2] = active[k] ? 2'(count[k] - 3'd1) : 2'd0;
            rank_next[2*k +: 2]  = active[k] ? rank[k] : 2'd0;
        end
    end

    // DECODE REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_start     <= 1'b0;
            out_index     <= '0;
            out_seq       <= '0;
            out_sf_number <= '0;
            out_active    <= '0;
            out_port      <= '0;
            out_beam      <= '0;
            out_share     <= '0;
            out_rank      <= '0;
        end else begin
            out_start     <= start_pipe[1];
            out_index     <= index_pipe[1];
            out_seq       <= seq_pipe[1];
            out_sf_number <= sf_pipe[1];
            out_active    <= active;
            out_share     <= share_next;
            out_rank      <= rank_next;
            for (int k = 0; k < 4; k++) begin
                out_port[2*k +: 2] <= record[8*k+5 +: 2];
                out_beam[5*k +: 5] <= record[8*k +: 5];
            end
        end
    end

endmodule
