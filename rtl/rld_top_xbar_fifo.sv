// Eight-beat crossbar FIFO for the release bus of one slice, with its ready level.
module rld_top_xbar_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // FROM THE SLICE
    input  logic        write,
    input  logic [7:0]  write_tag,
    input  logic [63:0] write_data,
    output logic        ready,

    // HEAD, TO THE PORT ARBITERS
    output logic [3:0]  head_request, // head beat waiting, one bit an output port
    output logic [5:0]  head_tag,
    output logic [63:0] head_data,
    input  logic        pop
);

    localparam int DEPTH = 8;
    // A beat may land in each of the five edges after ready falls: the beat already
    // in the slice output register and three more presented on the sampled level.
    localparam int READY_LIMIT = DEPTH - 5;

    logic [71:0] storage [DEPTH];
    logic [DEPTH-1:0] entry_clk;
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic [1:0]  port_at_read;
    logic [1:0]  port_after_read;
    logic [1:0]  head_port_next;
    logic        head_valid_next;

    // STORAGE
    // No reset: an entry is read only after it has been written.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        rld_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write && write_pointer == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [71:0] entry;

        always_ff @(posedge entry_clk[i]) begin
            entry <= {write_tag, write_data};
        end

        assign storage[i] = entry;
    end

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + 4'(write) - 4'(pop);
        end
    end

    // OVERFLOW CHECK
    // A slice that keeps to the ready rule never writes a full FIFO.
    assert property (@(posedge clk) !(write && count == 4'(DEPTH)));

    // READY LEVEL
    // Taken from the count before this edge's pop, which can only overstate the fill.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= count + 4'(write) <= 4'(READY_LIMIT);
        end
    end

    // HEAD REQUEST
    // Registered from the next pointer state, so that the arbiters start from a flop
    // and not from the storage read mux.
    assign port_at_read    = storage[read_pointer][71:70];
    assign port_after_read = storage[read_pointer + 3'd1][71:70];
    assign head_valid_next = write || (count != 4'd0 && !(count == 4'd1 && pop));

    always_comb begin
        if (count == 4'd0 || (count == 4'd1 && pop)) begin
            head_port_next = write_tag[7:6];
        end else if (pop) begin
            head_port_next = port_after_read;
        end else begin
            head_port_next = port_at_read;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_request <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                head_request[p] <= head_valid_next && head_port_next == 2'(p);
            end
        end
    end

    assign head_tag  = storage[read_pointer][69:64];
    assign head_data = storage[read_pointer][63:0];

endmodule
