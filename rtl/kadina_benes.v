// Benes network for the buffer read words, two switch columns per stage.
module kadina_benes #(
    parameter LANES = 16
) (
    input clk,
    input rst,
    input test_enable,
    input read_valid_d,
    input [64*LANES-1:0] read_data,
    input [LANES/2-1:0] setting_col1,
    input [LANES/2-1:0] setting_col2,
    input [LANES/2-1:0] setting_col3,
    input [LANES/2-1:0] setting_col4,
    input [LANES/2-1:0] setting_col5,
    input [LANES/2-1:0] setting_col6,
    input [LANES/2-1:0] setting_col7,
    output [64*LANES-1:0] net_data
);

localparam LEVELS = $clog2(LANES);
localparam COLUMNS = 2 * LEVELS - 1;
localparam SWITCHES = LANES / 2;
localparam WIDTH = 64 * LANES;

wire [7*SWITCHES-1:0] setting_all = {setting_col7, setting_col6, setting_col5, setting_col4,
                                     setting_col3, setting_col2, setting_col1};

// STAGE VALID AND CLOCK GATES
// Stages 0 and 1 are the two network input registers, stage LEVELS+1 the
// output register. The second input register gives the routing unit one more
// cycle for the level 1 and 2 settings.

localparam STAGES = LEVELS + 2;

reg [STAGES-2:0] stage_valid;

always @(posedge clk) begin
    if (rst) begin
        stage_valid <= {(STAGES-1){1'b0}};
    end else begin
        stage_valid <= {stage_valid[STAGES-3:0], read_valid_d};
    end
end

wire [STAGES-1:0] stage_load = {stage_valid, read_valid_d};
wire [STAGES-1:0] stage_clk;
wire [STAGES*WIDTH-1:0] stage_data;
wire [COLUMNS*WIDTH-1:0] column_data;

genvar stage;
generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : data_stage
        kadina_clock_gate gate (
            .clk(clk),
            .enable(stage_load[stage] | rst),
            .test_enable(test_enable),
            .gated_clk(stage_clk[stage])
        );

        reg [WIDTH-1:0] data;

        if (stage == 0) begin : input_register
            always @(posedge stage_clk[stage]) begin
                data <= read_data;
            end
        end else if (stage == 1) begin : second_input_register
            always @(posedge stage_clk[stage]) begin
                data <= stage_data[0 +: WIDTH];
            end
        end else begin : column_register
            localparam LAST_COLUMN = 2 * (stage - 1) < COLUMNS ? 2 * (stage - 1) : COLUMNS;
            always @(posedge stage_clk[stage]) begin
                data <= column_data[(LAST_COLUMN-1)*WIDTH +: WIDTH];
            end
        end

        assign stage_data[stage*WIDTH +: WIDTH] = data;
    end
endgenerate

assign net_data = stage_data[(STAGES-1)*WIDTH +: WIDTH];

// SWITCH COLUMNS
// Input side: switch i of a block sends its lanes 2i, 2i+1 to lanes i and
// i+HALF. Output side is the mirror. The middle column is the input form at
// block size 2.

genvar column;
genvar switch_index;
generate
    for (column = 1; column <= COLUMNS; column = column + 1) begin : switch_column
        localparam LEVEL = column <= LEVELS ? column : 2 * LEVELS - column;
        localparam SIZE = LANES >> (LEVEL - 1);
        localparam HALF = SIZE / 2;

        wire [WIDTH-1:0] lanes_in;
        wire [WIDTH-1:0] lanes_out;
        wire [SWITCHES-1:0] setting = setting_all[(column-1)*SWITCHES +: SWITCHES];

        if (column % 2 == 1) begin : from_register
            assign lanes_in = stage_data[((column+1)/2)*WIDTH +: WIDTH];
        end else begin : from_column
            assign lanes_in = column_data[(column-2)*WIDTH +: WIDTH];
        end

        for (switch_index = 0; switch_index < SWITCHES; switch_index = switch_index + 1) begin : switch_pair
            localparam BASE = (switch_index / HALF) * SIZE;
            localparam OFFSET = switch_index % HALF;

            if (column <= LEVELS) begin : spread
                wire [63:0] even_word = lanes_in[(BASE+2*OFFSET)*64 +: 64];
                wire [63:0] odd_word = lanes_in[(BASE+2*OFFSET+1)*64 +: 64];
                assign lanes_out[(BASE+OFFSET)*64 +: 64] = setting[switch_index] ? odd_word : even_word;
                assign lanes_out[(BASE+HALF+OFFSET)*64 +: 64] = setting[switch_index] ? even_word : odd_word;
            end else begin : merge
                wire [63:0] upper_word = lanes_in[(BASE+OFFSET)*64 +: 64];
                wire [63:0] lower_word = lanes_in[(BASE+HALF+OFFSET)*64 +: 64];
                assign lanes_out[(BASE+2*OFFSET)*64 +: 64] = setting[switch_index] ? lower_word : upper_word;
                assign lanes_out[(BASE+2*OFFSET+1)*64 +: 64] = setting[switch_index] ? upper_word : lower_word;
            end
        end

        assign column_data[(column-1)*WIDTH +: WIDTH] = lanes_out;
    end
endgenerate

endmodule
