// Four-phase register port bridge between clk_reg and clk_core.
module kadina_reg_bridge (
    input  wire        scan_en,

    // REGISTER PORT (clk_reg)
    input  wire        clk_reg,
    input  wire        rst_reg,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // REGISTER FILE SIDE (clk_core)
    input  wire        clk_core,
    input  wire        rst_core,
    output reg         access,
    output wire        access_write,
    output wire [15:0] access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    // REG HALF
    reg        req_level;
    reg        hold_write;
    reg [15:0] hold_addr;
    reg [31:0] hold_wdata;
    wire       ack_seen;

    reg        ack_level;
    reg [31:0] hold_rdata;

    kadina_sync ack_sync (
        .clk (clk_reg),
        .rst (rst_reg),
        .d   (ack_level),
        .q   (ack_seen)
    );

    // A new request waits until the core has dropped the previous acknowledge.
    wire capture = reg_req & ~req_level & ~reg_ack & ~ack_seen;
    wire complete = req_level & ack_seen;

    always @(posedge clk_reg) begin
        if (rst_reg) begin
            req_level <= 1'b0;
            reg_ack <= 1'b0;
        end else if (capture) begin
            req_level <= 1'b1;
        end else if (complete) begin
            req_level <= 1'b0;
            reg_ack <= 1'b1;
        end else if (reg_ack & ~reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    wire request_clk;

    kadina_clock_gate request_gate (
        .clk         (clk_reg),
        .enable      (capture | rst_reg),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        hold_write <= reg_write;
        hold_addr <= reg_addr;
        hold_wdata <= reg_wdata;
    end

    wire response_clk;

    kadina_clock_gate response_gate (
        .clk         (clk_reg),
        .enable      (complete | rst_reg),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // hold_rdata is stable while ack_level is high, so it is sampled here without a synchronizer.
    always @(posedge response_clk) begin
        if (rst_reg)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= hold_rdata;
    end

    // CORE HALF
    wire req_seen;

    kadina_sync req_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (req_level),
        .q   (req_seen)
    );

    always @(posedge clk_core) begin
        if (rst_core) begin
            access <= 1'b0;
            ack_level <= 1'b0;
        end else if (req_seen & ~ack_level & ~access) begin
            access <= 1'b1;
        end else if (access) begin
            access <= 1'b0;
            ack_level <= 1'b1;
        end else if (ack_level & ~req_seen) begin
            ack_level <= 1'b0;
        end
    end

    wire rdata_clk;

    kadina_clock_gate rdata_gate (
        .clk         (clk_core),
        .enable      (access | rst_core),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        hold_rdata <= access_rdata;
    end

    // The held request fields cross to clk_core unsynchronized. They are stable from before
    // req_level rises until after the core has seen it fall.
    assign access_write = hold_write;
    assign access_addr = hold_addr;
    assign access_wdata = hold_wdata;

endmodule
