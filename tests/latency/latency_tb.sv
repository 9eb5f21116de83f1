`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT = 17;
  localparam int MAX_GAP = 20;
  localparam int WARPS_PER_GAP = 12;
  localparam int SPACED_ROW = MAX_GAP + 1;
  localparam int SPACED_GAP = 7;            // beats at edges 0, 8, 16 and 24
  localparam int TIMEOUT = 200;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // PORTS

  logic         rec0_valid = 1'b0;
  logic [9:0]   rec0_slot = '0;
  logic [1:0]   rec0_size = '0;
  logic [255:0] rec0_data = '0;
  wire          rec0_ready;
  wire          rec1_ready;

  logic         idx_valid = 1'b0;
  logic [5:0]   idx_warp = '0;
  logic [7:0]   idx_active = '0;
  logic [79:0]  idx_slot = '0;
  logic [15:0]  idx_size = '0;
  wire          idx_ready;

  wire          drain_valid;
  wire [5:0]    drain_warp;
  wire [3:0]    drain_offset;
  wire [7:0]    drain_mask;
  wire          drain_last;
  wire [511:0]  drain_data;

  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  kadina dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rec0_valid   (rec0_valid),
    .rec0_slot    (rec0_slot),
    .rec0_size    (rec0_size),
    .rec0_data    (rec0_data),
    .rec0_ready   (rec0_ready),
    .rec1_valid   (1'b0),
    .rec1_slot    (10'd0),
    .rec1_size    (2'd0),
    .rec1_data    (256'd0),
    .rec1_ready   (rec1_ready),
    .idx_valid    (idx_valid),
    .idx_warp     (idx_warp),
    .idx_active   (idx_active),
    .idx_slot     (idx_slot),
    .idx_size     (idx_size),
    .idx_ready    (idx_ready),
    .drain_valid  (drain_valid),
    .drain_warp   (drain_warp),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_last   (drain_last),
    .drain_data   (drain_data),
    .drain_ready  (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // STAGING MACRO PORTS
  // Taken at the macro pins, so a write counts at the edge the macro itself samples we_in.

  wire [3:0] macro_write = {
    dut.staging_macro[3].u_staging_ram.macro.ce_in & dut.staging_macro[3].u_staging_ram.macro.we_in,
    dut.staging_macro[2].u_staging_ram.macro.ce_in & dut.staging_macro[2].u_staging_ram.macro.we_in,
    dut.staging_macro[1].u_staging_ram.macro.ce_in & dut.staging_macro[1].u_staging_ram.macro.we_in,
    dut.staging_macro[0].u_staging_ram.macro.ce_in & dut.staging_macro[0].u_staging_ram.macro.we_in
  };

  wire [31:0] macro_addr = {
    dut.staging_macro[3].u_staging_ram.macro.addr_in,
    dut.staging_macro[2].u_staging_ram.macro.addr_in,
    dut.staging_macro[1].u_staging_ram.macro.addr_in,
    dut.staging_macro[0].u_staging_ram.macro.addr_in
  };

  wire [1023:0] macro_data = {
    dut.staging_macro[3].u_staging_ram.macro.wd_in,
    dut.staging_macro[2].u_staging_ram.macro.wd_in,
    dut.staging_macro[1].u_staging_ram.macro.wd_in,
    dut.staging_macro[0].u_staging_ram.macro.wd_in
  };

  // PROBES OF THE CURRENT WARP

  int          probe_macro [4];
  logic [7:0]  probe_addr [4];
  int          probe_word [4];              // word within the row
  logic [63:0] probe_value [4];
  int          probe_accept [4];
  int          probe_latency [4];

  int unsigned edge_count = 0;
  int beats_accepted = 0;
  int warps_drained = 0;

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // Ports and macro pins are sampled at the falling edge, where they hold what the next rising
  // edge will take, so no sample races the flops of the design.
  always @(negedge clk_core) begin
    int next_edge;
    next_edge = edge_count + 1;

    if (idx_valid && idx_ready && beats_accepted < 4) begin
      probe_accept[beats_accepted] = next_edge;
      beats_accepted = beats_accepted + 1;
    end

    for (int beat = 0; beat < 4; beat++) begin
      int macro;
      macro = probe_macro[beat];
      if (probe_accept[beat] >= 0 && probe_latency[beat] < 0 && macro_write[macro] &&
          macro_addr[8*macro +: 8] == probe_addr[beat] &&
          macro_data[256*macro + 64*probe_word[beat] +: 64] == probe_value[beat])
        probe_latency[beat] = next_edge - probe_accept[beat];
    end

    if (drain_valid && drain_last)
      warps_drained = warps_drained + 1;
  end

  // WARP PATTERN

  logic [7:0]  beat_active [4];
  logic [79:0] beat_slot [4];
  logic [15:0] beat_size [4];
  int          warp_serial = 0;
  bit          stalled = 1'b0;
  int          line_base = 0;

  function automatic logic [63:0] word_value(int serial, int beat, int lane, int word);
    return {serial[15:0], beat[7:0], lane[7:0], word[7:0], 24'h5A5A5A};
  endfunction

  // Each beat reads every bank at most once, so no read waits for another.
  task automatic make_beat(int beat, int kind);
    bit [7:0] bank_used;
    int row;
    row = (4 * (warp_serial % 32) + beat) % 128;
    bank_used = '0;
    beat_active[beat] = '0;
    beat_slot[beat] = '0;
    beat_size[beat] = '0;

    for (int lane = 0; lane < 8; lane++) begin
      int size;
      int bank;
      bit wanted;
      wanted = 1'b1;
      case (kind)
        0: begin
          wanted = ($urandom % 100) < 75;
          size = $urandom % 4;
        end
        1: size = 1;
        2: size = 0;
        3: begin
          wanted = lane < 4;
          size = 3;
        end
        default: begin
          wanted = lane == 0;
          size = 0;
        end
      endcase

      bank = -1;
      if (wanted) begin
        int start;
        start = (kind == 0) ? ($urandom % 8) : (kind == 3 ? 2 * lane : lane);
        for (int step = 0; step < 8 && bank < 0; step++) begin
          int candidate;
          candidate = (start + step) % 8;
          if (!bank_used[candidate] && (size < 2 || !bank_used[(candidate + 1) % 8]))
            bank = candidate;
        end
        if (bank < 0 && size >= 2) begin
          size = 1;
          for (int candidate = 0; candidate < 8 && bank < 0; candidate++)
            if (!bank_used[candidate])
              bank = candidate;
        end
      end

      if (bank >= 0) begin
        bank_used[bank] = 1'b1;
        if (size >= 2)
          bank_used[(bank + 1) % 8] = 1'b1;
        beat_active[beat][lane] = 1'b1;
        beat_slot[beat][10*lane +: 10] = 10'(8 * row + bank);
        beat_size[beat][2*lane +: 2] = 2'(size);
      end
    end

    if (beat_active[beat] == 8'd0) begin
      beat_active[beat][0] = 1'b1;
      beat_slot[beat][9:0] = 10'(8 * row);
    end
  endtask

  // Inputs change 100 ps after the rising edge, so no gated flop can see them move at its own edge.
  task automatic next_cycle();
    @(posedge clk_core);
    #0.1;
  endtask

  // A port that stays closed for TIMEOUT cycles ends the run.
  task automatic wait_ready(bit index_port);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (!(index_port ? idx_ready : rec0_ready) && !stalled) begin
      waited++;
      if (waited > TIMEOUT) begin
        if (index_port)
          $display("warp %0d: idx_ready stays low", warp_serial);
        else
          $display("warp %0d: rec0_ready stays low", warp_serial);
        stalled = 1'b1;
      end
      @(negedge clk_core);
    end
  endtask

  // RECORD LOAD

  task automatic send_record(logic [9:0] slot, logic [1:0] size, logic [255:0] data);
    rec0_valid = 1'b1;
    rec0_slot = slot;
    rec0_size = size;
    rec0_data = data;
    wait_ready(0);
    next_cycle();
    rec0_valid = 1'b0;
  endtask

  // WARP RUN

  int worst [SPACED_ROW+1];
  int warps_run [SPACED_ROW+1];
  int timeouts [SPACED_ROW+1];
  int spaced_edges [4];

  task automatic run_warp(int row, int gap, int kind);
    int cum;
    int total;
    int start_edge;

    for (int beat = 0; beat < 4; beat++)
      make_beat(beat, kind);

    // probe targets
    cum = 0;
    for (int beat = 0; beat < 4; beat++) begin
      int first_lane;
      first_lane = -1;
      for (int lane = 7; lane >= 0; lane--)
        if (beat_active[beat][lane])
          first_lane = lane;
      probe_macro[beat] = (cum % 16) / 4;
      probe_addr[beat] = 8'((line_base + cum / 16) % 256);
      probe_word[beat] = cum % 4;
      probe_value[beat] = word_value(warp_serial, beat, first_lane, 0);
      probe_accept[beat] = -1;
      probe_latency[beat] = -1;
      for (int lane = 0; lane < 8; lane++)
        if (beat_active[beat][lane])
          cum = cum + beat_size[beat][2*lane +: 2] + 1;
    end
    total = cum;

    // records ahead of the warp
    for (int beat = 0; beat < 4; beat++)
      for (int lane = 0; lane < 8; lane++)
        if (beat_active[beat][lane]) begin
          logic [255:0] data;
          for (int word = 0; word < 4; word++)
            data[64*word +: 64] = word_value(warp_serial, beat, lane, word);
          send_record(beat_slot[beat][10*lane +: 10], beat_size[beat][2*lane +: 2], data);
        end
    repeat (8) next_cycle();

    // index beats
    beats_accepted = 0;
    for (int beat = 0; beat < 4; beat++) begin
      idx_valid = 1'b1;
      idx_warp = 6'(warp_serial);
      idx_active = beat_active[beat];
      idx_slot = beat_slot[beat];
      idx_size = beat_size[beat];
      wait_ready(1);
      next_cycle();
      idx_valid = 1'b0;
      repeat (gap) next_cycle();
    end

    // wait for the probes and the drain
    start_edge = edge_count;
    while ((probe_latency[0] < 0 || probe_latency[1] < 0 || probe_latency[2] < 0 || probe_latency[3] < 0 ||
            warps_drained <= warp_serial) && edge_count - start_edge < TIMEOUT)
      next_cycle();

    warps_run[row]++;
    if (warps_drained <= warp_serial) begin
      $display("warp %0d (gap %0d) did not drain", warp_serial, gap);
      timeouts[row]++;
    end
    for (int beat = 0; beat < 4; beat++) begin
      if (probe_latency[beat] < 0) begin
        $display("warp %0d (gap %0d) beat %0d: first word never written to macro %0d line %0d",
                 warp_serial, gap, beat, probe_macro[beat], probe_addr[beat]);
        timeouts[row]++;
      end else if (probe_latency[beat] > worst[row]) begin
        worst[row] = probe_latency[beat];
      end
      if (row == SPACED_ROW)
        spaced_edges[beat] = probe_latency[beat];
    end

    line_base = line_base + (total + 15) / 16;
    warp_serial++;

    // back to idle
    repeat (40) next_cycle();
  endtask

  // MAIN

  initial begin
    int overall;
    int failures;

    for (int row = 0; row <= SPACED_ROW; row++) begin
      worst[row] = 0;
      warps_run[row] = 0;
      timeouts[row] = 0;
    end
    for (int beat = 0; beat < 4; beat++) begin
      probe_accept[beat] = -1;
      probe_latency[beat] = -1;
      probe_macro[beat] = 0;
    end

    #20;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) next_cycle();

    for (int gap = 0; gap <= MAX_GAP && !stalled; gap++)
      for (int warp = 0; warp < WARPS_PER_GAP && !stalled; warp++)
        run_warp(gap, gap, warp < 4 ? warp : 0);
    if (!stalled)
      run_warp(SPACED_ROW, SPACED_GAP, 4);

    // report
    overall = 0;
    failures = 0;
    $display("gap     warps  worst edges");
    for (int row = 0; row <= SPACED_ROW; row++) begin
      if (row == SPACED_ROW)
        $display("spaced  %5d  %5d  (beats %0d %0d %0d %0d)", warps_run[row], worst[row],
                 spaced_edges[0], spaced_edges[1], spaced_edges[2], spaced_edges[3]);
      else
        $display("%3d     %5d  %5d", row, warps_run[row], worst[row]);
      if (worst[row] > overall)
        overall = worst[row];
      failures = failures + timeouts[row];
    end

    if (stalled)
      $display("LATENCY FAIL worst %0d (limit %0d), run stopped on a closed port", overall, LIMIT);
    else if (failures == 0 && overall <= LIMIT)
      $display("LATENCY PASS worst %0d (limit %0d)", overall, LIMIT);
    else
      $display("LATENCY FAIL worst %0d (limit %0d), %0d beats or warps lost", overall, LIMIT, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("LATENCY FAIL simulation time limit");
    $finish;
  end

endmodule
