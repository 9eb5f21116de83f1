// Record ingest with a short write queue in front of each record buffer bank.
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

    wire [7:0] clash;
    wire [7:0] queue_fits;

    // Both lanes share one round-robin pointer so that two records for the same
    // slot in one cycle land in the same order in both of their banks.
    reg round_robin;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : bank_queue

            // ROWS FROM EACH LANE
            wire lane0_row_a = (rec0_slot[2:0] == bank);
            wire lane0_row_b = rec0_size[1] & (rec0_slot[2:0] == ((bank + 7) % 8));
            wire lane1_row_a = (rec1_slot[2:0] == bank);
            wire lane1_row_b = rec1_size[1] & (rec1_slot[2:0] == ((bank + 7) % 8));

            wire hit0 = take0 & (lane0_row_a | lane0_row_b);
            wire hit1 = take1 & (lane1_row_a | lane1_row_b);

            wire [7:0]   item0_row = {~lane0_row_a, rec0_slot[9:3]};
            wire [7:0]   item1_row = {~lane1_row_a, rec1_slot[9:3]};
            wire [127:0] item0_data = lane0_row_a ? rec0_data[127:0] : rec0_data[255:128];
            wire [127:0] item1_data = lane1_row_a ? rec1_data[127:0] : rec1_data[255:128];

            wire both = hit0 & hit1;
            wire lane1_first = hit1 & (~hit0 | round_robin);

            assign clash[bank] = both;

            // POINTERS AND COUNT
            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;
            reg [COUNT_BITS-1:0]   count;

            wire pop = (count != 0);
            wire [1:0] enqueued = {1'b0, hit0} + {1'b0, hit1};

            wire [POINTER_BITS-1:0] write_plus1 = (write_pointer == QUEUE_DEPTH - 1) ? 0 : write_pointer + 1'b1;
            wire [POINTER_BITS-1:0] write_plus2 = (write_plus1 == QUEUE_DEPTH - 1) ? 0 : write_plus1 + 1'b1;
            wire [POINTER_BITS-1:0] read_plus1 = (read_pointer == QUEUE_DEPTH - 1) ? 0 : read_pointer + 1'b1;

            wire [COUNT_BITS-1:0] count_next = count + enqueued - pop;

            assign queue_fits[bank] = (count_next <= QUEUE_DEPTH - 1);
            assign bank_queue_busy[bank] = pop;

            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 0;
                    read_pointer <= 0;
                    count <= 0;
                end else begin
                    count <= count_next;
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
                .enable      (hit0 | hit1 | rst),
                .test_enable (test_enable),
                .gated_clk   (storage_clk)
            );

            reg [7:0]   entry_row  [0:QUEUE_DEPTH-1];
            reg [127:0] entry_data [0:QUEUE_DEPTH-1];

            genvar entry;
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : queue_entry
                wire write_first = (hit0 | hit1) & (write_pointer == entry);
                wire write_second = both & (write_plus1 == entry);
                wire take_lane1 = write_first ? lane1_first : ~lane1_first;

                always @(posedge storage_clk) begin
                    if (write_first | write_second) begin
                        entry_row[entry] <= take_lane1 ? item1_row : item0_row;
                        entry_data[entry] <= take_lane1 ? item1_data : item0_data;
                    end
                end
            end

            // WRITE REGISTER
            // The popped head waits one cycle here, so a read that the picker chose
            // before this record arrived reaches the bank first and never meets it.
            wire write_clk;

            kadina_clock_gate write_gate (
                .clk         (clk),
                .enable      (pop | rst),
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
                    write_valid <= pop;
            end

            always @(posedge write_clk) begin
                if (pop) begin
                    write_row <= entry_row[read_pointer];
                    write_data <= entry_data[read_pointer];
                end
            end

            assign bank_write_valid[bank] = write_valid;
            assign bank_write_row[8*bank+7:8*bank] = write_row;
            assign bank_write_data[128*bank+127:128*bank] = write_data;
        end
    endgenerate

    // ROUND ROBIN AND READY
    wire ready_next = ~rst & accept_enable & (&queue_fits);

    always @(posedge clk) begin
        if (rst)
            round_robin <= 1'b0;
        else if (|clash)
            round_robin <= ~round_robin;
    end

    always @(posedge clk) begin
        rec0_ready <= ready_next;
        rec1_ready <= ready_next;
    end

    assign ingest_busy = (|bank_queue_busy) | (|bank_write_valid);

endmodule
