// Staging macro wrapper with interface register and BIST compare.
module kadina_staging_ram (
    input  wire             clk,
    input  wire             rst,
    input  wire             scan_en,

    // FUNCTIONAL PORT
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [255:0]     wdata,
    output wire [255:0]     rdata,     // raw macro output, valid 218 ps after the edge

    // BIST PORT
    input  wire             bist_active,
    input  wire             bist_ce,
    input  wire             bist_we,
    input  wire [7:0]       bist_addr,
    input  wire             bist_pattern,
    input  wire             bist_checker,
    input  wire             bist_compare,
    input  wire             bist_clear,
    output reg              bist_fail
);

    localparam WIDTH = 256;

    // BACKGROUND WORD
    localparam [WIDTH-1:0] ODD_BITS = {(WIDTH/2){2'b10}};

    function [WIDTH-1:0] background;
        input pattern;
        input checkerboard;
        input address_lsb;
        begin
            background = {WIDTH{pattern ^ (checkerboard & address_lsb)}} ^ (checkerboard ? ODD_BITS : {WIDTH{1'b0}});
        end
    endfunction

    // REQUEST MUX
    wire             request_ce = bist_active ? bist_ce : ce;
    wire             request_we = bist_active ? bist_we : we;
    wire [7:0]       request_addr = bist_active ? bist_addr : addr;
    wire [WIDTH-1:0] request_wdata = bist_active ? background(bist_pattern, bist_checker, bist_addr[0]) : wdata;
    wire             request_check = bist_active & bist_ce & bist_compare & ~bist_we;

    // INTERFACE REGISTER
    reg             macro_ce;
    reg             macro_we;
    reg [7:0]       macro_addr;
    reg [WIDTH-1:0] macro_wdata;
    reg             macro_check;
    reg             macro_pattern;
    reg             macro_checker;

    wire interface_clk;

    // The gate opens on either request, ahead of the BIST select. bist_active fans out to every
    // wrapper and is kept off the enable. A load with the selected request idle writes ce low, so
    // the macro sees no access.
    kadina_clock_gate interface_gate (
        .clk         (clk),
        .enable      (ce | bist_ce | macro_ce | rst),
        .test_enable (scan_en),
        .gated_clk   (interface_clk)
    );

    always @(posedge interface_clk) begin
        if (rst) begin
            macro_ce <= 1'b0;
            macro_we <= 1'b0;
            macro_check <= 1'b0;
        end else begin
            macro_ce <= request_ce;
            macro_we <= request_we;
            macro_check <= request_check;
        end
        macro_addr <= request_addr;
        macro_wdata <= request_wdata;
        macro_pattern <= bist_pattern;
        macro_checker <= bist_checker;
    end

    // MACRO
    fakeram7_256x256 macro (
        .rd_out  (rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // BIST COMPARE
    // The check bits move on at the macro edge, so they line up with rd_out in the following cycle.
    reg check_enable;
    reg check_pattern;
    reg check_checker;
    reg check_address_lsb;

    wire check_clk;

    kadina_clock_gate check_gate (
        .clk         (clk),
        .enable      (macro_check | check_enable | bist_clear | rst),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
    );

    wire mismatch = check_enable & (rdata != background(check_pattern, check_checker, check_address_lsb));

    always @(posedge check_clk) begin
        if (rst) begin
            check_enable <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            check_enable <= macro_check;
            bist_fail <= ~bist_clear & (bist_fail | mismatch);
        end
        check_pattern <= macro_pattern;
        check_checker <= macro_checker;
        check_address_lsb <= macro_addr[0];
    end

endmodule
