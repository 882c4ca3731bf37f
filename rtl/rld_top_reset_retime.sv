// Reset register next to one slice, with the pin taken in test mode after it.
module rld_top_reset_retime (
    input  logic clk,
    input  logic rst_in_n,
    input  logic rst_pin_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= 1'b0;
        end else begin
            stage <= 1'b1;
        end
    end

    // The pin drives the reset in test mode, so scan shift never resets the slice
    assign rst_out_n = test_mode ? rst_pin_n : stage;

endmodule
