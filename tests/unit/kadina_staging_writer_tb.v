`timescale 1ns/1ps

module kadina_staging_writer_tb;

parameter LINE_BUFFERS = 6;
parameter NETWORK_DELAY = 8;
parameter RANDOM_WARPS = 400;
parameter SPACED_WARPS = 24;

localparam MAX_WORDS = 65536;
localparam MAX_LINES = 8192;
localparam PENDING_LIMIT = 64;

reg clk = 1'b0;
reg rst = 1'b1;

reg [15:0] out_valid = 16'd0;
reg [47:0] out_buffer = 48'd0;
reg [63:0] out_group = 64'd0;
reg [1023:0] net_data = 1024'd0;
reg close_valid = 1'b0;
reg [8:0] close_line = 9'd0;
reg [15:0] close_mask = 16'd0;
reg [3:0] drain_read_next = 4'd0;

wire [3:0] close_free;
wire [3:0] stage_write_valid;
wire [31:0] stage_write_addr;
wire [1023:0] stage_write_data;
wire release_valid;
wire [2:0] release_buffer;
wire [8:0] lines_released;
wire writer_busy;

kadina_staging_writer #(
    .LINE_BUFFERS(LINE_BUFFERS),
    .NETWORK_DELAY(NETWORK_DELAY)
) dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .out_valid(out_valid),
    .out_buffer(out_buffer),
    .out_group(out_group),
    .net_data(net_data),
    .close_valid(close_valid),
    .close_line(close_line),
    .close_mask(close_mask),
    .close_free(close_free),
    .drain_read_next(drain_read_next),
    .stage_write_valid(stage_write_valid),
    .stage_write_addr(stage_write_addr),
    .stage_write_data(stage_write_data),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .lines_released(lines_released),
    .writer_busy(writer_busy)
);

reg clock_running = 1'b1;

// The clock stops at the end instead of $finish, because the runner takes the last line of stdout as
// the verdict and Verilator would print its summary after it.
initial begin
    $c("Verilated::threadContextp()->quiet(true);");
    while (clock_running) begin
        #0.5 clk = ~clk;
    end
end

// WORDS AND LINES

reg [63:0] word_data [0:MAX_WORDS-1];
integer word_line [0:MAX_WORDS-1];
integer word_position [0:MAX_WORDS-1];
reg [3:0] word_group [0:MAX_WORDS-1];
integer word_store_edge [0:MAX_WORDS-1];
integer word_written_edge [0:MAX_WORDS-1];
integer word_held_edge [0:MAX_WORDS-1];         // last cycle its ready row lost the port to a drain read

reg [15:0] line_final [0:MAX_LINES-1];
integer line_close_edge [0:MAX_LINES-1];

integer word_count = 0;
integer line_count = 0;

// Index beats generated ahead, words and closes released to the picker and the close port in order.
integer beat_first_word [0:4*MAX_WORDS/8-1];
integer beat_words [0:4*MAX_WORDS/8-1];
integer beat_close_first [0:4*MAX_WORDS/8-1];
integer beat_closes [0:4*MAX_WORDS/8-1];
integer beat_count = 0;

integer close_queue_line [0:MAX_LINES-1];
integer close_count = 0;

// PICKER STATE

integer position_queue [0:15][0:255];
integer position_head [0:15];
integer position_tail [0:15];
integer pending = 0;

integer owner [0:7];
integer occupant [0:7][0:15];
integer pipe [0:NETWORK_DELAY][0:15];

// STAGING MEMORY

reg [255:0] staging [0:3][0:255];

integer cycle = 0;
integer errors = 0;
integer beats_admitted = 0;
integer closes_pushed = 0;
integer lines_done = 0;
integer row_writes = 0;
integer rewrites = 0;
integer latency_worst = 0;
integer pick_percent = 70;
integer gap = 0;
integer spaced_mode = 0;
reg expect_release = 1'b0;

// DRAIN READS
// drain_read_next is driven a cycle ahead, read_now is the pair the drain reads in this cycle.
reg [3:0] read_now = 4'd0;
integer read_percent = 0;
integer read_half = 0;
integer held_rows = 0;
integer held_words = 0;
integer held_latency_worst = 0;

// WARP GENERATION

task automatic add_warp(input integer pattern);
    integer beat_index;
    integer lane;
    integer size;
    integer word;
    integer cum;
    integer closed;
    integer first_line;
    integer line;
    integer row_key;
    integer index;
    integer other;
    integer active_percent;
    reg [3:0] mask;
    begin
        cum = 0;
        closed = 0;
        first_line = line_count;
        active_percent = $urandom % 101;
        for (beat_index = 0; beat_index < 4; beat_index = beat_index + 1) begin
            beat_first_word[beat_count] = word_count;
            beat_close_first[beat_count] = close_count;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                size = 0;
                if (pattern == 1) begin
                    size = (lane == 0) ? 1 : 0;
                end else if (pattern == 2) begin
                    size = 0;
                end else if ($urandom % 100 < active_percent) begin
                    size = 1 + $urandom % 4;
                end
                for (word = 0; word < size; word = word + 1) begin
                    word_data[word_count] = {$urandom, $urandom};
                    word_line[word_count] = first_line + cum / 16;
                    word_position[word_count] = cum % 16;
                    word_store_edge[word_count] = -1;
                    word_written_edge[word_count] = -1;
                    word_held_edge[word_count] = -1;
                    word_count = word_count + 1;
                    cum = cum + 1;
                end
            end
            beat_words[beat_count] = word_count - beat_first_word[beat_count];

            // row groups of this beat
            for (index = beat_first_word[beat_count]; index < word_count; index = index + 1) begin
                mask = 4'd0;
                row_key = word_line[index] * 4 + word_position[index] / 4;
                for (other = beat_first_word[beat_count]; other < word_count; other = other + 1) begin
                    if (word_line[other] * 4 + word_position[other] / 4 == row_key) begin
                        mask[word_position[other] % 4] = 1'b1;
                    end
                end
                word_group[index] = mask;
            end

            // closes of this beat
            while (16 * (closed + 1) <= cum) begin
                line = first_line + closed;
                line_final[line] = 16'hFFFF;
                line_close_edge[line] = -1;
                close_queue_line[close_count] = line;
                close_count = close_count + 1;
                closed = closed + 1;
            end
            if (beat_index == 3 && cum % 16 != 0) begin
                line = first_line + closed;
                line_final[line] = (16'd1 << (cum % 16)) - 16'd1;
                line_close_edge[line] = -1;
                close_queue_line[close_count] = line;
                close_count = close_count + 1;
                closed = closed + 1;
            end
            beat_closes[beat_count] = close_count - beat_close_first[beat_count];
            beat_count = beat_count + 1;
        end
        line_count = first_line + closed;
    end
endtask

// A line may be released once it is closed and every final word is written, both by this cycle.
function automatic integer line_releasable(input integer line);
    integer position;
    integer word;
    begin
        line_releasable = (line < line_count && line_close_edge[line] >= 0 && line_close_edge[line] <= cycle);
        for (position = 0; position < 16; position = position + 1) begin
            if (line_releasable && line_final[line][position]) begin
                word = occupant[line % LINE_BUFFERS][position];
                if (word < 0 || word_line[word] != line || word_written_edge[word] < 0 ||
                    word_written_edge[word] > cycle) begin
                    line_releasable = 0;
                end
            end
        end
    end
endfunction

// CHECKS AT EACH EDGE
// Called in the middle of the cycle, so every DUT output shows what the next edge captures.

task automatic check_edge;
    integer position;
    integer word;
    integer buffer;
    integer macro;
    integer slot;
    integer oldest;
    integer oldest_buffer;
    integer line;
    integer bit_index;
    integer ready;
    integer complete;
    reg [63:0] seen;
    begin
        // R2: a filled word is never overwritten before its row is written
        for (position = 0; position < 16; position = position + 1) begin
            word = pipe[NETWORK_DELAY][position];
            if (word >= 0) begin
                buffer = word_line[word] % LINE_BUFFERS;
                if (occupant[buffer][position] >= 0 && word_written_edge[occupant[buffer][position]] < 0) begin
                    $display("ERROR cycle %0d: buffer %0d position %0d overwritten before line %0d was written",
                             cycle, buffer, position, word_line[occupant[buffer][position]]);
                    errors = errors + 1;
                end
            end
        end

        // row rule and oldest-line choice per macro
        for (macro = 0; macro < 4; macro = macro + 1) begin
            oldest = -1;
            oldest_buffer = -1;
            for (buffer = 0; buffer < LINE_BUFFERS; buffer = buffer + 1) begin
                line = owner[buffer];
                ready = 0;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    word = occupant[buffer][4 * macro + slot];
                    if (word >= 0 && word_line[word] == line && word_written_edge[word] < 0) begin
                        complete = 1;
                        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                            if (word_group[word][bit_index]) begin
                                if (occupant[buffer][4 * macro + bit_index] < 0 ||
                                    word_line[occupant[buffer][4 * macro + bit_index]] != line) begin
                                    complete = 0;
                                end
                            end
                        end
                        if (complete) begin
                            ready = 1;
                        end
                    end
                end
                if (ready && (oldest < 0 || line < oldest)) begin
                    oldest = line;
                    oldest_buffer = buffer;
                end
            end

            if (stage_write_valid[macro] === 1'b1 && read_now[macro]) begin
                $display("ERROR cycle %0d: macro %0d written while the drain reads it", cycle, macro);
                errors = errors + 1;
            end else if (stage_write_valid[macro] !== (oldest >= 0 && !read_now[macro])) begin
                $display("ERROR cycle %0d: macro %0d write valid %b, expected %0d", cycle, macro,
                         stage_write_valid[macro], oldest >= 0 && !read_now[macro]);
                errors = errors + 1;
            end else if (oldest >= 0 && read_now[macro]) begin
                held_rows = held_rows + 1;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    word = occupant[oldest_buffer][4 * macro + slot];
                    if (word >= 0 && word_line[word] == oldest && word_written_edge[word] < 0) begin
                        word_held_edge[word] = cycle;
                    end
                end
            end else if (oldest >= 0) begin
                row_writes = row_writes + 1;
                if (stage_write_addr[8 * macro +: 8] !== oldest[7:0]) begin
                    $display("ERROR cycle %0d: macro %0d address %0d, expected line %0d", cycle, macro,
                             stage_write_addr[8 * macro +: 8], oldest);
                    errors = errors + 1;
                end
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    word = occupant[oldest_buffer][4 * macro + slot];
                    if (word >= 0 && word_line[word] == oldest) begin
                        seen = stage_write_data[256 * macro + 64 * slot +: 64];
                        if (seen !== word_data[word]) begin
                            $display("ERROR cycle %0d: line %0d position %0d written %h, expected %h", cycle,
                                     oldest, 4 * macro + slot, seen, word_data[word]);
                            errors = errors + 1;
                        end
                        if (word_written_edge[word] >= 0) begin
                            rewrites = rewrites + 1;
                        end else begin
                            word_written_edge[word] = cycle + 1;
                            if (word_held_edge[word] >= 0) begin
                                held_words = held_words + 1;
                                if (cycle - word_held_edge[word] > held_latency_worst) begin
                                    held_latency_worst = cycle - word_held_edge[word];
                                end
                            end
                            if (cycle + 1 - word_store_edge[word] > latency_worst) begin
                                latency_worst = cycle + 1 - word_store_edge[word];
                            end
                            if (spaced_mode && cycle + 1 - word_store_edge[word] > 2) begin
                                $display("ERROR cycle %0d: word of line %0d position %0d written %0d cycles after arrival",
                                         cycle, oldest, 4 * macro + slot, cycle + 1 - word_store_edge[word]);
                                errors = errors + 1;
                            end
                        end
                    end
                end
            end
        end

        // staging memory
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if (stage_write_valid[macro] === 1'b1) begin
                staging[macro][stage_write_addr[8 * macro +: 8]] = stage_write_data[256 * macro +: 256];
            end
        end

        // A release seen this cycle clears its buffer at the coming edge, and the count follows at
        // that edge.
        if (lines_released !== lines_done[8:0]) begin
            $display("ERROR cycle %0d: %0d lines released, expected %0d", cycle, lines_released, lines_done);
            errors = errors + 1;
        end
        if (release_valid !== expect_release) begin
            $display("ERROR cycle %0d: release %b, expected %b", cycle, release_valid, expect_release);
            errors = errors + 1;
        end
        if (release_valid === 1'b1) begin
            buffer = lines_done % LINE_BUFFERS;
            if (release_buffer !== buffer[2:0]) begin
                $display("ERROR cycle %0d: release of buffer %0d, expected buffer %0d", cycle, release_buffer, buffer);
                errors = errors + 1;
            end
            for (position = 0; position < 16; position = position + 1) begin
                if (line_final[lines_done][position]) begin
                    word = occupant[buffer][position];
                    seen = staging[position / 4][lines_done % 256][64 * (position % 4) +: 64];
                    if (word < 0 || word_line[word] != lines_done || seen !== word_data[word]) begin
                        $display("ERROR cycle %0d: released line %0d position %0d holds %h in staging", cycle,
                                 lines_done, position, seen);
                        errors = errors + 1;
                    end
                end
            end
            owner[buffer] = owner[buffer] + LINE_BUFFERS;
            lines_done = lines_done + 1;
        end

        // stores at the coming edge
        for (position = 0; position < 16; position = position + 1) begin
            word = pipe[NETWORK_DELAY][position];
            if (word >= 0) begin
                occupant[word_line[word] % LINE_BUFFERS][position] = word;
                word_store_edge[word] = cycle + 1;
            end
        end

        // The release of the next cycle is decided at the coming edge, from the oldest line not yet
        // released. That is the line behind a line released in this cycle.
        expect_release = line_releasable(lines_done);
    end
endtask

// STIMULUS AFTER EACH EDGE

task automatic drive_cycle;
    integer position;
    integer stage;
    integer word;
    integer index;
    integer line;
    begin
        // network delay line of word ids
        for (stage = NETWORK_DELAY; stage > 0; stage = stage - 1) begin
            for (position = 0; position < 16; position = position + 1) begin
                pipe[stage][position] = pipe[stage - 1][position];
            end
        end

        // admit index beats
        if (gap > 0) begin
            gap = gap - 1;
        end else if (beats_admitted < beat_count && pending + beat_words[beats_admitted] <= PENDING_LIMIT) begin
            for (index = beat_first_word[beats_admitted]; index < beat_first_word[beats_admitted] + beat_words[beats_admitted];
                 index = index + 1) begin
                position = word_position[index];
                position_queue[position][position_tail[position] % 256] = index;
                position_tail[position] = position_tail[position] + 1;
                pending = pending + 1;
            end
            beats_admitted = beats_admitted + 1;
            gap = spaced_mode ? 7 : (($urandom % 4 == 0) ? $urandom % 6 : 0);
        end

        // pick at most one word per position, oldest line first, at a rate that changes now and then
        if (!spaced_mode && cycle % 64 == 0) begin
            pick_percent = 20 + $urandom % 81;
        end
        out_valid = 16'd0;
        for (position = 0; position < 16; position = position + 1) begin
            pipe[0][position] = -1;
            if (position_head[position] != position_tail[position]) begin
                word = position_queue[position][position_head[position] % 256];
                line = word_line[word];
                if (owner[line % LINE_BUFFERS] == line && $urandom % 100 < pick_percent) begin
                    pipe[0][position] = word;
                    position_head[position] = position_head[position] + 1;
                    pending = pending - 1;
                    out_valid[position] = 1'b1;
                    out_buffer[3 * position +: 3] = line % LINE_BUFFERS;
                    out_group[4 * position +: 4] = word_group[word];
                end
            end
            if (!out_valid[position]) begin
                out_buffer[3 * position +: 3] = $urandom;
                out_group[4 * position +: 4] = $urandom;
            end
            word = pipe[NETWORK_DELAY][position];
            net_data[64 * position +: 64] = (word >= 0) ? word_data[word] : {$urandom, $urandom};
        end

        // Drain reads come in runs of alternating pairs, as a drain issuing beats back to back does.
        read_now = drain_read_next;
        if (!spaced_mode && cycle % 64 == 32) begin
            read_percent = ($urandom % 4 == 0) ? 0 : $urandom % 101;
        end
        drain_read_next = 4'd0;
        if ($urandom % 100 < read_percent) begin
            drain_read_next = read_half ? 4'b1100 : 4'b0011;
            read_half = ($urandom % 8 == 0) ? read_half : 1 - read_half;
        end

        // line closes, admitted beats only
        close_valid = 1'b0;
        if (closes_pushed < close_count && close_free != 4'd0 && $urandom % 4 != 0) begin
            line = close_queue_line[closes_pushed];
            if (beats_admitted > 0 && closes_pushed < beat_close_first[beats_admitted - 1] + beat_closes[beats_admitted - 1]) begin
                close_valid = 1'b1;
                close_line = line;
                close_mask = line_final[line];
                line_close_edge[line] = cycle + 1;
                closes_pushed = closes_pushed + 1;
            end
        end
    end
endtask

task automatic run_until_idle(input integer limit);
    integer count;
    begin
        count = 0;
        while ((beats_admitted < beat_count || pending > 0 || lines_done < line_count) && count < limit) begin
            @(negedge clk);
            check_edge;
            @(posedge clk);
            cycle = cycle + 1;
            #0.1;
            drive_cycle;
            count = count + 1;
        end
        if (count >= limit) begin
            $display("ERROR cycle %0d: no progress, %0d of %0d lines released", cycle, lines_done, line_count);
            errors = errors + 1;
        end
    end
endtask

// MAIN

integer index;
integer position;
integer stage;
integer macro;
integer warp;
integer spaced_first_word;

initial begin
    for (index = 0; index < 8; index = index + 1) begin
        owner[index] = index;
        for (position = 0; position < 16; position = position + 1) begin
            occupant[index][position] = -1;
        end
    end
    for (stage = 0; stage <= NETWORK_DELAY; stage = stage + 1) begin
        for (position = 0; position < 16; position = position + 1) begin
            pipe[stage][position] = -1;
        end
    end
    for (position = 0; position < 16; position = position + 1) begin
        position_head[position] = 0;
        position_tail[position] = 0;
    end

    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    // random warps, with single-record and empty warps mixed in
    for (warp = 0; warp < RANDOM_WARPS; warp = warp + 1) begin
        index = $urandom % 10;
        add_warp((index == 0) ? 1 : (index == 1) ? 2 : 0);
    end
    pick_percent = 70;
    read_percent = 50;
    run_until_idle(200000);
    $display("random: %0d warps, %0d words, %0d lines, %0d row writes, %0d rewritten words, worst write latency %0d",
             RANDOM_WARPS, word_count, line_count, row_writes, rewrites, latency_worst);
    $display("random: %0d rows held behind drain reads, %0d held words written later, worst wait %0d cycles",
             held_rows, held_words, held_latency_worst);

    // spaced beats, one one-word record each
    spaced_first_word = word_count;
    for (warp = 0; warp < SPACED_WARPS; warp = warp + 1) begin
        add_warp(1);
    end
    spaced_mode = 1;
    pick_percent = 100;
    read_percent = 0;
    latency_worst = 0;
    run_until_idle(20000);
    $display("spaced: %0d words, worst write latency %0d cycles after arrival", word_count - spaced_first_word,
             latency_worst);

    // whole-line contents of the last 256 lines
    for (index = (word_count > 4096) ? word_count - 4096 : 0; index < word_count; index = index + 1) begin
        if (word_line[index] >= line_count - 256) begin
            macro = word_position[index] / 4;
            if (staging[macro][word_line[index] % 256][64 * (word_position[index] % 4) +: 64] !== word_data[index]) begin
                $display("ERROR end: line %0d position %0d lost in staging", word_line[index], word_position[index]);
                errors = errors + 1;
            end
        end
    end

    repeat (NETWORK_DELAY + 4) @(posedge clk);
    if (writer_busy !== 1'b0 || close_free !== 4'd12) begin
        $display("ERROR end: writer busy %b, close free %0d", writer_busy, close_free);
        errors = errors + 1;
    end
    if (row_writes == 0 || lines_done != line_count) begin
        $display("ERROR end: %0d row writes, %0d of %0d lines released", row_writes, lines_done, line_count);
        errors = errors + 1;
    end
    if (held_rows == 0 || held_words == 0) begin
        $display("ERROR end: no row was held behind a drain read (%0d rows, %0d words)", held_rows, held_words);
        errors = errors + 1;
    end
    for (index = 0; index < word_count; index = index + 1) begin
        if (word_held_edge[index] >= 0 && word_written_edge[index] <= word_held_edge[index]) begin
            $display("ERROR end: word %0d of line %0d held at cycle %0d and never written", index, word_line[index],
                     word_held_edge[index]);
            errors = errors + 1;
        end
    end

    if (errors == 0) begin
        $display("UNIT PASS");
    end else begin
        $display("UNIT FAIL %0d errors", errors);
    end
    clock_running = 1'b0;
end

always @(posedge clk) begin
    if (cycle > 400000) begin
        $display("UNIT FAIL watchdog");
        clock_running = 1'b0;
    end
end

endmodule
