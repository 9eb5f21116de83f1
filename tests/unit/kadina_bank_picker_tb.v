module kadina_bank_picker_tb;

parameter WINDOW = 16;
parameter LINE_BUFFERS = 6;

localparam COUNT_BITS = $clog2(WINDOW + 1);
localparam RING = 4096;            // records kept by the testbench
localparam LINE_RING = 1024;
localparam SLOTS = 1024;
localparam NEVER = 32'h7FFFFFFF;

reg clk = 1'b0;
reg rst = 1'b1;

reg [7:0]  record_valid = 8'd0;
reg [79:0] record_slot = 80'd0;
reg [15:0] record_size = 16'd0;
reg [71:0] record_line = 72'd0;
reg [23:0] record_buffer = 24'd0;
reg [23:0] record_next_buffer = 24'd0;
reg [31:0] record_position = 32'd0;
reg [31:0] record_group_a = 32'd0;
reg [31:0] record_group_b = 32'd0;
reg [7:0]  bank_write_valid = 8'd0;
reg        release_valid = 1'b0;
reg [2:0]  release_buffer = 3'd0;

wire [COUNT_BITS-1:0] window_free;
wire [7:0]  read_valid;
wire [63:0] read_row;
wire [15:0] in_valid;
wire [63:0] in_dest;
wire [15:0] out_valid;
wire [15:0] tag_valid;
wire [47:0] out_buffer;
wire [63:0] out_group;
wire        picker_busy;

kadina_bank_picker #(
    .WINDOW(WINDOW),
    .LINE_BUFFERS(LINE_BUFFERS)
) picker (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_size(record_size),
    .record_line(record_line),
    .record_buffer(record_buffer),
    .record_next_buffer(record_next_buffer),
    .record_position(record_position),
    .record_group_a(record_group_a),
    .record_group_b(record_group_b),
    .window_free(window_free),
    .bank_write_valid(bank_write_valid),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .read_valid(read_valid),
    .read_row(read_row),
    .in_valid(in_valid),
    .in_dest(in_dest),
    .out_valid(out_valid),
    .tag_valid(tag_valid),
    .out_buffer(out_buffer),
    .out_group(out_group),
    .picker_busy(picker_busy)
);

reg clock_running = 1'b1;

// The clock stops at the end instead of a $finish, so that the verdict stays the
// last line of the log.
initial begin
`ifdef VERILATOR
    $c("Verilated::threadContextp()->quiet(true);");
`endif
    while (clock_running)
        #5 clk = ~clk;
end

// RANDOM SOURCE

reg [63:0] seed = 64'h2545F4914F6CDD1D;

function integer random_below;
    input integer limit;
    begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 7);
        seed = seed ^ (seed << 17);
        random_below = seed[62:31] % limit;
    end
endfunction

// ERRORS

integer errors = 0;
integer edge_count = 0;
reg [7:0] busy_previous = 8'd0;

task fail;
    input [8*64-1:0] message;
    begin
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR edge %0d: %0s", edge_count, message);
    end
endtask

// RECORD STORE

integer rec_slot [0:RING-1];
integer rec_size [0:RING-1];
integer rec_destination [0:RING-1];
integer rec_group_a [0:RING-1];
integer rec_group_b [0:RING-1];
integer rec_write_edge [0:RING-1];
integer rec_done [0:RING-1];       // bit 0 read A, bit 1 read B
integer rec_freed_edge [0:RING-1];
integer rec_idle [0:RING-1];        // entry of an idle lane, which holds no read
integer written = 0;
integer passed = 0;
integer slot_record [0:SLOTS-1];

// LINE STORE

integer line_assigned [0:LINE_RING-1];
integer line_picked [0:LINE_RING-1];
integer line_last_pick [0:LINE_RING-1];
integer next_release = 0;
integer next_destination = 0;
integer owner_line [0:7];
integer release_pending = -1;

// PHASE SETTINGS

