// Reset synchronizers of both clock domains and the core reset state seen on pclk.
module rld_top_reset (
    input  logic clk_core,
    input  logic pclk,
    input  logic core_rst_n,
    input  logic presetn,
    input  logic test_mode,
    output logic core_rst_sync_n,
    output logic apb_rst_sync_n,
    output logic core_ready_apb   // core out of reset, on pclk
);

    rld_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    rld_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_sync_n)
    );

    // Both edges of the core reset reach pclk through the synchronizer, so the APB side never
    // decides an access in the middle of an asynchronous assertion. It has no reset, because a
    // presetn must not make the core look as if it were in reset.
    rld_sync #(.WIDTH(1)) u_core_state_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .async_in (core_rst_sync_n),
        .sync_out (core_ready_apb)
    );

endmodule
