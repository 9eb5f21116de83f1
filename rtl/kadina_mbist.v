// March C- engine for the buffer and staging macros.
module kadina_mbist #(
    parameter MACROS = 12
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              scan_en,

    // CONTROL
    input  wire              start,
    input  wire [MACROS-1:0] select,
    output reg               busy,
    output reg               done,          // one-cycle pulse
    input  wire [MACROS-1:0] macro_fail,
    output wire [MACROS-1:0] fail,

    // WRAPPER REQUEST
    output wire              bist_active,
    output wire [MACROS-1:0] bist_ce,
    output wire              bist_we,
    output wire [7:0]        bist_addr,
    output wire              bist_pattern,
    output wire              bist_checker,
    output wire              bist_compare,
    output wire              bist_clear
);

    // Reads are checked three edges after issue (interface register, macro, fail flag).
    localparam DRAIN_CYCLES = 3'd4;

    // MARCH STATE
    reg              running;
    reg              draining;
    reg [2:0]        drain_count;
    reg              checkerboard;
    reg [2:0]        element;
    reg              second_op;
    reg [7:0]        address;
    reg [MACROS-1:0] selected;
    reg              clear_pending;

    // Elements 1 to 4 are read then write, 0 is write only, 5 is read only.
    wire two_ops = (element != 3'd0) & (element != 3'd5);
    wire is_write = (element == 3'd0) | second_op;
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire read_value = (element == 3'd2) | (element == 3'd4);
    wire write_value = (element == 3'd1) | (element == 3'd3);
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_done = last_address & (~two_ops | second_op);
    wire next_descending = (element == 3'd2) | (element == 3'd3);
    wire march_done = element_done & (element == 3'd5) & checkerboard;

    // STATE UPDATE
    wire state_clk;

    kadina_clock_gate state_gate (
        .clk         (clk),
        .enable      (start | busy | done | rst),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always @(posedge state_clk) begin
        if (rst) begin
            running <= 1'b0;
            draining <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            clear_pending <= 1'b0;
            selected <= {MACROS{1'b0}};
        end else begin
            done <= 1'b0;
            clear_pending <= 1'b0;

            if (start & ~busy) begin
                busy <= 1'b1;
                running <= 1'b1;
                clear_pending <= 1'b1;
                selected <= select;
                checkerboard <= 1'b0;
                element <= 3'd0;
                second_op <= 1'b0;
                address <= 8'd0;
            end else if (running & ~clear_pending) begin
                if (two_ops & ~second_op) begin
                    second_op <= 1'b1;
                end else begin
                    second_op <= 1'b0;
                    if (march_done) begin
                        running <= 1'b0;
                        draining <= 1'b1;
                        drain_count <= DRAIN_CYCLES;
                    end else if (element_done & (element == 3'd5)) begin
                        checkerboard <= 1'b1;
                        element <= 3'd0;
                        address <= 8'd0;
                    end else if (element_done) begin
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                    end else begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                end
            end else if (draining) begin
                drain_count <= drain_count - 3'd1;
                if (drain_count == 3'd1) begin
                    draining <= 1'b0;
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // WRAPPER REQUEST
    // The fail flags are cleared in the cycle after start, one cycle before the first operation reaches any wrapper.
    assign bist_active = busy;
    assign bist_ce = (running & ~clear_pending) ? selected : {MACROS{1'b0}};
    assign bist_we = is_write;
    assign bist_addr = address;
    assign bist_pattern = is_write ? write_value : read_value;
    assign bist_checker = checkerboard;
    assign bist_compare = ~is_write;
    assign bist_clear = clear_pending;

    assign fail = macro_fail & selected;

endmodule
