// APB3 side of the register block: ID and STATUS, and the request handshake to the core.
module rld_top_apb (
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        scan_en,

    // APB3
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    output logic        irq,

    // FROM THE CORE, ASYNCHRONOUS
    input  logic        core_ready,   // already synchronized to pclk
    input  logic [3:0]  core_status,  // running, plan valid, swap armed, active plan
    input  logic        core_irq,
    input  logic        ack,
    input  logic [31:0] core_read_data,
    input  logic        core_error,

    // HELD REQUEST
    output logic        request,
    output logic [9:0]  hold_address,
    output logic [31:0] hold_write_data,
    output logic        hold_write
);

    localparam logic [31:0] IDENTIFICATION = 32'h524C_4401;

    logic        ack_sync;
    logic [3:0]  status_sync;
    logic        start;
    logic        local_register;
    logic        waiting;
    logic        load;
    logic        hold_clk;
    logic [31:0] status_word;

    // SYNCHRONIZERS
    // The acknowledge synchronizer has no reset, so an acknowledge from before a
    // presetn is still seen and no request starts until it has fallen.
    rld_sync #(.WIDTH(1)) u_ack_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .async_in (ack),
        .sync_out (ack_sync)
    );

    rld_sync #(.WIDTH(4)) u_status_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (core_status),
        .sync_out (status_sync)
    );

    rld_sync #(.WIDTH(1)) u_irq_sync (
        .clk      (pclk),
        .rst_n    (rst_n),
        .async_in (core_irq),
        .sync_out (irq)
    );

    // DECODE
    assign start          = psel && penable && !waiting && !pready;
    assign local_register = paddr[11:3] == 9'd0;
    assign load           = waiting && core_ready && !request && !ack_sync;
    assign status_word    = {27'd0, status_sync, !core_ready};

    // HELD ADDRESS AND DATA
    // No reset, and loaded only while neither request nor acknowledge is high, so
    // the core never samples them while they change.
    rld_clock_gate u_hold_gate (
        .clk         (pclk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_address    <= paddr[11:2];
        hold_write_data <= pwdata;
        hold_write      <= pwrite;
    end

    // ACCESS SEQUENCE
    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            request <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= '0;
        end else begin
            pready <= 1'b0;
            if (start && local_register) begin
                pready  <= 1'b1;
                pslverr <= 1'b0;
                prdata  <= paddr[2] ? status_word : IDENTIFICATION;
            end else if (start && !core_ready) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
                prdata  <= '0;
            end else if (start) begin
                waiting <= 1'b1;
            end else if (waiting && !core_ready) begin
                waiting <= 1'b0;
                request <= 1'b0;
                pready  <= 1'b1;
                pslverr <= 1'b1;
                prdata  <= '0;
            end else if (load) begin
                request <= 1'b1;
            end else if (waiting && request && ack_sync) begin
                waiting <= 1'b0;
                request <= 1'b0;
                pready  <= 1'b1;
                pslverr <= core_error;
                prdata  <= core_read_data;
            end
        end
    end

endmodule
