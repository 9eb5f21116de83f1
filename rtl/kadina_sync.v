// Two-flop synchronizer for level signals.
module kadina_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    // Both stages reset so that a domain reset also flushes a stale level.
    always @(posedge clk) begin
        if (rst) begin
            meta <= {WIDTH{1'b0}};
            stable <= {WIDTH{1'b0}};
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
