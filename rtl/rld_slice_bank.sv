// Payload bank with its eight-word write queue; a release read always wins the port.
module rld_slice_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WRITE QUEUE
    input  logic        push,
    input  logic [8:0]  push_address,
    input  logic [63:0] push_data,
    output logic        full,

    // RELEASE READ
    input  logic        read,
    input  logic [8:0]  read_address,
    output logic [63:0] read_data
);

    localparam int DEPTH = 8;

    // QUEUE STORAGE
    logic [8:0]  entry_address [DEPTH];
    logic [63:0] entry_data    [DEPTH];
    logic [2:0]  head;
    logic [2:0]  tail;
    logic [3:0]  count;
    logic        pop;

    assign full = (count == 4'(DEPTH));
    assign pop  = !read && (count != 4'd0);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        rld_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (tail == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [72:0] stored;

        // Storage has no reset: an entry is read only after a push has written it
        always_ff @(posedge entry_clk) begin
            stored <= {push_address, push_data};
        end

        assign {entry_address[i], entry_data[i]} = stored;
    end

    // QUEUE POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head  <= 3'd0;
            tail  <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                tail <= tail + 3'd1;
            end
            if (pop) begin
                head <= head + 3'd1;
            end
            count <= count + 4'(push) - 4'(pop);
        end
    end

    // SRAM COMMAND REGISTER
    logic       command_select;
    logic       command_write;
    logic       command_read;
    logic [8:0] command_address;
    logic [63:0] command_data;
    logic       command_clk;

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
        command_address <= read ? read_address : entry_address[head];
        command_data    <= entry_data[head];
    end

    // MACRO
    rld_sram_512x64 u_sram (
        .clk        (clk),
        .select     (command_select),
        .write      (command_write),
        .read       (command_read),
        .address    (command_address),
        .write_data (command_data),
        .read_data  (read_data)
    );

endmodule
