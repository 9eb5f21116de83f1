`timescale 1ps/1ps

module kadina_mbist_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg clock_running = 1'b1;

    // The clock stops at the end instead of $finish, because the runner checks that the last line of
    // stdout is the verdict and Verilator prints its $finish and summary lines there.
    initial begin
        $c("Verilated::threadContextp()->quiet(true);");
        while (clock_running)
            #500 clk = ~clk;
    end

    // BIST ENGINE
    reg         start = 1'b0;
    reg  [11:0] select = 12'd0;
    wire        busy;
    wire        done;
    wire [11:0] macro_fail;
    wire [11:0] fail;
    wire        bist_active;
    wire [11:0] bist_ce;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire        bist_pattern;
    wire        bist_checker;
    wire        bist_compare;
    wire        bist_clear;

    kadina_mbist dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .start        (start),
        .select       (select),
        .busy         (busy),
        .done         (done),
        .macro_fail   (macro_fail),
        .fail         (fail),
        .bist_active  (bist_active),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear)
    );

    // WRAPPERS
    reg  [11:0]   func_ce = 12'd0;
    reg           func_we = 1'b0;
    reg  [7:0]    func_addr = 8'd0;
    reg  [255:0]  func_wdata = 256'd0;
    wire [1023:0] buffer_rdata;
    wire [1023:0] staging_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : buffer
            kadina_buffer_ram ram (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (1'b0),
                .ce           (func_ce[bank]),
                .we           (func_we),
                .addr         (func_addr),
                .wdata        (func_wdata[127:0]),
                .rdata        (buffer_rdata[128*bank+127:128*bank]),
                .bist_active  (bist_active),
                .bist_ce      (bist_ce[bank]),
                .bist_we      (bist_we),
                .bist_addr    (bist_addr),
                .bist_pattern (bist_pattern),
                .bist_checker (bist_checker),
                .bist_compare (bist_compare),
                .bist_clear   (bist_clear),
                .bist_fail    (macro_fail[bank])
            );
        end
        for (bank = 0; bank < 4; bank = bank + 1) begin : staging
            kadina_staging_ram ram (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (1'b0),
                .ce           (func_ce[8+bank]),
                .we           (func_we),
                .addr         (func_addr),
                .wdata        (func_wdata),
                .rdata        (staging_rdata[256*bank+255:256*bank]),
                .bist_active  (bist_active),
                .bist_ce      (bist_ce[8+bank]),
                .bist_we      (bist_we),
                .bist_addr    (bist_addr),
                .bist_pattern (bist_pattern),
                .bist_checker (bist_checker),
                .bist_compare (bist_compare),
                .bist_clear   (bist_clear),
                .bist_fail    (macro_fail[8+bank])
            );
        end
    endgenerate

    // CHECK HELPERS
    integer errors = 0;

    task check;
        input        condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t: %0s", $time, message);
            end
        end
    endtask

    // Every selected macro must see 10 operations per address and background.
    integer operations [0:11];
    integer unselected_requests = 0;
    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 12; index = index + 1) begin
            if (bist_ce[index])
                operations[index] = operations[index] + 1;
            if (bist_ce[index] && !select[index])
                unselected_requests = unselected_requests + 1;
        end
    end

    // Every selected macro must compare 5 reads per address and background.
    reg [31:0] compares [0:11];

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : buffer_compares
            always @(posedge clk)
                if (buffer[bank].ram.check_enable)
                    compares[bank] = compares[bank] + 1;
        end
        for (bank = 0; bank < 4; bank = bank + 1) begin : staging_compares
            always @(posedge clk)
                if (staging[bank].ram.check_enable)
                    compares[8+bank] = compares[8+bank] + 1;
        end
    endgenerate

    // Staging macro accesses, which must be exactly the BIST operations while BIST runs.
    integer staging_accesses [0:3];

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : staging_access_count
            always @(posedge clk)
                if (staging[bank].ram.macro.ce_in)
                    staging_accesses[bank] = staging_accesses[bank] + 1;
        end
    endgenerate

    integer cycles;

    // Raised only while BIST is active, so every request meets the BIST select.
    reg request_in_bist = 1'b0;

    always @(negedge clk)
        if (request_in_bist)
            func_ce = bist_active ? 12'hF00 : 12'h000;

    task run_bist;
        input  [11:0] mask;
        begin
            for (index = 0; index < 12; index = index + 1) begin
                operations[index] = 0;
                compares[index] = 0;
            end
            for (index = 0; index < 4; index = index + 1)
                staging_accesses[index] = 0;
            @(negedge clk);
            select = mask;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            check(busy, "busy not raised after start");
            cycles = 1;
            while (!done && cycles < 8000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            check(done, "done never pulsed");
            check(!busy, "busy still high at done");
            for (index = 0; index < 12; index = index + 1)
            begin
                check(operations[index] == (mask[index] ? 5120 : 0), "wrong operation count");
                check(compares[index] == (mask[index] ? 2560 : 0), "wrong compare count");
            end
            for (index = 0; index < 4; index = index + 1)
                check(staging_accesses[index] == (mask[8+index] ? 5120 : 0), "staging macro accesses differ from BIST");
            $display("BIST select %03h: %0d cycles, fail %03h", mask, cycles, fail);
            @(negedge clk);
            check(!done, "done longer than one cycle");
        end
    endtask

    // FUNCTIONAL ACCESS
    task func_access;
        input [11:0]  mask;
        input         write;
        input [7:0]   address;
        input [255:0] data;
        begin
            func_ce = mask;
            func_we = write;
            func_addr = address;
            func_wdata = data;
            @(negedge clk);
            func_ce = 12'd0;
            func_we = 1'b0;
        end
    endtask

    reg [8*16-1:0] fault_name;
    reg [11:0]     fault_expected;
    reg [255:0]    pattern_a;
    reg [255:0]    pattern_b;

    initial begin
        fault_expected = 12'h000;
        if ($value$plusargs("mem_fault=%s", fault_name)) begin
            if (fault_name == "buffer")
                fault_expected = 12'h0FF;
            else if (fault_name == "staging")
                fault_expected = 12'hF00;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);

        // ALL MACROS
        run_bist(12'hFFF);
        check(fail == fault_expected, "fail flags differ from injected fault");
        check(macro_fail == fault_expected, "wrapper flags differ from injected fault");

        // SUBSET
        run_bist(12'hA5C);
        check(fail == (fault_expected & 12'hA5C), "subset fail flags wrong");
        check(macro_fail == (fault_expected & 12'hA5C), "flags not cleared at start");
        check(unselected_requests == 0, "request to an unselected macro");

        // FAULTS SET FROM THE BENCH
        // One buffer bank and one staging macro get their model fault, so the comparators are
        // exercised even when no plusarg is given.
        buffer[3].ram.macro.fault_enable = 1'b1;
        staging[1].ram.macro.fault_enable = 1'b1;
        run_bist(12'hFFF);
        check(fail == (fault_expected | 12'h208), "bench-injected fault not flagged exactly");
        buffer[3].ram.macro.fault_enable = (fault_expected == 12'h0FF);
        staging[1].ram.macro.fault_enable = (fault_expected == 12'hF00);

        // FUNCTIONAL REQUEST DURING BIST
        // The staging interface register also loads on a functional request while BIST has the
        // macro, and such a load must not reach it.
        func_we = 1'b1;
        func_addr = 8'h5A;
        func_wdata = {8{32'hDEAD_BEEF}};
        request_in_bist = 1'b1;
        run_bist(12'hA00);
        request_in_bist = 1'b0;
        func_ce = 12'd0;
        func_we = 1'b0;
        check(fail == (fault_expected & 12'hA00), "functional request disturbed BIST");

        // FUNCTIONAL PATH AFTER BIST
        // Read-first, overwrite, one cycle from interface register to rd_out.
        pattern_a = {8{32'hA5A5_0F0F}};
        pattern_b = {8{32'h1234_5678}};
        func_access(12'hFFF, 1'b1, 8'h40, pattern_a);
        func_access(12'hFFF, 1'b1, 8'h40, pattern_b);
        @(negedge clk);
        check(buffer_rdata[127:0] == pattern_a[127:0], "buffer read-first data wrong");
        check(staging_rdata[255:0] == pattern_a, "staging read-first data wrong");
        func_access(12'hFFF, 1'b0, 8'h40, 256'd0);
        @(negedge clk);
        check(buffer_rdata[1023:896] == pattern_b[127:0], "buffer overwrite wrong");
        check(staging_rdata[1023:768] == pattern_b, "staging overwrite wrong");
        repeat (3) @(negedge clk);
        check(staging_rdata[1023:768] == pattern_b, "rd_out not held while idle");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL %0d errors", errors);
        clock_running = 1'b0;
    end

endmodule
