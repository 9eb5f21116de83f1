// Bank picker: record window and per-bank read selection.
module kadina_bank_picker #(
    parameter WINDOW = 16,
    parameter LINE_BUFFERS = 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    input  wire [7:0]   record_valid,
    input  wire [79:0]  record_slot,
    input  wire [15:0]  record_size,
    input  wire [71:0]  record_line,
    input  wire [23:0]  record_buffer,
    input  wire [23:0]  record_next_buffer,
    input  wire [31:0]  record_position,
    input  wire [31:0]  record_group_a,
    input  wire [31:0]  record_group_b,
    output reg  [$clog2(WINDOW+1)-1:0] window_free,
    output reg          row_free,

    input  wire [7:0]   bank_write_valid,
    input  wire         release_valid,
    input  wire [2:0]   release_buffer,

    output reg  [7:0]   read_valid,
    output reg  [63:0]  read_row,
    output reg  [15:0]  in_valid,
    output reg  [63:0]  in_dest,
    output reg  [15:0]  out_valid,
    output reg  [15:0]  tag_valid,
    output reg  [47:0]  out_buffer,
    output reg  [63:0]  out_group,
    output wire         picker_busy
);

    localparam ENTRY_BITS = $clog2(WINDOW);
    localparam COUNT_BITS = $clog2(WINDOW+1);
    localparam READS = 2 * WINDOW;
    localparam WORDS = 4 * WINDOW;
    localparam READ_BITS = ENTRY_BITS + 1;     // read id = {entry, half}
    localparam ROWS = WINDOW / 8;
    localparam ROW_BITS = $clog2(ROWS);

    genvar e;
    genvar b;
    genvar p;

    // CONTROL STATE
    reg  [WINDOW-1:0]          entry_valid;
    reg  [READS-1:0]           pending;        // bit 2e = read A, 2e+1 = read B
    reg  [WORDS-1:0]           blocked;        // word 4e+k: an older read at its position is pending
    reg  [READS-1:0]           owned;          // every line the read writes owns its buffer
    reg  [ROW_BITS-1:0]        tail;           // row written next
    reg  [ROWS-1:0]            row_open;       // tail row, and the window has a free row
    reg  [9*LINE_BUFFERS-1:0]  owner;
    reg  [15:0]                last_valid;     // youngest read per position is pending
    reg  [16*READ_BITS-1:0]    last_read;      // youngest read at each position
    reg  [ROWS*ROWS-1:0]       row_older;      // bit ROWS*r+s: row s was written before row r
    wire [WINDOW*WINDOW-1:0]   older;          // bit WINDOW*e+i: entry i is older than e

    // ENTRY FIELDS
    wire [8*WINDOW-1:0]         entry_bank;     // one-hot bank of read A
    wire [7*WINDOW-1:0]         entry_row;
    wire [2*WINDOW-1:0]         entry_size;
    wire [4*WINDOW-1:0]         entry_position;
    wire [9*WINDOW-1:0]         entry_line;
    wire [3*WINDOW-1:0]         entry_buffer;
    wire [3*WINDOW-1:0]         entry_next_buffer;
    wire [4*WINDOW-1:0]         entry_group_a;
    wire [4*WINDOW-1:0]         entry_group_b;
    wire [WORDS*READ_BITS-1:0]  entry_depend;

    // Flag of the read named by an early index. The index is decoded in two groups, so the
    // late flag passes a flat AND-OR instead of a tree of multiplexers.
    function read_flag;
        input [READS-1:0] flags;
        input [READ_BITS-1:0] index;
        integer high;
        integer low;
        reg [7:0] low_hit;
        reg [READS/8-1:0] high_hit;
        begin
            for (high = 0; high < READS / 8; high = high + 1) begin
                for (low = 0; low < 8; low = low + 1)
                    low_hit[low] = flags[8*high+low] & (index[2:0] == low);
                high_hit[high] = (|low_hit) & (index[READ_BITS-1:3] == high);
            end
            read_flag = |high_hit;
        end
    endfunction

    // ==================================================================
    // PICK
    // ==================================================================

    // WORD DECODE
    wire [WORDS-1:0]   word_present;
    wire [4*WORDS-1:0] word_position;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : word_decode
            wire [1:0] size = entry_size[2*e+1:2*e];
            wire [3:0] position = entry_position[4*e+3:4*e];
            genvar w;
            for (w = 0; w < 4; w = w + 1) begin : word
                localparam integer INDEX = 4 * e + w;
                wire [3:0] sum = position + w;

                assign word_present[INDEX] = (size >= w);
                assign word_position[4*INDEX +: 4] = sum;
            end
        end
    endgenerate

    // READ READY
    wire [READS-1:0] read_ready;
    wire [8*WINDOW-1:0] bank_of_a;
    wire [8*WINDOW-1:0] bank_of_b;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : read_decode
            assign read_ready[2*e] = pending[2*e] & owned[2*e] & ~blocked[4*e] & ~blocked[4*e+1];
            assign read_ready[2*e+1] = pending[2*e+1] & owned[2*e+1] & ~blocked[4*e+2] & ~blocked[4*e+3];
            assign bank_of_a[8*e +: 8] = entry_bank[8*e +: 8];
            assign bank_of_b[8*e +: 8] = {entry_bank[8*e +: 7], entry_bank[8*e+7]};
        end
    endgenerate

    // BANK REQUESTS AND OLDEST GRANT
    // Entries keep lane order within a row, so the oldest request of a bank is the lowest
    // requesting lane of the oldest requesting row. A queued write blocks every read of its
    // bank alike and joins at the last gate.
    wire [8*WINDOW-1:0] request;       // bit WINDOW*b+e
    wire [8*ROWS-1:0]   row_request;   // bit ROWS*b+r
    wire [8*WINDOW-1:0] bank_free;     // no older request and no queued write
    wire [8*WINDOW-1:0] grant;
    wire [7:0]          bank_request;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank_select
            genvar r;
            for (e = 0; e < WINDOW; e = e + 1) begin : entry_request
                assign request[WINDOW*b+e] = (read_ready[2*e] & bank_of_a[8*e+b]) | (read_ready[2*e+1] & bank_of_b[8*e+b]);
            end

            for (r = 0; r < ROWS; r = r + 1) begin : row_any
                assign row_request[ROWS*b+r] = |request[WINDOW*b+8*r +: 8];
            end

            for (e = 0; e < WINDOW; e = e + 1) begin : entry
                localparam integer ROW = e / 8;
                localparam integer LANE = e % 8;
                localparam [7:0] LOWER = (8'd1 << LANE) - 8'd1;
                wire lane_ahead = |(request[WINDOW*b+8*ROW +: 8] & LOWER);
                wire row_ahead = |(row_request[ROWS*b +: ROWS] & row_older[ROWS*ROW +: ROWS]);

                assign bank_free[WINDOW*b+e] = ~(bank_write_valid[b] | lane_ahead | row_ahead);
                assign grant[WINDOW*b+e] = request[WINDOW*b+e] & bank_free[WINDOW*b+e];
            end

            assign bank_request[b] = ~bank_write_valid[b] & |row_request[ROWS*b +: ROWS];
        end
    endgenerate

    // READ GRANTS
    wire [READS-1:0] read_grant;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : read_grant_decode
            wire [7:0] free;
            for (b = 0; b < 8; b = b + 1) begin : bank
                assign free[b] = bank_free[WINDOW*b+e];
            end
            assign read_grant[2*e] = read_ready[2*e] & |(free & bank_of_a[8*e +: 8]);
            assign read_grant[2*e+1] = read_ready[2*e+1] & |(free & bank_of_b[8*e +: 8]);
        end
    endgenerate

    // BANK SIDE RESULT
    // Every field is gathered by a reduction over the entries, so that each bit is a
    // balanced AND-OR and not a chain through the entries.
    reg [63:0] read_row_next;
    reg [15:0] in_valid_next;
    reg [63:0] in_dest_next;

    always @* begin : bank_result
        integer n;
        integer j;
        integer t;
        reg [WINDOW-1:0] take;
        reg [WINDOW-1:0] field;
        for (n = 0; n < 8; n = n + 1) begin
            take = grant[WINDOW*n +: WINDOW];
            for (j = 0; j < WINDOW; j = j + 1)
                field[j] = bank_of_b[8*j+n];
            read_row_next[8*n+7] = |(take & field);
            for (t = 0; t < 7; t = t + 1) begin
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_row[7*j+t];
                read_row_next[8*n+t] = |(take & field);
            end
            for (t = 0; t < 2; t = t + 1) begin
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = bank_of_b[8*j+n] ? word_present[4*j+2+t] : word_present[4*j+t];
                in_valid_next[2*n+t] = |(take & field);
            end
            for (t = 0; t < 8; t = t + 1) begin
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = bank_of_b[8*j+n] ? word_position[16*j+8+t] : word_position[16*j+t];
                in_dest_next[8*n+t] = |(take & field);
            end
        end
    end

    // POSITION SIDE RESULT
    // Only the filled positions are needed at the pick edge, by the routing unit. The
    // buffer and group tags follow one edge later from the registered grants.
    reg [15:0] out_valid_next;

    always @* begin : position_result
        integer q;
        integer r;
        reg [READS-1:0] covers;
        for (q = 0; q < 16; q = q + 1) begin
            for (r = 0; r < READS; r = r + 1)
                covers[r] = (word_present[2*r] && word_position[8*r +: 4] == q)
                        || (word_present[2*r+1] && word_position[8*r+4 +: 4] == q);
            out_valid_next[q] = |(read_grant & covers);
        end
    end

    // ==================================================================
    // WINDOW ENTRY
    // ==================================================================

    // ENTRY ROWS
    // A batch with any valid lane takes a whole row of eight entries, lane j in entry
    // 8r+j, and the idle lanes leave at once. The lanes then need no steering into the
    // window, and entries keep their lane order within the row.
    wire any_record = |record_valid;
    wire [3:0] new_count = any_record ? 4'd8 : 4'd0;
    wire [WINDOW-1:0] written;
    wire [ENTRY_BITS*8-1:0] lane_entry;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : entry_row_select
            assign written[e] = any_record & row_open[e/8];
        end

        for (p = 0; p < 8; p = p + 1) begin : lane_target
            wire [ENTRY_BITS-1:0] base = {tail, 3'b000};
            assign lane_entry[ENTRY_BITS*p +: ENTRY_BITS] = base | p;
        end
    endgenerate

    // PENDING AFTER THIS EDGE
    // A batch arrives only when window_free is at least 8, and the entries still held then
    // are the youngest ones, so the tail row is free whenever it is open. Every read of an
    // open row is idle, and its blocked and owned flags are loaded without regard to
    // record_valid, which arrives late.
    wire [READS-1:0] pending_kept = pending & ~read_grant;
    reg  [READS-1:0] pending_next;

    always @* begin : pending_update
        integer n;
        for (n = 0; n < WINDOW; n = n + 1) begin
            pending_next[2*n] = pending_kept[2*n] | (row_open[n/8] & record_valid[n%8]);
            pending_next[2*n+1] = pending_kept[2*n+1] | (row_open[n/8] & record_valid[n%8] & record_size[2*(n%8)+1]);
        end
    end

    // LANE COVERAGE
    reg [16*8-1:0] lane_cover;         // positions written by each lane
    reg [16*8-1:0] lane_half;          // the word at each position is in read B

    always @* begin : coverage
        integer j;
        integer q;
        reg [3:0] offset;
        for (j = 0; j < 8; j = j + 1) begin
            for (q = 0; q < 16; q = q + 1) begin
                offset = q - record_position[4*j +: 4];
                lane_cover[16*j+q] = record_valid[j] & (offset[3:2] == 2'b00) & (offset[1:0] <= record_size[2*j +: 2]);
                lane_half[16*j+q] = offset[1];
            end
        end
    end

    // YOUNGEST LANE PER POSITION
    // A parallel prefix over the lanes (three levels) finds the youngest lane up to each
    // lane that writes a position, and whether its word is in read B. record_valid is late,
    // so it must not pass a chain through all eight lanes.
    reg [16*8-1:0] found;              // bit 16*j+q: a lane up to j writes position q
    reg [4*16*8-1:0] youngest;         // {lane, half} of that lane's word

    always @* begin : lane_prefix
        integer level;
        integer j;
        integer q;
        integer prior;
        reg [16*8-1:0] found_step;
        reg [4*16*8-1:0] youngest_step;
        found = lane_cover;
        for (j = 0; j < 8; j = j + 1)
            for (q = 0; q < 16; q = q + 1)
                youngest[4*(16*j+q) +: 4] = {j[2:0], lane_half[16*j+q]};
        for (level = 0; level < 3; level = level + 1) begin
            found_step = found;
            youngest_step = youngest;
            for (j = 0; j < 8; j = j + 1) begin
                if (j & (1 << level)) begin
                    prior = ((j >> level) << level) - 1;
                    for (q = 0; q < 16; q = q + 1) begin
                        found_step[16*j+q] = found[16*j+q] | found[16*prior+q];
                        youngest_step[4*(16*j+q) +: 4] = found[16*j+q] ? youngest[4*(16*j+q) +: 4]
                                                                      : youngest[4*(16*prior+q) +: 4];
                    end
                end
            end
            found = found_step;
            youngest = youngest_step;
        end
    end

    // POSITION CHAINS
    // A new word waits on the youngest read that covers its position, from a lower lane of
    // this batch or from the last table. The last table term is resolved against this
    // cycle's grants, so a read picked now never blocks. Each new word selects its last
    // table read from registers and tests that read's grant itself, so the late grant
    // passes no position select.
    wire [15:0] last_held;             // youngest read per position was pending before this edge
    wire [15:0] last_blocks;
    wire [15:0] batch_cover = found[16*7 +: 16];
    reg  [16*READ_BITS-1:0] last_read_next;
    reg  [31:0] lane_blocked;
    reg  [32*READ_BITS-1:0] lane_depend;

    generate
        for (p = 0; p < 16; p = p + 1) begin : last_check
            wire [READ_BITS-1:0] read = last_read[READ_BITS*p +: READ_BITS];
            assign last_held[p] = last_valid[p] & read_flag(pending, read);
            assign last_blocks[p] = last_held[p] & ~read_flag(read_grant, read);
        end
    endgenerate

    always @* begin : chains
        integer j;
        integer k;
        integer q;
        integer t;
        reg [15:0] earlier;
        reg [15:0] select;
        reg [15:0] column;
        reg [3:0] lane_sum;
        reg [3:0] batch_word;
        reg [READ_BITS-1:0] last_pointer;
        for (q = 0; q < 16; q = q + 1)
            last_read_next[READ_BITS*q +: READ_BITS] = batch_cover[q] ? {tail, youngest[4*(16*7+q) +: 4]}
                                                                      : last_read[READ_BITS*q +: READ_BITS];
        for (j = 0; j < 8; j = j + 1) begin
            if (j == 0)
                earlier = 16'd0;
            else
                earlier = found[16*(j-1) +: 16];
            for (k = 0; k < 4; k = k + 1) begin
                lane_sum = record_position[4*j +: 4] + k;
                select = 16'd1 << lane_sum;
                for (t = 0; t < READ_BITS; t = t + 1) begin
                    for (q = 0; q < 16; q = q + 1)
                        column[q] = last_read[READ_BITS*q+t];
                    last_pointer[t] = |(select & column);
                end
                for (t = 0; t < 4; t = t + 1) begin
                    for (q = 0; q < 16; q = q + 1) begin
                        if (j == 0)
                            column[q] = 1'b0;
                        else
                            column[q] = youngest[4*(16*(j-1)+q)+t];
                    end
                    batch_word[t] = |(select & column);
                end
                lane_blocked[4*j+k] = (record_size[2*j +: 2] >= k)
                                    & (|(select & earlier) | (|(select & last_held) & ~read_flag(read_grant, last_pointer)));
                lane_depend[READ_BITS*(4*j+k) +: READ_BITS] = |(select & earlier) ? {tail, batch_word} : last_pointer;
            end
        end
    end

    // BLOCKED AFTER THIS EDGE
    // A blocked word of a pending read always has its predecessor pending, so only the
    // predecessor's grant is tested. Words of idle reads may keep a stale flag.
    reg [WORDS-1:0] blocked_next;

    always @* begin : blocked_update
        integer n;
        for (n = 0; n < WORDS; n = n + 1) begin
            if (row_open[n/32])
                blocked_next[n] = lane_blocked[n%32];
            else
                blocked_next[n] = blocked[n] & ~read_flag(read_grant, entry_depend[READ_BITS*n +: READ_BITS]);
        end
    end

    // OWNER TABLE
    wire [9*LINE_BUFFERS-1:0] owner_next;
    wire [7:0] release_hit = release_valid ? (8'd1 << release_buffer) : 8'd0;

    generate
        for (p = 0; p < LINE_BUFFERS; p = p + 1) begin : owner_step
            assign owner_next[9*p +: 9] = release_hit[p] ? owner[9*p +: 9] + LINE_BUFFERS : owner[9*p +: 9];
        end
    endgenerate

    function owns;
        input [9*LINE_BUFFERS-1:0] owners;
        input [2:0] buffer;
        input [8:0] line;
        integer index;
        reg [8:0] selected;
        begin
            selected = 9'd0;
            for (index = 0; index < LINE_BUFFERS; index = index + 1) begin
                if (buffer == index)
                    selected = selected | owners[9*index +: 9];
            end
            owns = (selected == line);
        end
    endfunction

    // Sixteen bits in four groups of four, as a shallow tree.
    function at_most_one;
        input [15:0] bits;
        integer g;
        reg [3:0] any;
        reg [3:0] single;
        begin
            for (g = 0; g < 4; g = g + 1) begin
                any[g] = |bits[4*g +: 4];
                single[g] = ~((bits[4*g] & bits[4*g+1]) | (bits[4*g] & bits[4*g+2]) | (bits[4*g] & bits[4*g+3])
                            | (bits[4*g+1] & bits[4*g+2]) | (bits[4*g+1] & bits[4*g+3]) | (bits[4*g+2] & bits[4*g+3]));
            end
            at_most_one = (&single) & ~((any[0] & any[1]) | (any[0] & any[2]) | (any[0] & any[3])
                                      | (any[1] & any[2]) | (any[1] & any[3]) | (any[2] & any[3]));
        end
    endfunction

    // Read A needs the following line only for a word 1 at position 15, read B
    // whenever word 2 or word 3 wraps past position 15.
    function [1:0] read_owns;
        input half;
        input [3:0] position;
        input [1:0] size;
        input first;
        input second;
        reg need_first;
        reg need_second;
        begin
            if (!half) begin
                need_first = 1'b1;
                need_second = (position == 4'd15) && (size != 2'd0);
            end else begin
                need_first = (position <= 4'd13);
                need_second = (position >= 4'd14) || (position == 4'd13 && size == 2'd3);
            end
            read_owns = (~need_first | first) & (~need_second | second);
        end
    endfunction

    // LANE OWNERSHIP
    wire [15:0] lane_owned;

    generate
        for (p = 0; p < 8; p = p + 1) begin : lane_owner
            wire [8:0] line = record_line[9*p +: 9];
            wire [3:0] position = record_position[4*p +: 4];
            wire [1:0] size = record_size[2*p +: 2];
            wire first = owns(owner_next, record_buffer[3*p +: 3], line);
            wire second = owns(owner_next, record_next_buffer[3*p +: 3], line + 9'd1);
            assign lane_owned[2*p] = read_owns(1'b0, position, size, first, second);
            assign lane_owned[2*p+1] = read_owns(1'b1, position, size, first, second);
        end
    endgenerate

    // ==================================================================
    // WINDOW RETIRE
    // ==================================================================

    // An entry leaves the window one cycle after its last pick, and only behind
    // older entries that have left, so window_free follows the head pointer.
    wire [WINDOW-1:0] freed;
    wire [WINDOW-1:0] passed;
    reg  [COUNT_BITS-1:0] pass_count;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : retire
            assign freed[e] = entry_valid[e] & ~pending[2*e] & ~pending[2*e+1];
            assign passed[e] = freed[e] & ~|(older[WINDOW*e +: WINDOW] & entry_valid & ~freed);
        end
    endgenerate

    always @* begin : pass_total
        integer j;
        pass_count = {COUNT_BITS{1'b0}};
        for (j = 0; j < WINDOW; j = j + 1)
            pass_count = pass_count + passed[j];
    end

    wire [COUNT_BITS-1:0] free_after_pass = window_free + pass_count;
    wire [COUNT_BITS-1:0] free_next = free_after_pass - new_count;

    // ==================================================================
    // REGISTERS
    // ==================================================================

    // ENTRY STORAGE
    // The entry gate opens on row_open, a registered superset of the write. An open row
    // holds no entry, so a load without a write is harmless, and the fields of a picked
    // entry stay in place for the tag lookup one edge later.
    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : entry
            wire entry_clk;
            reg [7:0] bank;
            reg [6:0] row;
            reg [1:0] size;
            reg [3:0] position;
            reg [8:0] line;
            reg [2:0] buffer;
            reg [2:0] next_buffer;
            reg [3:0] group_a;
            reg [3:0] group_b;
            reg [4*READ_BITS-1:0] depend;
            localparam integer LANE = e % 8;

            kadina_clock_gate entry_gate (
                .clk         (clk),
                .enable      (row_open[e/8] | rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                bank <= 8'd1 << record_slot[10*LANE +: 3];
                row <= record_slot[10*LANE+3 +: 7];
                size <= record_size[2*LANE +: 2];
                position <= record_position[4*LANE +: 4];
                line <= record_line[9*LANE +: 9];
                buffer <= record_buffer[3*LANE +: 3];
                next_buffer <= record_next_buffer[3*LANE +: 3];
                group_a <= record_group_a[4*LANE +: 4];
                group_b <= record_group_b[4*LANE +: 4];
                depend <= lane_depend[4*READ_BITS*LANE +: 4*READ_BITS];
            end

            assign entry_bank[8*e +: 8] = bank;
            assign entry_row[7*e +: 7] = row;
            assign entry_size[2*e +: 2] = size;
            assign entry_position[4*e +: 4] = position;
            assign entry_line[9*e +: 9] = line;
            assign entry_buffer[3*e +: 3] = buffer;
            assign entry_next_buffer[3*e +: 3] = next_buffer;
            assign entry_group_a[4*e +: 4] = group_a;
            assign entry_group_b[4*e +: 4] = group_b;
            assign entry_depend[4*READ_BITS*e +: 4*READ_BITS] = depend;
        end
    endgenerate

    // WINDOW CONTROL
    wire control_clk;

    kadina_clock_gate control_gate (
        .clk         (clk),
        .enable      (rst | (|record_valid) | release_valid | (|entry_valid)),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    wire [ROW_BITS-1:0] tail_next = (tail == ROWS - 1) ? {ROW_BITS{1'b0}} : tail + 1'b1;
    wire [ROW_BITS-1:0] tail_after = any_record ? tail_next : tail;

    // ROW FREE AFTER THIS EDGE
    // The next row to be written is empty, or it is the oldest row and each of its banks holds at most
    // one of its pending reads, ready. Nothing older then competes for those banks, so every such read
    // is granted now. The test runs beside the grant, and the queued writes enter last, as there.
    wire [ROWS-1:0]   row_clears;
    wire [8*ROWS-1:0] row_banks;

    generate
        for (p = 0; p < ROWS; p = p + 1) begin : row_clear
            wire [7:0] bank_clear;
            for (b = 0; b < 8; b = b + 1) begin : bank
                wire [15:0] on_bank;
                for (e = 0; e < 8; e = e + 1) begin : lane
                    assign on_bank[2*e] = pending[16*p+2*e] & bank_of_a[8*(8*p+e)+b];
                    assign on_bank[2*e+1] = pending[16*p+2*e+1] & bank_of_b[8*(8*p+e)+b];
                end
                assign bank_clear[b] = at_most_one(on_bank) & ~|(on_bank & ~read_ready[16*p +: 16]);
                assign row_banks[8*p+b] = |on_bank;
            end
            assign row_clears[p] = &bank_clear;
        end
    endgenerate

    wire row_free_next = row_clears[tail_after] & ~|(row_banks[8*tail_after +: 8] & bank_write_valid)
                       & ~(any_record & (tail_next == tail));

    always @(posedge control_clk) begin : control
        integer n;
        if (rst) begin
            entry_valid <= {WINDOW{1'b0}};
            pending <= {READS{1'b0}};
            blocked <= {WORDS{1'b0}};
            tail <= {ROW_BITS{1'b0}};
            row_open <= {{ROWS-1{1'b0}}, 1'b1};
            window_free <= WINDOW;
            row_free <= 1'b1;
            last_valid <= 16'd0;
            for (n = 0; n < LINE_BUFFERS; n = n + 1)
                owner[9*n +: 9] <= n;
        end else begin
            entry_valid <= written | (entry_valid & ~passed);
            pending <= pending_next;
            blocked <= blocked_next;
            tail <= tail_after;
            for (n = 0; n < ROWS; n = n + 1)
                row_open[n] <= (tail_after == n) && ((free_next >= 8) || row_free_next);
            window_free <= free_next;
            row_free <= row_free_next;
            last_valid <= batch_cover | last_blocks;
            for (n = 0; n < LINE_BUFFERS; n = n + 1) begin
                owner[9*n +: 9] <= owner_next[9*n +: 9];
            end
        end
        last_read <= last_read_next;
    end

    // OWNED FLAGS
    always @(posedge control_clk) begin : ownership
        integer n;
        reg first;
        reg second;
        for (n = 0; n < WINDOW; n = n + 1) begin
            first = owns(owner_next, entry_buffer[3*n +: 3], entry_line[9*n +: 9]);
            second = owns(owner_next, entry_next_buffer[3*n +: 3], entry_line[9*n +: 9] + 9'd1);
            owned[2*n] <= read_owns(1'b0, entry_position[4*n +: 4], entry_size[2*n +: 2], first, second);
            owned[2*n+1] <= read_owns(1'b1, entry_position[4*n +: 4], entry_size[2*n +: 2], first, second);
            if (row_open[n/8])
                owned[2*n +: 2] <= lane_owned[2*(n%8) +: 2];
        end
    end

    // ROW AGE
    // A new row is younger than every other row. Within a row the lower lane is older.
    always @(posedge control_clk) begin : row_age
        integer r;
        integer other;
        if (rst) begin
            row_older <= {ROWS*ROWS{1'b0}};
        end else if (any_record) begin
            for (r = 0; r < ROWS; r = r + 1) begin
                for (other = 0; other < ROWS; other = other + 1) begin
                    if (r == tail && other != r)
                        row_older[ROWS*r+other] <= 1'b1;
                    else if (other == tail)
                        row_older[ROWS*r+other] <= 1'b0;
                end
            end
        end
    end

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : age_row
            genvar i;
            for (i = 0; i < WINDOW; i = i + 1) begin : age_bit
                if (e / 8 == i / 8)
                    assign older[WINDOW*e+i] = (i < e);
                else
                    assign older[WINDOW*e+i] = row_older[ROWS*(e/8)+i/8];
            end
        end
    endgenerate

    // OUTPUT REGISTERS
    // The gate opens on any pending read, a registered superset of a bank request. While
    // no read is pending and no valid is up, every output register and its next value are
    // zero, so the extra loads change nothing.
    wire output_clk;

    kadina_clock_gate output_gate (
        .clk         (clk),
        .enable      (rst | (|pending) | (|read_valid) | (|tag_valid)),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    reg [8*WINDOW-1:0] picked;         // grant of the last pick edge, bit WINDOW*b+e

    always @(posedge output_clk) begin
        if (rst) begin
            read_valid <= 8'd0;
            in_valid <= 16'd0;
            out_valid <= 16'd0;
        end else begin
            read_valid <= bank_request;
            in_valid <= in_valid_next;
            out_valid <= out_valid_next;
        end
        read_row <= read_row_next;
        in_dest <= in_dest_next;
        picked <= grant;
    end

    // TAGS
    // An entry is written again at the edge after its last pick at the earliest, so its
    // fields are still in place in the cycle after the pick.
    reg [15:0] tag_valid_next;
    reg [47:0] out_buffer_next;
    reg [63:0] out_group_next;

    always @* begin : tag_lookup
        integer n;
        integer j;
        integer h;
        integer q;
        integer t;
        reg [WINDOW-1:0] take;
        reg [WINDOW-1:0] field;
        reg [3:0] position;
        reg [2:0] buffer;
        reg [2:0] next_buffer;
        reg [3:0] group_a;
        reg [3:0] group_b;
        reg [4:0] sum;
        reg [2:0] row_fill;
        reg [15:0] hit;
        reg [15:0] column;
        reg [3*16-1:0] word_buffer;    // per bank word 2n+h
        reg [4*16-1:0] word_group;
        for (n = 0; n < 8; n = n + 1) begin
            take = picked[WINDOW*n +: WINDOW];
            for (t = 0; t < 4; t = t + 1) begin
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_position[4*j+t];
                position[t] = |(take & field);
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_group_a[4*j+t];
                group_a[t] = |(take & field);
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_group_b[4*j+t];
                group_b[t] = |(take & field);
            end
            for (t = 0; t < 3; t = t + 1) begin
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_buffer[3*j+t];
                buffer[t] = |(take & field);
                for (j = 0; j < WINDOW; j = j + 1)
                    field[j] = entry_next_buffer[3*j+t];
                next_buffer[t] = |(take & field);
            end
            for (h = 0; h < 2; h = h + 1) begin
                sum = {1'b0, position} + {2'b00, read_row[8*n+7], h[0]};
                row_fill = {1'b0, position[1:0]} + {read_row[8*n+7], h[0]};
                word_buffer[3*(2*n+h) +: 3] = sum[4] ? next_buffer : buffer;
                word_group[4*(2*n+h) +: 4] = row_fill[2] ? group_b : group_a;
            end
        end
        for (q = 0; q < 16; q = q + 1) begin
            for (j = 0; j < 16; j = j + 1)
                hit[j] = in_valid[j] && in_dest[4*j +: 4] == q;
            tag_valid_next[q] = |hit;
            for (t = 0; t < 3; t = t + 1) begin
                for (j = 0; j < 16; j = j + 1)
                    column[j] = word_buffer[3*j+t];
                out_buffer_next[3*q+t] = |(hit & column);
            end
            for (t = 0; t < 4; t = t + 1) begin
                for (j = 0; j < 16; j = j + 1)
                    column[j] = word_group[4*j+t];
                out_group_next[4*q+t] = |(hit & column);
            end
        end
    end

    always @(posedge output_clk) begin
        if (rst)
            tag_valid <= 16'd0;
        else
            tag_valid <= tag_valid_next;
        out_buffer <= out_buffer_next;
        out_group <= out_group_next;
    end

    assign picker_busy = |entry_valid;

endmodule
