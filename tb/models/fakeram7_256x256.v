module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 256;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // FAULT INJECTION
    reg [8*16-1:0] fault_name;
    reg            fault_enable;

    initial begin
        fault_enable = 1'b0;
        if ($value$plusargs("mem_fault=%s", fault_name))
            fault_enable = (fault_name == "staging");
    end

    function [BITS-1:0] read_word;
        input [ADDR_WIDTH-1:0] address;
        input [BITS-1:0]       stored;
        begin
            read_word = stored;
            if (fault_enable && address == 8'h5A)
                read_word[17] = 1'b0;
        end
    endfunction

    // READ FIRST, THEN OVERWRITE
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= read_word(addr_in, mem[addr_in]);
            if (we_in)
                mem[addr_in] <= wd_in;
        end
    end

endmodule
