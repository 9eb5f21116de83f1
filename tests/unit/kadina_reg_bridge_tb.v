`timescale 1ps/1ps

module kadina_reg_bridge_tb;

    // CLOCKS
    reg     clk_core = 1'b0;
    reg     clk_reg = 1'b0;
    reg     clocks_running = 1'b1;
    integer reg_phase;
    integer phase_shift = 0;

    // The clocks stop at the end instead of $finish, because the runner checks that the last line of
    // stdout is the verdict and Verilator prints its $finish and summary lines there.
    initial begin
        $c("Verilated::threadContextp()->quiet(true);");
        while (clocks_running)
            #500 clk_core = ~clk_core;
    end

    // A reset may stretch one low phase of clk_reg to move its phase against clk_core.
    initial begin
        reg_phase = $urandom % 5000;
        $display("clk_reg phase %0d ps", reg_phase);
        #(reg_phase);
        while (clocks_running) begin
            #2500 clk_reg = ~clk_reg;
            if (!clk_reg && phase_shift != 0) begin
                #(phase_shift);
                phase_shift = 0;
            end
        end
    end

    // RESETS
    reg  rst_core_n = 1'b0;
    reg  rst_reg_n = 1'b0;
    wire rst_file;
    wire rst_bridge_core;
    wire rst_bridge_reg;

    kadina_reset_sync file_reset (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .reset_out  (rst_file)
    );

    kadina_reset_sync bridge_core_reset (
        .clk        (clk_core),
        .reset_n_in (rst_core_n & rst_reg_n),
        .reset_out  (rst_bridge_core)
    );

    kadina_reset_sync bridge_reg_reset (
        .clk        (clk_reg),
        .reset_n_in (rst_core_n & rst_reg_n),
        .reset_out  (rst_bridge_reg)
    );

    // DESIGN
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        access;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    reg         warp_drained = 1'b0;
    reg         warp_error = 1'b0;
    reg         datapath_busy = 1'b0;
    reg         bist_busy = 1'b0;
    reg         bist_done = 1'b0;
    reg  [11:0] bist_fail = 12'd0;
    wire        bist_start;
    wire [11:0] bist_select;
    wire        port_enable;

    kadina_reg_bridge bridge (
        .scan_en      (1'b0),
        .clk_reg      (clk_reg),
        .rst_reg      (rst_bridge_reg),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .rst_core     (rst_bridge_core),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    kadina_reg_file registers (
        .clk           (clk_core),
        .rst           (rst_file),
        .scan_en       (1'b0),
        .access        (access),
        .write         (access_write),
        .addr          (access_addr),
        .wdata         (access_wdata),
        .rdata         (access_rdata),
        .warp_drained  (warp_drained),
        .warp_error    (warp_error),
        .datapath_busy (datapath_busy),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .bist_start    (bist_start),
        .bist_select   (bist_select),
        .port_enable   (port_enable)
    );

    integer errors = 0;

    task check;
        input            condition;
        input [8*48-1:0] message;
        begin
            if (!condition) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR %0t: %0s", $time, message);
            end
        end
    endtask

    // EVENT AND BIST STUBS
    // Increments are forced into most counter write cycles to cover the write-plus-increment rule.
    integer bist_cycles = 0;

    always @(negedge clk_core) begin
        warp_drained = ($urandom % 8 == 0) ||
                       (access && access_write && access_addr == 16'h000C && $urandom % 4 != 0);
        warp_error = ($urandom % 8 == 0) ||
                     (access && access_write && access_addr == 16'h0010 && $urandom % 4 != 0);
        if ($urandom % 40 == 0)
            datapath_busy = ~datapath_busy;

        bist_done = 1'b0;
        if (rst_file) begin
            bist_busy = 1'b0;
            bist_fail = 12'd0;
        end else if (bist_start) begin
            bist_busy = 1'b1;
            bist_fail = 12'd0;
            bist_cycles = 30;
        end else if (bist_busy) begin
            bist_cycles = bist_cycles - 1;
            if (bist_cycles == 0) begin
                bist_busy = 1'b0;
                bist_done = 1'b1;
                bist_fail = $urandom;
            end
        end
    end

    // REGISTER MODEL
    reg        model_control;
    reg [31:0] model_warp;
    reg [31:0] model_error;
    reg [11:0] model_select;
    reg        model_done;
    reg        model_refused;
    reg        model_pending;
    reg [2:0]  model_wait;
    reg        model_start;
    reg        model_engaged;
    reg        model_start_request;
    reg        model_new_start;

    integer    access_count = 0;
    reg        last_write;
    reg [15:0] last_addr;
    reg [31:0] last_wdata;
    reg [31:0] last_read;

    integer warp_collisions = 0;
    integer error_collisions = 0;
    integer starts_accepted = 0;
    integer starts_refused = 0;

    function [31:0] model_read;
        input [15:0] address;
        begin
            case (address)
                16'h0000: model_read = 32'h4B48_0010;
                16'h0004: model_read = {31'd0, model_control};
                16'h0008: model_read = {28'd0, model_refused, model_done, model_engaged, datapath_busy};
                16'h000C: model_read = model_warp;
                16'h0010: model_read = model_error;
                16'h0014: model_read = {20'd0, model_select};
                16'h0018: model_read = {20'd0, bist_fail};
                default:  model_read = 32'd0;
            endcase
        end
    endfunction

    always @(posedge clk_core) begin
        if (rst_file) begin
            model_control = 1'b1;
            model_warp = 32'd0;
            model_error = 32'd0;
            model_select = 12'd0;
            model_done = 1'b0;
            model_refused = 1'b0;
            model_pending = 1'b0;
            model_wait = 3'd0;
            model_start = 1'b0;
        end else begin
            model_engaged = bist_busy | model_pending | model_start;
            check(port_enable == (model_control & ~model_pending & ~model_start), "port_enable mismatch");
            check(bist_start == model_start, "bist_start mismatch");
            check(bist_select == model_select, "bist_select mismatch");

            if (access) begin
                access_count = access_count + 1;
                last_write = access_write;
                last_addr = access_addr;
                last_wdata = access_wdata;
                last_read = model_read(access_addr);
                check(access_rdata == last_read, "register file read data mismatch");
            end

            if (access && access_write && access_addr == 16'h0004)
                model_control = access_wdata[0];
            if (access && access_write && access_addr == 16'h000C) begin
                model_warp = access_wdata;
                if (warp_drained)
                    warp_collisions = warp_collisions + 1;
            end
            if (access && access_write && access_addr == 16'h0010) begin
                model_error = access_wdata;
                if (warp_error)
                    error_collisions = error_collisions + 1;
            end
            model_warp = model_warp + warp_drained;
            model_error = model_error + warp_error;
            if (access && access_write && access_addr == 16'h0014)
                model_select = access_wdata[11:0];

            // Start is checked for idle four cycles after the ports close.
            model_start_request = access && access_write && access_addr == 16'h0014 && access_wdata[16];
            model_new_start = 1'b0;
            if (model_start_request && model_engaged) begin
                model_refused = 1'b1;
                starts_refused = starts_refused + 1;
            end else if (model_start_request) begin
                model_pending = 1'b1;
                model_wait = 3'd4;
            end else if (model_pending && model_wait != 3'd0) begin
                model_wait = model_wait - 3'd1;
            end else if (model_pending) begin
                model_pending = 1'b0;
                if (datapath_busy) begin
                    model_refused = 1'b1;
                    starts_refused = starts_refused + 1;
                end else begin
                    model_new_start = 1'b1;
                    model_refused = 1'b0;
                    model_done = 1'b0;
                    starts_accepted = starts_accepted + 1;
                end
            end
            if (bist_done)
                model_done = 1'b1;
            model_start = model_new_start;
        end
    end

    // RESET HOLDS THE PORT
    reg reg_side_in_reset = 1'b0;

    always @(posedge clk_reg)
        reg_side_in_reset <= rst_bridge_reg;

    always @(negedge clk_reg)
        if (reg_side_in_reset)
            check(!reg_ack, "reg_ack high during reset");

    integer reset_events = 0;

    always @(posedge rst_bridge_reg)
        reset_events = reset_events + 1;

    // RESET SYNCHRONIZER
    integer release_edges = 0;

    always @(negedge rst_core_n) begin
        #1;
        check(rst_file && rst_bridge_core, "core reset not asserted at once");
    end

    always @(negedge rst_reg_n) begin
        #1;
        check(rst_bridge_reg && rst_bridge_core, "bridge reset not asserted at once");
    end

    always @(posedge clk_core) begin
        if (!rst_core_n)
            release_edges <= 0;
        else if (rst_file)
            release_edges <= release_edges + 1;
    end

    always @(negedge rst_file)
        check(release_edges == 2, "core reset released after other than two edges");

    // RESET INJECTION
    reg     reset_armed = 1'b0;
    reg     reset_core_side;
    integer reset_delay;
    integer reset_length;
    integer resets_mid_core = 0;
    integer resets_mid_reg = 0;

    initial begin
        while (1) begin
            wait (reset_armed);
            #(reset_delay);
            if (reg_req && !reg_ack) begin
                if (reset_core_side)
                    resets_mid_core = resets_mid_core + 1;
                else
                    resets_mid_reg = resets_mid_reg + 1;
            end
            if (reset_core_side)
                rst_core_n = 1'b0;
            else
                rst_reg_n = 1'b0;
            phase_shift = 1 + $urandom % 999;
            #(reset_length);
            rst_core_n = 1'b1;
            rst_reg_n = 1'b1;
            reset_armed = 1'b0;
        end
    end

    // REQUESTER
    integer completed = 0;
    integer aborted = 0;
    integer reads_seen [0:7];
    integer count_before;
    integer wait_cycles;
    reg     transfer_aborted;
    reg [31:0] held_rdata;

    task wait_idle;
        begin
            while (rst_bridge_reg || rst_bridge_core || reset_armed)
                @(negedge clk_reg);
            repeat (3) @(negedge clk_reg);
            check(!bridge.req_level && !bridge.ack_level && !bridge.access && !reg_ack, "bridge not idle after reset");
        end
    endtask

    task transfer;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            repeat ($urandom % 3)
                @(negedge clk_reg);
            count_before = access_count;
            transfer_aborted = 1'b0;
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            wait_cycles = 0;
            while (!reg_ack && !transfer_aborted) begin
                @(negedge clk_reg);
                wait_cycles = wait_cycles + 1;
                if (rst_bridge_reg)
                    transfer_aborted = 1'b1;
                if (wait_cycles > 50) begin
                    check(0, "no acknowledge");
                    transfer_aborted = 1'b1;
                end
            end

            if (transfer_aborted) begin
                aborted = aborted + 1;
                reg_req = 1'b0;
                check(access_count - count_before <= 1, "aborted transfer made two accesses");
                wait_idle;
            end else begin
                completed = completed + 1;
                check(access_count - count_before == 1, "transfer did not make exactly one access");
                check(last_write == write && last_addr == address, "access command mismatch");
                if (write)
                    check(last_wdata == data, "access write data mismatch");
                else
                    check(reg_rdata == last_read, "read data mismatch at the port");
                if (!write && address[15:5] == 0 && address[1:0] == 0)
                    reads_seen[address[4:2]] = reads_seen[address[4:2]] + 1;
                held_rdata = reg_rdata;
                count_before = reset_events;

                // Drop the request at a random point and hold ack until then.
                repeat ($urandom % 3)
                    @(negedge clk_reg);
                if (reset_events == count_before)
                    check(reg_ack && reg_rdata == held_rdata, "ack or read data moved before request fell");
                reg_req = 1'b0;
                reg_write = $urandom;
                reg_addr = $urandom;
                reg_wdata = $urandom;
                wait_cycles = 0;
                while (reg_ack && wait_cycles < 10) begin
                    @(negedge clk_reg);
                    wait_cycles = wait_cycles + 1;
                end
                check(!reg_ack, "ack did not fall");
                if (reset_events != count_before)
                    wait_idle;
            end
        end
    endtask

    // STIMULUS
    integer    step;
    integer    choice;
    reg [15:0] address;
    reg [31:0] data;

    initial begin
        for (step = 0; step < 8; step = step + 1)
            reads_seen[step] = 0;

        #30000;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_idle;

        // Reset values first.
        for (step = 0; step < 8; step = step + 1)
            transfer(1'b0, step * 4, 32'd0);

        for (step = 0; step < 800; step = step + 1) begin
            choice = $urandom % 16;
            if (choice < 10)
                address = 4 * ($urandom % 7);
            else if (choice < 12)
                address = 16'h000C + 4 * ($urandom % 2);
            else if (choice < 14)
                address = 16'h0014;
            else
                address = $urandom;
            data = $urandom;
            if (address == 16'h0014)
                data[16] = ($urandom % 3 == 0);

            if ($urandom % 30 == 0) begin
                reset_core_side = $urandom;
                reset_delay = $urandom % 40000;
                reset_length = 20000 + $urandom % 20000;
                reset_armed = 1'b1;
            end

            transfer($urandom, address, data);
        end

        wait_idle;
        $display("transfers %0d completed, %0d aborted", completed, aborted);
        $display("resets in mid-transfer: core %0d, reg %0d", resets_mid_core, resets_mid_reg);
        $display("write-increment collisions: warp %0d, error %0d", warp_collisions, error_collisions);
        $display("bist starts: %0d accepted, %0d refused", starts_accepted, starts_refused);
        check(completed > 600, "too few completed transfers");
        check(resets_mid_core > 0 && resets_mid_reg > 0, "no reset in mid-transfer on one side");
        check(warp_collisions > 0 && error_collisions > 0, "no write-increment collision");
        check(starts_accepted > 0 && starts_refused > 0, "bist start outcomes not both covered");
        for (step = 0; step < 7; step = step + 1)
            check(reads_seen[step] > 0, "a register was never read");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL %0d errors", errors);
        clocks_running = 1'b0;
    end

endmodule
