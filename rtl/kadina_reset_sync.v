// Reset synchronizer with asynchronous assertion and synchronous release.
module kadina_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    wire first_qn;
    wire second_qn;

    // First stage is set (QN low) in reset and loads QN high on the first edge after release.
    DFFASRHQNx1_ASAP7_75t_L first_stage (
        .QN     (first_qn),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_n_in),
        .CLK    (clk)
    );

    // Second stage is preset (QN high) in reset and follows the inverted first stage, so QN is the active-high reset.
    DFFASRHQNx1_ASAP7_75t_L second_stage (
        .QN     (second_qn),
        .D      (first_qn),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    assign reset_out = second_qn;

endmodule