integer phase_records;
integer phase_sizes;               // -1 random, else fixed size code
integer phase_busy;                // 0 none, 1 random, 2 two banks
integer phase_full_beats;
integer phase_release_delay;       // 0 random
integer phase_warp_end;            // 1 in N batches ends a warp, 0 every fourth batch
integer phase_sent;
integer phase_done;
integer phase_first_pick;
integer phase_last_write;
integer phase_reads;
integer phase_words;
integer idle_edges;

// WORD HELPERS

function integer word_line;
    input integer record;
    input integer k;
    word_line = (rec_destination[record % RING] + k) / 16;
endfunction

function integer word_position;
    input integer record;
    input integer k;
    word_position = (rec_destination[record % RING] + k) % 16;
endfunction

function integer word_group;
    input integer record;
    input integer k;
    begin
        if ((rec_destination[record % RING] % 4) + k < 4)
            word_group = rec_group_a[record % RING];
        else
            word_group = rec_group_b[record % RING];
    end
endfunction

function integer read_exists;
    input integer record;
    input integer half;
    read_exists = !rec_idle[record % RING] && ((half == 0) || (rec_size[record % RING] >= 2));
endfunction

function integer read_pending;
    input integer record;
    input integer half;
    read_pending = read_exists(record, half) && !rec_done[record % RING][half];
endfunction

function integer read_bank;
    input integer record;
    input integer half;
    read_bank = (rec_slot[record % RING] + half) % 8;
endfunction

function integer read_positions;
    input integer record;
    input integer half;
    integer k;
    begin
        read_positions = 0;
        for (k = 2 * half; k < 2 * half + 2; k = k + 1)
            if (k <= rec_size[record % RING])
                read_positions = read_positions | (1 << word_position(record, k));
    end
endfunction

function integer read_owned;
    input integer record;
    input integer half;
    integer k;
    integer line;
    begin
        read_owned = 1;
        for (k = 2 * half; k < 2 * half + 2; k = k + 1) begin
            line = word_line(record, k);
            if (k <= rec_size[record % RING] && owner_line[line % LINE_BUFFERS] != line)
                read_owned = 0;
        end
    end
endfunction

// Window as the picker saw it in the cycle that ends at the current edge.
function integer in_window;
    input integer record;
    in_window = (record >= passed) && (record < written) && (rec_write_edge[record % RING] <= edge_count - 1);
endfunction

// Reads older than (record, half) that are still pending cover these positions.
function integer older_positions;
    input integer record;
    input integer half;
    integer other;
    begin
        older_positions = 0;
        for (other = passed; other < record; other = other + 1) begin
            if (read_pending(other, 0))
                older_positions = older_positions | read_positions(other, 0);
            if (read_pending(other, 1))
                older_positions = older_positions | read_positions(other, 1);
        end
        if (half == 1 && read_pending(record, 0))
            older_positions = older_positions | read_positions(record, 0);
    end
endfunction

function integer eligible;
    input integer record;
    input integer half;
    begin
        eligible = read_pending(record, half)
                && !busy_previous[read_bank(record, half)]
                && read_owned(record, half)
                && ((older_positions(record, half) & read_positions(record, half)) == 0);
    end
endfunction

// REFERENCE PICK

integer reference_record [0:7];
integer reference_half [0:7];

task reference_pick;
    integer bank;
    integer record;
    integer half;
    begin
        for (bank = 0; bank < 8; bank = bank + 1)
            reference_record[bank] = -1;
        for (record = passed; record < written && in_window(record); record = record + 1) begin
            for (half = 0; half < 2; half = half + 1) begin
                bank = read_bank(record, half);
                if (reference_record[bank] == -1 && eligible(record, half)) begin
                    reference_record[bank] = record;
                    reference_half[bank] = half;
                end
            end
        end
    end
endtask

// OUTPUT CHECK
// The buffer and group tags of a pick follow one edge after it.

integer expected_tags = 0;
integer expected_buffer [0:15];
integer expected_group [0:15];

