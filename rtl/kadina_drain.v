// Drain beat generation, staging reads and the east drain port.
module kadina_drain (
    input clk,
    input rst,
    input test_enable,

    input summary_valid,
    input [5:0] summary_warp,
    input [8:0] summary_first_line,
    input [7:0] summary_cum_before,           // not needed here, the running count is enough
    input [7:0] summary_cum_after,
    input summary_last,
    output reg [3:0] summary_free,

    input [8:0] lines_released,
    output reg [3:0] drain_read_valid,
    output [3:0] drain_read_next,             // drain_read_valid of the next cycle
    output [7:0] drain_read_addr,
    input [1023:0] stage_read_data,

    output reg drain_valid,
    output reg [5:0] drain_warp,
    output reg [3:0] drain_offset,
    output reg [7:0] drain_mask,
    output reg drain_last,
    output reg [511:0] drain_data,
    input drain_ready,

    output reg line_drained,
    output reg warp_drained,
    output drain_busy
);

localparam SUMMARY_DEPTH = 12;
localparam [3:0] SUMMARY_LAST = SUMMARY_DEPTH - 1;
localparam OUTPUT_DEPTH = 4;
localparam QUEUE_DEPTH = OUTPUT_DEPTH - 1;
localparam [1:0] QUEUE_LAST = QUEUE_DEPTH - 1;
localparam SIDE_WIDTH = 21;                   // warp, offset, mask, last, line end, half

// SUMMARY FIFO
// Twelve entries hold three warps behind the one being drained. With eight, the expander waited on
// this FIFO in the throughput run.

reg [3:0] summary_write;
reg [3:0] summary_read;
reg [3:0] summary_count;

