`timescale 1ns / 1ps

module kadina_record_ingest_tb #(
    parameter QUEUE_DEPTH = 2,
    parameter HELD_ROWS = QUEUE_DEPTH + 1   // rows a bank can hold, the bypass row included
);

    localparam CYCLES = 20000;
    localparam STREAM_CYCLES = 5000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg accept_enable = 1'b0;

    reg          rec0_valid = 1'b0;
    reg [9:0]    rec0_slot = 10'd0;
    reg [1:0]    rec0_size = 2'd0;
    reg [255:0]  rec0_data = 256'd0;
    wire         rec0_ready;
    reg          rec1_valid = 1'b0;
    reg [9:0]    rec1_slot = 10'd0;
    reg [1:0]    rec1_size = 2'd0;
    reg [255:0]  rec1_data = 256'd0;
    wire         rec1_ready;

    wire [7:0]    bank_queue_busy;
    wire [7:0]    bank_write_valid;
    wire [63:0]   bank_write_row;
    wire [1023:0] bank_write_data;
    wire          ingest_busy;

    kadina_record_ingest #(.QUEUE_DEPTH(QUEUE_DEPTH)) dut (
        .clk              (clk),
        .rst              (rst),
        .test_enable      (1'b0),
        .accept_enable    (accept_enable),
        .rec0_valid       (rec0_valid),
        .rec0_slot        (rec0_slot),
        .rec0_size        (rec0_size),
        .rec0_data        (rec0_data),
        .rec0_ready       (rec0_ready),
        .rec1_valid       (rec1_valid),
        .rec1_slot        (rec1_slot),
        .rec1_size        (rec1_size),
        .rec1_data        (rec1_data),
        .rec1_ready       (rec1_ready),
        .bank_queue_busy  (bank_queue_busy),
        .bank_write_valid (bank_write_valid),
        .bank_write_row   (bank_write_row),
        .bank_write_data  (bank_write_data),
        .ingest_busy      (ingest_busy)
    );

    // The clock stops at the end instead of $finish, so that the last line of the
    // log is the verdict (run with +verilator+quiet).
    reg running = 1'b1;

    initial begin
        while (running)
            #0.5 clk = ~clk;
    end

    // RANDOM SOURCES
    // Port and enable decisions draw once a cycle and each lane draws its records from
    // its own source, so the offered traffic does not depend on the unit under test.
    reg [31:0] random_state = 32'h1234_5678;
    reg [31:0] record_state [0:1];

    function [31:0] next_random;
        input [31:0] state;
        reg [31:0] x;
        begin
            x = state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_random = x;
        end
    endfunction

    task draw;
        output [31:0] value;
        begin
            random_state = next_random(random_state);
            value = random_state;
        end
    endtask

    // Lane seeds go through a multiplying mix, because xorshift is linear and seeds
    // that differ in a constant would give lanes whose bank clashes repeat for
    // every seed.
    function [31:0] mixed_seed;
        input [31:0] base;
        input [31:0] salt;
        reg [31:0] x;
        begin
            x = (base ^ salt) * 32'h9e37_79b1;
            x = x ^ (x >> 16);
            x = x * 32'h85eb_ca6b;
            x = x ^ (x >> 13);
            mixed_seed = (x == 0) ? 32'h1 : x;
        end
    endfunction

    task draw_record;
        input integer lane;
        output [31:0] value;
        begin
            record_state[lane] = next_random(record_state[lane]);
            value = record_state[lane];
        end
    endtask

    // SCOREBOARD
    // Expected rows per bank in acceptance order, as {row, data, accept cycle}.
    reg [7:0]   expected_row  [0:7][$];
    reg [127:0] expected_data [0:7][$];
    integer     expected_cycle [0:7][$];

    integer cycle = 0;
    integer errors = 0;
    integer accepted = 0;
    integer total_accepted = 0;
    integer rows_written = 0;
    integer stream_mode = 0;
    integer stream_accepted [1:2];
    integer stream_cycles [1:2];
    integer clash_cycles = 0;
    integer same_slot_cycles = 0;
    integer ready_low_cycles = 0;
    integer full_queue_cycles = 0;
    integer longest_wait = 0;
    integer in_queue [0:7];
    reg     model_round_robin = 1'b0;
    reg     ready_expected_low = 1'b1;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    task push_rows;
        input [9:0]   slot;
        input [1:0]   size;
        input [255:0] data;
        begin
            expected_row[slot % 8].push_back({1'b0, slot[9:3]});
            expected_data[slot % 8].push_back(data[127:0]);
            expected_cycle[slot % 8].push_back(cycle);
            in_queue[slot % 8] = in_queue[slot % 8] + 1;
            if (size >= 2) begin
                expected_row[(slot + 1) % 8].push_back({1'b1, slot[9:3]});
                expected_data[(slot + 1) % 8].push_back(data[255:128]);
                expected_cycle[(slot + 1) % 8].push_back(cycle);
                in_queue[(slot + 1) % 8] = in_queue[(slot + 1) % 8] + 1;
            end
        end
    endtask

    function [7:0] banks_of;
        input [9:0] slot;
        input [1:0] size;
        begin
            banks_of = 8'd1 << (slot % 8);
            if (size >= 2)
                banks_of = banks_of | (8'd1 << ((slot + 1) % 8));
        end
    endfunction

    // INTERNAL QUEUE COUNTS
    wire [7:0] queue_overflow;
    wire [7:0] queue_full;

    genvar probe_bank;
    generate
        for (probe_bank = 0; probe_bank < 8; probe_bank = probe_bank + 1) begin : count_probe
            assign queue_overflow[probe_bank] = (dut.bank_queue[probe_bank].count > QUEUE_DEPTH);
            assign queue_full[probe_bank] = (dut.bank_queue[probe_bank].count == QUEUE_DEPTH);
        end
    endgenerate

    // CHECKS AT EVERY EDGE
    integer bank;
    reg take0;
    reg [7:0] last_busy = 8'd0;
    reg take1;
    reg taken0 = 1'b0;
    reg taken1 = 1'b0;

    always @(posedge clk) begin
        if (!rst) begin
            // Writes loaded at the previous edge are visible now and leave the queue count.
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (bank_write_valid[bank]) begin
                    if (expected_row[bank].size() == 0) begin
                        fail("write on a bank with nothing expected");
                    end else begin
                        if (bank_write_row[8*bank +: 8] !== expected_row[bank][0])
                            fail("write row differs");
                        if (bank_write_data[128*bank +: 128] !== expected_data[bank][0])
                            fail("write data differs");
                        if (cycle - expected_cycle[bank][0] - 1 > longest_wait)
                            longest_wait = cycle - expected_cycle[bank][0] - 1;
                        void'(expected_row[bank].pop_front());
                        void'(expected_data[bank].pop_front());
                        void'(expected_cycle[bank].pop_front());
                        rows_written = rows_written + 1;
                    end
                end
            end

            // Rows taken and not yet issued, before this edge's take.
            // A read picked while busy is low would otherwise reach the bank ahead of
            // the write of a record accepted earlier.
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (in_queue[bank] > 0 && bank_queue_busy[bank] !== 1'b1)
                    fail("bank_queue_busy low while a taken row is not yet issued");
                if (in_queue[bank] == 0 && bank_queue_busy[bank] !== 1'b0)
                    fail("bank_queue_busy high with no row pending");
                if (in_queue[bank] > HELD_ROWS)
                    fail("bank holds more than HELD_ROWS rows");
                if (queue_full[bank])
                    full_queue_cycles = full_queue_cycles + 1;
                if (queue_overflow[bank])
                    fail("internal queue count over QUEUE_DEPTH");
            end
            // A read picked while busy was low is at the interface register now.
            if ((bank_write_valid & ~last_busy) != 8'd0)
                fail("write at the bank interface one cycle after busy was low");
            last_busy = bank_queue_busy;

            if (ingest_busy !== ((|bank_queue_busy) | (|bank_write_valid)))
                fail("ingest_busy wrong");
            if ((taken0 || taken1) && ingest_busy !== 1'b1)
                fail("ingest_busy low with a record in the input register");
            if (rec0_ready !== rec1_ready)
                fail("lane ready outputs differ");
            if (ready_expected_low && rec0_ready)
                fail("ready high one cycle after accept_enable low");
            if (!rec0_ready)
                ready_low_cycles = ready_low_cycles + 1;

            // Each queue pops its head every cycle, so a row sitting in the queue now
            // is in the write register after this edge.
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (in_queue[bank] > 0)
                    in_queue[bank] = in_queue[bank] - 1;
            end

            // Ready must leave room for two more rows in every bank.
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (rec0_ready && in_queue[bank] + 2 > HELD_ROWS)
                    fail("ready high while two more rows could overflow a bank");
            end

            // Acceptances at this edge, in round-robin order on a clash.
            take0 = rec0_valid & rec0_ready;
            take1 = rec1_valid & rec1_ready;
            taken0 = take0;
            taken1 = take1;
            if (take0 && take1 && (banks_of(rec0_slot, rec0_size) & banks_of(rec1_slot, rec1_size)) != 8'd0) begin
                clash_cycles = clash_cycles + 1;
                if (rec0_slot == rec1_slot)
                    same_slot_cycles = same_slot_cycles + 1;
                if (model_round_robin) begin
                    push_rows(rec1_slot, rec1_size, rec1_data);
                    push_rows(rec0_slot, rec0_size, rec0_data);
                end else begin
                    push_rows(rec0_slot, rec0_size, rec0_data);
                    push_rows(rec1_slot, rec1_size, rec1_data);
                end
                model_round_robin = ~model_round_robin;
            end else begin
                if (take0)
                    push_rows(rec0_slot, rec0_size, rec0_data);
                if (take1)
                    push_rows(rec1_slot, rec1_size, rec1_data);
            end
            total_accepted = total_accepted + take0 + take1;
            if (stream_mode == 0) begin
                if (cycle < CYCLES)
                    accepted = accepted + take0 + take1;
            end else begin
                stream_accepted[stream_mode] = stream_accepted[stream_mode] + take0 + take1;
                stream_cycles[stream_mode] = stream_cycles[stream_mode] + 1;
            end
            ready_expected_low = ~accept_enable;
        end
        cycle = cycle + 1;
    end

    // STIMULUS
    reg [31:0] dice;
    reg [31:0] dice0;
    reg [31:0] dice1;
    integer    load;
    integer    k;
    integer    phase;

    task new_record;
        input integer  lane;
        output [9:0]   slot;
        output [1:0]   size;
        output [255:0] data;
        reg [31:0] value;
        begin
            draw_record(lane, value);
            // A narrow slot range now and then makes clashes and same-slot writes common.
            slot = (load == 2) ? {7'd0, value[2:0]} : value[9:0];
            size = (stream_mode == 2) ? 2'd1 : value[11:10];
            for (k = 0; k < 8; k = k + 1) begin
                draw_record(lane, value);
                data[32*k +: 32] = value;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", random_state))
            random_state = 32'h1234_5678;
        if (random_state == 0)
            random_state = 32'h1;
        record_state[0] = mixed_seed(random_state, 32'd1);
        record_state[1] = mixed_seed(random_state, 32'd2);
        for (bank = 0; bank < 8; bank = bank + 1)
            in_queue[bank] = 0;
        for (phase = 1; phase <= 2; phase = phase + 1) begin
            stream_accepted[phase] = 0;
            stream_cycles[phase] = 0;
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        accept_enable = 1'b1;

        while (cycle < CYCLES) begin
            @(negedge clk);
            if (cycle % 1000 == 0) begin
                draw(dice);
                load = dice % 3;
            end

            // Ports hold a record until it is taken.
            draw(dice0);
            draw(dice1);
            if (!rec0_valid || taken0) begin
                rec0_valid = (dice0 % 100) < ((load == 0) ? 40 : 95);
                new_record(0, rec0_slot, rec0_size, rec0_data);
            end
            if (!rec1_valid || taken1) begin
                rec1_valid = (dice1 % 100) < ((load == 0) ? 40 : 95);
                new_record(1, rec1_slot, rec1_size, rec1_data);
            end

            draw(dice);
            accept_enable = (dice % 100) >= 3;
        end

        // Full-rate streaming, random sizes and then two-word records only. Each phase
        // starts from an idle unit with its own record sequence, so that the figure
        // compares ready rules alone.
        load = 1;
        accept_enable = 1'b1;
        for (phase = 1; phase <= 2; phase = phase + 1) begin
            while (rec0_valid || rec1_valid) begin
                @(negedge clk);
                if (taken0)
                    rec0_valid = 1'b0;
                if (taken1)
                    rec1_valid = 1'b0;
            end
            repeat (8) @(negedge clk);
            record_state[0] = mixed_seed(random_state, 2 * phase + 1);
            record_state[1] = mixed_seed(random_state, 2 * phase + 2);
            stream_mode = phase;
            repeat (STREAM_CYCLES) begin
                if (!rec0_valid || taken0)
                    new_record(0, rec0_slot, rec0_size, rec0_data);
                if (!rec1_valid || taken1)
                    new_record(1, rec1_slot, rec1_size, rec1_data);
                rec0_valid = 1'b1;
                rec1_valid = 1'b1;
                @(negedge clk);
            end
            stream_mode = 0;
        end

        rec0_valid = 1'b0;
        rec1_valid = 1'b0;
        repeat (8) @(negedge clk);

        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (expected_row[bank].size() != 0)
                fail("rows left unwritten at the end");
        end
        if (ingest_busy)
            fail("ingest_busy high when idle");

        $display("records accepted %0d, rows written %0d", total_accepted, rows_written);
        $display("clash cycles %0d (same slot %0d), ready low cycles %0d", clash_cycles, same_slot_cycles, ready_low_cycles);
        $display("bank-cycles with a full queue %0d", full_queue_cycles);
        $display("longest wait from acceptance to pop %0d cycles", longest_wait);
        $display("records per cycle: mixed load %0.4f, streaming %0.4f, streaming two-word %0.4f",
                 accepted * 1.0 / CYCLES,
                 stream_accepted[1] * 1.0 / stream_cycles[1],
                 stream_accepted[2] * 1.0 / stream_cycles[2]);

        if (accepted < CYCLES / 2)
            fail("too few records accepted");
        if (stream_cycles[1] != STREAM_CYCLES || stream_cycles[2] != STREAM_CYCLES)
            fail("streaming phases not run");
        if (clash_cycles < 200 || same_slot_cycles < 20 || full_queue_cycles < 50)
            fail("clash cases not reached");
        if (longest_wait > HELD_ROWS)
            fail("a write waited longer than HELD_ROWS cycles");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL (%0d errors)", errors);
        running = 1'b0;
    end

endmodule
