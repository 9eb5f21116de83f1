// Integrated clock gate built on the kit ICG cell.
module kadina_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L gate (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
