`timescale 1ns / 1ps

module kadina_index_expander_tb;

    localparam WINDOW = 16;
    localparam LINE_BUFFERS = 6;
    localparam CYCLES = 40000;
    localparam MAX_BEATS = 40000;
    localparam FIFO_DEPTH = 8;
    localparam STAGING_LINES = 256;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg accept_enable = 1'b0;

    reg         idx_valid = 1'b0;
    reg [5:0]   idx_warp = 6'd0;
    reg [7:0]   idx_active = 8'd0;
    reg [79:0]  idx_slot = 80'd0;
    reg [15:0]  idx_size = 16'd0;
    wire        idx_ready;

    reg [4:0]   window_free = WINDOW;
    reg         row_free = 1'b1;
    reg         line_drained = 1'b0;
    reg [3:0]   close_free = FIFO_DEPTH;
    reg [3:0]   summary_free = FIFO_DEPTH;

    wire [7:0]  record_valid;
    wire [79:0] record_slot;
    wire [15:0] record_size;
    wire [71:0] record_line;
    wire [23:0] record_buffer;
    wire [23:0] record_next_buffer;
    wire [31:0] record_position;
    wire [31:0] record_group_a;
    wire [31:0] record_group_b;
    wire        close_valid;
    wire [8:0]  close_line;
    wire [15:0] close_mask;
    wire        summary_valid;
    wire [5:0]  summary_warp;
    wire [8:0]  summary_first_line;
    wire [7:0]  summary_cum_before;
    wire [7:0]  summary_cum_after;
    wire        summary_last;
    wire        warp_error;
    wire        expander_busy;

    kadina_index_expander #(.WINDOW(WINDOW), .LINE_BUFFERS(LINE_BUFFERS)) dut (
        .clk                (clk),
        .rst                (rst),
        .test_enable        (1'b0),
        .accept_enable      (accept_enable),
        .idx_valid          (idx_valid),
        .idx_warp           (idx_warp),
        .idx_active         (idx_active),
        .idx_slot           (idx_slot),
        .idx_size           (idx_size),
        .idx_ready          (idx_ready),
        .window_free        (window_free),
        .row_free           (row_free),
        .line_drained       (line_drained),
        .close_free         (close_free),
        .summary_free       (summary_free),
        .record_valid       (record_valid),
        .record_slot        (record_slot),
        .record_size        (record_size),
        .record_line        (record_line),
        .record_buffer      (record_buffer),
        .record_next_buffer (record_next_buffer),
        .record_position    (record_position),
        .record_group_a     (record_group_a),
        .record_group_b     (record_group_b),
        .close_valid        (close_valid),
        .close_line         (close_line),
        .close_mask         (close_mask),
        .summary_valid      (summary_valid),
        .summary_warp       (summary_warp),
        .summary_first_line (summary_first_line),
        .summary_cum_before (summary_cum_before),
        .summary_cum_after  (summary_cum_after),
        .summary_last       (summary_last),
        .warp_error         (warp_error),
        .expander_busy      (expander_busy)
    );

    // The clock stops at the end instead of $finish, so that the last line of the
    // log is the verdict (run with +verilator+quiet).
    reg running = 1'b1;

    initial begin
        while (running)
            #0.5 clk = ~clk;
    end

    // RANDOM SOURCE
    reg [31:0] random_state = 32'h9E37_79B9;

    task draw;
        output [31:0] value;
        reg [31:0] x;
        begin
            x = random_state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            random_state = x;
            value = x;
        end
    endtask

    function integer ones;
        input [7:0] bits;
        integer i;
        begin
            ones = 0;
            for (i = 0; i < 8; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    // A beat with any active lane takes a row of eight window entries.
    function integer row_entries;
        input [7:0] bits;
        row_entries = (bits != 8'd0) ? 8 : 0;
    endfunction

    function [3:0] row_group;
        input integer row_base;
        input integer low;
        input integer high;
        integer j;
        begin
            for (j = 0; j < 4; j = j + 1)
                row_group[j] = (row_base + j >= low) && (row_base + j < high);
        end
    endfunction

    // REFERENCE MODEL
    // Results per accepted beat, worked out in acceptance order from whole warp word
    // numbers rather than from the line base that the design keeps.
    reg [7:0]  beat_active      [0:MAX_BEATS-1];
    reg [79:0] beat_slot        [0:MAX_BEATS-1];
    reg [15:0] beat_size        [0:MAX_BEATS-1];
    reg [71:0] beat_line        [0:MAX_BEATS-1];
    reg [23:0] beat_buffer      [0:MAX_BEATS-1];
    reg [23:0] beat_next_buffer [0:MAX_BEATS-1];
    reg [31:0] beat_position    [0:MAX_BEATS-1];
    reg [31:0] beat_group_a     [0:MAX_BEATS-1];
    reg [31:0] beat_group_b     [0:MAX_BEATS-1];
    reg [5:0]  beat_warp        [0:MAX_BEATS-1];
    reg [8:0]  beat_first_line  [0:MAX_BEATS-1];
    reg [7:0]  beat_cum_before  [0:MAX_BEATS-1];
    reg [7:0]  beat_cum_after   [0:MAX_BEATS-1];
    reg        beat_last        [0:MAX_BEATS-1];
    reg        beat_error       [0:MAX_BEATS-1];
    integer    beat_new_lines   [0:MAX_BEATS-1];
    integer    beat_first_close [0:MAX_BEATS-1];
    integer    beat_closes      [0:MAX_BEATS-1];

    reg [8:0]  expected_close_line [0:4*MAX_BEATS-1];
    reg [15:0] expected_close_mask [0:4*MAX_BEATS-1];
    integer    closes_expected = 0;

    integer model_cum = 0;
    integer model_beat = 0;
    integer model_first_line = 0;
    integer model_first_buffer = 0;
    reg [5:0] model_first_warp = 6'd0;

    task model_beat_in;
        input integer id;
        input [5:0]  warp;
        input [7:0]  active;
        input [79:0] slots;
        input [15:0] sizes;
        integer lane;
        integer size;
        integer destination;
        integer cum_after;
        integer line;
        integer row_base;
        begin
            if (model_beat == 0) begin
                model_first_warp = warp;
                model_cum = 0;
            end
            beat_error[id] = (model_beat != 0) && (warp != model_first_warp);
            beat_active[id] = active;
            beat_slot[id] = slots;
            beat_size[id] = sizes;

            cum_after = model_cum;
            for (lane = 0; lane < 8; lane = lane + 1)
                if (active[lane])
                    cum_after = cum_after + sizes[2*lane +: 2] + 1;

            destination = model_cum;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                size = sizes[2*lane +: 2];
                row_base = destination - destination % 4;
                beat_line[id][9*lane +: 9] = model_first_line + destination / 16;
                beat_buffer[id][3*lane +: 3] = (model_first_buffer + destination / 16) % LINE_BUFFERS;
                beat_next_buffer[id][3*lane +: 3] = (model_first_buffer + destination / 16 + 1) % LINE_BUFFERS;
                beat_position[id][4*lane +: 4] = destination % 16;
                beat_group_a[id][4*lane +: 4] = row_group(row_base, model_cum, cum_after);
                beat_group_b[id][4*lane +: 4] = (destination % 4 + size >= 4) ? row_group(row_base + 4, model_cum, cum_after) : 4'b0000;
                if (active[lane])
                    destination = destination + size + 1;
            end

            beat_warp[id] = model_first_warp;
            beat_first_line[id] = model_first_line;
            beat_cum_before[id] = model_cum;
            beat_cum_after[id] = cum_after;
            beat_last[id] = (model_beat == 3);
            beat_new_lines[id] = (cum_after + 15) / 16 - (model_cum + 15) / 16;

            beat_first_close[id] = closes_expected;
            for (line = model_cum / 16; line < cum_after / 16; line = line + 1) begin
                expected_close_line[closes_expected] = model_first_line + line;
                expected_close_mask[closes_expected] = 16'hFFFF;
                closes_expected = closes_expected + 1;
            end
            if (model_beat == 3 && cum_after % 16 != 0) begin
                expected_close_line[closes_expected] = model_first_line + cum_after / 16;
                expected_close_mask[closes_expected] = (16'd1 << (cum_after % 16)) - 16'd1;
                closes_expected = closes_expected + 1;
            end
            beat_closes[id] = closes_expected - beat_first_close[id];

            model_cum = cum_after;
            if (model_beat == 3) begin
                model_first_line = (model_first_line + (cum_after + 15) / 16) % 512;
                model_first_buffer = (model_first_buffer + (cum_after + 15) / 16) % LINE_BUFFERS;
                model_cum = 0;
            end
            model_beat = (model_beat + 1) % 4;
        end
    endtask

    // ENVIRONMENT STATE
    integer window_occupancy = 0;
    integer window_freeing = 0;
    integer free_percent = 100;
    reg     window_lag = 1'b0;

    integer close_occupancy = 0;
    reg     close_pop = 1'b0;
    integer close_pop_percent = 80;
    integer summary_occupancy = 0;
    reg     summary_pop = 1'b0;
    integer summary_pop_percent = 80;
    integer closes_popped = 0;
    integer lines_drained = 0;
    integer drain_percent = 50;

    // Beat held in each expander stage, -1 for none.
    integer stage0_beat = -1;
    integer stage1_beat = -1;
    integer stage2_beat = -1;
    integer error_beat = -1;
    integer beats_accepted = 0;
    integer closes_generated = 0;
    integer closes_seen = 0;
    integer lines_allocated = 0;
    integer errors_expected = 0;
    integer errors_seen = 0;

    integer cycle = 0;
    integer errors = 0;
    reg     ready_expected = 1'b0;
    reg     beat_taken = 1'b0;
    integer most_closes = 0;

    integer most_lines = 0;
    integer full_window_cycles = 0;
    integer early_rows = 0;
    integer full_summary_cycles = 0;
    integer stall_cycles = 0;
    integer empty_beats = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // CHECKS AND BOOKKEEPING AT EVERY EDGE
    // The reference holds a beat with records in stage 2 until row_free is set. Stage 1 moves up
    // when stage 2 is empty or moving and there is room for three lines, three closes (five at
    // most waiting in the backlog) and one summary. Ready is predicted from the state after the
    // edge, with window_free less the records entering and the FIFO free counts less the pushes.
    integer id;
    integer lane;
    integer k;
    integer lines_in_use;
    integer backlog;
    integer entering;
    integer count_next;
    reg     stage2_move;
    reg     stage1_advance;
    reg     stage0_advance;
    reg     move_next;
    reg     room_next;
    reg     local_room;

    always @(posedge clk) begin
        if (rst) begin
            stage0_beat = -1;
            stage1_beat = -1;
            stage2_beat = -1;
            error_beat = -1;
        end else begin
            // Ready as computed at the previous edge.
            if (idx_ready !== ready_expected)
                fail("idx_ready differs from the reference rule");
            if (idx_valid && !idx_ready)
                stall_cycles = stall_cycles + 1;

            // Stage moves in this cycle.
            lines_in_use = lines_allocated - lines_drained;
            backlog = closes_generated - closes_seen;
            stage2_move = (stage2_beat >= 0) && (row_entries(beat_active[stage2_beat]) == 0 || row_free);
            if (stage2_move && row_entries(beat_active[stage2_beat]) != 0 && window_free < 8)
                early_rows = early_rows + 1;
            stage1_advance = (stage1_beat >= 0) && (stage2_beat < 0 || stage2_move) && (summary_free >= 1)
                           && (lines_in_use <= STAGING_LINES - 3) && (backlog <= 5) && (backlog + 3 <= close_free);
            stage0_advance = (stage0_beat >= 0) && (stage1_beat < 0 || stage1_advance);
            entering = stage2_move ? row_entries(beat_active[stage2_beat]) : 0;

            // The stage gates take their local terms from flops, which must match the state.
            local_room = (lines_in_use <= STAGING_LINES - 3) && (backlog <= 5);
            if (dut.stage0_into_empty !== (stage0_beat >= 0 && stage1_beat < 0))
                fail("stage0_into_empty differs from the stage state");
            if (dut.stage0_behind !== (stage0_beat >= 0 && stage1_beat >= 0 && local_room))
                fail("stage0_behind differs from the stage state");
            if (dut.stage1_room !== (stage1_beat >= 0 && local_room))
                fail("stage1_room differs from the stage state");
            if (dut.stage2_waits !== ((stage2_beat >= 0) ? (beat_active[stage2_beat] != 8'd0) : 1'b0))
                fail("stage2_waits differs from the stage state");
            if (dut.close_need !== backlog + 3)
                fail("close_need differs from the close backlog");

            // Records of the beat in stage 2, offered only when the window has room.
            id = stage2_beat;
            if (!stage2_move) begin
                if (record_valid !== 8'd0)
                    fail("records offered without room or without a beat");
            end else begin
                if (record_valid !== beat_active[id])
                    fail("record_valid differs");
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (beat_active[id][lane]) begin
                        if (record_slot[10*lane +: 10] !== beat_slot[id][10*lane +: 10])
                            fail("record_slot differs");
                        if (record_size[2*lane +: 2] !== beat_size[id][2*lane +: 2])
                            fail("record_size differs");
                        if (record_line[9*lane +: 9] !== beat_line[id][9*lane +: 9])
                            fail("record_line differs");
                        if (record_buffer[3*lane +: 3] !== beat_buffer[id][3*lane +: 3])
                            fail("record_buffer differs");
                        if (record_next_buffer[3*lane +: 3] !== beat_next_buffer[id][3*lane +: 3])
                            fail("record_next_buffer differs");
                        if (record_position[4*lane +: 4] !== beat_position[id][4*lane +: 4])
                            fail("record_position differs");
                        if (record_group_a[4*lane +: 4] !== beat_group_a[id][4*lane +: 4])
                            fail("record_group_a differs");
                        if (record_group_b[4*lane +: 4] !== beat_group_b[id][4*lane +: 4])
                            fail("record_group_b differs");
                    end
                end
            end

            // Warp error of the beat that entered stage 2 at the previous edge.
            if (error_beat < 0) begin
                if (warp_error !== 1'b0)
                    fail("warp_error without a beat");
            end else if (warp_error !== beat_error[error_beat]) begin
                fail("warp_error differs");
            end
            errors_seen = errors_seen + warp_error;

            // Summary of the beat moving from stage 1 to stage 2.
            id = stage1_beat;
            if (summary_valid !== stage1_advance)
                fail("summary_valid at the wrong edge");
            if (stage1_advance) begin
                if (summary_warp !== beat_warp[id] || summary_first_line !== beat_first_line[id]
                    || summary_cum_before !== beat_cum_before[id] || summary_cum_after !== beat_cum_after[id]
                    || summary_last !== beat_last[id])
                    fail("summary entry differs");
                closes_generated = closes_generated + beat_closes[id];
                lines_allocated = lines_allocated + beat_new_lines[id];
                errors_expected = errors_expected + beat_error[id];
            end

            // Line closes in order.
            if (close_valid) begin
                if (closes_seen >= closes_generated)
                    fail("close pushed before its beat was expanded");
                else if (close_line !== expected_close_line[closes_seen] || close_mask !== expected_close_mask[closes_seen])
                    fail("close entry differs");
                closes_seen = closes_seen + 1;
                if (close_occupancy - close_pop >= FIFO_DEPTH)
                    fail("close FIFO overflow");
            end
            close_occupancy = close_occupancy - close_pop + close_valid;
            closes_popped = closes_popped + close_pop;
            if (closes_generated - closes_seen > 8)
                fail("close backlog overflow");

            if (summary_valid && summary_occupancy - summary_pop >= FIFO_DEPTH)
                fail("summary FIFO overflow");
            summary_occupancy = summary_occupancy - summary_pop + summary_valid;

            // Window entries: freed ones leave, new records enter.
            window_occupancy = window_occupancy - window_freeing + row_entries(record_valid);
            if (window_occupancy > WINDOW)
                fail("window overflow");
            if (window_occupancy == WINDOW)
                full_window_cycles = full_window_cycles + 1;

            lines_drained = lines_drained + line_drained;
            lines_in_use = lines_allocated - lines_drained;
            if (lines_in_use > STAGING_LINES)
                fail("more than 256 staging lines in use");
            if (lines_in_use > most_lines)
                most_lines = lines_in_use;
            if (close_occupancy > most_closes)
                most_closes = close_occupancy;
            if (summary_occupancy == FIFO_DEPTH)
                full_summary_cycles = full_summary_cycles + 1;

            // Stages after this edge.
            error_beat = stage1_advance ? stage1_beat : -1;
            if (stage1_advance)
                stage2_beat = stage1_beat;
            else if (stage2_move)
                stage2_beat = -1;
            if (stage0_advance)
                stage1_beat = stage0_beat;
            else if (stage1_advance)
                stage1_beat = -1;
            if (stage0_advance)
                stage0_beat = -1;

            // Beat accepted at this edge.
            beat_taken = idx_valid && idx_ready;
            if (idx_valid && idx_ready) begin
                if (stage0_beat >= 0)
                    fail("beat accepted into a full stage 0");
                if (beats_accepted >= MAX_BEATS) begin
                    fail("bench beat table full");
                end else begin
                    model_beat_in(beats_accepted, idx_warp, idx_active, idx_slot, idx_size);
                    stage0_beat = beats_accepted;
                    if (idx_active == 8'd0)
                        empty_beats = empty_beats + 1;
                    beats_accepted = beats_accepted + 1;
                end
            end

            // Reference ready for the next cycle.
            count_next = (stage2_beat >= 0) ? row_entries(beat_active[stage2_beat]) : 0;
            move_next = (stage2_beat < 0) || (count_next == 0) || (window_free >= entering + count_next);
            backlog = closes_generated - closes_seen + close_valid;
            room_next = (summary_free >= 1 + stage1_advance) && (lines_in_use <= STAGING_LINES - 3)
                      && (backlog <= 5) && (backlog + 3 <= close_free);
            ready_expected = accept_enable && (stage0_beat < 0 || stage1_beat < 0 || (move_next && room_next));
        end
        cycle = cycle + 1;
    end

    // ENVIRONMENT DRIVE
    reg [31:0] dice;
    integer    style = 0;
    integer    warp_beat = 0;
    reg [5:0]  warp_id = 6'd0;
    integer    beat_gap = 0;
    integer    freeing;
    integer    entry;

    task new_beat;
        reg [31:0] value;
        integer lane;
        begin
            if (warp_beat == 0) begin
                draw(value);
                style = value % 8;
                warp_id = warp_id + 6'd1;
            end
            draw(value);
            idx_warp = warp_id;
            if (warp_beat != 0 && value[31:27] == 5'd0)
                idx_warp = warp_id ^ value[26:21] ^ 6'd1;
            draw(value);
            case (style)
                0: idx_active = 8'h00;
                1: idx_active = (warp_beat == 0) ? 8'h01 : 8'h00;
                2: idx_active = 8'hFF;
                3: idx_active = 8'hFF;
                default: idx_active = value[7:0];
            endcase
            for (lane = 0; lane < 8; lane = lane + 1) begin
                draw(value);
                idx_slot[10*lane +: 10] = value[9:0];
                case (style)
                    2: idx_size[2*lane +: 2] = 2'd3;
                    3: idx_size[2*lane +: 2] = 2'd1;
                    4: idx_size[2*lane +: 2] = 2'd0;
                    default: idx_size[2*lane +: 2] = value[11:10];
                endcase
            end
            warp_beat = (warp_beat + 1) % 4;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", random_state))
            random_state = 32'h9E37_79B9;
        if (random_state == 0)
            random_state = 32'h1;

        repeat (4) @(negedge clk);
        rst = 1'b0;
        accept_enable = 1'b1;

        // Runs on past CYCLES until the last warp is complete.
        while (cycle < CYCLES || warp_beat != 0 || idx_valid) begin
            @(negedge clk);
            if (cycle >= CYCLES)
                beat_gap = 0;

            // Phases of window, FIFO and drain speed.
            if (cycle % 1500 == 0) begin
                draw(dice);
                free_percent = (dice[3:0] < 3) ? 25 : (dice[3:0] < 8) ? 70 : 100;
                close_pop_percent = (dice[7:4] < 4) ? 20 : 90;
                summary_pop_percent = (dice[11:8] < 4) ? 10 : 90;
                drain_percent = (dice[15:12] < 5) ? 0 : (dice[15:12] < 8) ? 20 : 90;
                beat_gap = (dice[19:16] < 8) ? 0 : dice[19:16] - 6;
                window_lag = dice[20];
            end

            // Index port holds a beat until it is taken.
            if (!idx_valid || beat_taken) begin
                draw(dice);
                idx_valid = 1'b0;
                if ((cycle < CYCLES || warp_beat != 0) && (beat_gap == 0 || dice % beat_gap == 0)) begin
                    idx_valid = 1'b1;
                    new_beat;
                end
            end

            draw(dice);
            accept_enable = (dice % 100) >= 2;

            // Window entries leave after a random life, oldest first. row_free counts the entries
            // leaving at the coming edge. In some phases window_free does not, as in the picker.
            freeing = 0;
            for (entry = 0; entry < window_occupancy; entry = entry + 1) begin
                draw(dice);
                if (freeing == entry && dice % 100 < free_percent)
                    freeing = freeing + 1;
            end
            window_freeing = freeing;
            window_free = WINDOW - window_occupancy + (window_lag ? 0 : freeing);
            row_free = (WINDOW - window_occupancy + freeing >= 8);

            draw(dice);
            close_pop = (close_occupancy > 0) && (dice % 100 < close_pop_percent);
            close_free = FIFO_DEPTH - close_occupancy + close_pop;
            draw(dice);
            summary_pop = (summary_occupancy > 0) && (dice % 100 < summary_pop_percent);
            summary_free = FIFO_DEPTH - summary_occupancy + summary_pop;

            // A line drains only after its close has left the writer's FIFO.
            draw(dice);
            line_drained = (lines_drained < closes_popped) && (dice % 100 < drain_percent);
        end

        // Let everything finish.
        repeat (400) begin
            @(negedge clk);
            window_freeing = window_occupancy;
            window_free = WINDOW - window_occupancy + window_freeing;
            row_free = 1'b1;
            close_pop = (close_occupancy > 0);
            close_free = FIFO_DEPTH - close_occupancy + close_pop;
            summary_pop = (summary_occupancy > 0);
            summary_free = FIFO_DEPTH - summary_occupancy + summary_pop;
            line_drained = (lines_drained < closes_popped);
        end

        if (closes_seen != closes_expected)
            fail("closes missing at the end");
        if (errors_seen != errors_expected)
            fail("warp_error count differs");
        if (expander_busy)
            fail("expander_busy high when idle");

        $display("beats %0d (empty %0d), closes %0d, warp errors %0d, port stall cycles %0d",
                 beats_accepted, empty_beats, closes_seen, errors_seen, stall_cycles);
        $display("full window cycles %0d, full summary FIFO cycles %0d, most close FIFO entries %0d, most lines in use %0d",
                 full_window_cycles, full_summary_cycles, most_closes, most_lines);
        $display("rows entering on row_free with window_free below a row %0d", early_rows);

        if (beats_accepted < 5000 || empty_beats < 200 || errors_seen < 20)
            fail("too little traffic");
        if (full_window_cycles < 10 || full_summary_cycles < 10 || most_closes < 6 || most_lines < 250 || early_rows < 10)
            fail("limits not reached");

        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL (%0d errors)", errors);
        running = 1'b0;
    end

endmodule