task check_tags;
    integer q;
    begin
        if (tag_valid != expected_tags[15:0])
            fail("tag valid does not match the previous pick");
        for (q = 0; q < 16; q = q + 1) begin
            if (expected_tags[q]) begin
                if (out_buffer[3*q +: 3] != expected_buffer[q])
                    fail("output buffer tag wrong");
                if (out_group[4*q +: 4] != expected_group[q])
                    fail("output group tag wrong");
            end
        end
    end
endtask

integer picked_record [0:7];
integer picked_half [0:7];

task check_outputs;
    integer bank;
    integer record;
    integer half;
    integer slot;
    integer k;
    integer w;
    integer other;
    integer used;
    integer expected_valid;
    reg [7:0] row;
    begin
        check_tags;
        reference_pick;
        used = 0;
        expected_valid = 0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            picked_record[bank] = -1;
            if (read_valid[bank]) begin
                row = read_row[8*bank +: 8];
                half = row[7];
                slot = row[6:0] * 8 + (half ? (bank + 7) % 8 : bank);
                record = slot_record[slot];
                if (record < 0 || !in_window(record)) begin
                    fail("read of a record outside the window");
                end else if (!read_pending(record, half)) begin
                    fail("read picked twice");
                end else begin
                    picked_record[bank] = record;
                    picked_half[bank] = half;
                    if (busy_previous[bank])
                        fail("read on a bank with a queued write");
                    if (!read_owned(record, half))
                        fail("word picked before its line owns its buffer");
                    for (other = passed; other < record; other = other + 1)
                        for (k = 0; k < 2; k = k + 1)
                            if (read_bank(other, k) == bank && eligible(other, k))
                                fail("older eligible read passed over in its bank");
                    for (k = 2 * half; k < 2 * half + 2; k = k + 1) begin
                        w = 2 * bank + k - 2 * half;
                        if (in_valid[w] !== (k <= rec_size[record % RING]))
                            fail("network input valid wrong");
                        if (k <= rec_size[record % RING]) begin
                            if (in_dest[4*w +: 4] != word_position(record, k))
                                fail("network input destination wrong");
                            if (used & (1 << word_position(record, k)))
                                fail("position used twice in one cycle");
                            used = used | (1 << word_position(record, k));
                            for (other = passed; other < written && in_window(other); other = other + 1)
                                if (line_order_broken(other, record, k))
                                    fail("position taken before the previous line");
                            expected_buffer[word_position(record, k)] = word_line(record, k) % LINE_BUFFERS;
                            expected_group[word_position(record, k)] = word_group(record, k);
                        end
                    end
                end
            end else if (in_valid[2*bank +: 2] != 2'b00) begin
                fail("network input valid without a read");
            end
            if (picked_record[bank] != reference_record[bank]
                    || (picked_record[bank] >= 0 && picked_half[bank] != reference_half[bank]))
                fail("pick differs from the oldest eligible read");
        end
        if (out_valid != used[15:0])
            fail("output valid does not match the picked words");
        expected_tags = used;
    end
endtask

// A pending word of an earlier line at the same position blocks this one.
function integer line_order_broken;
    input integer other;
    input integer record;
    input integer k;
    integer m;
    begin
        line_order_broken = 0;
        for (m = 0; m <= rec_size[other % RING]; m = m + 1)
            if (read_pending(other, m / 2) && !(other == record && m / 2 == k / 2)
                    && word_position(other, m) == word_position(record, k)
                    && word_line(other, m) < word_line(record, k))
                line_order_broken = 1;
    end
endfunction

// STATE UPDATE AFTER AN EDGE

task apply_edge;
    integer bank;
    integer record;
    integer half;
    integer k;
    integer line;
    begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            record = picked_record[bank];
            half = picked_half[bank];
            if (record >= 0) begin
                rec_done[record % RING] = rec_done[record % RING] | (1 << half);
                phase_reads = phase_reads + 1;
                if (phase_first_pick == NEVER)
                    phase_first_pick = edge_count;
                for (k = 2 * half; k < 2 * half + 2; k = k + 1) begin
                    if (k <= rec_size[record % RING]) begin
                        line = word_line(record, k);
                        line_picked[line % LINE_RING] = line_picked[line % LINE_RING] + 1;
                        line_last_pick[line % LINE_RING] = edge_count;
                        phase_words = phase_words + 1;
                    end
                end
                if (rec_done[record % RING] == 3) begin
                    rec_freed_edge[record % RING] = edge_count;
                    slot_record[rec_slot[record % RING]] = -1;
                    phase_done = phase_done + 1;
                    idle_edges = 0;
                end
            end
        end

        // Entries freed before this edge leave the window in order.
        while (passed < written && rec_freed_edge[passed % RING] < edge_count)
            passed = passed + 1;

        if (release_pending >= 0) begin
            owner_line[release_pending] = owner_line[release_pending] + LINE_BUFFERS;
            release_pending = -1;
        end

        if (window_free != WINDOW - (written - passed))
            fail("window_free differs from the window occupancy");
        if (picker_busy !== (written != passed))
            fail("picker_busy wrong");
    end
endtask

// STIMULUS FOR THE NEXT EDGE

reg [8*32-1:0] batch_rows;
integer batch_destination [0:31];
integer batch_words;

function integer row_mask;
    input integer row;
    integer index;
    begin
        row_mask = 0;
        for (index = 0; index < batch_words; index = index + 1)
            if (batch_destination[index] / 4 == row)
                row_mask = row_mask | (1 << (batch_destination[index] % 4));
    end
endfunction

task drive_busy;
    integer first;
    integer second;
    integer bank;
    begin
        bank_write_valid = 8'd0;
        if (phase_busy == 1) begin
            if (random_below(16) == 0) begin
                bank_write_valid = 8'hFF;
            end else begin
                for (bank = 0; bank < 8; bank = bank + 1)
                    bank_write_valid[bank] = (random_below(4) == 0);
            end
        end else if (phase_busy == 2) begin
            first = random_below(8);
            second = (first + 1 + random_below(7)) % 8;
            bank_write_valid[first] = 1'b1;
            bank_write_valid[second] = 1'b1;
        end
        busy_previous = bank_write_valid;
    end
endtask

task drive_release;
    integer line;
    integer delay;
    begin
        release_valid = 1'b0;
        line = next_release;
        delay = (phase_release_delay == 0) ? 1 + random_below(20) : phase_release_delay;
        if (next_destination >= 16 * (line + 1)
                && line_picked[line % LINE_RING] == line_assigned[line % LINE_RING]
                && edge_count + 1 >= line_last_pick[line % LINE_RING] + delay) begin
            if (owner_line[line % LINE_BUFFERS] != line)
                fail("testbench released a line that does not own its buffer");
            release_valid = 1'b1;
            release_buffer = line % LINE_BUFFERS;
            release_pending = line % LINE_BUFFERS;
            line_assigned[line % LINE_RING] = 0;
            line_picked[line % LINE_RING] = 0;
            line_last_pick[line % LINE_RING] = 0;
            next_release = next_release + 1;
        end
    end
endtask

task drive_records;
    integer room;
    integer lanes;
    integer lane;
    integer count;
    integer size;
    integer slot;
    integer record;
    integer k;
    integer line;
    reg [7:0] mask;
    begin
        // A batch takes a whole row of eight entries.
        record_valid = 8'd0;
        room = (window_free >= 8) ? 8 : 0;
        if (phase_records - phase_sent < room)
            room = phase_records - phase_sent;
        mask = 8'd0;
        if (phase_full_beats) begin
            if (room >= 8)
                mask = 8'hFF;
        end else if (room > 0 && random_below(4) != 0) begin
            count = 0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (random_below(3) != 0 && count < room) begin
                    mask[lane] = 1'b1;
                    count = count + 1;
                end
            end
        end

        batch_words = 0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (mask != 8'd0 && !mask[lane]) begin
                record = written;
                written = written + 1;
                rec_idle[record % RING] = 1;
                rec_slot[record % RING] = -1;
                rec_size[record % RING] = 0;
                rec_destination[record % RING] = 0;
                rec_write_edge[record % RING] = edge_count + 1;
                rec_done[record % RING] = 3;
                rec_freed_edge[record % RING] = edge_count + 1;
            end
            if (mask[lane]) begin
                rec_idle[written % RING] = 0;
                size = (phase_sizes < 0) ? random_below(4) : phase_sizes;
                slot = random_below(SLOTS);
                while (slot_record[slot] != -1)
                    slot = (slot + 1) % SLOTS;
                record = written;
                written = written + 1;
                phase_sent = phase_sent + 1;
                slot_record[slot] = record;
                rec_slot[record % RING] = slot;
                rec_size[record % RING] = size;
                rec_destination[record % RING] = next_destination;
                rec_write_edge[record % RING] = edge_count + 1;
                rec_done[record % RING] = (size >= 2) ? 0 : 2;
                rec_freed_edge[record % RING] = NEVER;
                for (k = 0; k <= size; k = k + 1) begin
                    batch_destination[batch_words] = next_destination + k;
                    batch_words = batch_words + 1;
                    line = (next_destination + k) / 16;
                    line_assigned[line % LINE_RING] = line_assigned[line % LINE_RING] + 1;
                end
                line = next_destination / 16;
                record_valid[lane] = 1'b1;
                record_slot[10*lane +: 10] = slot;
                record_size[2*lane +: 2] = size;
                record_line[9*lane +: 9] = line % 512;
                record_buffer[3*lane +: 3] = line % LINE_BUFFERS;
                record_next_buffer[3*lane +: 3] = (line + 1) % LINE_BUFFERS;
                record_position[4*lane +: 4] = next_destination % 16;
                next_destination = next_destination + size + 1;
                phase_last_write = edge_count + 1;
            end
        end

        // Group masks need the whole batch, so they are filled in afterwards.
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (mask[lane]) begin
                record = slot_record[record_slot[10*lane +: 10]];
                k = rec_destination[record % RING];
                rec_group_a[record % RING] = row_mask(k / 4);
                rec_group_b[record % RING] = ((k % 4) + rec_size[record % RING] >= 4) ? row_mask(k / 4 + 1) : 0;
                record_group_a[4*lane +: 4] = rec_group_a[record % RING];
                record_group_b[4*lane +: 4] = rec_group_b[record % RING];
            end
        end

        if (mask != 8'd0) begin
            if ((phase_warp_end == 0) ? ((written / 8) % 4 == 0) : (random_below(phase_warp_end) == 0))
                next_destination = (next_destination + 15) / 16 * 16;
        end
        if (phase_sent == phase_records)
            next_destination = (next_destination + 15) / 16 * 16;
    end
endtask

// STRUCTURE CHECK
// The registered bank vector of every held record with a pending read must match its slot.
// row_open names exactly the tail row while the window has a free row or row_free is set,
// and row_free is set only when no read of the tail row is still pending.

integer bank_checks = 0;

task check_structure;
    integer record;
    integer entry;
    integer row;
    begin
        for (record = passed; record < written; record = record + 1) begin
            entry = record % WINDOW;
            if (in_window(record) && !rec_idle[record % RING] && |picker.pending[2*entry +: 2]) begin
                bank_checks = bank_checks + 1;
                if (picker.entry_bank[8*entry +: 8] !== (8'd1 << (rec_slot[record % RING] % 8)))
                    fail("registered bank vector does not match the slot");
                if (picker.entry_row[7*entry +: 7] !== rec_slot[record % RING] / 8)
                    fail("registered bank row does not match the slot");
            end
        end
        for (row = 0; row < WINDOW / 8; row = row + 1)
            if (picker.row_open[row] !== (picker.tail == row && (window_free >= 8 || picker.row_free)))
                fail("row_open differs from the tail row with a free row");
        if (picker.row_free && |((picker.pending >> (16 * picker.tail)) & 16'hffff))
            fail("row_free set while a read of the tail row is pending");
    end
endtask

// ONE CYCLE

task cycle;
    begin
        @(posedge clk);
        edge_count = edge_count + 1;
        @(negedge clk);
        check_outputs;
        check_structure;
        apply_edge;
        drive_busy;
        drive_release;
        drive_records;
        idle_edges = idle_edges + 1;
    end
endtask

// PHASE

task run_phase;
    input integer records;
    input integer sizes;
    input integer busy;
    input integer full_beats;
    input integer release_delay;
    input integer warp_end;
    begin
        phase_records = records;
        phase_sizes = sizes;
        phase_busy = busy;
        phase_full_beats = full_beats;
        phase_release_delay = release_delay;
        phase_warp_end = warp_end;
        phase_sent = 0;
        phase_done = 0;
        phase_first_pick = NEVER;
        phase_last_write = 0;
        phase_reads = 0;
        phase_words = 0;
        idle_edges = 0;
        while ((phase_done < records || next_release * 16 < next_destination || written != passed) && idle_edges < 2000)
            cycle;
        if (idle_edges >= 2000)
            fail("no progress for 2000 cycles");
        cycle;
        cycle;
        if (window_free != WINDOW || picker_busy)
            fail("window not empty at the end of a phase");
    end
endtask

// Picks per cycle while the stream still feeds the window.
task measure;
    input [8*40-1:0] label;
    input integer busy;
    input integer release_delay;
    integer reads_before;
    integer words_before;
    integer first_edge;
    integer window_edges;
    begin
        phase_records = 4096;
        phase_sizes = 1;
        phase_busy = busy;
        phase_full_beats = 1;
        phase_release_delay = release_delay;
        phase_warp_end = 0;
        phase_sent = 0;
        phase_done = 0;
        phase_first_pick = NEVER;
        phase_reads = 0;
        phase_words = 0;
        idle_edges = 0;
        while (phase_sent < 1024 && idle_edges < 2000)
            cycle;
        reads_before = phase_reads;
        words_before = phase_words;
        first_edge = edge_count;
        while (phase_sent < phase_records && idle_edges < 2000)
            cycle;
        window_edges = edge_count - first_edge;
        $display("picks per cycle, two-word records, %0s, release after %0d cycles: %0d.%02d reads, %0d.%02d words",
                 label, release_delay,
                 (phase_reads - reads_before) / window_edges, (100 * (phase_reads - reads_before) / window_edges) % 100,
                 (phase_words - words_before) / window_edges, (100 * (phase_words - words_before) / window_edges) % 100);
        if (phase_reads == reads_before)
            fail("no picks while measuring");
        while ((phase_done < phase_records || next_release * 16 < next_destination || written != passed) && idle_edges < 2000)
            cycle;
        if (idle_edges >= 2000)
            fail("no progress for 2000 cycles");
    end
endtask

// MAIN

integer index;

initial begin
    for (index = 0; index < SLOTS; index = index + 1)
        slot_record[index] = -1;
    for (index = 0; index < LINE_RING; index = index + 1) begin
        line_assigned[index] = 0;
        line_picked[index] = 0;
        line_last_pick[index] = 0;
    end
    for (index = 0; index < 8; index = index + 1)
        owner_line[index] = index;
    for (index = 0; index < 8; index = index + 1)
        picked_record[index] = -1;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // RANDOM STREAMS
    run_phase(12000, -1, 1, 0, 0, 6);
    run_phase(6000, -1, 0, 0, 0, 0);
    run_phase(6000, 0, 1, 0, 3, 2);
    run_phase(6000, 3, 2, 1, 0, 0);
    $display("random streams: %0d records, %0d lines, %0d edges", written, next_release, edge_count);

    // PICK RATE
    measure("no busy banks", 0, 10);
    measure("2 random busy banks", 2, 10);
    measure("no busy banks", 0, 1);
    measure("2 random busy banks", 2, 1);

    if (next_release < 600)
        fail("line sequence did not wrap");
    if (bank_checks == 0)
        fail("no bank vector was checked");
    $display("bank vectors checked: %0d", bank_checks);
    if (errors == 0) begin
        $display("UNIT PASS kadina_bank_picker: %0d records, %0d edges", written, edge_count);
    end else begin
        $display("UNIT FAIL kadina_bank_picker: %0d errors", errors);
    end
    clock_running = 1'b0;
end

endmodule