wire [24*SUMMARY_DEPTH-1:0] summary_entries;
wire head_valid = (summary_count != 4'd0);
wire [23:0] head = summary_entries[24*summary_read+:24];
wire [5:0] head_warp = head[23:18];
wire [8:0] head_first_line = head[17:9];
wire [7:0] head_cum = head[8:1];
wire head_last = head[0];

genvar entry;
generate
    for (entry = 0; entry < SUMMARY_DEPTH; entry = entry + 1) begin : summary_entry
        wire entry_clk;
        reg [23:0] entry_q;

        kadina_clock_gate gate (
            .clk(clk),
            .enable((summary_valid & (summary_write == entry)) | rst),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            entry_q <= {summary_warp, summary_first_line, summary_cum_after, summary_last};
        end

        assign summary_entries[24*entry+23:24*entry] = entry_q;
    end
endgenerate

// WARP STATE

reg warp_active;
reg [5:0] warp_id;
reg [7:0] warp_cum;
reg warp_last;                                // the warp's fourth summary is in
reg [3:0] beat;
reg issue;                                    // the current beat is issued this cycle

// CURRENT BEAT

wire [7:0] beat_base = {1'b0, beat, 3'd0};
wire [7:0] beat_end = beat_base + 8'd8;

wire beat_full = (warp_cum >= beat_end);
wire beat_empty = warp_last & (warp_cum == 8'd0);
wire beat_is_last = warp_last & (warp_cum <= beat_end);
wire [7:0] beat_mask = beat_full ? 8'hFF : ((8'd1 << warp_cum[2:0]) - 8'd1);

// The released test is registered a cycle ahead for every line the next beat can read, so a release
// is seen one cycle late. That can only hold a beat back.
reg [8:0] beat_line;
reg line_released;
wire [8:0] following_line = beat_line + 9'd1;
wire [8:0] head_distance = lines_released - head_first_line;
wire [8:0] current_distance = lines_released - beat_line;
wire [8:0] following_distance = lines_released - following_line;
wire head_released = (head_distance != 9'd0) & (head_distance <= 9'd256);
wire current_released = (current_distance != 9'd0) & (current_distance <= 9'd256);
wire following_released = (following_distance != 9'd0) & (following_distance <= 9'd256);

reg [2:0] occupancy;                          // reads in flight plus output entries

wire warp_done = issue & beat_is_last;
wire warp_open = warp_active & ~warp_done;
wire load_warp = ~warp_open & head_valid;
wire merge_summary = warp_open & ~warp_last & head_valid;
wire summary_pop = load_warp | merge_summary;

assign drain_read_addr = beat_line[7:0];

wire [SIDE_WIDTH-1:0] issue_side = {warp_id, beat, beat_mask, beat_is_last, ~beat_empty & (beat[0] | beat_is_last), beat[0]};

// NEXT BEAT
// The issue decision is made a cycle ahead from the next warp state, so drain_read_valid comes from a flop
// and the writer learns the next read pair in time to keep its rows off those macros.

wire active_next = warp_open | head_valid;
wire [7:0] cum_next = summary_pop ? head_cum : warp_cum;
wire last_next = summary_pop ? head_last : warp_last;
wire [3:0] beat_next = load_warp ? 4'd0 : beat + {3'd0, issue};
wire advance_line = issue & beat[0];
wire [8:0] line_next = load_warp ? head_first_line : (advance_line ? following_line : beat_line);
wire released_next = load_warp ? head_released : (advance_line ? following_released : current_released);

wire [7:0] base_next = {1'b0, beat_next, 3'd0};
wire [7:0] end_next = base_next + 8'd8;
wire known_next = last_next ? ((cum_next > base_next) | (beat_next == 4'd0)) : (cum_next > end_next);
wire empty_next = last_next & (cum_next == 8'd0);

// The logic reads drain_valid from an inverted copy, so the port flop drives the pin alone and
// synthesis cannot merge the two.
reg output_idle;
wire accept = ~output_idle & drain_ready;

// An accepted beat frees its entry at the same edge. occupancy + issue never exceeds OUTPUT_DEPTH, so an
// accept always leaves room, and drain_ready passes only the last two gates.
wire [2:0] occupancy_issue = occupancy + {2'd0, issue};
wire credit_next = (occupancy_issue < OUTPUT_DEPTH) | accept;

wire issue_next = active_next & known_next & credit_next & (empty_next | released_next);
assign drain_read_next = {4{issue_next & ~empty_next}} & (beat_next[0] ? 4'b1100 : 4'b0011);

// OUTPUT REGISTER AND QUEUE
// drain_ready reaches flop D pins and drain_read_next, never a clock gate enable.

reg read_valid_1;
reg read_valid_2;
reg [SIDE_WIDTH-1:0] read_side_1;
reg [SIDE_WIDTH-1:0] read_side_2;

wire [511:0] read_data = read_side_2[0] ? stage_read_data[1023:512] : stage_read_data[511:0];
wire [SIDE_WIDTH+511:0] incoming = {read_side_2, read_data};

reg [QUEUE_DEPTH-1:0] queue_slot;           // write slot, one-hot
reg [1:0] queue_read;
reg [1:0] queue_count;
reg output_line_end;

wire queue_empty = (queue_count == 2'd0);
wire [(SIDE_WIDTH+512)*QUEUE_DEPTH-1:0] queue_entries;
wire [SIDE_WIDTH+511:0] queue_head = queue_entries[(SIDE_WIDTH+512)*queue_read+:(SIDE_WIDTH+512)];

wire output_load = output_idle | drain_ready;
wire queue_push = read_valid_2 & ~(output_load & queue_empty);
wire queue_pop = output_load & ~queue_empty;

// Every beat read from staging is written into the slot at queue_slot, also when it goes straight on to
// the output register, and the slot is kept only on queue_push. The credit rule leaves that slot free
// whenever read data arrives, so drain_ready reaches the pointers but no gate enable.
generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : queue_entry
        wire entry_clk;
        reg [SIDE_WIDTH+511:0] entry_q;

        kadina_clock_gate gate (
            .clk(clk),
            .enable((read_valid_2 & queue_slot[entry]) | rst),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            entry_q <= incoming;
        end

        assign queue_entries[(SIDE_WIDTH+512)*entry+SIDE_WIDTH+511:(SIDE_WIDTH+512)*entry] = entry_q;
    end
endgenerate

wire [SIDE_WIDTH+511:0] output_next = queue_empty ? incoming : queue_head;
wire output_clk;

// The gate opens whenever a beat waits or arrives, and drain_ready only chooses between the new beat and
// the held one at the D pins. On the enable, drain_ready missed the gate's early clock.
kadina_clock_gate output_gate (
    .clk(clk),
    .enable(~queue_empty | read_valid_2 | rst),
    .test_enable(test_enable),
    .gated_clk(output_clk)
);

always @(posedge output_clk) begin
    if (output_load) begin
        drain_warp <= output_next[SIDE_WIDTH+511:SIDE_WIDTH+506];
        drain_offset <= output_next[SIDE_WIDTH+505:SIDE_WIDTH+502];
        drain_mask <= output_next[SIDE_WIDTH+501:SIDE_WIDTH+494];
        drain_last <= output_next[SIDE_WIDTH+493];
        output_line_end <= output_next[SIDE_WIDTH+492];
        drain_data <= output_next[511:0];
    end
end

// CONTROL

assign drain_busy = warp_active | head_valid | (occupancy != 3'd0);

wire control_clk;

kadina_clock_gate control_gate (
    .clk(clk),
    .enable(summary_valid | drain_busy | line_drained | warp_drained | rst),
    .test_enable(test_enable),
    .gated_clk(control_clk)
);

always @(posedge control_clk) begin
    read_side_1 <= issue_side;
    read_side_2 <= read_side_1;

    if (rst) begin
        summary_write <= 4'd0;
        summary_read <= 4'd0;
        summary_count <= 4'd0;
        summary_free <= SUMMARY_DEPTH;
        warp_active <= 1'b0;
        warp_id <= 6'd0;
        warp_cum <= 8'd0;
        warp_last <= 1'b0;
        beat <= 4'd0;
        beat_line <= 9'd0;
        line_released <= 1'b0;
        issue <= 1'b0;
        drain_read_valid <= 4'd0;
        occupancy <= 3'd0;
        read_valid_1 <= 1'b0;
        read_valid_2 <= 1'b0;
        queue_slot <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
        queue_read <= 2'd0;
        queue_count <= 2'd0;
        drain_valid <= 1'b0;
        output_idle <= 1'b1;
        line_drained <= 1'b0;
        warp_drained <= 1'b0;
    end else begin
        if (summary_valid) begin
            summary_write <= (summary_write == SUMMARY_LAST) ? 4'd0 : summary_write + 4'd1;
        end
        if (summary_pop) begin
            summary_read <= (summary_read == SUMMARY_LAST) ? 4'd0 : summary_read + 4'd1;
        end
        summary_count <= summary_count + summary_valid - summary_pop;
        summary_free <= summary_free - summary_valid + summary_pop;

        if (load_warp) begin
            warp_id <= head_warp;
        end
        warp_active <= active_next;
        warp_cum <= cum_next;
        warp_last <= last_next;
        beat <= beat_next;
        beat_line <= line_next;
        line_released <= released_next;
        issue <= issue_next;
        drain_read_valid <= drain_read_next;

        occupancy <= occupancy + issue - accept;
        read_valid_1 <= issue;
        read_valid_2 <= read_valid_1;

        if (queue_push) begin
            queue_slot <= {queue_slot[QUEUE_DEPTH-2:0], queue_slot[QUEUE_DEPTH-1]};
        end
        if (queue_pop) begin
            queue_read <= (queue_read == QUEUE_LAST) ? 2'd0 : queue_read + 2'd1;
        end
        queue_count <= queue_count + queue_push - queue_pop;

        if (output_load) begin
            drain_valid <= ~queue_empty | read_valid_2;
            output_idle <= queue_empty & ~read_valid_2;
        end

        line_drained <= accept & output_line_end;
        warp_drained <= accept & drain_last;
    end
end

endmodule
