// Record ingest with an input register per lane and a short write queue per record buffer bank.
module kadina_record_ingest #(
    parameter QUEUE_DEPTH = 2
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          test_enable,
    input  wire          accept_enable,

    input  wire          rec0_valid,
    input  wire [9:0]    rec0_slot,
    input  wire [1:0]    rec0_size,
    input  wire [255:0]  rec0_data,
    output reg           rec0_ready,

    input  wire          rec1_valid,
    input  wire [9:0]    rec1_slot,
    input  wire [1:0]    rec1_size,
    input  wire [255:0]  rec1_data,
    output reg           rec1_ready,

    output wire [7:0]    bank_queue_busy,   // to the picker
    output wire [7:0]    bank_write_valid,  // to the buffer wrappers
    output wire [63:0]   bank_write_row,
    output wire [1023:0] bank_write_data,
    output wire          ingest_busy
);

    localparam POINTER_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
    localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 1) + 1;

    // LANE ACCEPTANCE
    wire take0 = rec0_valid & rec0_ready;
    wire take1 = rec1_valid & rec1_ready;

    // INPUT REGISTERS
    // Only the slot bank is decoded ahead of the register, so a port sees at most two
    // gates before a flop and the queues are written from flops.
    wire lane0_clk;
    wire lane1_clk;

    kadina_clock_gate lane0_gate (
        .clk         (clk),
        .enable      (take0 | rst),
        .test_enable (test_enable),
        .gated_clk   (lane0_clk)
    );

    kadina_clock_gate lane1_gate (
        .clk         (clk),
        .enable      (take1 | rst),
        .test_enable (test_enable),
        .gated_clk   (lane1_clk)
    );

    reg         lane0_valid;
    reg [7:0]   lane0_bank;      // one-hot bank of row A
    reg         lane0_two_rows;
    reg [6:0]   lane0_row;
    reg [255:0] lane0_data;

    reg         lane1_valid;
    reg [7:0]   lane1_bank;
    reg         lane1_two_rows;
    reg [6:0]   lane1_row;
    reg [255:0] lane1_data;

    always @(posedge clk) begin
        lane0_valid <= ~rst & take0;
        lane1_valid <= ~rst & take1;
    end

    always @(posedge lane0_clk) begin
        lane0_bank <= 8'd1 << rec0_slot[2:0];
        lane0_two_rows <= rec0_size[1];
        lane0_row <= rec0_slot[9:3];
        lane0_data <= rec0_data;
    end

    always @(posedge lane1_clk) begin
        lane1_bank <= 8'd1 << rec1_slot[2:0];
        lane1_two_rows <= rec1_size[1];
        lane1_row <= rec1_slot[9:3];
        lane1_data <= rec1_data;
    end

    wire [7:0] clash;
    wire [7:0] fits_two;

    // Both lanes share one round-robin pointer so that two records for the same
    // slot in one cycle land in the same order in both of their banks.
    reg round_robin;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_queue

            // ROWS FROM EACH LANE
            wire lane0_row_a = lane0_bank[bank];
            wire lane0_row_b = lane0_two_rows & lane0_bank[(bank + 7) % 8];
            wire lane1_row_a = lane1_bank[bank];
            wire lane1_row_b = lane1_two_rows & lane1_bank[(bank + 7) % 8];

            wire hit0 = lane0_valid & (lane0_row_a | lane0_row_b);
            wire hit1 = lane1_valid & (lane1_row_a | lane1_row_b);

            wire [7:0]   item0_row = {~lane0_row_a, lane0_row};
            wire [7:0]   item1_row = {~lane1_row_a, lane1_row};
            wire [127:0] item0_data = lane0_row_a ? lane0_data[127:0] : lane0_data[255:128];
            wire [127:0] item1_data = lane1_row_a ? lane1_data[127:0] : lane1_data[255:128];

            wire both = hit0 & hit1;
            wire lane1_first = hit1 & (~hit0 | round_robin);

            wire [7:0]   first_row = lane1_first ? item1_row : item0_row;
            wire [127:0] first_data = lane1_first ? item1_data : item0_data;

            assign clash[bank] = both;

            // POINTERS AND COUNT
            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;
            reg [COUNT_BITS-1:0]   count;
            reg                    queued;      // count not zero, a copy for the picker path

            // An empty queue passes the first row straight to the write register. The bank
            // write then comes two edges after the take, and the bypass gives the extra row
            // of room that the ready rule relies on.
            wire empty = (count == 0);
            wire pop = ~empty;
            wire issue = pop | hit0 | hit1;
            wire queue_first = pop & (hit0 | hit1);
            wire [1:0] enqueued = {1'b0, queue_first} + {1'b0, both};

            wire [POINTER_BITS-1:0] write_plus1 = (write_pointer == QUEUE_DEPTH - 1) ? 0 : write_pointer + 1'b1;
            wire [POINTER_BITS-1:0] write_plus2 = (write_plus1 == QUEUE_DEPTH - 1) ? 0 : write_plus1 + 1'b1;
            wire [POINTER_BITS-1:0] read_plus1 = (read_pointer == QUEUE_DEPTH - 1) ? 0 : read_pointer + 1'b1;
            wire [POINTER_BITS-1:0] second_pointer = empty ? write_pointer : write_plus1;

            wire [COUNT_BITS-1:0] count_next = count + enqueued - pop;

            // Rows left in the bank after this cycle's issue
            wire [COUNT_BITS-1:0] held = count + hit0 + hit1;
            wire [COUNT_BITS-1:0] remaining = held - (held != 0);

            assign fits_two[bank] = (remaining + 2 <= QUEUE_DEPTH);
            assign bank_queue_busy[bank] = queued | hit0 | hit1;

            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 0;
                    read_pointer <= 0;
                    count <= 0;
                    queued <= 1'b0;
                end else begin
                    count <= count_next;
                    queued <= (count_next != 0);
                    if (pop)
                        read_pointer <= read_plus1;
                    if (enqueued == 2'd2)
                        write_pointer <= write_plus2;
                    else if (enqueued == 2'd1)
                        write_pointer <= write_plus1;
                end
            end

            // QUEUE STORAGE
            wire storage_clk;

            kadina_clock_gate storage_gate (
                .clk         (clk),
                .enable      (queue_first | both | rst),
                .test_enable (test_enable),
                .gated_clk   (storage_clk)
            );

            reg [7:0]   entry_row  [0:QUEUE_DEPTH-1];
            reg [127:0] entry_data [0:QUEUE_DEPTH-1];

            genvar entry;
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : queue_entry
                wire write_first = queue_first & (write_pointer == entry);
                wire write_second = both & (second_pointer == entry);
                wire take_lane1 = write_first ? lane1_first : ~lane1_first;

                always @(posedge storage_clk) begin
                    if (write_first | write_second) begin
                        entry_row[entry] <= take_lane1 ? item1_row : item0_row;
                        entry_data[entry] <= take_lane1 ? item1_data : item0_data;
                    end
                end
            end

            // WRITE REGISTER
            // The issued row waits one cycle here, so a read that the picker chose
            // before this record arrived reaches the bank first and never meets it.
            wire write_clk;

            kadina_clock_gate write_gate (
                .clk         (clk),
                .enable      (issue | rst),
                .test_enable (test_enable),
                .gated_clk   (write_clk)
            );

            reg         write_valid;
            reg [7:0]   write_row;
            reg [127:0] write_data;

            always @(posedge clk) begin
                if (rst)
                    write_valid <= 1'b0;
                else
                    write_valid <= issue;
            end

            // The gate alone enables this register, so that the busy output does not
            // also drive the load enable of all its flops.
            always @(posedge write_clk) begin
                write_row <= empty ? first_row : entry_row[read_pointer];
                write_data <= empty ? first_data : entry_data[read_pointer];
            end

            assign bank_write_valid[bank] = write_valid;
            assign bank_write_row[8*bank+7:8*bank] = write_row;
            assign bank_write_data[128*bank+127:128*bank] = write_data;
        end
    endgenerate

    // ROUND ROBIN
    always @(posedge clk) begin
        if (rst)
            round_robin <= 1'b0;
        else if (|clash)
            round_robin <= ~round_robin;
    end

    // READY
    // The records taken in this cycle are not yet decoded, so a take on either lane
    // counts as two more rows in every bank. The lane valids are the only port terms.
    // These nets are kept, because otherwise mapping buries the late valids deep in
    // the ready cone.
    (* keep *) wire ready_open = ~rst & accept_enable;
    (* keep *) wire room_two = ready_open & (~rec0_ready | (&fits_two));
    (* keep *) wire none_valid = ~(rec0_valid | rec1_valid);

    wire ready_next = room_two | (ready_open & none_valid);

    always @(posedge clk) begin
        rec0_ready <= ready_next;
        rec1_ready <= ready_next;
    end

    assign ingest_busy = (|bank_queue_busy) | (|bank_write_valid);

endmodule
