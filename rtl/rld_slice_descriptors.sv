// Descriptor table with its write queue and the valid array kept in flops.
module rld_slice_descriptors #(
    parameter int CARRIERS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // WRITE FROM THE PARSER
    input  logic                push,
    input  logic [7:0]          push_tag,
    input  logic [2:0]          push_carrier,
    input  logic [5:0]          push_length,
    input  logic [7:0]          push_terminal,

    // READ FROM THE SEQUENCER
    input  logic                read,
    input  logic [4:0]          read_row,
    input  logic [2:0]          read_carrier,
    output logic [31:0]         read_data,

    // VALID ARRAY
    input  logic                clear,
    input  logic [4:0]          clear_row,
    input  logic [4:0]          valid_row,
    output logic [CARRIERS-1:0] valid_bits,

    // QUEUED WRITES FOR ONE SLOT
    input  logic [1:0]          query_slot,
    output logic                write_pending
);

    localparam int DEPTH = 8;

    // QUEUE STORAGE
    logic [7:0] entry_tag      [DEPTH];
    logic [2:0] entry_carrier  [DEPTH];
    logic [5:0] entry_length   [DEPTH];
    logic [7:0] entry_terminal [DEPTH];
    logic [DEPTH-1:0] occupied;
    logic [2:0] head;
    logic [2:0] tail;
    logic       pop;

    assign pop = !read && occupied[head];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        rld_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (tail == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [24:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= {push_tag, push_carrier, push_length, push_terminal};
        end

        assign {entry_tag[i], entry_carrier[i], entry_length[i], entry_terminal[i]} = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
            head     <= 3'd0;
            tail     <= 3'd0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push && (tail == 3'(i))) begin
                    occupied[i] <= 1'b1;
                end else if (pop && (head == 3'(i))) begin
                    occupied[i] <= 1'b0;
                end
            end
            if (push) begin
                tail <= tail + 3'd1;
            end
            if (pop) begin
                head <= head + 3'd1;
            end
        end
    end

    // A slot is released only once none of its writes wait here
    always_comb begin
        write_pending = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (occupied[i] && (entry_tag[i][1:0] == query_slot)) begin
                write_pending = 1'b1;
            end
        end
    end

    // SRAM COMMAND REGISTER
    logic        command_select;
    logic        command_write;
    logic        command_read;
    logic [7:0]  command_address;
    logic [31:0] command_data;
    logic        command_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_select <= 1'b0;
            command_write  <= 1'b0;
            command_read   <= 1'b0;
        end else begin
            command_select <= read || pop;
            command_write  <= pop;
            command_read   <= read;
        end
    end

    rld_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (read || pop),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (read) begin
            command_address <= {read_row, read_carrier};
        end else begin
            command_address <= {entry_tag[head][4:0], entry_carrier[head]};
        end
        command_data <= {10'd0, entry_tag[head], entry_length[head], entry_terminal[head]};
    end

    // MACRO
    rld_sram_256x32 u_sram (
        .clk        (clk),
        .select     (command_select),
        .write      (command_write),
        .read       (command_read),
        .address    (command_address),
        .write_data (command_data),
        .read_data  (read_data)
    );

    // VALID ARRAY
    // A row is cleared as its slot begins and a bit is set as the write command is loaded.
    logic [CARRIERS-1:0] valid_array [32];
    logic [4:0]          set_row;
    logic [2:0]          set_carrier;

    assign set_row     = entry_tag[head][4:0];
    assign set_carrier = entry_carrier[head];

    for (genvar row = 0; row < 32; row++) begin : g_row
        logic row_clear;
        logic row_set;
        logic row_clk;

        assign row_clear = clear && (clear_row == 5'(row));
        assign row_set   = pop && (set_row == 5'(row));

        rld_clock_gate u_gate (
            .clk         (clk),
            .enable      (row_clear || row_set),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        logic [CARRIERS-1:0] bits;

        always_ff @(posedge row_clk or negedge rst_n) begin
            if (!rst_n) begin
                bits <= '0;
            end else if (row_clear) begin
                bits <= '0;
            end else begin
                for (int c = 0; c < CARRIERS; c++) begin
                    if (set_carrier == 3'(c)) begin
                        bits[c] <= 1'b1;
                    end
                end
            end
        end

        assign valid_array[row] = bits;
    end

    assign valid_bits = valid_array[valid_row];

endmodule
