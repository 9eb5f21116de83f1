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
    localparam WORD_BITS = ENTRY_BITS + 2;     // word id = {entry, word}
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
    reg  [9*LINE_BUFFERS-1:0]  owner;
    reg  [15:0]                last_valid;     // youngest read per position is pending
    reg  [16*WORD_BITS-1:0]    last_word;      // youngest word at each position
    reg  [ROWS*ROWS-1:0]       row_older;      // bit ROWS*r+s: row s was written before row r
    wire [WINDOW*WINDOW-1:0]   older;          // bit WINDOW*e+i: entry i is older than e

    // ENTRY FIELDS
    wire [10*WINDOW-1:0]        entry_slot;
    wire [2*WINDOW-1:0]         entry_size;
    wire [4*WINDOW-1:0]         entry_position;
    wire [9*WINDOW-1:0]         entry_line;
    wire [3*WINDOW-1:0]         entry_buffer;
    wire [3*WINDOW-1:0]         entry_next_buffer;
    wire [4*WINDOW-1:0]         entry_group_a;
    wire [4*WINDOW-1:0]         entry_group_b;
    wire [WORDS*READ_BITS-1:0]  entry_depend;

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
    wire [8*WINDOW-1:0] bank_of_a;     // one-hot bank per entry
    wire [8*WINDOW-1:0] bank_of_b;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : read_decode
            wire [2:0] bank_a = entry_slot[10*e +: 3];
            wire [2:0] bank_b = bank_a + 3'd1;

            assign read_ready[2*e] = pending[2*e] & owned[2*e] & ~blocked[4*e] & ~blocked[4*e+1];
            assign read_ready[2*e+1] = pending[2*e+1] & owned[2*e+1] & ~blocked[4*e+2] & ~blocked[4*e+3];
            assign bank_of_a[8*e +: 8] = 8'd1 << bank_a;
            assign bank_of_b[8*e +: 8] = 8'd1 << bank_b;
        end
    endgenerate

    // BANK REQUESTS AND OLDEST GRANT
    // A queued write blocks every read of its bank alike, so it applies after the oldest-first
    // select, where it arrives last.
    wire [8*WINDOW-1:0] request;       // bit WINDOW*b+e
    wire [8*WINDOW-1:0] grant;
    wire [7:0]          bank_request;

    generate
        for (b = 0; b < 8; b = b + 1) begin : bank_select
            for (e = 0; e < WINDOW; e = e + 1) begin : entry
                assign request[WINDOW*b+e] = (read_ready[2*e] & bank_of_a[8*e+b]) | (read_ready[2*e+1] & bank_of_b[8*e+b]);
                assign grant[WINDOW*b+e] = ~bank_write_valid[b] & request[WINDOW*b+e]
                                         & ~|(request[WINDOW*b +: WINDOW] & older[WINDOW*e +: WINDOW]);
            end
            assign bank_request[b] = ~bank_write_valid[b] & |request[WINDOW*b +: WINDOW];
        end
    endgenerate

    // READ GRANTS
    wire [READS-1:0] read_grant;

    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : read_grant_decode
            wire [7:0] column;
            for (b = 0; b < 8; b = b + 1) begin : bank
                assign column[b] = grant[WINDOW*b+e];
            end
            assign read_grant[2*e] = |(column & bank_of_a[8*e +: 8]);
            assign read_grant[2*e+1] = |(column & bank_of_b[8*e +: 8]);
        end
    endgenerate

    // BANK SIDE RESULT
    reg [63:0] read_row_next;
    reg [15:0] in_valid_next;
    reg [63:0] in_dest_next;

    always @* begin : bank_result
        integer n;
        integer j;
        read_row_next = 64'd0;
        in_valid_next = 16'd0;
        in_dest_next = 64'd0;
        for (n = 0; n < 8; n = n + 1) begin
            for (j = 0; j < WINDOW; j = j + 1) begin
                if (grant[WINDOW*n+j]) begin
                    if (bank_of_a[8*j+n]) begin
                        read_row_next[8*n +: 8] = read_row_next[8*n +: 8] | {1'b0, entry_slot[10*j+3 +: 7]};
                        in_valid_next[2*n +: 2] = in_valid_next[2*n +: 2] | word_present[4*j +: 2];
                        in_dest_next[8*n +: 8] = in_dest_next[8*n +: 8] | word_position[16*j +: 8];
                    end else begin
                        read_row_next[8*n +: 8] = read_row_next[8*n +: 8] | {1'b1, entry_slot[10*j+3 +: 7]};
                        in_valid_next[2*n +: 2] = in_valid_next[2*n +: 2] | word_present[4*j+2 +: 2];
                        in_dest_next[8*n +: 8] = in_dest_next[8*n +: 8] | word_position[16*j+8 +: 8];
                    end
                end
            end
        end
    end

    // POSITION SIDE RESULT
    // Only the filled positions are needed at the pick edge, by the routing unit. The
    // buffer and group tags follow one edge later from the registered grants.
    reg [15:0] out_valid_next;

    always @* begin : position_result
        integer q;
        integer k;
        out_valid_next = 16'd0;
        for (q = 0; q < 16; q = q + 1) begin
            for (k = 0; k < WORDS; k = k + 1) begin
                if (word_present[k] && word_position[4*k +: 4] == q)
                    out_valid_next[q] = out_valid_next[q] | read_grant[k/2];
            end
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
        for (e = 0; e < WINDOW; e = e + 1) begin : entry_row
            assign written[e] = any_record & (tail == e / 8);
        end

        for (p = 0; p < 8; p = p + 1) begin : lane_target
            wire [ENTRY_BITS-1:0] base = {tail, 3'b000};
            assign lane_entry[ENTRY_BITS*p +: ENTRY_BITS] = base | p;
        end
    endgenerate

    // PENDING AFTER THIS EDGE
    // A predecessor pointer never names an entry written at this edge, so the
    // blocked updates use pending_kept and stay clear of the entry write path.
    wire [READS-1:0] pending_kept = pending & ~read_grant;
    reg  [READS-1:0] pending_next;

    always @* begin : pending_update
        integer n;
        pending_next = pending_kept;
        for (n = 0; n < WINDOW; n = n + 1) begin
            if (written[n]) begin
                pending_next[2*n] = record_valid[n%8];
                pending_next[2*n+1] = record_valid[n%8] & record_size[2*(n%8)+1];
            end
        end
    end

    // LANE COVERAGE
    reg [16*8-1:0] lane_cover;         // positions written by each lane
    reg [16*8-1:0] earlier_cover;      // positions written by lower lanes

    always @* begin : coverage
        integer j;
        integer k;
        integer q;
        reg [4:0] lane_sum;
        lane_cover = {16*8{1'b0}};
        for (j = 0; j < 8; j = j + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                lane_sum = {1'b0, record_position[4*j +: 4]} + k;
                for (q = 0; q < 16; q = q + 1) begin
                    if (record_valid[j] && record_size[2*j +: 2] >= k && lane_sum[3:0] == q)
                        lane_cover[16*j+q] = 1'b1;
                end
            end
        end
        earlier_cover[15:0] = 16'd0;
        for (j = 1; j < 8; j = j + 1)
            earlier_cover[16*j +: 16] = earlier_cover[16*(j-1) +: 16] | lane_cover[16*(j-1) +: 16];
    end

    // POSITION CHAINS
    // A new word waits on the youngest read that covers its position, from a
    // lower lane of this batch or from the last table. The last table term is
    // resolved against this cycle's grants, so a read picked now never blocks.
    // The youngest word is picked now only if it heads its position, so the
    // late term is the filled-position vector and not a select by the pointer.
    wire [15:0] last_blocks;
    reg  [16*WORD_BITS-1:0] chain_word;
    reg  [31:0] lane_blocked;
    reg  [32*READ_BITS-1:0] lane_depend;
    wire [15:0] batch_cover = earlier_cover[16*7 +: 16] | lane_cover[16*7 +: 16];

    generate
        for (p = 0; p < 16; p = p + 1) begin : last_check
            wire [WORD_BITS-1:0] word = last_word[WORD_BITS*p +: WORD_BITS];
            wire heads = ~blocked[word];
            assign last_blocks[p] = last_valid[p] & pending[word[WORD_BITS-1:1]] & ~(out_valid_next[p] & heads);
        end
    endgenerate

    // The positions are selected one-hot and merged by OR, so the late last_blocks
    // pass a flat AND-OR rather than a chain of 16 priority selects.
    always @* begin : chains
        integer j;
        integer k;
        integer q;
        reg [3:0] lane_sum;
        reg [15:0] select;
        reg [WORD_BITS-1:0] depend;
        chain_word = last_word;
        lane_blocked = 32'd0;
        lane_depend = {32*READ_BITS{1'b0}};
        for (j = 0; j < 8; j = j + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                lane_sum = record_position[4*j +: 4] + k;
                select = 16'd1 << lane_sum;
                depend = {WORD_BITS{1'b0}};
                for (q = 0; q < 16; q = q + 1) begin
                    if (select[q])
                        depend = depend | chain_word[WORD_BITS*q +: WORD_BITS];
                end
                lane_blocked[4*j+k] = (record_size[2*j +: 2] >= k) & |(select & (earlier_cover[16*j +: 16] | last_blocks));
                lane_depend[READ_BITS*(4*j+k) +: READ_BITS] = depend[WORD_BITS-1:1];
            end
            for (k = 0; k < 4; k = k + 1) begin
                lane_sum = record_position[4*j +: 4] + k;
                for (q = 0; q < 16; q = q + 1) begin
                    if (record_valid[j] && record_size[2*j +: 2] >= k && lane_sum == q)
                        chain_word[WORD_BITS*q +: WORD_BITS] = {lane_entry[ENTRY_BITS*j +: ENTRY_BITS], k[1:0]};
                end
            end
        end
    end

    // BLOCKED AFTER THIS EDGE
    reg [WORDS-1:0] blocked_next;

    always @* begin : blocked_update
        integer n;
        for (n = 0; n < WORDS; n = n + 1)
            blocked_next[n] = blocked[n] & pending_kept[entry_depend[READ_BITS*n +: READ_BITS]];
        for (n = 0; n < WINDOW; n = n + 1) begin
            if (written[n])
                blocked_next[4*n +: 4] = lane_blocked[4*(n%8) +: 4];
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

    // ==================================================================
    // REGISTERS
    // ==================================================================

    // ENTRY STORAGE
    generate
        for (e = 0; e < WINDOW; e = e + 1) begin : entry
            wire entry_clk;
            reg [9:0] slot;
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
                .enable      (written[e] | rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                slot <= record_slot[10*LANE +: 10];
                size <= record_size[2*LANE +: 2];
                position <= record_position[4*LANE +: 4];
                line <= record_line[9*LANE +: 9];
                buffer <= record_buffer[3*LANE +: 3];
                next_buffer <= record_next_buffer[3*LANE +: 3];
                group_a <= record_group_a[4*LANE +: 4];
                group_b <= record_group_b[4*LANE +: 4];
                depend <= lane_depend[4*READ_BITS*LANE +: 4*READ_BITS];
            end

            assign entry_slot[10*e +: 10] = slot;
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

    wire [ROW_BITS-1:0] tail_after = any_record ? tail_next : tail;
    wire row_free_next = row_clears[tail_after] & ~|(row_banks[8*tail_after +: 8] & bank_write_valid)
                       & ~(any_record & (tail_next == tail));

    always @(posedge control_clk) begin : control
        integer n;
        if (rst) begin
            entry_valid <= {WINDOW{1'b0}};
            pending <= {READS{1'b0}};
            blocked <= {WORDS{1'b0}};
            tail <= {ROW_BITS{1'b0}};
            window_free <= WINDOW;
            row_free <= 1'b1;
            last_valid <= 16'd0;
            for (n = 0; n < LINE_BUFFERS; n = n + 1)
                owner[9*n +: 9] <= n;
        end else begin
            entry_valid <= written | (entry_valid & ~passed);
            pending <= pending_next;
            blocked <= blocked_next;
            if (any_record)
                tail <= tail_next;
            window_free <= free_after_pass - new_count;
            row_free <= row_free_next;
            last_valid <= batch_cover | last_blocks;
            for (n = 0; n < LINE_BUFFERS; n = n + 1) begin
                owner[9*n +: 9] <= owner_next[9*n +: 9];
            end
        end
        last_word <= chain_word;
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
            if (written[n])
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
    wire output_clk;

    kadina_clock_gate output_gate (
        .clk         (clk),
        .enable      (rst | (|bank_request) | (|read_valid) | (|tag_valid)),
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
        reg [3:0] position;
        reg [2:0] buffer;
        reg [2:0] next_buffer;
        reg [3:0] group_a;
        reg [3:0] group_b;
        reg [4:0] sum;
        reg [2:0] row_fill;
        reg [3:0] destination;
        tag_valid_next = 16'd0;
        out_buffer_next = 48'd0;
        out_group_next = 64'd0;
        for (n = 0; n < 8; n = n + 1) begin
            position = 4'd0;
            buffer = 3'd0;
            next_buffer = 3'd0;
            group_a = 4'd0;
            group_b = 4'd0;
            for (j = 0; j < WINDOW; j = j + 1) begin
                if (picked[WINDOW*n+j]) begin
                    position = position | entry_position[4*j +: 4];
                    buffer = buffer | entry_buffer[3*j +: 3];
                    next_buffer = next_buffer | entry_next_buffer[3*j +: 3];
                    group_a = group_a | entry_group_a[4*j +: 4];
                    group_b = group_b | entry_group_b[4*j +: 4];
                end
            end
            for (h = 0; h < 2; h = h + 1) begin
                sum = {1'b0, position} + {2'b00, read_row[8*n+7], h[0]};
                row_fill = {1'b0, position[1:0]} + {read_row[8*n+7], h[0]};
                destination = in_dest[8*n+4*h +: 4];
                for (q = 0; q < 16; q = q + 1) begin
                    if (in_valid[2*n+h] && destination == q) begin
                        tag_valid_next[q] = 1'b1;
                        out_buffer_next[3*q +: 3] = out_buffer_next[3*q +: 3] | (sum[4] ? next_buffer : buffer);
                        out_group_next[4*q +: 4] = out_group_next[4*q +: 4] | (row_fill[2] ? group_b : group_a);
                    end
                end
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
