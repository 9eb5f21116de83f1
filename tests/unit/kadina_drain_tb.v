`timescale 1ns/1ps

module kadina_drain_tb;

parameter RANDOM_WARPS = 300;
parameter STREAM_WARPS = 40;

localparam MAX_WARPS = 1024;
localparam MAX_WORDS = MAX_WARPS * 128;
localparam MAX_LINES = MAX_WARPS * 8;
localparam MAX_BEATS = MAX_WARPS * 16;
localparam QUEUE_SLOTS = 3;

reg clk = 1'b0;
reg rst = 1'b1;
reg clock_running = 1'b1;

// The clock stops at the end instead of $finish, because the runner takes the last line of stdout as
// the verdict and Verilator would print its summary after it.
initial begin
    $c("Verilated::threadContextp()->quiet(true);");
    while (clock_running) begin
        #0.5 clk = ~clk;
    end
end

reg summary_valid = 1'b0;
reg [5:0] summary_warp = 6'd0;
reg [8:0] summary_first_line = 9'd0;
reg [7:0] summary_cum_before = 8'd0;
reg [7:0] summary_cum_after = 8'd0;
reg summary_last = 1'b0;
reg [8:0] lines_released = 9'd0;
reg [3:0] stage_write_valid = 4'd0;
reg [1023:0] stage_read_data = 1024'd0;
reg drain_ready = 1'b0;

wire [3:0] summary_free;
wire [3:0] drain_read_valid;
wire [3:0] drain_read_next;
wire [7:0] drain_read_addr;
wire drain_valid;
wire [5:0] drain_warp;
wire [3:0] drain_offset;
wire [7:0] drain_mask;
wire drain_last;
wire [511:0] drain_data;
wire line_drained;
wire warp_drained;
wire drain_busy;

kadina_drain dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .summary_valid(summary_valid),
    .summary_warp(summary_warp),
    .summary_first_line(summary_first_line),
    .summary_cum_before(summary_cum_before),
    .summary_cum_after(summary_cum_after),
    .summary_last(summary_last),
    .summary_free(summary_free),
    .lines_released(lines_released),
    .drain_read_valid(drain_read_valid),
    .drain_read_next(drain_read_next),
    .drain_read_addr(drain_read_addr),
    .stage_read_data(stage_read_data),
    .drain_valid(drain_valid),
    .drain_warp(drain_warp),
    .drain_offset(drain_offset),
    .drain_mask(drain_mask),
    .drain_last(drain_last),
    .drain_data(drain_data),
    .drain_ready(drain_ready),
    .line_drained(line_drained),
    .warp_drained(warp_drained),
    .drain_busy(drain_busy)
);

// WARPS
// cum[w][k] is the running word count after index beat k, delay[w][k] the idle cycles before its summary.

integer warp_count = 0;
integer warp_id [0:MAX_WARPS-1];
integer warp_first_line [0:MAX_WARPS-1];
integer warp_word_base [0:MAX_WARPS-1];
integer warp_cum [0:MAX_WARPS-1][0:3];
integer warp_delay [0:MAX_WARPS-1][0:3];
integer warp_known [0:MAX_WARPS-1];           // running count of the summaries pushed so far
integer warp_last_in [0:MAX_WARPS-1];
reg [63:0] word_data [0:MAX_WORDS-1];
integer word_count = 0;

integer line_count = 0;
integer line_warp [0:MAX_LINES-1];
integer line_index [0:MAX_LINES-1];
integer line_closed [0:MAX_LINES-1];

integer beat_warp [0:MAX_BEATS-1];
integer beat_offset [0:MAX_BEATS-1];
integer beat_count = 0;

task automatic add_warp(input integer pattern);
    integer beat_index;
    integer words;
    integer total;
    integer lines;
    integer line;
    integer index;
    integer active_percent;
    begin
        warp_id[warp_count] = $urandom % 64;
        warp_first_line[warp_count] = line_count;
        warp_word_base[warp_count] = word_count;
        warp_known[warp_count] = 0;
        warp_last_in[warp_count] = 0;
        active_percent = $urandom % 101;
        total = 0;
        for (beat_index = 0; beat_index < 4; beat_index = beat_index + 1) begin
            words = 0;
            case (pattern)
                0: begin
                    for (index = 0; index < 8; index = index + 1) begin
                        if ($urandom % 100 < active_percent) begin
                            words = words + 1 + $urandom % 4;
                        end
                    end
                end
                1: words = 0;
                2: words = (beat_index == 0) ? 8 : 0;
                3: words = 16;
                4: words = 32;
                5: words = 8 * ($urandom % 3);
                6: words = (beat_index == 0) ? 1 : 0;
                default: words = (beat_index == 0) ? 16 : 0;
            endcase
            total = total + words;
            warp_cum[warp_count][beat_index] = total;
            warp_delay[warp_count][beat_index] = ($urandom % 4 == 0) ? $urandom % 8 : 0;
        end
        if (pattern == 2 || pattern == 7) begin
            warp_delay[warp_count][1] = 100;
        end

        for (index = 0; index < total; index = index + 1) begin
            word_data[word_count + index] = {$urandom, $urandom};
        end
        word_count = word_count + total;

        lines = (total + 15) / 16;
        for (line = 0; line < lines; line = line + 1) begin
            line_warp[line_count + line] = warp_count;
            line_index[line_count + line] = line;
            line_closed[line_count + line] = 0;
        end
        line_count = line_count + lines;

        for (index = 0; index < ((total == 0) ? 1 : (total + 7) / 8); index = index + 1) begin
            beat_warp[beat_count] = warp_count;
            beat_offset[beat_count] = index;
            beat_count = beat_count + 1;
        end
        warp_count = warp_count + 1;
    end
endtask

// STAGING MODEL
// Interface register at the first edge, macro at the second; rd_out changes on a write (read first).

reg [255:0] staging [0:3][0:255];
reg [3:0] port_read = 4'd0;
reg [3:0] port_write = 4'd0;
reg [7:0] port_addr [0:3];
reg [3:0] sampled_read = 4'd0;
reg [3:0] sampled_write = 4'd0;
reg [7:0] sampled_addr = 8'd0;
reg [3:0] promised_read = 4'd0;             // drain_read_next of the last cycle

// STATE

integer cycle = 0;
integer errors = 0;
integer pushed_warp = 0;
integer pushed_beat = 0;
integer push_wait = 0;
integer released = 0;
integer drained_lines = 0;
integer accepted = 0;
integer ready_percent = 70;
integer write_percent = 30;
integer release_percent = 60;
integer stream_mode = 0;
integer first_accept = -1;
integer last_accept = -1;
integer phase_first_beat = 0;
integer held = 0;
integer expect_line_drained = 0;
integer expect_warp_drained = 0;
integer crowded_arrivals = 0;
integer full_summary_cycles = 0;
reg [5:0] held_warp;
reg [3:0] held_offset;
reg [7:0] held_mask;
reg held_last;
reg [511:0] held_data;

function automatic integer line_done(input integer line);
    begin
        line_done = (line < released);
    end
endfunction

// CHECKS IN THE MIDDLE OF EACH CYCLE

task automatic check_cycle;
    integer warp;
    integer offset;
    integer total;
    integer count;
    integer word;
    integer slot;
    integer line;
    integer macro;
    integer allowed;
    reg [7:0] mask;
    reg last;
    reg line_end;
    begin
        // registered pulses from the last edge
        if (line_drained !== (expect_line_drained != 0) || warp_drained !== (expect_warp_drained != 0)) begin
            $display("ERROR cycle %0d: line_drained %b warp_drained %b, expected %0d %0d", cycle, line_drained,
                     warp_drained, expect_line_drained, expect_warp_drained);
            errors = errors + 1;
        end
        expect_line_drained = 0;
        expect_warp_drained = 0;
        if (line_drained === 1'b1) begin
            drained_lines = drained_lines + 1;
        end

        // held beats stay stable
        if (held && (drain_valid !== 1'b1 || drain_warp !== held_warp || drain_offset !== held_offset ||
                     drain_mask !== held_mask || drain_last !== held_last || drain_data !== held_data)) begin
            $display("ERROR cycle %0d: drain beat changed while held", cycle);
            errors = errors + 1;
        end

        if (drain_valid === 1'b1 && accepted >= beat_count) begin
            $display("ERROR cycle %0d: extra drain beat", cycle);
            errors = errors + 1;
        end else if (drain_valid === 1'b1) begin
            warp = beat_warp[accepted];
            offset = beat_offset[accepted];
            total = warp_cum[warp][3];
            count = total - 8 * offset;
            mask = (count >= 8) ? 8'hFF : ((8'd1 << count) - 8'd1);
            last = (total <= 8 * offset + 8);
            line = warp_first_line[warp] + offset / 2;

            // a beat leaves only once its words and its last flag are known and its line is released
            allowed = 1;
            if (!warp_last_in[warp] && warp_known[warp] <= 8 * offset + 8) begin
                allowed = 0;
            end
            if (total > 0 && !line_done(line)) begin
                allowed = 0;
            end
            if (!held && !allowed) begin
                $display("ERROR cycle %0d: warp %0d beat %0d presented early (%0d words known, line %0d, %0d released)",
                         cycle, warp, offset, warp_known[warp], line, released);
                errors = errors + 1;
            end

            if (drain_warp !== warp_id[warp][5:0] || drain_offset !== offset[3:0] || drain_mask !== mask ||
                drain_last !== last) begin
                $display("ERROR cycle %0d: beat warp %0d offset %0d mask %h last %b, expected %0d %0d %h %b", cycle,
                         drain_warp, drain_offset, drain_mask, drain_last, warp_id[warp], offset, mask, last);
                errors = errors + 1;
            end
            for (slot = 0; slot < 8; slot = slot + 1) begin
                word = warp_word_base[warp] + 8 * offset + slot;
                if (mask[slot] && drain_data[64 * slot +: 64] !== word_data[word]) begin
                    $display("ERROR cycle %0d: warp %0d beat %0d word %0d is %h, expected %h", cycle, warp, offset,
                             slot, drain_data[64 * slot +: 64], word_data[word]);
                    errors = errors + 1;
                end
            end

            if (drain_ready) begin
                line_end = (total > 0) && (offset % 2 == 1 || last);
                expect_line_drained = line_end;
                expect_warp_drained = last;
                accepted = accepted + 1;
                if (first_accept < 0) begin
                    first_accept = cycle;
                end
                last_accept = cycle;
                held = 0;
            end else begin
                held = 1;
                held_warp = drain_warp;
                held_offset = drain_offset;
                held_mask = drain_mask;
                held_last = drain_last;
                held_data = drain_data;
            end
        end

        // The bench writer masks its writes with the promised pair, so the promise must hold.
        if (drain_read_valid !== promised_read) begin
            $display("ERROR cycle %0d: read request %b, announced %b a cycle ahead", cycle, drain_read_valid,
                     promised_read);
            errors = errors + 1;
        end
        if (drain_read_next !== 4'b0000 && drain_read_next !== 4'b0011 && drain_read_next !== 4'b1100) begin
            $display("ERROR cycle %0d: announced read %b is not a macro pair", cycle, drain_read_next);
            errors = errors + 1;
        end
        promised_read = drain_read_next;

        // reads never share a macro with a write
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if (drain_read_valid[macro] === 1'b1 && stage_write_valid[macro] === 1'b1) begin
                $display("ERROR cycle %0d: read and write on staging macro %0d", cycle, macro);
                errors = errors + 1;
            end
        end
        if (drain_read_valid !== 4'b0000 && drain_read_valid !== 4'b0011 && drain_read_valid !== 4'b1100) begin
            $display("ERROR cycle %0d: read request %b is not a macro pair", cycle, drain_read_valid);
            errors = errors + 1;
        end
        sampled_read = drain_read_valid;
        sampled_write = stage_write_valid;
        sampled_addr = drain_read_addr;

        // Read data is written into the queue slot at the write pointer, also when it goes straight to
        // the output register, so that slot must never hold a waiting beat.
        if (dut.read_valid_2 === 1'b1 && dut.queue_count >= QUEUE_SLOTS) begin
            $display("ERROR cycle %0d: read data arrives with %0d beats queued", cycle, dut.queue_count);
            errors = errors + 1;
        end
        if (dut.read_valid_2 === 1'b1 && dut.queue_count == QUEUE_SLOTS - 1) begin
            crowded_arrivals = crowded_arrivals + 1;
        end
        if (dut.output_idle !== ~drain_valid) begin
            $display("ERROR cycle %0d: output_idle %b with drain_valid %b", cycle, dut.output_idle, drain_valid);
            errors = errors + 1;
        end
    end
endtask

// STIMULUS AFTER EACH EDGE

task automatic drive_cycle;
    integer macro;
    integer line;
    integer warp;
    integer position;
    integer word;
    integer lines_in_use;
    integer needed;
    begin
        // staging macros
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if (port_write[macro]) begin
                stage_read_data[256 * macro +: 256] = {8{$urandom}};
            end else if (port_read[macro]) begin
                stage_read_data[256 * macro +: 256] = staging[macro][port_addr[macro]];
            end
            port_read[macro] = sampled_read[macro];
            port_write[macro] = sampled_write[macro];
            port_addr[macro] = sampled_addr;
        end

        // line release, closed lines in order
        if (released < line_count && line_closed[released] && $urandom % 100 < release_percent) begin
            warp = line_warp[released];
            for (position = 0; position < 16; position = position + 1) begin
                word = 16 * line_index[released] + position;
                staging[position / 4][released % 256][64 * (position % 4) +: 64] =
                    (word < warp_cum[warp][3]) ? word_data[warp_word_base[warp] + word] : {$urandom, $urandom};
            end
            released = released + 1;
            lines_released = released;
        end

        // beat summaries, with staging line credits
        summary_valid = 1'b0;
        if (push_wait > 0) begin
            push_wait = push_wait - 1;
        end else if (summary_free == 4'd0) begin
            full_summary_cycles = full_summary_cycles + 1;
        end else if (pushed_warp < warp_count) begin
            warp = pushed_warp;
            lines_in_use = warp_first_line[warp] + (warp_cum[warp][3] + 15) / 16 - drained_lines;
            if (pushed_beat != 0 || lines_in_use <= 256) begin
                summary_valid = 1'b1;
                summary_warp = warp_id[warp];
                summary_first_line = warp_first_line[warp];
                summary_cum_before = (pushed_beat == 0) ? 0 : warp_cum[warp][pushed_beat - 1];
                summary_cum_after = warp_cum[warp][pushed_beat];
                summary_last = (pushed_beat == 3);
                warp_known[warp] = warp_cum[warp][pushed_beat];
                if (pushed_beat == 3) begin
                    warp_last_in[warp] = 1;
                end
                for (line = 0; line < (warp_cum[warp][3] + 15) / 16; line = line + 1) begin
                    if (16 * (line + 1) <= warp_known[warp] || warp_last_in[warp]) begin
                        line_closed[warp_first_line[warp] + line] = 1;
                    end
                end
                if (pushed_beat == 3) begin
                    pushed_beat = 0;
                    pushed_warp = pushed_warp + 1;
                end else begin
                    pushed_beat = pushed_beat + 1;
                end
                if (pushed_warp < warp_count) begin
                    push_wait = stream_mode ? 0 : warp_delay[pushed_warp][pushed_beat];
                end
            end
        end

        // bench writer, registered a cycle ahead and kept off the announced read pair
        stage_write_valid = 4'd0;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            if ($urandom % 100 < write_percent && !promised_read[macro]) begin
                stage_write_valid[macro] = 1'b1;
            end
        end
        drain_ready = ($urandom % 100 < ready_percent);
    end
endtask

task automatic run_phase(input integer limit);
    integer count;
    begin
        count = 0;
        while (accepted < beat_count && count < limit) begin
            @(negedge clk);
            check_cycle;
            @(posedge clk);
            cycle = cycle + 1;
            #0.1;
            drive_cycle;
            count = count + 1;
        end
        if (count >= limit) begin
            $display("ERROR cycle %0d: stalled, %0d of %0d beats accepted", cycle, accepted, beat_count);
            errors = errors + 1;
        end
    end
endtask

// MAIN

integer warp;
integer pattern;
integer stream_beats;

initial begin
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    // random warps with backpressure, port clashes and slow releases
    for (warp = 0; warp < RANDOM_WARPS; warp = warp + 1) begin
        pattern = $urandom % 16;
        add_warp((pattern > 7) ? 0 : pattern);
    end
    run_phase(200000);
    $display("random: %0d warps, %0d beats, %0d lines (%0d drained) in %0d cycles", warp_count, accepted, line_count,
             drained_lines, cycle);

    // sustained stream with drain_ready high, under full write pressure
    phase_first_beat = beat_count;
    for (warp = 0; warp < STREAM_WARPS; warp = warp + 1) begin
        add_warp((warp % 4 == 0) ? 4 : 3);
    end
    stream_beats = beat_count - phase_first_beat;
    stream_mode = 1;
    ready_percent = 100;
    write_percent = 100;
    release_percent = 100;
    first_accept = -1;
    run_phase(20000);
    $display("stream: %0d beats accepted over %0d cycles", stream_beats, last_accept - first_accept + 1);
    if (last_accept - first_accept + 1 != stream_beats) begin
        $display("ERROR stream: %0d beats took %0d cycles", stream_beats, last_accept - first_accept + 1);
        errors = errors + 1;
    end

    repeat (4) begin
        @(negedge clk);
        check_cycle;
        @(posedge clk);
        cycle = cycle + 1;
        #0.1;
        drive_cycle;
    end
    if (drain_busy !== 1'b0 || drain_valid !== 1'b0 || summary_free !== 4'd12 || drained_lines != line_count) begin
        $display("ERROR end: busy %b valid %b summary free %0d, %0d of %0d lines drained", drain_busy, drain_valid,
                 summary_free, drained_lines, line_count);
        errors = errors + 1;
    end
    $display("read data into a queue with %0d beats waiting: %0d times", QUEUE_SLOTS - 1, crowded_arrivals);
    if (crowded_arrivals == 0) begin
        $display("ERROR end: the queue never reached its credit limit");
        errors = errors + 1;
    end
    $display("summary FIFO full in %0d cycles", full_summary_cycles);
    if (full_summary_cycles == 0) begin
        $display("ERROR end: the summary FIFO never filled");
        errors = errors + 1;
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
