// Index expander: prefix sums, staging line allocation, line closes and beat summaries.
module kadina_index_expander #(
    parameter WINDOW = 16,
    parameter LINE_BUFFERS = 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         accept_enable,

    input  wire         idx_valid,
    input  wire [5:0]   idx_warp,
    input  wire [7:0]   idx_active,
    input  wire [79:0]  idx_slot,
    input  wire [15:0]  idx_size,
    output reg          idx_ready,

    input  wire [$clog2(WINDOW+1)-1:0] window_free,
    input  wire         row_free,
    input  wire         line_drained,
    input  wire [3:0]   close_free,
    input  wire [3:0]   summary_free,

    output wire [7:0]   record_valid,
    output reg  [79:0]  record_slot,
    output reg  [15:0]  record_size,
    output reg  [71:0]  record_line,
    output reg  [23:0]  record_buffer,
    output reg  [23:0]  record_next_buffer,
    output reg  [31:0]  record_position,
    output reg  [31:0]  record_group_a,
    output reg  [31:0]  record_group_b,

    output wire         close_valid,
    output wire [8:0]   close_line,
    output wire [15:0]  close_mask,

    output wire         summary_valid,
    output wire [5:0]   summary_warp,
    output wire [8:0]   summary_first_line,
    output wire [7:0]   summary_cum_before,
    output wire [7:0]   summary_cum_after,
    output wire         summary_last,

    output reg          warp_error,
    output wire         expander_busy
);

    localparam FREE_BITS = $clog2(WINDOW + 1);
    localparam [FREE_BITS-1:0] ROW_ENTRIES = 8;

    genvar lane;

    // STAGE 0: PORT CAPTURE
    wire take = idx_valid & idx_ready;
    wire stage0_advance;
    wire stage1_advance;

    reg        stage0_valid;
    reg [5:0]  stage0_warp;
    reg [7:0]  stage0_active;
    reg [79:0] stage0_slot;
    reg [15:0] stage0_size;

    wire stage0_clk;

    kadina_clock_gate stage0_gate (
        .clk         (clk),
        .enable      (take | rst),
        .test_enable (test_enable),
        .gated_clk   (stage0_clk)
    );

    // The stage registers load on their gate alone and take a meaningless beat during reset. A hold
    // under the advance term put the window test on every one of their D pins.
    always @(posedge stage0_clk) begin
        stage0_warp <= idx_warp;
        stage0_active <= idx_active;
        stage0_slot <= idx_slot;
        stage0_size <= idx_size;
    end

    // STAGE 1: LOCAL PREFIX SUMS
    wire [2:0] words [0:7];

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_words
            assign words[lane] = stage0_active[lane] ? {1'b0, stage0_size[2*lane+1:2*lane]} + 3'd1 : 3'd0;
        end
    endgenerate

    wire [3:0] pair01 = words[0] + words[1];
    wire [3:0] pair23 = words[2] + words[3];
    wire [3:0] pair45 = words[4] + words[5];
    wire [3:0] pair67 = words[6] + words[7];
    wire [4:0] quad0123 = pair01 + pair23;
    wire [4:0] quad4567 = pair45 + pair67;
    wire [4:0] triple456 = pair45 + words[6];

    wire [39:0] offset_flat;
    assign offset_flat[4:0] = 5'd0;
    assign offset_flat[9:5] = {2'b00, words[0]};
    assign offset_flat[14:10] = {1'b0, pair01};
    assign offset_flat[19:15] = pair01 + words[2];
    assign offset_flat[24:20] = quad0123;
    assign offset_flat[29:25] = quad0123 + words[4];
    assign offset_flat[34:30] = quad0123 + pair45;
    assign offset_flat[39:35] = quad0123 + triple456;

    wire [5:0] beat_total = quad0123 + quad4567;

    // Words from each lane to the end of the beat, capped at 8. Stage 2 needs only whether the
    // beat ends in a lane's first or second row.
    wire [5:0] rest [0:7];

    assign rest[0] = beat_total;
    assign rest[1] = {1'b0, {1'b0, words[1]} + pair23 + quad4567};
    assign rest[2] = {1'b0, {1'b0, pair23} + quad4567};
    assign rest[3] = {1'b0, {2'b00, words[3]} + quad4567};
    assign rest[4] = {1'b0, quad4567};
    assign rest[5] = {2'b00, {1'b0, words[5]} + pair67};
    assign rest[6] = {2'b00, pair67};
    assign rest[7] = {3'b000, words[7]};

    wire [31:0] rest_flat;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_rest
            assign rest_flat[4*lane+3:4*lane] = (rest[lane] >= 6'd8) ? 4'd8 : rest[lane][3:0];
        end
    endgenerate

    // A beat with any active lane takes a whole row of eight window entries.
    wire stage0_row = |stage0_active;

    reg        stage1_valid;
    reg        stage1_row;
    reg [5:0]  stage1_warp;
    reg [7:0]  stage1_active;
    reg [79:0] stage1_slot;
    reg [15:0] stage1_size;
    reg [39:0] stage1_offset;
    reg [31:0] stage1_rest;
    reg [5:0]  stage1_total;

    wire stage1_clk;

    kadina_clock_gate stage1_gate (
        .clk         (clk),
        .enable      (stage0_advance | rst),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_row <= stage0_row;
        stage1_warp <= stage0_warp;
        stage1_active <= stage0_active;
        stage1_slot <= stage0_slot;
        stage1_size <= stage0_size;
        stage1_offset <= offset_flat;
        stage1_rest <= rest_flat;
        stage1_total <= beat_total;
    end

    // WARP STATE
    reg [7:0] cum;            // warp words before this beat
    reg [8:0] line_base;      // line holding word cum
    reg [2:0] buffer_base;    // line buffer of line_base
    reg [8:0] first_line;
    reg [5:0] first_warp;
    reg [1:0] beat_in_warp;

    wire first_beat = (beat_in_warp == 2'd0);
    wire last_beat = (beat_in_warp == 2'd3);

    // LINE AND BUFFER CANDIDATES
    wire [8:0] line_step [0:3];
    wire [2:0] buffer_step [0:3];

    assign line_step[0] = line_base;
    assign line_step[1] = line_base + 9'd1;
    assign line_step[2] = line_base + 9'd2;
    assign line_step[3] = line_base + 9'd3;

    assign buffer_step[0] = buffer_base;
    assign buffer_step[1] = (buffer_step[0] == LINE_BUFFERS - 1) ? 3'd0 : buffer_step[0] + 3'd1;
    assign buffer_step[2] = (buffer_step[1] == LINE_BUFFERS - 1) ? 3'd0 : buffer_step[1] + 3'd1;
    assign buffer_step[3] = (buffer_step[2] == LINE_BUFFERS - 1) ? 3'd0 : buffer_step[2] + 3'd1;

    // BEAT EXTENT IN THE CURRENT LINE
    // Positions below are counted from the start of line_base, so they run to 47.
    wire [5:0] beat_end = {2'b00, cum[3:0]} + stage1_total;
    wire [1:0] end_word = cum[1:0] + stage1_total[1:0];
    wire [3:0] low_mask = 4'b1111 << cum[1:0];
    wire [3:0] high_mask = ~(4'b1111 << end_word);

    wire [1:0] full_closes = beat_end[5:4];
    wire       partial_close = last_beat & (beat_end[3:0] != 4'd0);
    wire [1:0] closes_new = full_closes + partial_close;

    wire [1:0] lines_new = ((cum[3:0] == 4'd0) & (stage1_total != 6'd0))
                         + (beat_end > 6'd16)
                         + (beat_end > 6'd32);

    // STAGE 2: RECORDS FOR THE PICKER
    reg       stage2_valid;
    reg       stage2_row;
    reg [7:0] stage2_active;

    wire expand_clk;

    kadina_clock_gate expand_gate (
        .clk         (clk),
        .enable      (stage1_advance | rst),
        .test_enable (test_enable),
        .gated_clk   (expand_clk)
    );

    // The row tests use only the word within the row and the words left in the beat, not the
    // full positions, to keep the group masks a few gates behind the flops.
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_record
            wire [1:0] size = stage1_size[2*lane+1:2*lane];
            wire [4:0] offset = stage1_offset[5*lane+4:5*lane];
            wire [5:0] start = {2'b00, cum[3:0]} + {1'b0, offset};
            wire [1:0] step = start[5:4];
            wire [2:0] word_sum = {1'b0, cum[1:0]} + {1'b0, offset[1:0]};
            wire [2:0] row_fill = {1'b0, word_sum[1:0]} + {1'b0, size};
            wire       crosses = row_fill[2];
            wire [3:0] reach = {2'b00, word_sum[1:0]} + stage1_rest[4*lane+3:4*lane];
            wire       first_row = (offset[4:2] == 3'd0) & ~word_sum[2];
            wire       last_row = (reach[3:2] == 2'b00);
            wire       next_last_row = (reach[3:2] == 2'b01);
            wire [3:0] group_a = (first_row ? low_mask : 4'b1111) & (last_row ? high_mask : 4'b1111);
            wire [3:0] group_b = next_last_row ? high_mask : 4'b1111;

            always @(posedge expand_clk) begin
                record_slot[10*lane+9:10*lane] <= stage1_slot[10*lane+9:10*lane];
                record_size[2*lane+1:2*lane] <= size;
                record_line[9*lane+8:9*lane] <= line_step[step];
                record_buffer[3*lane+2:3*lane] <= buffer_step[step];
                record_next_buffer[3*lane+2:3*lane] <= buffer_step[step+2'd1];
                record_position[4*lane+3:4*lane] <= start[3:0];
                record_group_a[4*lane+3:4*lane] <= group_a;
                record_group_b[4*lane+3:4*lane] <= crosses ? group_b : 4'b0000;
            end
        end
    endgenerate

    // Stage 2 holds its beat until the window has room for all of its records. record_valid is
    // therefore not a flop output. row_free is a picker flop that also counts the row whose last reads
    // are picked at the edge that loads it, one cycle before window_free shows those entries.
    wire stage2_move = stage2_valid & (~stage2_row | row_free);

    assign record_valid = stage2_move ? stage2_active : 8'd0;

    always @(posedge expand_clk) begin
        stage2_row <= stage1_row;
        stage2_active <= stage1_active;
    end

    // WARP STATE UPDATE
    wire [7:0] cum_after = cum + {2'b00, stage1_total};

    always @(posedge expand_clk) begin
        if (rst) begin
            cum <= 8'd0;
            line_base <= 9'd0;
            buffer_base <= 3'd0;
            first_line <= 9'd0;
            first_warp <= 6'd0;
            beat_in_warp <= 2'd0;
        end else begin
            cum <= last_beat ? 8'd0 : cum_after;
            line_base <= line_step[closes_new];
            buffer_base <= buffer_step[closes_new];
            beat_in_warp <= beat_in_warp + 2'd1;
            if (first_beat) begin
                first_line <= line_base;
                first_warp <= stage1_warp;
            end
        end
    end

    // BEAT SUMMARY TO THE DRAIN
    // The summary is pushed at the edge that loads stage 2, so it reaches the drain
    // before any of the beat's records reach the window.
    assign summary_valid = stage1_advance;
    assign summary_warp = first_beat ? stage1_warp : first_warp;
    assign summary_first_line = first_beat ? line_base : first_line;
    assign summary_cum_before = cum;
    assign summary_cum_after = cum_after;
    assign summary_last = last_beat;

    // CLOSE BACKLOG
    // Lines close in sequence, so an entry holds only the fill of its line (0 = all 16 words).
    reg [3:0] close_fill [0:7];
    reg [2:0] close_read;
    reg [2:0] close_write;
    reg [3:0] close_count;
    reg [8:0] close_sequence;

    wire [1:0] close_append = stage1_advance ? closes_new : 2'd0;
    wire       close_push = (close_count != 4'd0) & (close_free != 4'd0);
    wire [3:0] close_count_next = close_count + {2'b00, close_append} - {3'b000, close_push};

    // The backlog is written on the stage 2 clock with the close count as write enable. A gate of
    // its own had the sum behind beat_end on its enable.
    always @(posedge expand_clk) begin
        if (closes_new > 2'd0)
            close_fill[close_write] <= (full_closes > 2'd0) ? 4'd0 : beat_end[3:0];
        if (closes_new > 2'd1)
            close_fill[close_write+3'd1] <= (full_closes > 2'd1) ? 4'd0 : beat_end[3:0];
        if (closes_new > 2'd2)
            close_fill[close_write+3'd2] <= beat_end[3:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            close_read <= 3'd0;
            close_write <= 3'd0;
            close_count <= 4'd0;
            close_sequence <= 9'd0;
        end else begin
            close_write <= close_write + {1'b0, close_append};
            close_count <= close_count_next;
            if (close_push) begin
                close_read <= close_read + 3'd1;
                close_sequence <= close_sequence + 9'd1;
            end
        end
    end

    wire [3:0] head_fill = close_fill[close_read];

    assign close_valid = close_push;
    assign close_line = close_sequence;
    assign close_mask = (head_fill == 4'd0) ? 16'hFFFF : ~(16'hFFFF << head_fill);

    // PIPELINE CONTROL
    wire stage0_next = take | (stage0_valid & ~stage0_advance);
    wire stage1_next = stage0_advance | (stage1_valid & ~stage1_advance);
    wire stage2_next = stage1_advance | (stage2_valid & ~stage2_move);
    wire row_next = stage1_advance ? stage1_row : stage2_row;

    always @(posedge clk) begin
        if (rst) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            warp_error <= 1'b0;
        end else begin
            stage0_valid <= stage0_next;
            stage1_valid <= stage1_next;
            stage2_valid <= stage2_next;
            warp_error <= stage1_advance & ~first_beat & (stage1_warp != first_warp);
        end
    end

    // STAGING LINES IN USE
    reg  [8:0] lines_in_use;
    wire [9:0] lines_next = {1'b0, lines_in_use} + (stage1_advance ? lines_new : 2'd0) - line_drained;

    always @(posedge clk) begin
        if (rst)
            lines_in_use <= 9'd0;
        else
            lines_in_use <= lines_next[8:0];
    end

    // STAGE ADVANCE
    // A beat is expanded only with room for three more lines, three more closes and one
    // summary. The backlog limit keeps the eight close_fill entries from overflowing.
    // The terms held inside the expander are registered from their next-state values, so the
    // stage gates get them from flops. Only row_free and the free counts of the two FIFOs come
    // from outside.
    reg       stage0_into_empty;   // stage 0 full, stage 1 empty
    reg       stage0_behind;       // stages 0 and 1 full, local room
    reg       stage1_room;         // stage 1 full, local room
    reg       stage2_waits;        // stage 2 holds a beat that needs a window row
    reg [3:0] close_need;          // close_count + 3

    wire local_room_next = (lines_next[8:0] <= 9'd253) & (close_count_next <= 4'd5);

    always @(posedge clk) begin
        if (rst) begin
            stage0_into_empty <= 1'b0;
            stage0_behind <= 1'b0;
            stage1_room <= 1'b0;
            stage2_waits <= 1'b0;
            close_need <= 4'd3;
        end else begin
            stage0_into_empty <= stage0_next & ~stage1_next;
            stage0_behind <= stage0_next & stage1_next & local_room_next;
            stage1_room <= stage1_next & local_room_next;
            stage2_waits <= stage2_next & row_next;
            close_need <= close_count_next + 4'd3;
        end
    end

    wire window_room = ~stage2_waits | row_free;
    wire fifo_room = (summary_free != 4'd0) & (close_need <= close_free);
    wire outer_room = window_room & fifo_room;

    assign stage1_advance = stage1_room & outer_room;
    assign stage0_advance = stage0_into_empty | (stage0_behind & outer_room);

    // READY
    // Ready is worked out for the state after the coming edge. Entries freed in the window and
    // entries popped from the two FIFOs meanwhile can only add room, so the window is taken as
    // window_free less the records entering it, and the FIFOs as their free counts less this
    // cycle's pushes. A row that enters on row_free alone takes the entries of the row leaving
    // at the same edge, so no room is left from window_free then. The accepting beat enters only
    // through the final select, to keep the port path short.
    wire row_entering = stage2_move & stage2_row;
    wire move_next = ~stage2_next | ~row_next
                   | (row_entering ? (window_free >= 2 * ROW_ENTRIES) : (window_free >= ROW_ENTRIES));

    wire [5:0] closes_held = {2'b00, close_count} + {4'b0000, close_append};
    wire room_next = (summary_free > {3'b000, stage1_advance}) & (lines_next <= 10'd253)
                   & (closes_held <= 6'd5) & (closes_held + 6'd3 <= {2'b00, close_free});

    wire ready_take = ~stage1_next | (move_next & room_next);
    wire ready_idle = ~stage0_valid | stage0_advance | ready_take;

    always @(posedge clk) begin
        idx_ready <= ~rst & accept_enable & (take ? ready_take : ready_idle);
    end

    assign expander_busy = stage0_valid | stage1_valid | stage2_valid | (close_count != 4'd0) | ~first_beat;

endmodule
