module kadina_routing_unit_tb;

parameter LANES = 16;
parameter PICKS = 24000;

localparam INDEX_BITS = $clog2(LANES);
localparam SWITCHES = LANES / 2;
localparam WIDTH = 64 * LANES;
localparam READ_DELAY = 2;   // pick at edge 4, read data sampled at edge 7
localparam CHECK_DELAY = 4 + INDEX_BITS;   // output register at edge 12 for 16 lanes
localparam STRUCTURED = 2 * LANES + 8;

reg clk = 1'b0;
reg rst = 1'b1;
reg [LANES-1:0] in_valid = {LANES{1'b0}};
reg [4*LANES-1:0] in_dest = {4*LANES{1'b0}};
reg [LANES-1:0] out_used;
integer used_lane;

// outputs filled by the pick, as the picker registers them
always @* begin
    out_used = {LANES{1'b0}};
    for (used_lane = 0; used_lane < LANES; used_lane = used_lane + 1)
        if (in_valid[used_lane])
            out_used[in_dest[4*used_lane +: 4]] = 1'b1;
end
reg read_valid_d = 1'b0;
reg [WIDTH-1:0] read_data = {WIDTH{1'b0}};

wire [SWITCHES-1:0] setting_col1;
wire [SWITCHES-1:0] setting_col2;
wire [SWITCHES-1:0] setting_col3;
wire [SWITCHES-1:0] setting_col4;
wire [SWITCHES-1:0] setting_col5;
wire [SWITCHES-1:0] setting_col6;
wire [SWITCHES-1:0] setting_col7;
wire [WIDTH-1:0] net_data;

kadina_routing_unit #(
    .LANES(LANES)
) routing (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_dest(in_dest),
    .out_used(out_used),
    .setting_col1(setting_col1),
    .setting_col2(setting_col2),
    .setting_col3(setting_col3),
    .setting_col4(setting_col4),
    .setting_col5(setting_col5),
    .setting_col6(setting_col6),
    .setting_col7(setting_col7)
);

kadina_benes #(
    .LANES(LANES)
) network (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .read_valid_d(read_valid_d),
    .read_data(read_data),
    .setting_col1(setting_col1),
    .setting_col2(setting_col2),
    .setting_col3(setting_col3),
    .setting_col4(setting_col4),
    .setting_col5(setting_col5),
    .setting_col6(setting_col6),
    .setting_col7(setting_col7),
    .net_data(net_data)
);

always #5 clk = ~clk;

// RANDOM SOURCE

reg [63:0] seed = 64'h9E3779B97F4A7C15;

task next_random;
    output [63:0] value;
    begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 7);
        seed = seed ^ (seed << 17);
        value = seed;
    end
endtask

// PICK HISTORY

reg [LANES-1:0] history_valid [0:15];
reg [4*LANES-1:0] history_dest [0:15];
reg [WIDTH-1:0] history_data [0:15];

// PICK GENERATOR

reg [INDEX_BITS-1:0] order [0:LANES-1];
reg [LANES-1:0] new_valid;
reg [4*LANES-1:0] new_dest;
reg [WIDTH-1:0] new_data;
reg [63:0] random_a;
reg [63:0] random_b;
reg [INDEX_BITS-1:0] swap;
integer kind;
integer lane;
integer other;
integer bit_index;

task shuffle_order;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            order[lane] = lane;
        end
        for (lane = LANES - 1; lane > 0; lane = lane - 1) begin
            next_random(random_a);
            other = random_a % (lane + 1);
            swap = order[lane];
            order[lane] = order[other];
            order[other] = swap;
        end
    end
endtask

task structured_order;
    input integer pattern;
    input integer amount;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            case (pattern)
                0: order[lane] = lane;
                1: order[lane] = LANES - 1 - lane;
                2: begin
                    for (bit_index = 0; bit_index < INDEX_BITS; bit_index = bit_index + 1) begin
                        order[lane][bit_index] = lane[INDEX_BITS-1-bit_index];
                    end
                end
                3: order[lane] = (lane << 1) | (lane >> (INDEX_BITS - 1));
                4: order[lane] = (lane >> 1) | (lane << (INDEX_BITS - 1));
                default: order[lane] = lane + amount;
            endcase
        end
    end
endtask

task make_pick;
    input integer number;
    begin
        new_valid = {LANES{1'b1}};

        // structured set first, then a random mix
        if (number < STRUCTURED) begin
            kind = number;
        end else begin
            next_random(random_a);
            kind = random_a % 100;
            kind = kind < 40 ? 1000 : kind < 80 ? 1001 : kind < 85 ? 1002 : kind < 90 ? 1003 : 1004;
        end

        if (kind < 5) begin
            structured_order(kind, 0);
        end else if (kind < LANES + 4) begin
            structured_order(5, kind - 4);
        end else if (kind == LANES + 4) begin
            shuffle_order;
            new_valid = {LANES{1'b0}};
        end else if (kind < STRUCTURED) begin
            shuffle_order;
            new_valid = {{(LANES-1){1'b0}}, 1'b1} << (kind % LANES);
        end else if (kind == 1000) begin
            shuffle_order;
        end else if (kind == 1001) begin
            shuffle_order;
            next_random(random_a);
            next_random(random_b);
            case (random_b[63:62])
                2'd0: new_valid = random_a[LANES-1:0] & random_b[LANES-1:0];
                2'd1: new_valid = random_a[LANES-1:0] | random_b[LANES-1:0];
                default: new_valid = random_a[LANES-1:0];
            endcase
        end else if (kind == 1002) begin
            shuffle_order;
            new_valid = {LANES{1'b0}};
        end else if (kind == 1003) begin
            shuffle_order;
            next_random(random_a);
            new_valid = {{(LANES-1){1'b0}}, 1'b1} << (random_a % LANES);
        end else begin
            next_random(random_a);
            structured_order(random_a % 6, random_a[31:8] % LANES);
            next_random(random_a);
            if (random_a[0]) begin
                new_valid = random_a[LANES:1];
            end
        end

        // invalid lanes carry random destinations
        next_random(random_a);
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            new_dest[4*lane +: 4] = random_a[4*lane % 64 +: 4];
            if (new_valid[lane]) begin
                new_dest[4*lane +: 4] = order[lane];
            end
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin
            next_random(random_a);
            new_data[64*lane +: 64] = random_a;
        end
    end
endtask

// DRIVE AND CHECK

integer cycle = 0;
integer checked_picks = 0;
integer checked_words = 0;
integer checked_free = 0;
integer valid_words;
integer free_words;
integer slot;
integer free_input;
integer free_output;
reg [INDEX_BITS-1:0] target;
reg [LANES-1:0] output_taken;

// Inputs change and outputs are sampled at the falling edge to stay clear of
// the ordering of testbench and design processes at the rising edge.
initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (cycle < PICKS + CHECK_DELAY + 2) begin
        @(negedge clk);

        // check the pick registered CHECK_DELAY edges ago
        if (cycle >= CHECK_DELAY && cycle - CHECK_DELAY < PICKS) begin
            slot = (cycle - CHECK_DELAY) % 16;
            valid_words = 0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (history_valid[slot][lane]) begin
                    target = history_dest[slot][4*lane +: INDEX_BITS];
                    valid_words = valid_words + 1;
                    if (net_data[64*target +: 64] !== history_data[slot][64*lane +: 64]) begin
                        $display("pick %0d: input %0d to output %0d expected %h got %h",
                                 cycle - CHECK_DELAY, lane, target,
                                 history_data[slot][64*lane +: 64], net_data[64*target +: 64]);
                        $display("valid %b dest %h", history_valid[slot], history_dest[slot]);
                        $display("UNIT FAIL");
                        $finish;
                    end
                end
            end

            // k-th free input lands on the k-th free output
            output_taken = {LANES{1'b0}};
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (history_valid[slot][lane]) begin
                    output_taken[history_dest[slot][4*lane +: INDEX_BITS]] = 1'b1;
                end
            end
            free_words = 0;
            free_output = 0;
            if (valid_words > 0) begin
                for (free_input = 0; free_input < LANES; free_input = free_input + 1) begin
                    if (!history_valid[slot][free_input]) begin
                        while (output_taken[free_output]) begin
                            free_output = free_output + 1;
                        end
                        if (net_data[64*free_output +: 64] !== history_data[slot][64*free_input +: 64]) begin
                            $display("pick %0d: free input %0d to free output %0d expected %h got %h",
                                     cycle - CHECK_DELAY, free_input, free_output,
                                     history_data[slot][64*free_input +: 64], net_data[64*free_output +: 64]);
                            $display("valid %b dest %h", history_valid[slot], history_dest[slot]);
                            $display("UNIT FAIL");
                            $finish;
                        end
                        free_output = free_output + 1;
                        free_words = free_words + 1;
                    end
                end
            end

            checked_picks = checked_picks + 1;
            checked_words = checked_words + valid_words;
            checked_free = checked_free + free_words;
        end

        // read data two cycles after its pick
        if (cycle >= READ_DELAY && cycle - READ_DELAY < PICKS) begin
            slot = (cycle - READ_DELAY) % 16;
            read_valid_d = |history_valid[slot];
            read_data = history_data[slot];
        end else begin
            read_valid_d = 1'b0;
        end

        // new pick
        if (cycle < PICKS) begin
            make_pick(cycle);
            slot = cycle % 16;
            history_valid[slot] = new_valid;
            history_dest[slot] = new_dest;
            history_data[slot] = new_data;
            in_valid = new_valid;
            in_dest = new_dest;
        end else begin
            in_valid = {LANES{1'b0}};
        end

        cycle = cycle + 1;
    end

    $display("lanes %0d, permutations checked %0d, words checked %0d, free lanes checked %0d",
             LANES, checked_picks, checked_words, checked_free);
    if (checked_picks < PICKS || checked_words == 0 || checked_free == 0) begin
        $display("UNIT FAIL");
    end else begin
        $display("UNIT PASS");
    end
    $finish;
end

endmodule
