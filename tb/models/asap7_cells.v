// CLOCK GATE
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch <= ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

// SET-RESET FLOP
module DFFASRHQNx1_ASAP7_75t_L (
    output wire QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    reg state_n;

    // SETN low clears the inverted state (Q high) and wins over RESETN, as in the Liberty clear_preset_var.
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            state_n <= 1'b0;
        else if (!RESETN)
            state_n <= 1'b1;
        else
            state_n <= ~D;
    end

    assign QN = state_n;

endmodule
