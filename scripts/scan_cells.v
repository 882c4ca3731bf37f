// Zero-delay models of the kit's clock gates and latches for the netlist simulations.

// CLOCK GATES
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
    input  GATE;
    input  SCE;
    input  CLK;
    output GCLK;
    reg    enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
    input  GATE;
    input  CLK;
    output GCLK;
    reg    enable;

    always @(CLK or GATE)
        if (!CLK)
            enable <= GATE;

    assign GCLK = CLK & enable;
endmodule

// LATCHES
// Yosys models these with blocking assignments. Here they update with nonblocking ones, so a flop
// clocked on the edge that opens a latch still takes the latch's old value, as the silicon does.
module sg13g2_dlhq_1 (D, GATE, Q);
    input      D;
    input      GATE;
    output reg Q;

    always @(D or GATE)
        if (GATE)
            Q <= D;
endmodule

module sg13g2_dlhrq_1 (D, GATE, RESET_B, Q);
    input      D;
    input      GATE;
    input      RESET_B;
    output reg Q;

    always @(D or GATE or RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else if (GATE)
            Q <= D;
endmodule

module sg13g2_dlhr_1 (D, GATE, RESET_B, Q, Q_N);
    input      D;
    input      GATE;
    input      RESET_B;
    output reg Q;
    output     Q_N;

    always @(D or GATE or RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else if (GATE)
            Q <= D;

    assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
    input      D;
    input      GATE_N;
    input      RESET_B;
    output reg Q;

    always @(D or GATE_N or RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else if (!GATE_N)
            Q <= D;
endmodule

module sg13g2_dllr_1 (D, GATE_N, RESET_B, Q, Q_N);
    input      D;
    input      GATE_N;
    input      RESET_B;
    output reg Q;
    output     Q_N;

    always @(D or GATE_N or RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else if (!GATE_N)
            Q <= D;

    assign Q_N = ~Q;
endmodule
