// Shifts a pattern file through every scan chain of the netlist and records scan_out.
`timescale 1ns/10ps

module scan_tb;

    reg clk_core;
    reg clk_reg;
    reg rst_core_n = 1'b1;
    reg rst_reg_n = 1'b1;
    reg scan_en = 1'b1;

    `include "dut.vh"

    // CLOCKS
    // Both clocks start unknown and fall at 1 ns. A clock that is low from time zero gives the
    // clock-gate latches no event to open on, and they would pass an unknown first edge.
    initial begin
        #1;
        clk_core = 1'b0;
        clk_reg = 1'b0;
        #4;
        forever begin
            clk_core = ~clk_core;
            clk_reg = ~clk_reg;
            #5;
        end
    end

    // SHIFT LOOP
    // The clocks rise at 5 ns + 10 ns * cycle. Each pattern row is applied 4 ns before its edge,
    // and scan_out is sampled 1 ns before the edge.
    integer pattern_file;
    integer sample_file;
    integer cycle;
    reg [8*256-1:0] pattern_path;
    reg [8*256-1:0] sample_path;

    initial begin
        scan_in = '0;
        if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("samples=%s", sample_path)) begin
            $display("SCAN FAIL testbench needs +patterns= and +samples=");
            $finish;
        end
        pattern_file = $fopen(pattern_path, "r");
        sample_file = $fopen(sample_path, "w");
        if (pattern_file == 0 || sample_file == 0) begin
            $display("SCAN FAIL testbench cannot open its files");
            $finish;
        end

        cycle = 0;
        #1;
        while ($fscanf(pattern_file, "%b\n", scan_in) == 1) begin
            #3;
            $fdisplay(sample_file, "%b", scan_out);
            #7;
            cycle = cycle + 1;
        end

        $fclose(sample_file);
        $display("shifted %0d cycles", cycle);
        $finish;
    end

endmodule
