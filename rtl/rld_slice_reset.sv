// Slice reset retiming register, bypassed in test mode.
module rld_slice_reset (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic retimed;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            retimed <= 1'b0;
        end else begin
            retimed <= 1'b1;
        end
    end

    // The pin drives the reset in test mode, so scan shift never resets logic
    assign rst_out_n = test_mode ? rst_in_n : retimed;

endmodule
