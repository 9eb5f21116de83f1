// Hit-record compaction and scatter network of the ray-tracing core.
module kadina #(
    parameter LANES = 16
) (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_reg,
    input  wire          rst_reg_n,

    // RECORD LANES
    input  wire          rec0_valid,
    output wire          rec0_ready,
    input  wire [9:0]    rec0_slot,
    input  wire [1:0]    rec0_size,
    input  wire [255:0]  rec0_data,
    input  wire          rec1_valid,
    output wire          rec1_ready,
    input  wire [9:0]    rec1_slot,
    input  wire [1:0]    rec1_size,
    input  wire [255:0]  rec1_data,

    // INDEX PORT
    input  wire          idx_valid,
    output wire          idx_ready,
    input  wire [5:0]    idx_warp,
    input  wire [7:0]    idx_active,
    input  wire [79:0]   idx_slot,
    input  wire [15:0]   idx_size,

    // DRAIN PORT
    output wire          drain_valid,
    input  wire          drain_ready,
    output wire [5:0]    drain_warp,
    output wire [3:0]    drain_offset,
    output wire [7:0]    drain_mask,
    output wire          drain_last,
    output wire [511:0]  drain_data,

    // REGISTER PORT
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    // SCAN
    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    localparam WINDOW = 24;
    localparam LINE_BUFFERS = 8;
    localparam QUEUE_DEPTH = 2;

    // RESETS
    wire both_resets_n = rst_core_n & rst_reg_n;
    wire rst_core;
    wire rst_bridge_core;
    wire rst_reg;

    kadina_reset_sync u_reset_core (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .reset_out  (rst_core)
    );

    kadina_reset_sync u_reset_bridge_core (
        .clk        (clk_core),
        .reset_n_in (both_resets_n),
        .reset_out  (rst_bridge_core)
    );

    kadina_reset_sync u_reset_reg (
        .clk        (clk_reg),
        .reset_n_in (both_resets_n),
        .reset_out  (rst_reg)
    );

    // PORT ENABLE
    // The register reset clears nothing behind the record lanes and the index port. It reaches their
    // ready flops only through a synchronizer, so they close at a clk_core edge and the sender and the
    // take logic see the same ready.
    wire reg_reset_released;
    wire port_enable;
    wire bist_busy;

    kadina_sync u_port_reset_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (rst_reg_n),
        .q   (reg_reset_released)
    );

    wire accept_enable = port_enable & ~bist_busy & reg_reset_released;

    // The core reset clears the logic behind every streaming port and asserts asynchronously, so the
    // ready flops and drain_valid are masked at the ports until their next edge. The same mask on the
    // valid inputs keeps the units from taking a transfer that the sender saw refused.
    wire ports_open = ~rst_core;
    wire rec0_offered = rec0_valid & ports_open;
    wire rec1_offered = rec1_valid & ports_open;
    wire idx_offered = idx_valid & ports_open;
    wire drain_taken = drain_ready & ~rst_core;

    // RECORD INGEST
    wire         ingest_rec0_ready;
    wire         ingest_rec1_ready;
    wire [7:0]   bank_queue_busy;
    wire [7:0]   bank_write_valid;
    wire [63:0]  bank_write_row;
    wire [1023:0] bank_write_data;
    wire         ingest_busy;

    kadina_record_ingest #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_record_ingest (
        .clk              (clk_core),
        .rst              (rst_core),
        .test_enable      (scan_en),
        .accept_enable    (accept_enable),
        .rec0_valid       (rec0_offered),
        .rec0_slot        (rec0_slot),
        .rec0_size        (rec0_size),
        .rec0_data        (rec0_data),
        .rec0_ready       (ingest_rec0_ready),
        .rec1_valid       (rec1_offered),
        .rec1_slot        (rec1_slot),
        .rec1_size        (rec1_size),
        .rec1_data        (rec1_data),
        .rec1_ready       (ingest_rec1_ready),
        .bank_queue_busy  (bank_queue_busy),
        .bank_write_valid (bank_write_valid),
        .bank_write_row   (bank_write_row),
        .bank_write_data  (bank_write_data),
        .ingest_busy      (ingest_busy)
    );

    assign rec0_ready = ingest_rec0_ready & ports_open;
    assign rec1_ready = ingest_rec1_ready & ports_open;

    // INDEX EXPANDER
    wire         expander_idx_ready;
    wire [$clog2(WINDOW+1)-1:0] window_free;
    wire         row_free;
    wire         line_drained;
    wire [3:0]   close_free;
    wire [3:0]   summary_free;
    wire [7:0]   record_valid;
    wire [79:0]  record_slot;
    wire [15:0]  record_size;
    wire [71:0]  record_line;
    wire [23:0]  record_buffer;
    wire [23:0]  record_next_buffer;
    wire [31:0]  record_position;
    wire [31:0]  record_group_a;
    wire [31:0]  record_group_b;
    wire         close_valid;
    wire [8:0]   close_line;
    wire [15:0]  close_mask;
    wire         summary_valid;
    wire [5:0]   summary_warp;
    wire [8:0]   summary_first_line;
    wire [7:0]   summary_cum_before;
    wire [7:0]   summary_cum_after;
    wire         summary_last;
    wire         warp_error;
    wire         expander_busy;

    kadina_index_expander #(
        .WINDOW       (WINDOW),
        .LINE_BUFFERS (LINE_BUFFERS)
    ) u_index_expander (
        .clk                (clk_core),
        .rst                (rst_core),
        .test_enable        (scan_en),
        .accept_enable      (accept_enable),
        .idx_valid          (idx_offered),
        .idx_warp           (idx_warp),
        .idx_active         (idx_active),
        .idx_slot           (idx_slot),
        .idx_size           (idx_size),
        .idx_ready          (expander_idx_ready),
        .window_free        (window_free),
        .row_free           (row_free),
        .line_drained       (line_drained),
        .close_free         (close_free),
        .summary_free       (summary_free),
        .record_valid       (record_valid),
        .record_slot        (record_slot),
        .record_size        (record_size),
        .record_line        (record_line),
        .record_buffer      (record_buffer),
        .record_next_buffer (record_next_buffer),
        .record_position    (record_position),
        .record_group_a     (record_group_a),
        .record_group_b     (record_group_b),
        .close_valid        (close_valid),
        .close_line         (close_line),
        .close_mask         (close_mask),
        .summary_valid      (summary_valid),
        .summary_warp       (summary_warp),
        .summary_first_line (summary_first_line),
        .summary_cum_before (summary_cum_before),
        .summary_cum_after  (summary_cum_after),
        .summary_last       (summary_last),
        .warp_error         (warp_error),
        .expander_busy      (expander_busy)
    );

    assign idx_ready = expander_idx_ready & ports_open;

    // BANK PICKER
    wire         release_valid;
    wire [2:0]   release_buffer;
    wire [7:0]   read_valid;
    wire [63:0]  read_row;
    wire [15:0]  in_valid;
    wire [63:0]  in_dest;
    wire [15:0]  out_valid;
    wire [15:0]  tag_valid;
    wire [47:0]  out_buffer;
    wire [63:0]  out_group;
    wire         picker_busy;

    kadina_bank_picker #(
        .WINDOW       (WINDOW),
        .LINE_BUFFERS (LINE_BUFFERS)
    ) u_bank_picker (
        .clk                (clk_core),
        .rst                (rst_core),
        .test_enable        (scan_en),
        .record_valid       (record_valid),
        .record_slot        (record_slot),
        .record_size        (record_size),
        .record_line        (record_line),
        .record_buffer      (record_buffer),
        .record_next_buffer (record_next_buffer),
        .record_position    (record_position),
        .record_group_a     (record_group_a),
        .record_group_b     (record_group_b),
        .window_free        (window_free),
        .row_free           (row_free),
        .bank_write_valid   (bank_queue_busy),
        .release_valid      (release_valid),
        .release_buffer     (release_buffer),
        .read_valid         (read_valid),
        .read_row           (read_row),
        .in_valid           (in_valid),
        .in_dest            (in_dest),
        .out_valid          (out_valid),
        .tag_valid          (tag_valid),
        .out_buffer         (out_buffer),
        .out_group          (out_group),
        .picker_busy        (picker_busy)
    );

    // BIST CONTROL
    wire [11:0]  bist_select;
    wire         bist_start;
    wire         bist_done;
    wire [11:0]  bist_result;
    wire [11:0]  macro_fail;
    wire         bist_active;
    wire [11:0]  bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_pattern;
    wire         bist_checker;
    wire         bist_compare;
    wire         bist_clear;

    kadina_mbist #(
        .MACROS (12)
    ) u_mbist (
        .clk          (clk_core),
        .rst          (rst_core),
        .scan_en      (scan_en),
        .start        (bist_start),
        .select       (bist_select),
        .busy         (bist_busy),
        .done         (bist_done),
        .macro_fail   (macro_fail),
        .fail         (bist_result),
        .bist_active  (bist_active),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_checker (bist_checker),
        .bist_compare (bist_compare),
        .bist_clear   (bist_clear)
    );

    // RECORD BUFFER
    wire [1023:0] buffer_read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : buffer_bank
            wire       write = bank_write_valid[bank];
            wire [7:0] address = write ? bank_write_row[8*bank+7:8*bank] : read_row[8*bank+7:8*bank];

            kadina_buffer_ram u_buffer_ram (
                .clk          (clk_core),
                .rst          (rst_core),
                .scan_en      (scan_en),
                .ce           (write | read_valid[bank]),
                .we           (write),
                .addr         (address),
                .wdata        (bank_write_data[128*bank+127:128*bank]),
                .rdata        (buffer_read_data[128*bank+127:128*bank]),
                .bist_active  (bist_active),
                .bist_ce      (bist_ce[bank]),
                .bist_we      (bist_we),
                .bist_addr    (bist_addr),
                .bist_pattern (bist_pattern),
                .bist_checker (bist_checker),
                .bist_compare (bist_compare),
                .bist_clear   (bist_clear),
                .bist_fail    (macro_fail[bank])
            );
        end
    endgenerate

    // ROUTING UNIT AND NETWORK
    wire [7:0] setting_col1;
    wire [7:0] setting_col2;
    wire [7:0] setting_col3;
    wire [7:0] setting_col4;
    wire [7:0] setting_col5;
    wire [7:0] setting_col6;
    wire [7:0] setting_col7;
    wire [1023:0] net_data;

    kadina_routing_unit #(
        .LANES (LANES)
    ) u_routing_unit (
        .clk          (clk_core),
        .rst          (rst_core),
        .test_enable  (scan_en),
        .in_valid     (in_valid),
        .in_dest      (in_dest),
        .out_used     (out_valid),
        .setting_col1 (setting_col1),
        .setting_col2 (setting_col2),
        .setting_col3 (setting_col3),
        .setting_col4 (setting_col4),
        .setting_col5 (setting_col5),
        .setting_col6 (setting_col6),
        .setting_col7 (setting_col7)
    );

    // read issued at the pick edge reaches the network input register two edges later
    reg [1:0] read_issued;

    always @(posedge clk_core) begin
        if (rst_core)
            read_issued <= 2'b00;
        else
            read_issued <= {read_issued[0], |read_valid};
    end

    kadina_benes #(
        .LANES (LANES)
    ) u_benes (
        .clk          (clk_core),
        .rst          (rst_core),
        .test_enable  (scan_en),
        .read_valid_d (read_issued[1]),
        .read_data    (buffer_read_data),
        .setting_col1 (setting_col1),
        .setting_col2 (setting_col2),
        .setting_col3 (setting_col3),
        .setting_col4 (setting_col4),
        .setting_col5 (setting_col5),
        .setting_col6 (setting_col6),
        .setting_col7 (setting_col7),
        .net_data     (net_data)
    );

    // STAGING WRITER
    wire [3:0]    drain_read_next;
    wire [3:0]    stage_write_valid;
    wire [31:0]   stage_write_addr;
    wire [1023:0] stage_write_data;
    wire [8:0]    lines_released;
    wire          writer_busy;

    kadina_staging_writer #(
        .LINE_BUFFERS  (LINE_BUFFERS),
        .NETWORK_DELAY (7)
    ) u_staging_writer (
        .clk               (clk_core),
        .rst               (rst_core),
        .test_enable       (scan_en),
        .out_valid         (tag_valid),
        .out_buffer        (out_buffer),
        .out_group         (out_group),
        .net_data          (net_data),
        .close_valid       (close_valid),
        .close_line        (close_line),
        .close_mask        (close_mask),
        .close_free        (close_free),
        .drain_read_next   (drain_read_next),
        .stage_write_valid (stage_write_valid),
        .stage_write_addr  (stage_write_addr),
        .stage_write_data  (stage_write_data),
        .release_valid     (release_valid),
        .release_buffer    (release_buffer),
        .lines_released    (lines_released),
        .writer_busy       (writer_busy)
    );

    // DRAIN
    wire [3:0]    drain_read_valid;
    wire [7:0]    drain_read_addr;
    wire [1023:0] stage_read_data;
    wire          drain_valid_q;
    wire          warp_drained;
    wire          drain_busy;

    kadina_drain u_drain (
        .clk                (clk_core),
        .rst                (rst_core),
        .test_enable        (scan_en),
        .summary_valid      (summary_valid),
        .summary_warp       (summary_warp),
        .summary_first_line (summary_first_line),
        .summary_cum_before (summary_cum_before),
        .summary_cum_after  (summary_cum_after),
        .summary_last       (summary_last),
        .summary_free       (summary_free),
        .lines_released     (lines_released),
        .drain_read_valid   (drain_read_valid),
        .drain_read_next    (drain_read_next),
        .drain_read_addr    (drain_read_addr),
        .stage_read_data    (stage_read_data),
        .drain_valid        (drain_valid_q),
        .drain_warp         (drain_warp),
        .drain_offset       (drain_offset),
        .drain_mask         (drain_mask),
        .drain_last         (drain_last),
        .drain_data         (drain_data),
        .drain_ready        (drain_taken),
        .line_drained       (line_drained),
        .warp_drained       (warp_drained),
        .drain_busy         (drain_busy)
    );

    assign drain_valid = drain_valid_q & ~rst_core;

    // STAGING
    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : staging_macro
            wire       write = stage_write_valid[macro];
            wire [7:0] address = write ? stage_write_addr[8*macro+7:8*macro] : drain_read_addr;

            kadina_staging_ram u_staging_ram (
                .clk          (clk_core),
                .rst          (rst_core),
                .scan_en      (scan_en),
                .ce           (write | drain_read_valid[macro]),
                .we           (write),
                .addr         (address),
                .wdata        (stage_write_data[256*macro+255:256*macro]),
                .rdata        (stage_read_data[256*macro+255:256*macro]),
                .bist_active  (bist_active),
                .bist_ce      (bist_ce[8+macro]),
                .bist_we      (bist_we),
                .bist_addr    (bist_addr),
                .bist_pattern (bist_pattern),
                .bist_checker (bist_checker),
                .bist_compare (bist_compare),
                .bist_clear   (bist_clear),
                .bist_fail    (macro_fail[8+macro])
            );
        end
    endgenerate

    // REGISTER BRIDGE AND FILE
    wire        access;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;
    wire        bridge_ack;
    wire        datapath_busy = ingest_busy | expander_busy | picker_busy | writer_busy | drain_busy;

    kadina_reg_bridge u_reg_bridge (
        .scan_en      (scan_en),
        .clk_reg      (clk_reg),
        .rst_reg      (rst_reg),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (bridge_ack),
        .reg_rdata    (reg_rdata),
        .clk_core     (clk_core),
        .rst_core     (rst_bridge_core),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    assign reg_ack = bridge_ack & ~rst_reg;

    kadina_reg_file #(
        .LANES (LANES)
    ) u_reg_file (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .access        (access),
        .write         (access_write),
        .addr          (access_addr),
        .wdata         (access_wdata),
        .rdata         (access_rdata),
        .warp_drained  (warp_drained),
        .warp_error    (warp_error),
        .datapath_busy (datapath_busy),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_result),
        .bist_start    (bist_start),
        .bist_select   (bist_select),
        .port_enable   (port_enable)
    );

    // SCAN
    // The chains are stitched in the layout, so the outputs stay low in the RTL.
    assign scan_out = 16'b0;

endmodule
