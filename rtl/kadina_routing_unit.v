// Benes switch settings for one partial permutation a cycle.
module kadina_routing_unit #(
    parameter LANES = 16
) (
    input clk,
    input rst,
    input test_enable,
    input [LANES-1:0] in_valid,
    input [4*LANES-1:0] in_dest,
    input [LANES-1:0] out_used,
    output [LANES/2-1:0] setting_col1,
    output [LANES/2-1:0] setting_col2,
    output [LANES/2-1:0] setting_col3,
    output [LANES/2-1:0] setting_col4,
    output [LANES/2-1:0] setting_col5,
    output [LANES/2-1:0] setting_col6,
    output [LANES/2-1:0] setting_col7
);

localparam INDEX_BITS = $clog2(LANES);
localparam GROUPS = LANES / 4;
localparam LEVELS = INDEX_BITS;
localparam COLUMNS = 2 * LEVELS - 1;
localparam SWITCHES = LANES / 2;
localparam MATRIX_BITS = LANES * LANES;
localparam LAST_EDGE = 7 + LEVELS;   // edge of the last column setting register

// STAGE VALID AND CLOCK GATES

wire pick_valid = |in_valid;

reg [LAST_EDGE-6:0] stage_valid;     // bit e-6: registers of edge e hold a pick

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

// FREE RANKS
// Ranks are one-hot (bit k set for rank k) and are added by shifting, so no
// carry chain sits between the pick register and the completion register.

