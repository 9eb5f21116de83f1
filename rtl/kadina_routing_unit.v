// Benes switch settings for one partial permutation a cycle.
module kadina_routing_unit #(
    parameter LANES = 16
) (
    input clk,
    input rst,
    input test_enable,
    input [LANES-1:0] in_valid,
    input [4*LANES-1:0] in_dest,
    output [LANES/2-1:0] setting_col1,
    output [LANES/2-1:0] setting_col2,
    output [LANES/2-1:0] setting_col3,
    output [LANES/2-1:0] setting_col4,
    output [LANES/2-1:0] setting_col5,
    output [LANES/2-1:0] setting_col6,
    output [LANES/2-1:0] setting_col7
);

localparam INDEX_BITS = $clog2(LANES);
localparam RANK_BITS = INDEX_BITS + 1;
localparam LEVELS = INDEX_BITS;
localparam COLUMNS = 2 * LEVELS - 1;
localparam SWITCHES = LANES / 2;
localparam PERM_BITS = LANES * INDEX_BITS;
localparam LAST_EDGE = 6 + LEVELS;   // edge of the last column setting register

// STAGE VALID AND CLOCK GATES

wire pick_valid = |in_valid;

reg [LAST_EDGE-6:0] stage_valid;     // bit e-5: registers of edge e hold a pick

