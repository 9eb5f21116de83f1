// Control and status registers on the core clock.
module kadina_reg_file #(
    parameter LANES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // BRIDGE ACCESS
    input  wire        access,          // one-cycle strobe
    input  wire        write,
    input  wire [15:0] addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata,

    // EVENTS
    input  wire        warp_drained,
    input  wire        warp_error,
    input  wire        datapath_busy,

    // BIST
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire [11:0] bist_fail,
    output reg         bist_start,
    output reg  [11:0] bist_select,

    output wire        port_enable
);

    // Ports stay closed for this many cycles after a start write before the idle check, so that a
    // transfer accepted in the closing cycle has reached the queues and the window.
    localparam START_SETTLE = 3'd4;

    localparam [31:0] ID_VALUE = {16'h4B48, 8'h00, LANES[7:0]};

    // DECODE
    // The two low address bits select a byte and are ignored, as for every 32-bit register.
    wire [15:0] word_addr = {addr[15:2], 2'b00};
    wire write_access = access & write;
    wire write_control = write_access & (word_addr == 16'h0004);
    wire write_warp_count = write_access & (word_addr == 16'h000C);
    wire write_error_count = write_access & (word_addr == 16'h0010);
    wire write_bist_control = write_access & (word_addr == 16'h0014);
    wire start_request = write_bist_control & wdata[16];

    // REGISTERS
    reg        control_enable;
    reg [31:0] warp_count;
    reg [31:0] error_count;
    reg        bist_done_flag;
    reg        bist_refused;
    reg        start_pending;
    reg [2:0]  start_wait;

    wire bist_engaged = bist_busy | start_pending | bist_start;

    wire register_clk;

    kadina_clock_gate register_gate (
        .clk         (clk),
        .enable      (access | warp_drained | warp_error | bist_done | start_pending | bist_start | rst),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always @(posedge register_clk) begin
        if (rst) begin
            control_enable <= 1'b1;
            warp_count <= 32'd0;
            error_count <= 32'd0;
            bist_select <= 12'd0;
            bist_done_flag <= 1'b0;
            bist_refused <= 1'b0;
            bist_start <= 1'b0;
            start_pending <= 1'b0;
            start_wait <= 3'd0;
        end else begin
            if (write_control)
                control_enable <= wdata[0];

            // A write and an increment in the same cycle give the written value plus one.
            warp_count <= (write_warp_count ? wdata : warp_count) + {31'd0, warp_drained};
            error_count <= (write_error_count ? wdata : error_count) + {31'd0, warp_error};

            if (write_bist_control)
                bist_select <= wdata[11:0];

            // BIST START
            bist_start <= 1'b0;
            if (start_request & bist_engaged) begin
                bist_refused <= 1'b1;
            end else if (start_request) begin
                start_pending <= 1'b1;
                start_wait <= START_SETTLE;
            end else if (start_pending & (start_wait != 3'd0)) begin
                start_wait <= start_wait - 3'd1;
            end else if (start_pending) begin
                start_pending <= 1'b0;
                if (datapath_busy) begin
                    bist_refused <= 1'b1;
                end else begin
                    bist_start <= 1'b1;
                    bist_refused <= 1'b0;
                    bist_done_flag <= 1'b0;
                end
            end

            if (bist_done)
                bist_done_flag <= 1'b1;
        end
    end

    assign port_enable = control_enable & ~start_pending & ~bist_start;

    // READ MUX
    always @(*) begin
        case (word_addr)
            16'h0000: rdata = ID_VALUE;
            16'h0004: rdata = {31'd0, control_enable};
            16'h0008: rdata = {28'd0, bist_refused, bist_done_flag, bist_engaged, datapath_busy};
            16'h000C: rdata = warp_count;
            16'h0010: rdata = error_count;
            16'h0014: rdata = {20'd0, bist_select};
            16'h0018: rdata = {20'd0, bist_fail};
            default:  rdata = 32'd0;
        endcase
    end

endmodule