function [LANES-1:0] shift_by;
    input [LANES-1:0] value;
    input [4:0] amount;   // one-hot, 0 to 4
    integer step;
    begin
        shift_by = {LANES{1'b0}};
        for (step = 0; step <= 4; step = step + 1) begin
            shift_by = shift_by | ({LANES{amount[step]}} & (value << step));
        end
    end
endfunction

// The picker registers the outputs it fills, so the decode of in_dest stays off this path.
wire [LANES-1:0] output_used = out_used;
wire [LANES-1:0] input_free = ~in_valid;
wire [LANES-1:0] output_free = ~output_used;
wire [LANES*LANES-1:0] input_rank;
wire [LANES*LANES-1:0] output_rank;
wire [(GROUPS+1)*LANES-1:0] input_base;
wire [(GROUPS+1)*LANES-1:0] output_base;

genvar lane;
genvar group;
generate
    assign input_base[LANES-1:0] = {{(LANES-1){1'b0}}, 1'b1};
    assign output_base[LANES-1:0] = {{(LANES-1){1'b0}}, 1'b1};

    for (group = 0; group < GROUPS; group = group + 1) begin : rank_group
        wire [24:0] input_local;   // five one-hot counts of 5 bits, lanes before each position
        wire [24:0] output_local;
        assign input_local[4:0] = 5'b00001;
        assign output_local[4:0] = 5'b00001;

        for (lane = 0; lane < 4; lane = lane + 1) begin : local_count
            localparam INDEX = 4 * group + lane;
            assign input_local[5*lane+5 +: 5] = input_free[INDEX] ? input_local[5*lane +: 5] << 1 : input_local[5*lane +: 5];
            assign output_local[5*lane+5 +: 5] = output_free[INDEX] ? output_local[5*lane +: 5] << 1 : output_local[5*lane +: 5];
            assign input_rank[LANES*INDEX +: LANES] = shift_by(input_base[LANES*group +: LANES], input_local[5*lane +: 5]);
            assign output_rank[LANES*INDEX +: LANES] = shift_by(output_base[LANES*group +: LANES], output_local[5*lane +: 5]);
        end

        assign input_base[LANES*(group+1) +: LANES] = shift_by(input_base[LANES*group +: LANES], input_local[20 +: 5]);
        assign output_base[LANES*(group+1) +: LANES] = shift_by(output_base[LANES*group +: LANES], output_local[20 +: 5]);
    end
endgenerate

// COMPLETION
// The permutation is kept as a one-hot matrix, bit LANES*i+o set when input i
// goes to output o. Its inverse is the transpose, so it needs no storage.

wire [MATRIX_BITS-1:0] full_matrix;

genvar input_lane;
genvar output_lane;
generate
    for (input_lane = 0; input_lane < LANES; input_lane = input_lane + 1) begin : complete_row
        for (output_lane = 0; output_lane < LANES; output_lane = output_lane + 1) begin : complete_bit
            wire picked = in_dest[4*input_lane +: INDEX_BITS] == output_lane;
            wire filled = output_free[output_lane]
                && |(input_rank[LANES*input_lane +: LANES] & output_rank[LANES*output_lane +: LANES]);
            assign full_matrix[LANES*input_lane+output_lane] = in_valid[input_lane] ? picked : filled;
        end
    end
endgenerate

reg [MATRIX_BITS-1:0] matrix_edge5;

always @(posedge stage_clk[0]) begin
    matrix_edge5 <= full_matrix;
end

// LOOPING ALGORITHM
// Each level holds LANES/SIZE blocks of SIZE x SIZE matrices, block b row x
// column y at bit (b*SIZE+x)*SIZE+y. The step f(x) = inverse(perm(x)^1)^1
// stays within one colour, so squaring (f or identity) reaches the whole
// colour class of x on its loop. An input goes to the lower sub-network when
// its partner's class holds the smaller lane.

wire [LEVELS*SWITCHES-1:0] input_setting;
wire [LEVELS*SWITCHES-1:0] output_setting;
wire [LEVELS*MATRIX_BITS/2-1:0] child_matrix;

reg [MATRIX_BITS/2-1:0] matrix_edge7;
reg [MATRIX_BITS/4-1:0] matrix_edge8;

genvar level;
genvar block;
genvar row;
genvar column;
genvar round;
generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : loop_level
        localparam SIZE = LANES >> (level - 1);
        localparam HALF = SIZE / 2;
        localparam BLOCKS = LANES / SIZE;
        localparam LEVEL_BITS = LANES * SIZE;
        localparam SQUARINGS = SIZE > 2 ? $clog2(HALF - 1) : 0;
        localparam EARLY = level == 1 ? SQUARINGS - 1 : SQUARINGS;   // squarings ahead of a register

        wire [LEVEL_BITS-1:0] first_matrix;   // permutation for the step f
        wire [LEVEL_BITS-1:0] matrix;   // permutation while the settings are formed
        wire [(SQUARINGS+1)*LEVEL_BITS-1:0] reach;   // result of each round
        wire [SQUARINGS*LEVEL_BITS-1:0] round_input;
        wire [SQUARINGS*LEVEL_BITS-1:0] round_transpose;
        wire [LEVEL_BITS-1:0] matrix_transpose;
        wire [LEVEL_BITS-1:0] registered_reach;
        wire [LEVEL_BITS-1:0] final_reach = reach[SQUARINGS*LEVEL_BITS +: LEVEL_BITS];
        wire [LANES-1:0] lower;
        wire [SWITCHES-1:0] in_setting;
        wire [SWITCHES-1:0] out_setting;
        wire [LEVEL_BITS/2-1:0] next_matrix;

        if (level == 1) begin : from_edge5
            assign first_matrix = matrix_edge5;
        end else if (level == 2) begin : from_edge7
            assign first_matrix = matrix_edge7;
        end else if (level == 3) begin : from_edge8
            assign first_matrix = matrix_edge8;
        end else begin : from_level
            assign first_matrix = child_matrix[(level-2)*MATRIX_BITS/2 +: LEVEL_BITS];
        end

        // EDGE 6 SPLIT

        if (level == 1) begin : split
            reg [LEVEL_BITS-1:0] matrix_edge6;
            reg [LEVEL_BITS-1:0] reach_edge6;

            always @(posedge stage_clk[1]) begin
                matrix_edge6 <= matrix_edge5;
                reach_edge6 <= reach[EARLY*LEVEL_BITS +: LEVEL_BITS];
            end

            assign matrix = matrix_edge6;
            assign registered_reach = reach_edge6;
        end else begin : whole
            assign matrix = first_matrix;
            assign registered_reach = {LEVEL_BITS{1'b0}};
        end

        for (round = 1; round <= SQUARINGS; round = round + 1) begin : round_source
            if (level == 1 && round == EARLY + 1) begin : registered
                assign round_input[(round-1)*LEVEL_BITS +: LEVEL_BITS] = registered_reach;
            end else begin : direct
                assign round_input[(round-1)*LEVEL_BITS +: LEVEL_BITS] = reach[(round-1)*LEVEL_BITS +: LEVEL_BITS];
            end
        end

        for (block = 0; block < BLOCKS; block = block + 1) begin : block_logic
            localparam BASE = block * SIZE;

            for (row = 0; row < SIZE; row = row + 1) begin : transpose_row
                for (column = 0; column < SIZE; column = column + 1) begin : transpose_bit
                    assign matrix_transpose[(BASE+column)*SIZE+row] = matrix[(BASE+row)*SIZE+column];
                end
            end

            // FIRST STEP
            // Row x of (f or identity) is row x of the permutation, columns
            // swapped in pairs, against row z^1 of the permutation.

            for (row = 0; row < SIZE; row = row + 1) begin : step_row
                wire [SIZE-1:0] swapped;
                for (column = 0; column < SIZE; column = column + 1) begin : swap
                    assign swapped[column] = first_matrix[(BASE+row)*SIZE+(column^1)];
                end
                for (column = 0; column < SIZE; column = column + 1) begin : step_bit
                    wire [SIZE-1:0] partner_row = first_matrix[(BASE+(column^1))*SIZE +: SIZE];
                    assign reach[(BASE+row)*SIZE+column] = (row == column) | (|(swapped & partner_row));
                end
            end

            // SQUARING ROUNDS

            for (round = 1; round <= SQUARINGS; round = round + 1) begin : square_round
                wire [LEVEL_BITS-1:0] source = round_input[(round-1)*LEVEL_BITS +: LEVEL_BITS];
                wire [LEVEL_BITS-1:0] source_transpose = round_transpose[(round-1)*LEVEL_BITS +: LEVEL_BITS];

                for (row = 0; row < SIZE; row = row + 1) begin : transpose_row
                    for (column = 0; column < SIZE; column = column + 1) begin : transpose_bit
                        assign round_transpose[(round-1)*LEVEL_BITS+(BASE+column)*SIZE+row] = source[(BASE+row)*SIZE+column];
                    end
                end

                for (row = 0; row < SIZE; row = row + 1) begin : square_row
                    for (column = 0; column < SIZE; column = column + 1) begin : square_bit
                        assign reach[round*LEVEL_BITS+(BASE+row)*SIZE+column] = |(source[(BASE+row)*SIZE +: SIZE]
                            & source_transpose[(BASE+column)*SIZE +: SIZE]);
                    end
                end
            end

            // COLOUR
            // Rows x and x^1 are disjoint, so x is lower exactly when row x^1
            // has a member below every member of row x.

            for (row = 0; row < SIZE; row = row + 1) begin : colour_row
                wire [SIZE-1:0] own = final_reach[(BASE+row)*SIZE +: SIZE];
                wire [SIZE-1:0] partner = final_reach[(BASE+(row^1))*SIZE +: SIZE];
                wire [SIZE-1:0] clear;   // no own member below this column
                assign clear[0] = 1'b1;
                for (column = 1; column < SIZE; column = column + 1) begin : clear_bit
                    assign clear[column] = ~|own[column-1:0];
                end
                assign lower[BASE+row] = |(partner & clear);
            end

            // SWITCH SETTINGS AND SUB-NETWORK MATRICES
            // A sub-network row only needs the output switch of its
            // destination, so both halves take merged column pairs.

            for (row = 0; row < HALF; row = row + 1) begin : switch
                localparam SWITCH = block * HALF + row;

                if (SIZE == 2) begin : middle
                    assign in_setting[SWITCH] = matrix[BASE*SIZE+1];
                    assign out_setting[SWITCH] = 1'b0;
                end else begin : outer
                    wire [HALF-1:0] even_pairs;
                    wire [HALF-1:0] odd_pairs;

                    assign in_setting[SWITCH] = lower[BASE+2*row];
                    assign out_setting[SWITCH] = |(matrix_transpose[(BASE+2*row)*SIZE +: SIZE] & lower[BASE +: SIZE]);

                    for (column = 0; column < HALF; column = column + 1) begin : pair
                        assign even_pairs[column] = matrix[(BASE+2*row)*SIZE+2*column] | matrix[(BASE+2*row)*SIZE+2*column+1];
                        assign odd_pairs[column] = matrix[(BASE+2*row+1)*SIZE+2*column] | matrix[(BASE+2*row+1)*SIZE+2*column+1];
                    end

                    assign next_matrix[(BASE+row)*HALF +: HALF] = in_setting[SWITCH] ? odd_pairs : even_pairs;
                    assign next_matrix[(BASE+HALF+row)*HALF +: HALF] = in_setting[SWITCH] ? even_pairs : odd_pairs;
                end
            end
        end

        assign input_setting[(level-1)*SWITCHES +: SWITCHES] = in_setting;
        assign output_setting[(level-1)*SWITCHES +: SWITCHES] = out_setting;
        if (SIZE > 2) begin : child
            assign child_matrix[(level-1)*MATRIX_BITS/2 +: LEVEL_BITS/2] = next_matrix;
        end
        if (SIZE == 2 || LEVEL_BITS / 2 < MATRIX_BITS / 2) begin : pad
            localparam USED = SIZE > 2 ? LEVEL_BITS / 2 : 0;
            assign child_matrix[(level-1)*MATRIX_BITS/2+USED +: MATRIX_BITS/2-USED] = {(MATRIX_BITS/2-USED){1'b0}};
        end
    end
endgenerate

// SUB-NETWORK REGISTERS

always @(posedge stage_clk[2]) begin
    matrix_edge7 <= child_matrix[MATRIX_BITS/2-1:0];
end

always @(posedge stage_clk[3]) begin
    matrix_edge8 <= child_matrix[MATRIX_BITS/2 +: MATRIX_BITS/4];
end

// COLUMN SETTING REGISTERS
// A level's settings are registered at edge 7, 8 or 9 and then delayed to the
// edge before their column computes. Output columns take the delayed mirror.

wire [7*SWITCHES-1:0] column_setting;

genvar column_number;
genvar hop;
generate
    for (column_number = 1; column_number <= 7; column_number = column_number + 1) begin : column_pipe
        if (column_number > COLUMNS) begin : unused
            assign column_setting[(column_number-1)*SWITCHES +: SWITCHES] = {SWITCHES{1'b0}};
        end else begin : used
            localparam LEVEL = column_number <= LEVELS ? column_number : 2 * LEVELS - column_number;
            localparam FIRST = LEVEL == 1 ? 7 : (LEVEL == 2 ? 8 : 9);
            localparam LAST = 7 + (column_number + 1) / 2;
            localparam DEPTH = LAST - FIRST + 1;

            wire [(DEPTH+1)*SWITCHES-1:0] chain;

            if (column_number <= LEVELS) begin : input_side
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

            assign column_setting[(column_number-1)*SWITCHES +: SWITCHES] = chain[DEPTH*SWITCHES +: SWITCHES];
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
