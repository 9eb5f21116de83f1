// Line buffers that collect network words and write whole rows to staging.
module kadina_staging_writer #(
    parameter LINE_BUFFERS = 6,
    parameter NETWORK_DELAY = 8
) (
    input clk,
    input rst,
    input test_enable,

    input [15:0] out_valid,
    input [47:0] out_buffer,
    input [63:0] out_group,
    input [1023:0] net_data,

    input close_valid,
    input [8:0] close_line,
    input [15:0] close_mask,
    output reg [3:0] close_free,

    input [3:0] drain_read_next,               // macros the drain reads in the next cycle
    output [3:0] stage_write_valid,
    output [31:0] stage_write_addr,
    output [1023:0] stage_write_data,

    output release_valid,
    output [2:0] release_buffer,
    output reg [8:0] lines_released,
    output writer_busy
);

localparam CLOSE_DEPTH = 12;
localparam [3:0] CLOSE_LAST = CLOSE_DEPTH - 1;

// TAG DELAY
// The picker tags leave at edge 4 and the matching words leave the network register NETWORK_DELAY
// cycles later.

wire [16*(NETWORK_DELAY+1)-1:0] chain_valid;
wire [112*(NETWORK_DELAY+1)-1:0] chain_tag;

assign chain_valid[15:0] = out_valid;
assign chain_tag[111:0] = {out_group, out_buffer};

genvar stage;
generate
    for (stage = 0; stage < NETWORK_DELAY; stage = stage + 1) begin : tag_stage
        wire [15:0] valid_in = chain_valid[16*stage+15:16*stage];
        wire [111:0] tag_in = chain_tag[112*stage+111:112*stage];
        wire stage_clk;
        reg [15:0] valid_q;
        reg [111:0] tag_q;

        kadina_clock_gate gate (
            .clk(clk),
            .enable((|valid_in) | (|valid_q) | rst),
            .test_enable(test_enable),
            .gated_clk(stage_clk)
        );

        always @(posedge stage_clk) begin
            if (rst) begin
                valid_q <= 16'd0;
            end else begin
                valid_q <= valid_in;
            end
            tag_q <= tag_in;
        end

        assign chain_valid[16*stage+31:16*stage+16] = valid_q;
        assign chain_tag[112*stage+223:112*stage+112] = tag_q;
    end
endgenerate

wire [15:0] store_valid = chain_valid[16*NETWORK_DELAY+15:16*NETWORK_DELAY];
wire [47:0] store_buffer = chain_tag[112*NETWORK_DELAY+47:112*NETWORK_DELAY];
wire [63:0] store_group = chain_tag[112*NETWORK_DELAY+111:112*NETWORK_DELAY+48];

// CLOSE FIFO

reg [3:0] close_write;
reg [3:0] close_read;
reg [3:0] close_count;

