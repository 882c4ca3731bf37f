// Active and shadow hopping plans in two 512x32 SRAMs, shared by the slot read and the register block.
module rld_top_plan_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SLOT READ
    input  logic        slot_request,
    input  logic [8:0]  slot_index,
    input  logic        slot_plan,

    // REGISTER ACCESS TO THE SHADOW PLAN
    input  logic        access_request,
    input  logic        access_write,
    input  logic [8:0]  access_index,
    input  logic [31:0] access_data,
    input  logic        shadow_plan,
    output logic        access_grant,
    output logic        access_read_valid,

    // READ DATA, THREE EDGES AFTER THE REQUEST
    output logic [31:0] read_data
);

    logic        access_pending;
    logic        access_pending_write;
    logic        select_a;
    logic        select_b;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [31:0] write_data;
    logic        write_data_clk;
    logic        plan_next;
    logic [2:0]  plan_pipe;
    logic [2:0]  access_read_pipe;
    logic [31:0] read_data_a;
    logic [31:0] read_data_b;

    // REGISTER ACCESS REQUEST
    // Registered here, beside the write data gate, so that the gate's enable starts from a local
    // flop. The request is dropped in its grant cycle, and the register block leaves its plan state
    // on that grant. The reset acts on the clock edge, as in every register that the SRAM input
    // registers read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_pending       <= 1'b0;
            access_pending_write <= 1'b0;
        end else begin
            access_pending       <= access_request && !access_grant;
            access_pending_write <= access_write;
        end
    end

    // PORT ARBITRATION
    // The slot read wins, and a register access waits for the next cycle.
    assign access_grant = access_pending && !slot_request;
    assign plan_next    = slot_request ? slot_plan : shadow_plan;

    // SRAM INPUT REGISTERS
    // The plans are kept through a core reset, so no reset may change what the macros sample
    // between two edges. Select, write and read are cleared on the clock, which runs through the
    // reset, and the address and write data are not cleared.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_a <= 1'b0;
            select_b <= 1'b0;
            write    <= 1'b0;
            read     <= 1'b0;
        end else begin
            select_a <= (slot_request || access_grant) && !plan_next;
            select_b <= (slot_request || access_grant) && plan_next;
            write    <= access_grant && access_pending_write;
            read     <= slot_request || (access_grant && !access_pending_write);
        end
    end

    always_ff @(posedge clk) begin
        address <= slot_request ? slot_index : access_index;
    end

    rld_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (access_grant && access_pending_write),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        write_data <= access_data;
    end

    // PLAN MEMORIES
    rld_sram_512x32 u_plan_a (
        .clk        (clk),
        .select     (select_a),
        .write      (write),
        .read       (read),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data_a)
    );

    rld_sram_512x32 u_plan_b (
        .clk        (clk),
        .select     (select_b),
        .write      (write),
        .read       (read),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data_b)
    );

    // READ TRACKING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_pipe        <= '0;
            access_read_pipe <= '0;
        end else begin
            plan_pipe        <= {plan_pipe[1:0], plan_next};
            access_read_pipe <= {access_read_pipe[1:0], access_grant && !access_pending_write};
        end
    end

    assign read_data         = plan_pipe[2] ? read_data_b : read_data_a;
    assign access_read_valid = access_read_pipe[2];

endmodule