always @(posedge clk) begin
    if (rst) begin
        stage_valid <= {(LAST_EDGE-5){1'b0}};
    end else begin
        stage_valid <= {stage_valid[LAST_EDGE-7:0], pick_valid};
    end
end

wire [LAST_EDGE-5:0] stage_load = {stage_valid, pick_valid};   // bit e-5: load at edge e
wire [LAST_EDGE-5:0] stage_clk;

genvar gate_index;
generate
    for (gate_index = 0; gate_index <= LAST_EDGE - 5; gate_index = gate_index + 1) begin : stage_gate
        kadina_clock_gate gate (
            .clk(clk),
            .enable(stage_load[gate_index] | rst),
            .test_enable(test_enable),
            .gated_clk(stage_clk[gate_index])
        );
    end
endgenerate

// COMPLETION
// Unused inputs take unused outputs in ascending order. The result is kept
// both as destinations per input and as sources per output.

reg [LANES-1:0] output_used;
reg [RANK_BITS*LANES-1:0] input_rank;
reg [RANK_BITS*LANES-1:0] output_rank;
reg [RANK_BITS-1:0] free_count;
reg [PERM_BITS-1:0] full_perm;
reg [PERM_BITS-1:0] full_inverse;
reg [INDEX_BITS-1:0] lane_code;
reg hit;
integer input_index;
integer output_index;

always @* begin
    output_used = {LANES{1'b0}};
    for (input_index = 0; input_index < LANES; input_index = input_index + 1) begin
        for (output_index = 0; output_index < LANES; output_index = output_index + 1) begin
            hit = in_valid[input_index] && in_dest[4*input_index +: INDEX_BITS] == output_index;
            output_used[output_index] = output_used[output_index] | hit;
        end
    end

    free_count = {RANK_BITS{1'b0}};
    for (input_index = 0; input_index < LANES; input_index = input_index + 1) begin
        input_rank[RANK_BITS*input_index +: RANK_BITS] = free_count;
        free_count = free_count + {{INDEX_BITS{1'b0}}, ~in_valid[input_index]};
    end

    free_count = {RANK_BITS{1'b0}};
    for (output_index = 0; output_index < LANES; output_index = output_index + 1) begin
        output_rank[RANK_BITS*output_index +: RANK_BITS] = free_count;
        free_count = free_count + {{INDEX_BITS{1'b0}}, ~output_used[output_index]};
    end

    full_perm = {PERM_BITS{1'b0}};
    full_inverse = {PERM_BITS{1'b0}};
    for (input_index = 0; input_index < LANES; input_index = input_index + 1) begin
        for (output_index = 0; output_index < LANES; output_index = output_index + 1) begin
            if (in_valid[input_index]) begin
                hit = in_dest[4*input_index +: INDEX_BITS] == output_index;
            end else begin
                hit = !output_used[output_index]
                    && input_rank[RANK_BITS*input_index +: RANK_BITS] == output_rank[RANK_BITS*output_index +: RANK_BITS];
            end
            lane_code = output_index;
            full_perm[INDEX_BITS*input_index +: INDEX_BITS] = full_perm[INDEX_BITS*input_index +: INDEX_BITS] | ({INDEX_BITS{hit}} & lane_code);
            lane_code = input_index;
            full_inverse[INDEX_BITS*output_index +: INDEX_BITS] = full_inverse[INDEX_BITS*output_index +: INDEX_BITS] | ({INDEX_BITS{hit}} & lane_code);
        end
    end
end

// PERMUTATION REGISTERS
// Levels 1 and 2 get a cycle each, the inner levels share the cycle to edge 8.

reg [PERM_BITS-1:0] perm_edge5;
reg [PERM_BITS-1:0] inverse_edge5;
reg [PERM_BITS-1:0] perm_edge6;
reg [PERM_BITS-1:0] inverse_edge6;
reg [PERM_BITS-1:0] perm_edge7;
reg [PERM_BITS-1:0] inverse_edge7;

wire [LEVELS*PERM_BITS-1:0] level_perm;
wire [LEVELS*PERM_BITS-1:0] level_inverse;
wire [LEVELS*PERM_BITS-1:0] child_perm;
wire [LEVELS*PERM_BITS-1:0] child_inverse;
wire [LEVELS*SWITCHES-1:0] input_setting;
wire [LEVELS*SWITCHES-1:0] output_setting;

always @(posedge stage_clk[0]) begin
    perm_edge5 <= full_perm;
    inverse_edge5 <= full_inverse;
end

always @(posedge stage_clk[1]) begin
    perm_edge6 <= child_perm[PERM_BITS-1:0];
    inverse_edge6 <= child_inverse[PERM_BITS-1:0];
end

always @(posedge stage_clk[2]) begin
    perm_edge7 <= child_perm[2*PERM_BITS-1:PERM_BITS];
    inverse_edge7 <= child_inverse[2*PERM_BITS-1:PERM_BITS];
end

// LOOPING ALGORITHM
// Every field holds a lane index local to its sub-network (upper bits zero).
// f(x) = inverse(perm(x) ^ 1) ^ 1 walks a loop two steps at a time, so the orbit
// of x is its own colour class. An input goes to the lower sub-network when its
// orbit minimum is above that of its switch partner.

genvar level;
generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : loop_level
        localparam SIZE = LANES >> (level - 1);
        localparam HALF = SIZE / 2;
        localparam BITS = INDEX_BITS - level + 1;
        localparam ROUNDS = BITS - 1;
        localparam BLOCKS = LANES / SIZE;

        wire [PERM_BITS-1:0] perm;
        wire [PERM_BITS-1:0] inverse;

        if (level == 1) begin : from_edge5
            assign perm = perm_edge5;
            assign inverse = inverse_edge5;
        end else if (level == 2) begin : from_edge6
            assign perm = perm_edge6;
            assign inverse = inverse_edge6;
        end else if (level == 3) begin : from_edge7
            assign perm = perm_edge7;
            assign inverse = inverse_edge7;
        end else begin : from_level
            assign perm = child_perm[(level-2)*PERM_BITS +: PERM_BITS];
            assign inverse = child_inverse[(level-2)*PERM_BITS +: PERM_BITS];
        end

        reg [PERM_BITS-1:0] step;
        reg [PERM_BITS-1:0] orbit_min;
        reg [PERM_BITS-1:0] next_step;
        reg [PERM_BITS-1:0] next_min;
        reg [SIZE*INDEX_BITS-1:0] block_perm;
        reg [SIZE*INDEX_BITS-1:0] block_inverse;
        reg [SIZE*INDEX_BITS-1:0] block_step;
        reg [SIZE*INDEX_BITS-1:0] block_min;
        reg [SIZE-1:0] block_lower;
        reg [BITS-1:0] pointer;
        reg [BITS-1:0] candidate;
        reg [BITS-1:0] own_min;
        reg [LANES-1:0] lower;
        reg [SWITCHES-1:0] in_setting;
        reg [SWITCHES-1:0] out_setting;
        reg [PERM_BITS-1:0] next_perm;
        reg [PERM_BITS-1:0] next_inverse;
        integer block;
        integer element;
        integer round;
        integer base;

        always @* begin
            // first step
            for (block = 0; block < BLOCKS; block = block + 1) begin
                base = block * SIZE;
                block_perm = perm[base*INDEX_BITS +: SIZE*INDEX_BITS];
                block_inverse = inverse[base*INDEX_BITS +: SIZE*INDEX_BITS];
                for (element = 0; element < SIZE; element = element + 1) begin
                    pointer = block_perm[element*INDEX_BITS +: BITS] ^ 1'b1;
                    step[(base+element)*INDEX_BITS +: INDEX_BITS] = block_inverse[pointer*INDEX_BITS +: INDEX_BITS] ^ 1'b1;
                    own_min = element;
                    orbit_min[(base+element)*INDEX_BITS +: INDEX_BITS] = own_min;
                end
            end

            // pointer doubling
            for (round = 0; round < ROUNDS; round = round + 1) begin
                for (block = 0; block < BLOCKS; block = block + 1) begin
                    base = block * SIZE;
                    block_step = step[base*INDEX_BITS +: SIZE*INDEX_BITS];
                    block_min = orbit_min[base*INDEX_BITS +: SIZE*INDEX_BITS];
                    for (element = 0; element < SIZE; element = element + 1) begin
                        pointer = block_step[element*INDEX_BITS +: BITS];
                        candidate = block_min[pointer*INDEX_BITS +: BITS];
                        own_min = block_min[element*INDEX_BITS +: BITS];
                        next_min[(base+element)*INDEX_BITS +: INDEX_BITS] = candidate < own_min ? candidate : own_min;
                        next_step[(base+element)*INDEX_BITS +: INDEX_BITS] = block_step[pointer*INDEX_BITS +: INDEX_BITS];
                    end
                end
                step = next_step;
                orbit_min = next_min;
            end

            // colour
            for (element = 0; element < LANES; element = element + 1) begin
                lower[element] = orbit_min[element*INDEX_BITS +: BITS] > orbit_min[(element^1)*INDEX_BITS +: BITS];
            end

            // switch settings
            out_setting = {SWITCHES{1'b0}};
            for (block = 0; block < BLOCKS; block = block + 1) begin
                base = block * SIZE;
                block_perm = perm[base*INDEX_BITS +: SIZE*INDEX_BITS];
                block_inverse = inverse[base*INDEX_BITS +: SIZE*INDEX_BITS];
                block_lower = lower[base +: SIZE];
                for (element = 0; element < HALF; element = element + 1) begin
                    if (SIZE == 2) begin
                        in_setting[block*HALF+element] = block_perm[0];
                    end else begin
                        in_setting[block*HALF+element] = block_lower[2*element];
                        pointer = block_inverse[2*element*INDEX_BITS +: BITS];
                        out_setting[block*HALF+element] = block_lower[pointer];
                    end
                end
            end

            // sub-network permutations
            next_perm = {PERM_BITS{1'b0}};
            next_inverse = {PERM_BITS{1'b0}};
            if (SIZE > 2) begin
                for (block = 0; block < BLOCKS; block = block + 1) begin
                    base = block * SIZE;
                    block_perm = perm[base*INDEX_BITS +: SIZE*INDEX_BITS];
                    block_inverse = inverse[base*INDEX_BITS +: SIZE*INDEX_BITS];
                    for (element = 0; element < HALF; element = element + 1) begin
                        if (in_setting[block*HALF+element]) begin
                            next_perm[(base+element)*INDEX_BITS +: INDEX_BITS] = block_perm[(2*element+1)*INDEX_BITS +: INDEX_BITS] >> 1;
                            next_perm[(base+HALF+element)*INDEX_BITS +: INDEX_BITS] = block_perm[2*element*INDEX_BITS +: INDEX_BITS] >> 1;
                        end else begin
                            next_perm[(base+element)*INDEX_BITS +: INDEX_BITS] = block_perm[2*element*INDEX_BITS +: INDEX_BITS] >> 1;
                            next_perm[(base+HALF+element)*INDEX_BITS +: INDEX_BITS] = block_perm[(2*element+1)*INDEX_BITS +: INDEX_BITS] >> 1;
                        end
                        if (out_setting[block*HALF+element]) begin
                            next_inverse[(base+element)*INDEX_BITS +: INDEX_BITS] = block_inverse[(2*element+1)*INDEX_BITS +: INDEX_BITS] >> 1;
                            next_inverse[(base+HALF+element)*INDEX_BITS +: INDEX_BITS] = block_inverse[2*element*INDEX_BITS +: INDEX_BITS] >> 1;
                        end else begin
                            next_inverse[(base+element)*INDEX_BITS +: INDEX_BITS] = block_inverse[2*element*INDEX_BITS +: INDEX_BITS] >> 1;
                            next_inverse[(base+HALF+element)*INDEX_BITS +: INDEX_BITS] = block_inverse[(2*element+1)*INDEX_BITS +: INDEX_BITS] >> 1;
                        end
                    end
                end
            end
        end

        assign input_setting[(level-1)*SWITCHES +: SWITCHES] = in_setting;
        assign output_setting[(level-1)*SWITCHES +: SWITCHES] = out_setting;
        assign child_perm[(level-1)*PERM_BITS +: PERM_BITS] = next_perm;
        assign child_inverse[(level-1)*PERM_BITS +: PERM_BITS] = next_inverse;
    end
endgenerate

// COLUMN SETTING REGISTERS
// Each column setting is first registered at the edge its level is done
// (6, 7, then 8 for the inner levels) and then delayed to the edge before
// its column computes. Output columns take the delayed mirror of their level.

wire [7*SWITCHES-1:0] column_setting;

genvar column;
genvar hop;
generate
    for (column = 1; column <= 7; column = column + 1) begin : column_pipe
        if (column > COLUMNS) begin : unused
            assign column_setting[(column-1)*SWITCHES +: SWITCHES] = {SWITCHES{1'b0}};
        end else begin : used
            localparam LEVEL = column <= LEVELS ? column : 2 * LEVELS - column;
            localparam FIRST = LEVEL == 1 ? 6 : (LEVEL == 2 ? 7 : 8);
            localparam LAST = 6 + (column + 1) / 2;
            localparam DEPTH = LAST - FIRST + 1;

            wire [(DEPTH+1)*SWITCHES-1:0] chain;

            if (column <= LEVELS) begin : input_side
                assign chain[SWITCHES-1:0] = input_setting[(LEVEL-1)*SWITCHES +: SWITCHES];
            end else begin : output_side
                assign chain[SWITCHES-1:0] = output_setting[(LEVEL-1)*SWITCHES +: SWITCHES];
            end

            for (hop = 0; hop < DEPTH; hop = hop + 1) begin : delay
                reg [SWITCHES-1:0] setting;
                always @(posedge stage_clk[FIRST+hop-5]) begin
                    setting <= chain[hop*SWITCHES +: SWITCHES];
                end
                assign chain[(hop+1)*SWITCHES +: SWITCHES] = setting;
            end

            assign column_setting[(column-1)*SWITCHES +: SWITCHES] = chain[DEPTH*SWITCHES +: SWITCHES];
        end
    end
endgenerate

assign setting_col1 = column_setting[0*SWITCHES +: SWITCHES];
assign setting_col2 = column_setting[1*SWITCHES +: SWITCHES];
assign setting_col3 = column_setting[2*SWITCHES +: SWITCHES];
assign setting_col4 = column_setting[3*SWITCHES +: SWITCHES];
assign setting_col5 = column_setting[4*SWITCHES +: SWITCHES];
assign setting_col6 = column_setting[5*SWITCHES +: SWITCHES];
assign setting_col7 = column_setting[6*SWITCHES +: SWITCHES];

endmodule