wire [25*CLOSE_DEPTH-1:0] close_entries;
wire close_head_valid = (close_count != 4'd0);
wire [24:0] close_head = close_entries[25*close_read+:25];
wire [15:0] head_mask = close_head[15:0];
wire [8:0] head_line = close_head[24:16];

genvar entry;
generate
    for (entry = 0; entry < CLOSE_DEPTH; entry = entry + 1) begin : close_entry
        wire entry_clk;
        reg [24:0] entry_q;

        kadina_clock_gate gate (
            .clk(clk),
            .enable((close_valid & (close_write == entry)) | rst),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            entry_q <= {close_line, close_mask};
        end

        assign close_entries[25*entry+24:25*entry] = entry_q;
    end
endgenerate

// RELEASE ORDER STATE

reg [2:0] release_next;                                  // buffer of the oldest unreleased line
reg [LINE_BUFFERS*LINE_BUFFERS-1:0] buffer_older;       // bit i*N+j: buffer i holds an older line than j
reg [8*LINE_BUFFERS-1:0] buffer_address;                // staging line of each buffer

wire [16*LINE_BUFFERS-1:0] filled;
wire [16*LINE_BUFFERS-1:0] written;
wire [1024*LINE_BUFFERS-1:0] buffer_data;

// Release is decided a cycle ahead, for the head line and for the one behind it, to keep the
// release off the long paths into the line buffer clock gates.
wire [2:0] release_second = (release_next == LINE_BUFFERS - 1) ? 3'd0 : release_next + 3'd1;
wire [3:0] close_second = (close_read == CLOSE_LAST) ? 4'd0 : close_read + 4'd1;
wire [15:0] second_mask = close_entries[25*close_second+:16];
wire [15:0] head_written = written[16*release_next+:16];
wire [15:0] second_written = written[16*release_second+:16];
wire head_ready = close_head_valid & ((head_mask & ~head_written) == 16'd0);
wire second_ready = (close_count > 4'd1) & ((second_mask & ~second_written) == 16'd0);

reg release_now;

// LINE BUFFERS

wire [16*LINE_BUFFERS-1:0] filled_next;
wire [16*LINE_BUFFERS-1:0] written_next;
wire [64*LINE_BUFFERS-1:0] group_next;
reg [4*LINE_BUFFERS-1:0] row_select;                     // bit m*N+b: macro m writes row m of buffer b

genvar buffer;
genvar row;
genvar slot;
generate
    for (buffer = 0; buffer < LINE_BUFFERS; buffer = buffer + 1) begin : line_buffer
        wire [15:0] store_hit;
        wire [15:0] mark_written;
        wire release_hit = release_now & (release_next == buffer);
        wire control_clk;
        reg [15:0] filled_q;
        reg [15:0] written_q;

        for (slot = 0; slot < 16; slot = slot + 1) begin : word
            wire word_clk;
            reg [63:0] data_q;
            reg [3:0] group_q;

            assign store_hit[slot] = store_valid[slot] & (store_buffer[3*slot+2:3*slot] == buffer);
            assign mark_written[slot] = row_select[LINE_BUFFERS*(slot/4)+buffer] & filled_q[slot];

            kadina_clock_gate gate (
                .clk(clk),
                .enable(store_hit[slot] | rst),
                .test_enable(test_enable),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                data_q <= net_data[64*slot+63:64*slot];
                group_q <= store_group[4*slot+3:4*slot];
            end

            assign buffer_data[1024*buffer+64*slot+63:1024*buffer+64*slot] = data_q;
            assign group_next[64*buffer+4*slot+3:64*buffer+4*slot] = store_hit[slot] ? store_group[4*slot+3:4*slot] : group_q;
        end

        // A store always clears written, since the word is new to this line.
        assign filled_next[16*buffer+15:16*buffer] = (rst | release_hit) ? 16'd0 : filled_q | store_hit;
        assign written_next[16*buffer+15:16*buffer] = (rst | release_hit) ? 16'd0 : (written_q | mark_written) & ~store_hit;

        kadina_clock_gate gate (
            .clk(clk),
            .enable((|store_hit) | (|mark_written) | release_hit | rst),
            .test_enable(test_enable),
            .gated_clk(control_clk)
        );

        always @(posedge control_clk) begin
            filled_q <= filled_next[16*buffer+15:16*buffer];
            written_q <= written_next[16*buffer+15:16*buffer];
        end

        assign filled[16*buffer+15:16*buffer] = filled_q;
        assign written[16*buffer+15:16*buffer] = written_q;
    end
endgenerate

// ROW READY
// Readiness is taken from the next state and the choice is registered, so the write port is driven
// from flops in the cycle after a store. row_ready[m*N+b] is set when row m of buffer b holds a filled,
// unwritten word whose group is all filled.

wire [4*LINE_BUFFERS-1:0] row_ready;

generate
    for (buffer = 0; buffer < LINE_BUFFERS; buffer = buffer + 1) begin : ready_buffer
        for (row = 0; row < 4; row = row + 1) begin : ready_row
            wire [3:0] row_filled = filled_next[16*buffer+4*row+3:16*buffer+4*row];
            wire [3:0] row_written = written_next[16*buffer+4*row+3:16*buffer+4*row];
            wire [3:0] word_ready;

            for (slot = 0; slot < 4; slot = slot + 1) begin : ready_word
                wire [3:0] group = group_next[64*buffer+16*row+4*slot+3:64*buffer+16*row+4*slot];
                assign word_ready[slot] = row_filled[slot] & ~row_written[slot] & ((group & ~row_filled) == 4'd0);
            end

            assign row_ready[LINE_BUFFERS*row+buffer] = |word_ready;
        end
    end
endgenerate

// ROW SELECT PER MACRO

reg [LINE_BUFFERS*LINE_BUFFERS-1:0] older_next;
wire [4*LINE_BUFFERS-1:0] select_next;
reg [3:0] write_valid;

integer first;
integer second;

// The released buffer takes the youngest line.
always @(*) begin
    older_next = buffer_older;
    if (release_now) begin
        for (first = 0; first < LINE_BUFFERS; first = first + 1) begin
            if (first[2:0] == release_next) begin
                for (second = 0; second < LINE_BUFFERS; second = second + 1) begin
                    older_next[LINE_BUFFERS*first+second] = 1'b0;
                    older_next[LINE_BUFFERS*second+first] = (second != first);
                end
            end
        end
    end
end

genvar other;
generate
    for (row = 0; row < 4; row = row + 1) begin : select_macro
        wire [LINE_BUFFERS-1:0] ready = row_ready[LINE_BUFFERS*row+LINE_BUFFERS-1:LINE_BUFFERS*row];
        wire [LINE_BUFFERS-1:0] select = row_select[LINE_BUFFERS*row+LINE_BUFFERS-1:LINE_BUFFERS*row];
        reg [255:0] data;
        reg [7:0] address;
        integer index;

        for (buffer = 0; buffer < LINE_BUFFERS; buffer = buffer + 1) begin : oldest
            wire [LINE_BUFFERS-1:0] older_ready;

            for (other = 0; other < LINE_BUFFERS; other = other + 1) begin : compare
                assign older_ready[other] = ready[other] & older_next[LINE_BUFFERS*other+buffer];
            end

            assign select_next[LINE_BUFFERS*row+buffer] = ready[buffer] & ~(|older_ready);
        end

        always @(*) begin
            data = 256'd0;
            address = 8'd0;
            for (index = 0; index < LINE_BUFFERS; index = index + 1) begin
                data = data | ({256{select[index]}} & buffer_data[1024*index+256*row+:256]);
                address = address | ({8{select[index]}} & buffer_address[8*index+:8]);
            end
        end

        assign stage_write_valid[row] = write_valid[row];
        assign stage_write_addr[8*row+7:8*row] = address;
        assign stage_write_data[256*row+255:256*row] = data;
    end
endgenerate

// Drain reads win the staging ports. A row of a macro the drain reads next cycle is left unselected and
// unwritten, and the row stays ready for a later cycle.
wire [4*LINE_BUFFERS-1:0] read_hold = {{LINE_BUFFERS{drain_read_next[3]}}, {LINE_BUFFERS{drain_read_next[2]}},
                                       {LINE_BUFFERS{drain_read_next[1]}}, {LINE_BUFFERS{drain_read_next[0]}}};

wire select_clk;

kadina_clock_gate select_gate (
    .clk(clk),
    .enable((|store_valid) | (|filled) | (|write_valid) | rst),
    .test_enable(test_enable),
    .gated_clk(select_clk)
);

always @(posedge select_clk) begin
    if (rst) begin
        row_select <= {4*LINE_BUFFERS{1'b0}};
        write_valid <= 4'd0;
    end else begin
        row_select <= select_next & ~read_hold;
        write_valid[0] <= (|row_ready[LINE_BUFFERS-1:0]) & ~drain_read_next[0];
        write_valid[1] <= (|row_ready[2*LINE_BUFFERS-1:LINE_BUFFERS]) & ~drain_read_next[1];
        write_valid[2] <= (|row_ready[3*LINE_BUFFERS-1:2*LINE_BUFFERS]) & ~drain_read_next[2];
        write_valid[3] <= (|row_ready[4*LINE_BUFFERS-1:3*LINE_BUFFERS]) & ~drain_read_next[3];
    end
end

// RELEASE AND CLOSE CONTROL

wire control_clk;

kadina_clock_gate control_gate (
    .clk(clk),
    .enable(close_valid | head_ready | release_now | rst),
    .test_enable(test_enable),
    .gated_clk(control_clk)
);

integer initial_buffer;
integer initial_other;
integer address_buffer;

always @(posedge control_clk) begin
    if (rst) begin
        close_write <= 4'd0;
        close_read <= 4'd0;
        close_count <= 4'd0;
        close_free <= CLOSE_DEPTH;
        release_now <= 1'b0;
        release_next <= 3'd0;
        lines_released <= 9'd0;
        for (initial_buffer = 0; initial_buffer < LINE_BUFFERS; initial_buffer = initial_buffer + 1) begin
            buffer_address[8*initial_buffer+:8] <= initial_buffer[7:0];
            for (initial_other = 0; initial_other < LINE_BUFFERS; initial_other = initial_other + 1) begin
                buffer_older[LINE_BUFFERS*initial_buffer+initial_other] <= (initial_buffer < initial_other);
            end
        end
    end else begin
        if (close_valid) begin
            close_write <= (close_write == CLOSE_LAST) ? 4'd0 : close_write + 4'd1;
        end
        if (release_now) begin
            close_read <= close_second;
        end
        close_count <= close_count + close_valid - release_now;
        close_free <= close_free - close_valid + release_now;

        release_now <= release_now ? second_ready : head_ready;
        if (release_now) begin
            release_next <= release_second;
            lines_released <= head_line + 9'd1;
            // The address byte is picked by a compare in an unrolled loop. A variable-index part-select
            // on the left becomes a negative $shiftx in the Yosys netlist, which Verilator reads wrongly.
            for (address_buffer = 0; address_buffer < LINE_BUFFERS; address_buffer = address_buffer + 1) begin
                if (address_buffer[2:0] == release_next) begin
                    buffer_address[8*address_buffer+:8] <= buffer_address[8*address_buffer+:8] + LINE_BUFFERS;
                end
            end
            buffer_older <= older_next;
        end
    end
end

// The picker takes the release from the decision flop, so its owner table moves at the edge that
// clears the buffer.
assign release_valid = release_now;
assign release_buffer = release_next;

assign writer_busy = (|chain_valid[16*NETWORK_DELAY+15:16]) | (|filled) | close_head_valid;

endmodule
