`timescale 1ns/1ps

module kadina_tb;

  // REGISTER MAP

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_WARP_COUNT   = 16'h000C;
  localparam logic [15:0] ADDR_ERROR_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0014;
  localparam logic [15:0] ADDR_BIST_RESULT  = 16'h0018;
  localparam logic [31:0] ID_VALUE          = 32'h4B480010;

  localparam int STATUS_BUSY         = 0;
  localparam int STATUS_BIST_BUSY    = 1;
  localparam int STATUS_BIST_DONE    = 2;
  localparam int STATUS_BIST_REFUSED = 3;

  // BENCH LIMITS

  localparam int SLOTS = 1024;
  localparam int WARP_POOL = 256;           // warps between index and drain
  localparam int MARCH_CYCLES = 5120;       // two backgrounds of March C- over 256 words
  localparam int LATENCY_BOUND = 30;        // index beat to drain beat on a quiet pipeline
  localparam int REG_TIMEOUT = 200;         // clk_reg cycles per handshake phase
  localparam int STALL_LIMIT = 3000;

  // CLOCKS AND RESETS

  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 1.37;                 // keeps clk_reg edges off the clk_core edges

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // PORTS

  logic         rec_valid [2];
  logic [9:0]   rec_slot [2];
  logic [1:0]   rec_size [2];
  logic [255:0] rec_data [2];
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
  logic         drain_ready = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire [31:0]   reg_rdata;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  kadina dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rec0_valid   (rec_valid[0]),
    .rec0_slot    (rec_slot[0]),
    .rec0_size    (rec_size[0]),
    .rec0_data    (rec_data[0]),
    .rec0_ready   (rec0_ready),
    .rec1_valid   (rec_valid[1]),
    .rec1_slot    (rec_slot[1]),
    .rec1_size    (rec_size[1]),
    .rec1_data    (rec_data[1]),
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
    .drain_ready  (drain_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // STIMULUS TYPES

  typedef struct packed {
    logic [9:0]   slot;
    logic [1:0]   size;
    logic [255:0] data;
    logic [15:0]  gap;                      // idle edges after the lane's previous transfer
  } record_t;

  typedef struct packed {
    logic [5:0]   warp;
    logic [7:0]   active;
    logic [79:0]  slot;
    logic [15:0]  size;
    logic [15:0]  gap;                      // idle edges after the previous index beat
    logic [31:0]  not_before;               // earliest edge
  } beat_t;

  // SCOREBOARD STATE

  int unsigned cycle = 0;
  bit core_reset_at_edge = 1'b1;
  int reg_reset_edges = 0;                  // clk_core edges since rst_reg_n fell, 0 while it is high
  bit core_reset_flushed = 1'b0;

  logic [63:0] slot_data [SLOTS][4];
  logic [1:0]  slot_size [SLOTS];
  bit          slot_valid [SLOTS];
  int          slot_pending [SLOTS];        // queued writes not yet accepted
  int          slot_lock [SLOTS];           // writes and reads that block a new write

  logic [5:0]  warp_id [WARP_POOL];
  int          warp_words [WARP_POOL];
  int          warp_beats [WARP_POOL];
  int          warp_next [WARP_POOL];
  logic [63:0] warp_data [WARP_POOL][128];
  logic [9:0]  warp_refs [WARP_POOL][32];
  int          warp_ref_count [WARP_POOL];
  int          warp_ready [WARP_POOL][16];  // edge at which each drain beat may leave
  int warp_head = 0;
  int warp_tail = 0;
  int beat_in_warp = 0;

  record_t lane_queue [2][$];
  bit      lane_busy [2];
  record_t lane_item [2];
  int      lane_last [2];
  beat_t   beat_queue [$];
  bit      index_busy = 1'b0;
  beat_t   index_item;
  int      index_last = 0;

  int records_accepted = 0;
  int beats_accepted = 0;
  int drain_beats = 0;
  int warps_drained = 0;
  int lines_used = 0;
  int drained_cycle [8192];
  logic [31:0] expected_warp_count = '0;
  logic [31:0] expected_error_count = '0;

  // ENGINE CONTROLS

  int  drain_mode = 0;                      // 0 always ready, 1 random, 2 held low
  int  drain_ready_pct = 70;
  bit  ports_closed = 1'b0;                 // readies must stay low
  bit  latency_check = 1'b0;
  bit  stall_check = 1'b1;
  int  stall_cycles = 0;
  int  ready_reopen_limit = 0;              // edge by which the offers at a release must be taken
  real ready_path_ns = 0.002;               // wire from the ready pins to the sender's flops
  int  reopen_records = 0;
  int  reopen_beats = 0;
  bit  checks_armed = 1'b0;

  // SNAPSHOT OF THE LAST EDGE

  bit           snap_rec_ready [2];
  bit           snap_index_ready = 1'b0;
  bit           snap_drain_valid = 1'b0;
  bit           snap_drain_ready = 1'b0;
  logic [5:0]   snap_drain_warp;
  logic [3:0]   snap_drain_offset;
  logic [7:0]   snap_drain_mask;
  bit           snap_drain_last;
  logic [511:0] snap_drain_data;

  // TEST SELECTION

  string test_name = "random";
  string mem_fault = "none";
  int    seed = 1;

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s edge %0d time %0t: %s", test_name, cycle, $time, message);
    $finish;
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_reset_at_edge <= !rst_core_n;
    reg_reset_edges <= rst_reg_n ? 0 : reg_reset_edges + 1;
  end

  // RANDOM HELPERS

  function automatic int chance(input int percent);
    return ($urandom_range(99, 0) < percent) ? 1 : 0;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [7:0] mask_of(input int words);
    if (words >= 8)
      return 8'hFF;
    if (words <= 0)
      return 8'h00;
    return 8'((1 << words) - 1);
  endfunction

  // SCOREBOARD

  function automatic void update_ready_edges(input int w);
    int total;
    bit complete;
    total = warp_words[w];
    complete = (warp_beats[w] == 4);
    for (int j = 0; j < 16; j++) begin
      if (warp_ready[w][j] < 0) begin
        if (complete || (total > 8 * j + 8 && total >= 16 * (j / 2) + 16))
          warp_ready[w][j] = cycle;
      end
    end
  endfunction

  function automatic void record_accepted(input int lane, input record_t item);
    int s;
    s = item.slot;
    for (int k = 0; k < 4; k++)
      slot_data[s][k] = item.data[64 * k +: 64];
    slot_size[s] = item.size;
    slot_valid[s] = 1'b1;
    if (slot_pending[s] <= 0)
      fail($sformatf("bench lost track of slot %0d", s));
    slot_pending[s]--;
    records_accepted++;
  endfunction

  function automatic void beat_accepted(input beat_t item);
    int w;
    int s;
    int sz;
    if (beat_in_warp == 0) begin
      if (warp_tail - warp_head >= WARP_POOL)
        fail("more warps in flight than the bench can track");
      w = warp_tail % WARP_POOL;
      warp_id[w] = item.warp;
      warp_words[w] = 0;
      warp_beats[w] = 0;
      warp_next[w] = 0;
      warp_ref_count[w] = 0;
      for (int j = 0; j < 16; j++)
        warp_ready[w][j] = -1;
      warp_tail++;
    end
    w = (warp_tail - 1) % WARP_POOL;
    if (item.warp != warp_id[w])
      expected_error_count++;
    for (int lane = 0; lane < 8; lane++) begin
      if (item.active[lane]) begin
        s = item.slot[10 * lane +: 10];
        sz = item.size[2 * lane +: 2];
        if (!slot_valid[s] || slot_pending[s] != 0 || slot_size[s] != sz)
          fail($sformatf("bench offered an index lane for slot %0d before its record", s));
        for (int k = 0; k <= sz; k++) begin
          warp_data[w][warp_words[w]] = slot_data[s][k];
          warp_words[w]++;
        end
        warp_refs[w][warp_ref_count[w]] = 10'(s);
        warp_ref_count[w]++;
      end
    end
    warp_beats[w]++;
    beat_in_warp = (beat_in_warp + 1) % 4;
    beats_accepted++;
    if (warp_beats[w] == 4)
      lines_used += (warp_words[w] + 15) / 16;
    update_ready_edges(w);
  endfunction

  function automatic void drain_accepted();
    int w;
    int j;
    int total;
    int beats;
    bit complete;
    logic [7:0] mask;
    bit last;
    if (warp_head == warp_tail)
      fail($sformatf("drain beat warp %0d offset %0d with no warp expected", snap_drain_warp, snap_drain_offset));
    w = warp_head % WARP_POOL;
    j = warp_next[w];
    total = warp_words[w];
    complete = (warp_beats[w] == 4);
    if (!complete && total <= 8 * j + 8)
      fail($sformatf("drain beat %0d of warp %0d left before its words were final (%0d words, %0d beats in)",
                     j, warp_id[w], total, warp_beats[w]));
    beats = (total + 7) / 8;
    if (beats == 0)
      beats = 1;
    if (complete && j >= beats)
      fail($sformatf("warp %0d drained a beat %0d beyond its %0d beats", warp_id[w], j, beats));
    mask = complete ? mask_of(total - 8 * j) : 8'hFF;
    last = complete && (j == beats - 1);
    if (snap_drain_warp != warp_id[w] || snap_drain_offset != 4'(j) || snap_drain_mask != mask || snap_drain_last != last)
      fail($sformatf("drain beat warp %0d offset %0d mask %02h last %0d, expected warp %0d offset %0d mask %02h last %0d",
                     snap_drain_warp, snap_drain_offset, snap_drain_mask, snap_drain_last,
                     warp_id[w], j, mask, last));
    if (vector_mode)
      vector_compare(warp_id[w], j, mask, last, w, j);
    for (int k = 0; k < 8; k++) begin
      if (mask[k] && snap_drain_data[64 * k +: 64] !== warp_data[w][8 * j + k])
        fail($sformatf("drain warp %0d offset %0d word %0d is %016h, expected %016h",
                       warp_id[w], j, k, snap_drain_data[64 * k +: 64], warp_data[w][8 * j + k]));
    end
    if (latency_check && warp_ready[w][j] >= 0 && int'(cycle) - warp_ready[w][j] > LATENCY_BOUND)
      fail($sformatf("drain beat %0d of warp %0d left %0d edges after it could, bound %0d",
                     j, warp_id[w], int'(cycle) - warp_ready[w][j], LATENCY_BOUND));
    warp_next[w]++;
    drain_beats++;
    if (last) begin
      for (int r = 0; r < warp_ref_count[w]; r++)
        slot_lock[warp_refs[w][r]]--;
      warp_head++;
      drained_cycle[warps_drained % 8192] = cycle;
      warps_drained++;
      expected_warp_count++;
    end
  endfunction

  function automatic void flush_core();
    lane_queue[0].delete();
    lane_queue[1].delete();
    lane_busy[0] = 1'b0;
    lane_busy[1] = 1'b0;
    beat_queue.delete();
    index_busy = 1'b0;
    warp_head = warp_tail;
    beat_in_warp = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 1'b0;
      slot_pending[s] = 0;
      slot_lock[s] = 0;
    end
    expected_warp_count = '0;
    expected_error_count = '0;
  endfunction

  function automatic bit work_pending();
    return lane_queue[0].size() != 0 || lane_queue[1].size() != 0 || lane_busy[0] || lane_busy[1] ||
           beat_queue.size() != 0 || index_busy || warp_head != warp_tail || beat_in_warp != 0;
  endfunction

  function automatic bit beat_ready(input beat_t item);
    for (int lane = 0; lane < 8; lane++)
      if (item.active[lane] && slot_pending[item.slot[10 * lane +: 10]] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // CORE ENGINE
  // Runs on the falling edge: transfers of the last rising edge are committed from the
  // snapshot, outputs are checked, and new inputs are driven for the next rising edge.

  task automatic engine_step();
    bit discard;
    bit moved;
    record_t head;
    beat_t beat;

    discard = core_reset_at_edge;
    moved = 1'b0;

    // commit
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_busy[lane] && snap_rec_ready[lane]) begin
        if (ports_closed)
          fail($sformatf("record lane %0d accepted while its port was closed", lane));
        if (!discard)
          record_accepted(lane, lane_item[lane]);
        lane_busy[lane] = 1'b0;
        lane_last[lane] = cycle;
        moved = 1'b1;
      end
    end
    if (index_busy && snap_index_ready) begin
      if (ports_closed)
        fail("index beat accepted while the port was closed");
      if (!discard)
        beat_accepted(index_item);
      index_busy = 1'b0;
      index_last = cycle;
      moved = 1'b1;
    end
    if (snap_drain_valid && snap_drain_ready) begin
      if (!discard)
        drain_accepted();
      moved = 1'b1;
    end

    // resets
    if (!rst_core_n) begin
      if (!core_reset_flushed)
        flush_core();
      core_reset_flushed = 1'b1;
    end else begin
      core_reset_flushed = 1'b0;
    end
    if (cycle >= 4)
      checks_armed = 1'b1;

    // The register reset reaches the ready flops through a two-flop synchronizer, so the
    // readies may stay high at the first two edges after rst_reg_n falls.
    if (checks_armed && (core_reset_at_edge || reg_reset_edges >= 3) && (rec0_ready || rec1_ready || idx_ready))
      fail($sformatf("ready high under reset (rec0 %0d rec1 %0d idx %0d, %0d edges into the register reset)",
                     rec0_ready, rec1_ready, idx_ready, reg_reset_edges));
    if (checks_armed && core_reset_at_edge && drain_valid)
      fail("drain_valid high under core reset");
    if (ports_closed && (rec0_ready || rec1_ready || idx_ready))
      fail($sformatf("ready high while the ports are closed (rec0 %0d rec1 %0d idx %0d)", rec0_ready, rec1_ready, idx_ready));

    // drain handshake rules, which a core reset overrides at once
    if (snap_drain_valid && !snap_drain_ready && !discard && rst_core_n) begin
      if (!drain_valid || drain_warp != snap_drain_warp || drain_offset != snap_drain_offset ||
          drain_mask != snap_drain_mask || drain_last != snap_drain_last || drain_data != snap_drain_data)
        fail("drain beat changed or withdrawn while drain_ready was low");
    end

    // progress watchdog
    if (stall_check && work_pending() && !moved && rst_core_n && rst_reg_n)
      stall_cycles++;
    else
      stall_cycles = 0;
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("no transfer for %0d edges with work pending (lanes %0d/%0d, beats %0d, warps in flight %0d)",
                     STALL_LIMIT, lane_queue[0].size() + lane_busy[0], lane_queue[1].size() + lane_busy[1],
                     beat_queue.size() + index_busy, warp_tail - warp_head));
    if (ready_reopen_limit != 0 && int'(cycle) > ready_reopen_limit) begin
      if (records_accepted < reopen_records + 2 || beats_accepted < reopen_beats + 1)
        fail($sformatf("records or index beat offered at the reset release not taken by edge %0d (%0d records, %0d beats)",
                       ready_reopen_limit, records_accepted - reopen_records, beats_accepted - reopen_beats));
      ready_reopen_limit = 0;
    end

    // drive record lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_busy[lane] && lane_queue[lane].size() != 0) begin
        head = lane_queue[lane][0];
        if (int'(cycle) >= lane_last[lane] + int'(head.gap)) begin
          void'(lane_queue[lane].pop_front());
          lane_item[lane] = head;
          lane_busy[lane] = 1'b1;
        end
      end
      rec_valid[lane] = lane_busy[lane];
      if (lane_busy[lane]) begin
        rec_slot[lane] = lane_item[lane].slot;
        rec_size[lane] = lane_item[lane].size;
        rec_data[lane] = lane_item[lane].data;
      end
    end

    // drive index port
    if (!index_busy && beat_queue.size() != 0) begin
      beat = beat_queue[0];
      if (int'(cycle) >= index_last + int'(beat.gap) && int'(cycle) >= int'(beat.not_before) && beat_ready(beat)) begin
        void'(beat_queue.pop_front());
        index_item = beat;
        index_busy = 1'b1;
      end
    end
    idx_valid = index_busy;
    if (index_busy) begin
      idx_warp = index_item.warp;
      idx_active = index_item.active;
      idx_slot = index_item.slot;
      idx_size = index_item.size;
    end

    // drive drain_ready
    case (drain_mode)
      0: drain_ready = 1'b1;
      1: drain_ready = chance(drain_ready_pct) != 0;
      default: drain_ready = 1'b0;
    endcase

    // snapshot
    snap_rec_ready[0] = rec0_ready;
    snap_rec_ready[1] = rec1_ready;
    snap_index_ready = idx_ready;
    snap_drain_valid = drain_valid;
    snap_drain_ready = drain_ready;
    snap_drain_warp = drain_warp;
    snap_drain_offset = drain_offset;
    snap_drain_mask = drain_mask;
    snap_drain_last = drain_last;
    snap_drain_data = drain_data;
  endtask

  // RESET ASSERTION
  // The core reset drops the readies and drain_valid between edges, and either reset drops
  // reg_ack. The sender sees a drop ready_path_ns later, and only if no rising clk_core edge
  // came first: at that edge it has already counted the transfer, as its own flop would.
  int unsigned assert_cycle = 0;

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    #0.002;
    if (!rst_core_n && (rec0_ready || rec1_ready || idx_ready || drain_valid))
      fail($sformatf("port still open just after rst_core_n fell (rec0 %0d rec1 %0d idx %0d drain_valid %0d)",
                     rec0_ready, rec1_ready, idx_ready, drain_valid));
    if (reg_ack)
      fail("reg_ack still high just after a reset assertion");
  end

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    assert_cycle = cycle;
    #(ready_path_ns);
    if (cycle == assert_cycle) begin
      snap_rec_ready[0] = snap_rec_ready[0] && rec0_ready;
      snap_rec_ready[1] = snap_rec_ready[1] && rec1_ready;
      snap_index_ready = snap_index_ready && idx_ready;
      snap_drain_valid = snap_drain_valid && drain_valid;
    end
  end

  // READIES AFTER A CORE RESET
  // The interface gives the edge exactly: with rst_reg_n high throughout, the readies rise
  // three clk_core edges after rst_core_n rises.
  int release_edges = -1;                   // clk_core edges since rst_core_n rose, -1 when not counting
  bit release_alone = 1'b0;                 // rst_reg_n stayed high through the core reset
  int core_releases_checked = 0;

  always @(negedge rst_core_n) release_alone = rst_reg_n;
  always @(negedge rst_reg_n) release_alone = 1'b0;
  always @(posedge rst_core_n) release_edges = release_alone ? 0 : -1;
  always @(posedge clk_core) if (release_edges >= 0) release_edges <= release_edges + 1;

  always @(negedge clk_core) begin
    if (release_edges >= 0 && !ports_closed && rst_core_n && rst_reg_n) begin
      if (rec0_ready || rec1_ready || idx_ready) begin
        if (release_edges != 3)
          fail($sformatf("readies rose %0d clk_core edges after rst_core_n rose, expected 3", release_edges));
        core_releases_checked++;
        release_edges = -1;
      end else if (release_edges >= 3) begin
        fail("readies still low three clk_core edges after rst_core_n rose");
      end
    end
  end

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      rec_valid[lane] = 1'b0;
      rec_slot[lane] = '0;
      rec_size[lane] = '0;
      rec_data[lane] = '0;
      lane_busy[lane] = 1'b0;
      lane_last[lane] = 0;
      snap_rec_ready[lane] = 1'b0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 1'b0;
      slot_pending[s] = 0;
      slot_lock[s] = 0;
      slot_size[s] = '0;
    end
    forever begin
      @(negedge clk_core);
      engine_step();
    end
  end

  // REGISTER PORT MONITOR
  // Samples 1 ns after each clk_reg rise, when the block's outputs have settled and the
  // request still holds the value the block saw at that edge.

  bit reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  bit reg_reset_at_edge = 1'b1;
  bit reg_reset_before = 1'b1;
  int reg_edges = 0;                        // rising clk_reg edges so far

  initial begin
    forever begin
      @(posedge clk_reg);
      reg_edges++;
      reg_reset_before = reg_reset_at_edge;
      reg_reset_at_edge = !rst_core_n || !rst_reg_n;
      #1;
      if (reg_reset_at_edge && reg_reset_before && reg_ack)
        fail("reg_ack high under reset");
      if (!reg_reset_at_edge && !reg_reset_before) begin
        if (!reg_ack_seen && reg_ack && !reg_req)
          fail("reg_ack rose without a request");
        if (reg_ack_seen && !reg_ack && reg_req)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack_seen && reg_ack && reg_rdata !== reg_rdata_seen)
          fail("reg_rdata changed while reg_ack was high");
      end
      reg_ack_seen = reg_ack;
      reg_rdata_seen = reg_rdata;
    end
  end

  // REGISTER ACCESS

  bit          reg_abort = 1'b0;
  bit          reg_busy = 1'b0;
  bit          reg_done = 1'b0;
  logic [31:0] reg_result = '0;
  int          reg_request_cycle = 0;
  int          reg_ack_cycle = 0;
  int          reg_request_edge = 0;
  int          reg_ack_edge = 0;            // clk_reg edge after which reg_ack was high
  int          reg_latency = 0;             // clk_reg edges of a clean transfer, request to reg_ack

  // Four-phase access. With immediate set, the request is raised at once instead of at the
  // next falling clk_reg edge, so it can meet the first edge after a reset release.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input bit immediate);
    int count;
    reg_busy = 1'b1;
    reg_done = 1'b0;
    if (!immediate)
      @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_request_cycle = cycle;
    reg_request_edge = reg_edges;
    count = 0;
    do begin
      @(negedge clk_reg);
      if (reg_abort) begin
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      count++;
      if (count > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", addr));
    end while (!reg_ack);
    reg_result = reg_rdata;
    reg_ack_cycle = cycle;
    reg_ack_edge = reg_edges;
    reg_req = 1'b0;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
      if (count > REG_TIMEOUT)
        fail($sformatf("reg_ack stuck high after %s of 0x%04h", write ? "write" : "read", addr));
    end while (reg_ack);
    reg_done = 1'b1;
    reg_busy = 1'b0;
  endtask

  task automatic reg_store(input logic [15:0] addr, input logic [31:0] data);
    reg_access(1'b1, addr, data, 1'b0);
  endtask

  task automatic reg_load(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, 1'b0);
    data = reg_result;
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    reg_load(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%02h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_expect(ADDR_CONTROL, 32'h1, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_expect(ADDR_WARP_COUNT, 32'h0, '1);
    reg_expect(ADDR_ERROR_COUNT, 32'h0, '1);
    reg_expect(ADDR_BIST_CONTROL, 32'h0, '1);
    reg_expect(ADDR_BIST_RESULT, 32'h0, '1);
  endtask

  task automatic measure_reg_latency();
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_latency = reg_ack_edge - reg_request_edge;
    $display("%s: a clean register transfer takes %0d clk_reg edges from reg_req to reg_ack", test_name, reg_latency);
  endtask

  // A request that is up when the register half leaves reset is taken at the third clk_reg edge
  // after the later release, so it must be acknowledged at most two edges later than a clean one.
  task automatic check_release_latency(input int release_edge);
    if (reg_latency == 0)
      fail("bench has no clean register transfer to compare with");
    if (reg_ack_edge - release_edge > reg_latency + 2)
      fail($sformatf("reg_ack %0d clk_reg edges after the reset release, a clean transfer takes %0d plus two synchronizer edges",
                     reg_ack_edge - release_edge, reg_latency));
  endtask

  task automatic reg_access_at_release(input bit write, input logic [15:0] addr, input logic [31:0] data);
    int release_edge;
    release_edge = reg_edges;
    reg_access(write, addr, data, 1'b1);
    check_release_latency(release_edge);
  endtask

  // STIMULUS PLANNING
  // A slot is locked by every queued write and every warp that names it, and is written
  // again only when no lock is left, which keeps the slot reuse rule of the index port.
  // Loops from here on are kept rolled because Verilator inlines a task at every call site,
  // and the unrolled copies made the build several times slower.

  localparam int KIND_RESERVED = 0;         // record already queued for this warp
  localparam int KIND_NEW      = 1;         // queue a fresh record now
  localparam int KIND_REREAD   = 2;         // read a slot that holds an older record

  bit   plan_active [32];
  int   plan_slot [32];
  int   plan_size [32];
  int   plan_kind [32];
  int   plan_gap [4];
  int   plan_not_before = 0;
  int   plan_error_beat = -1;
  int   record_gap_pct = 0;
  int   record_gap_max = 0;
  int   record_lane_mode = 0;               // 0 alternate, 1 random, 2 lane 0, 3 lane 1
  int   record_lane_next = 0;
  int   slot_limit = SLOTS;
  logic [7:0] bank_filter = 8'hFF;          // allowed values of slot % 8
  int   warps_planned = 0;
  int   lines_planned = 0;

  function automatic void clear_plan();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      plan_active[lane] = 1'b0;
      plan_slot[lane] = 0;
      plan_size[lane] = 0;
      plan_kind[lane] = KIND_NEW;
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      plan_gap[b] = 0;
    plan_not_before = 0;
    plan_error_beat = -1;
  endfunction

  function automatic bit slot_free(input int s);
    return slot_lock[s] == 0 && slot_pending[s] == 0 && bank_filter[s % 8];
  endfunction

  function automatic int free_slot();
    int s;
    int start;
    /*verilator unroll_disable*/
    for (int tries = 0; tries < 32; tries++) begin
      s = $urandom_range(slot_limit - 1, 0);
      if (slot_free(s))
        return s;
    end
    start = $urandom_range(slot_limit - 1, 0);
    /*verilator unroll_disable*/
    for (int k = 0; k < slot_limit; k++) begin
      s = (start + k) % slot_limit;
      if (slot_free(s))
        return s;
    end
    return -1;
  endfunction

  function automatic int free_slot_count();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < slot_limit; s++)
      if (slot_free(s))
        count++;
    return count;
  endfunction

  function automatic int next_record_lane();
    case (record_lane_mode)
      1: return $urandom_range(1, 0);
      2: return 0;
      3: return 1;
      default: begin
        record_lane_next = 1 - record_lane_next;
        return 1 - record_lane_next;
      end
    endcase
  endfunction

  function automatic void queue_record(input int s, input int size);
    record_t item;
    int lane;
    item.slot = 10'(s);
    item.size = 2'(size);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      item.data[64 * k +: 64] = random_word();
    item.gap = (record_gap_pct != 0 && chance(record_gap_pct) != 0) ? 16'($urandom_range(record_gap_max, 1)) : 16'd0;
    lane = next_record_lane();
    lane_queue[lane].push_back(item);
    slot_pending[s]++;
    slot_lock[s]++;
  endfunction

  // Queues the planned warp: fresh records first, then its four index beats.
  function automatic void queue_warp(input logic [5:0] warp);
    beat_t beat;
    int lane;
    int words;
    words = 0;
    /*verilator unroll_disable*/
    for (lane = 0; lane < 32; lane++) begin
      if (plan_active[lane]) begin
        if (plan_kind[lane] == KIND_NEW)
          queue_record(plan_slot[lane], plan_size[lane]);
        else if (plan_kind[lane] == KIND_REREAD)
          slot_lock[plan_slot[lane]]++;
        words += plan_size[lane] + 1;
      end
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      beat = '0;
      beat.warp = (b == plan_error_beat) ? warp ^ 6'h2A : warp;
      beat.gap = 16'(plan_gap[b]);
      beat.not_before = 32'(plan_not_before);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        lane = 8 * b + i;
        if (plan_active[lane]) begin
          beat.active[i] = 1'b1;
          beat.slot[10 * i +: 10] = 10'(plan_slot[lane]);
          beat.size[2 * i +: 2] = 2'(plan_size[lane]);
        end else begin
          beat.slot[10 * i +: 10] = 10'($urandom_range(SLOTS - 1, 0));
          beat.size[2 * i +: 2] = 2'($urandom_range(3, 0));
        end
      end
      beat_queue.push_back(beat);
    end
    warps_planned++;
    lines_planned += (words + 15) / 16;
  endfunction

  function automatic bit planned_new(input int s, input int lanes);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < lanes; lane++)
      if (plan_active[lane] && plan_kind[lane] == KIND_NEW && plan_slot[lane] == s)
        return 1'b1;
    return 1'b0;
  endfunction

  // Random warp from free slots. Returns 0 when too few slots are free.
  function automatic bit plan_random_warp(input int active_pct, input int reread_pct);
    int s;
    int need;
    clear_plan();
    need = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      plan_active[lane] = chance(active_pct) != 0;
      if (plan_active[lane])
        need++;
    end
    if (free_slot_count() < need + 1)
      return 1'b0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      if (plan_active[lane]) begin
        s = $urandom_range(slot_limit - 1, 0);
        if (chance(reread_pct) != 0 && slot_valid[s] && slot_pending[s] == 0 && !planned_new(s, lane)) begin
          plan_kind[lane] = KIND_REREAD;
          plan_slot[lane] = s;
          plan_size[lane] = slot_size[s];
        end else begin
          s = free_slot();
          plan_kind[lane] = KIND_NEW;
          plan_slot[lane] = s;
          plan_size[lane] = $urandom_range(3, 0);
        end
        slot_lock[s]++;
      end
    end

    // The temporary locks only keep one warp from writing a slot that it also reads.
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++)
      if (plan_active[lane])
        slot_lock[plan_slot[lane]]--;
    return 1'b1;
  endfunction

  task automatic tick(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic queue_random_warp(input int active_pct, input int error_beat);
    while (!plan_random_warp(active_pct, 0))
      tick(1);
    plan_error_beat = error_beat;
    queue_warp(random_warp_id());
  endtask

  function automatic bit engine_idle();
    return !work_pending();
  endfunction

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (!engine_idle()) begin
      tick(1);
      count++;
      if (count > limit)
        fail($sformatf("traffic not finished after %0d edges (lanes %0d/%0d, beats %0d, warps in flight %0d, next drain beat %0d)",
                       limit, lane_queue[0].size() + lane_busy[0], lane_queue[1].size() + lane_busy[1],
                       beat_queue.size() + index_busy, warp_tail - warp_head,
                       (warp_head != warp_tail) ? warp_next[warp_head % WARP_POOL] : -1));
    end
  endtask

  task automatic wait_records(input int limit);
    int count;
    count = 0;
    while (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 || lane_busy[0] || lane_busy[1]) begin
      tick(1);
      count++;
      if (count > limit)
        fail("records not accepted in time");
    end
  endtask

  // Slots that hold a record queued ahead and not yet named by a warp.
  int reserved_slots [$];

  task automatic preload_reserved(input int count, input int size);
    int s;
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      s = free_slot();
      if (s < 0)
        fail("no free slot for the preload");
      queue_record(s, (size < 0) ? $urandom_range(3, 0) : size);
      reserved_slots.push_back(s);
    end
  endtask

  function automatic void plan_from_reserved(input int lanes);
    int s;
    clear_plan();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < lanes; lane++) begin
      s = reserved_slots.pop_front();
      plan_active[lane] = 1'b1;
      plan_kind[lane] = KIND_RESERVED;
      plan_slot[lane] = s;
      plan_size[lane] = (slot_pending[s] != 0) ? -1 : slot_size[s];
    end
  endfunction

  // Sizes of reserved records that are still queued are taken from the lane queues.
  function automatic int queued_size(input int s);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_busy[lane] && lane_item[lane].slot == 10'(s))
        return lane_item[lane].size;
      /*verilator unroll_disable*/
      foreach (lane_queue[lane][k])
        if (lane_queue[lane][k].slot == 10'(s))
          return lane_queue[lane][k].size;
    end
    return slot_size[s];
  endfunction

  function automatic void fix_reserved_sizes();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++)
      if (plan_active[lane] && plan_size[lane] < 0)
        plan_size[lane] = queued_size(plan_slot[lane]);
  endfunction

  function automatic logic [5:0] random_warp_id();
    return 6'($urandom_range(63, 0));
  endfunction

  // END OF RUN CHECKS

  task automatic finish_run();
    wait_idle(20000);
    drain_mode = 0;
    repeat (40) begin
      tick(1);
      if (drain_valid)
        fail("drain_valid high with no warp in flight");
    end
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
    reg_expect(ADDR_ERROR_COUNT, expected_error_count, '1);
    reg_expect(ADDR_STATUS, 32'h0, 32'h3);
    if ((test_name == "reset" || test_name == "reset_min") && core_releases_checked == 0)
      fail("no release of rst_core_n alone was checked");
    if (core_releases_checked != 0)
      $display("%s: %0d releases of rst_core_n alone checked", test_name, core_releases_checked);
    $display("%s: %0d records, %0d index beats, %0d warps, %0d drain beats, %0d staging lines, %0d edges",
             test_name, records_accepted, beats_accepted, warps_drained, drain_beats, lines_used, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic real warp_interval(input int first, input int last_warp);
    return real'(drained_cycle[last_warp] - drained_cycle[first]) / real'(last_warp - first);
  endfunction

  // THROUGHPUT

  int warp_slots [128][32];

  task automatic run_throughput();
    int order [32];
    int base;
    int next_warp;
    int s;

    // preload 32 warps of two-word records
    preload_reserved(1024, 1);
    wait_records(2000);
    base = warps_drained;
    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++) begin
      plan_from_reserved(32);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 32; lane++)
        warp_slots[w][lane] = plan_slot[lane];
      queue_warp(random_warp_id());
    end

    // each later warp rewrites the slots of the warp 32 ahead of it once that has drained
    next_warp = 32;
    while (next_warp < 64) begin
      tick(1);
      if (warps_drained - base > next_warp - 32) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 32; lane++)
          order[lane] = warp_slots[next_warp - 32][lane];
        order.shuffle();
        clear_plan();
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 32; lane++) begin
          plan_active[lane] = 1'b1;
          plan_kind[lane] = KIND_NEW;
          plan_slot[lane] = order[lane];
          plan_size[lane] = 1;
          warp_slots[next_warp][lane] = order[lane];
        end
        queue_warp(random_warp_id());
        next_warp++;
      end
    end
    wait_idle(5000);
    $display("FIGURE cycles_per_warp %.2f", warp_interval(base, base + 63));
  endtask

  // STREAM

  task automatic run_stream();
    int order [1024];
    int base;
    /*verilator unroll_disable*/
    for (int s = 0; s < 1024; s++)
      order[s] = s;
    order.shuffle();
    base = warps_drained;
    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++) begin
      clear_plan();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 32; lane++) begin
        plan_active[lane] = 1'b1;
        plan_kind[lane] = KIND_NEW;
        plan_slot[lane] = order[32 * w + lane];
        plan_size[lane] = 1;
      end
      queue_warp(random_warp_id());
    end
    wait_idle(5000);
    $display("FIGURE streamed_cycles_per_warp %.2f", warp_interval(base, base + 31));
  endtask

  // SUSTAINED

  task automatic run_sustained();
    int start;
    int base;
    int next_warp;
    int first_latency;
    int last_latency;
    int order [32];

    preload_reserved(1024, 1);
    wait_records(2000);
    start = cycle + 4;
    base = warps_drained;
    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++) begin
      plan_from_reserved(32);
      plan_not_before = start + 10 * w;
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 32; lane++)
        warp_slots[w][lane] = plan_slot[lane];
      queue_warp(random_warp_id());
    end
    next_warp = 32;
    while (next_warp < 48) begin
      tick(1);
      if (warps_drained - base > next_warp - 32) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 32; lane++)
          order[lane] = warp_slots[next_warp - 32][lane];
        order.shuffle();
        clear_plan();
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 32; lane++) begin
          plan_active[lane] = 1'b1;
          plan_kind[lane] = KIND_NEW;
          plan_slot[lane] = order[lane];
          plan_size[lane] = 1;
        end
        plan_not_before = start + 10 * next_warp;
        queue_warp(random_warp_id());
        next_warp++;
      end
    end
    wait_idle(5000);

    // a warp every 10 edges must not build a backlog
    first_latency = drained_cycle[base] - start;
    last_latency = drained_cycle[base + 47] - (start + 470);
    $display("sustained: first warp drained %0d edges after its slot, last warp %0d, %.2f edges a warp",
             first_latency, last_latency, warp_interval(base, base + 47));
    if (last_latency > first_latency + 30)
      fail($sformatf("one warp every 10 edges not sustained: the last warp drained %0d edges late against %0d for the first",
                     last_latency, first_latency));
  endtask

  // PEAK

  task automatic run_peak();
    int start_ns;
    int streamed;
    int planned;
    int s;

    preload_reserved(512, -1);
    wait_records(2000);
    start_ns = int'($realtime);
    streamed = 0;
    planned = 0;
    while (planned < 48) begin
      tick(1);
      while (streamed < 48 * 32 - 512 && lane_queue[0].size() + lane_queue[1].size() < 8) begin
        s = free_slot();
        if (s < 0)
          break;
        queue_record(s, $urandom_range(3, 0));
        reserved_slots.push_back(s);
        streamed++;
      end
      if (reserved_slots.size() >= 32) begin
        plan_from_reserved(32);
        fix_reserved_sizes();
        queue_warp(random_warp_id());
        planned++;
      end
    end
    wait_records(5000);
    $display("FIGURE peak_start_ns %0d", start_ns);
    $display("FIGURE peak_end_ns %0d", int'($realtime));
  endtask

  // RANDOM

  task automatic random_traffic(input int warps, input int min_lines, input bit errors);
    int kind;
    int active_pct;
    int b;
    while (warps_planned < warps || lines_planned < min_lines) begin
      tick(1);
      if (lane_queue[0].size() + lane_queue[1].size() > 12 || beat_queue.size() > 8)
        continue;
      kind = $urandom_range(99, 0);
      bank_filter = 8'hFF;
      if (kind < 8)
        active_pct = 0;
      else if (kind < 16)
        active_pct = 3;
      else if (kind < 24)
        active_pct = 100;
      else
        active_pct = 30 + $urandom_range(60, 0);
      if (chance(20) != 0) begin
        b = $urandom_range(7, 0);
        bank_filter = 8'(1 << b) | 8'(1 << ((b + 1) % 8));
      end
      if (!plan_random_warp(active_pct, 15)) begin
        bank_filter = 8'hFF;
        continue;
      end
      bank_filter = 8'hFF;
      if (active_pct == 3 && chance(50) != 0 && free_slot() >= 0) begin
        clear_plan();
        b = $urandom_range(31, 0);
        plan_active[b] = 1'b1;
        plan_slot[b] = free_slot();
        plan_size[b] = $urandom_range(3, 0);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        plan_gap[k] = chance(30) != 0 ? $urandom_range(6, 1) : 0;
      if (errors && chance(10) != 0)
        plan_error_beat = $urandom_range(3, 1);
      queue_warp(random_warp_id());
    end
  endtask

  task automatic run_random();
    drain_mode = 1;
    drain_ready_pct = 60;
    record_gap_pct = 20;
    record_gap_max = 4;
    record_lane_mode = 1;
    slot_limit = 384;
    random_traffic(70, 300, 1'b1);
    if (lines_planned <= 256)
      fail("random run used too few staging lines to wrap the ring");
  endtask

  // CORNERS

  task automatic corner_mixed_warps();
    int s;
    // 31 two-word records and one one-word record, ending inside the last line
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      clear_plan();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 32; lane++) begin
        plan_active[lane] = 1'b1;
        plan_slot[lane] = free_slot();
        slot_lock[plan_slot[lane]]++;
        plan_size[lane] = (lane == (variant == 0 ? 31 : 7)) ? 0 : 1;
      end
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 32; lane++)
        slot_lock[plan_slot[lane]]--;
      queue_warp(random_warp_id());

      // one active lane
      clear_plan();
      s = (variant == 0) ? 13 : 31;
      plan_active[s] = 1'b1;
      plan_slot[s] = free_slot();
      plan_size[s] = (variant == 0) ? 2 : 0;
      queue_warp(random_warp_id());

      // no active lane, twice
      clear_plan();
      queue_warp(random_warp_id());
      clear_plan();
      queue_warp(random_warp_id());
    end
    wait_idle(3000);
  endtask

  // Quiet-pipeline warps with gaps between the index beats: 16, 8, 8 and 8 words, each
  // beat's reads in distinct banks.
  task automatic corner_gaps();
    int lane;
    int s;
    latency_check = 1'b1;
    /*verilator unroll_disable*/
    for (int gap = 0; gap <= 20; gap++) begin
      clear_plan();
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        plan_active[i] = 1'b1;
        plan_size[i] = 1;
        bank_filter = 8'(1 << i);
        plan_slot[i] = free_slot();
        slot_lock[plan_slot[i]]++;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        lane = 8 + 2 * i;
        plan_active[lane] = 1'b1;
        plan_size[lane] = 1;
        bank_filter = 8'(1 << (2 * i));
        plan_slot[lane] = free_slot();
        slot_lock[plan_slot[lane]]++;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        lane = 16 + i;
        plan_active[lane] = 1'b1;
        plan_size[lane] = 0;
        bank_filter = 8'(1 << i);
        plan_slot[lane] = free_slot();
        slot_lock[plan_slot[lane]]++;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 2; i++) begin
        lane = 24 + 3 * i;
        plan_active[lane] = 1'b1;
        plan_size[lane] = 3;
        bank_filter = 8'(1 << (4 * i));
        plan_slot[lane] = free_slot();
        slot_lock[plan_slot[lane]]++;
      end
      bank_filter = 8'hFF;
      /*verilator unroll_disable*/
      for (lane = 0; lane < 32; lane++)
        if (plan_active[lane])
          slot_lock[plan_slot[lane]]--;
      /*verilator unroll_disable*/
      for (int b = 1; b < 4; b++)
        plan_gap[b] = gap;

      // records first, so that only the index gaps set the timing
      /*verilator unroll_disable*/
      for (lane = 0; lane < 32; lane++) begin
        if (plan_active[lane]) begin
          queue_record(plan_slot[lane], plan_size[lane]);
          plan_kind[lane] = KIND_RESERVED;
        end
      end
      wait_records(500);
      tick(4);
      queue_warp(random_warp_id());
      wait_idle(500);
    end
    latency_check = 1'b0;
  endtask

  // Both lanes write four-word records to banks 0 and 1 while each index beat names the two
  // records of the cycle before.
  task automatic corner_bank_hammer();
    int lane;
    int target;
    slot_limit = 512;
    bank_filter = 8'h01;
    record_lane_mode = 0;
    target = warps_planned + 12;
    while (warps_planned < target) begin
      tick(1);
      if (free_slot_count() < 8 || lane_queue[0].size() + lane_queue[1].size() > 4)
        continue;
      clear_plan();
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 2; i++) begin
          lane = 8 * b + 3 * i;
          plan_active[lane] = 1'b1;
          plan_size[lane] = 3;
          plan_slot[lane] = free_slot();
          slot_lock[plan_slot[lane]]++;
        end
      end
      /*verilator unroll_disable*/
      for (lane = 0; lane < 32; lane++)
        if (plan_active[lane])
          slot_lock[plan_slot[lane]]--;
      queue_warp(random_warp_id());
    end
    bank_filter = 8'hFF;
    slot_limit = SLOTS;
    wait_idle(3000);
  endtask

  task automatic corner_late_beats();
    latency_check = 1'b1;

    // eight one-word records, then three empty beats 100 edges later
    clear_plan();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      plan_active[i] = 1'b1;
      plan_size[i] = 0;
      plan_slot[i] = free_slot();
      queue_record(plan_slot[i], 0);
      plan_kind[i] = KIND_RESERVED;
    end
    plan_gap[1] = 100;
    wait_records(200);
    queue_warp(random_warp_id());
    wait_idle(500);

    // one one-word record a beat, beats 8 edges apart
    clear_plan();
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      plan_active[8 * b + b] = 1'b1;
      plan_size[8 * b + b] = 0;
      plan_slot[8 * b + b] = free_slot();
      queue_record(plan_slot[8 * b + b], 0);
      plan_kind[8 * b + b] = KIND_RESERVED;
      plan_gap[b] = (b == 0) ? 0 : 7;
    end
    wait_records(200);
    queue_warp(random_warp_id());
    wait_idle(500);
    latency_check = 1'b0;
  endtask

  // HELD BANK PAIR
  // One lane streaming four-word records into bank HOLD_BANK keeps a write queued in that bank and
  // the next in every cycle. Reads of the pair wait for the end of the stream and are then picked
  // together, while the rest of the warp goes ahead.

  localparam int HOLD_BANK = 2;
  localparam int HOLD_RECORDS = 40;

  function automatic logic [7:0] banks_off_hold(input int size);
    logic [7:0] banks;
    banks = ~(8'(1 << HOLD_BANK) | 8'(1 << ((HOLD_BANK + 1) % 8)));
    if (size >= 2)
      banks &= ~8'(1 << ((HOLD_BANK + 7) % 8));
    return banks;
  endfunction

  // Plans a record written ahead for lane 8b+i, with read A in the given bank, or with both reads
  // off the held pair for a bank below 0.
  function automatic void plan_written(input int lane, input int size, input int bank);
    plan_active[lane] = 1'b1;
    plan_size[lane] = size;
    bank_filter = (bank < 0) ? banks_off_hold(size) : 8'(1 << bank);
    plan_slot[lane] = free_slot();
    bank_filter = 8'hFF;
    if (plan_slot[lane] < 0)
      fail("no free slot for a planned record");
    queue_record(plan_slot[lane], size);
    plan_kind[lane] = KIND_RESERVED;
  endfunction

  function automatic void queue_hold(input int count);
    int s;
    record_lane_mode = 3;
    bank_filter = 8'(1 << HOLD_BANK);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      s = free_slot();
      if (s < 0)
        fail("no free slot for the bank hold");
      queue_record(s, 3);
      slot_lock[s]--;
    end
    bank_filter = 8'hFF;
    record_lane_mode = 2;
  endfunction

  // Line L holds back words 0 and 1 in one bank of the pair, line L+3 words 50 and 51 (a beat of
  // their own) in the other. Both lines then have a row of macro 0 ready in the same cycle, and the
  // older line must be written first. Rounds of five lines put line L in every line buffer.
  task automatic corner_release_order();
    record_lane_mode = 2;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      clear_plan();
      plan_written(0, 1, HOLD_BANK);
      /*verilator unroll_disable*/
      for (int i = 1; i < 8; i++)
        plan_written(i, 3, -1);
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++)
        plan_written(8 + i, 3, -1);
      plan_written(16, 1, (HOLD_BANK + 1) % 8);
      wait_records(500);
      tick(4);
      queue_hold(HOLD_RECORDS);
      queue_warp(random_warp_id());
      wait_idle(1000);

      // one more line
      clear_plan();
      plan_written(0, 0, -1);
      queue_warp(random_warp_id());
      wait_idle(500);
    end
    record_lane_mode = 0;
  endtask

  // Beat 1 places lane 1 (two words) at positions 12-13 of line L and lane 5 (four words) at
  // positions 9-12 of line L+1, both held. Word 12 of lane 5 must wait for lane 1 although word 11
  // waits on another read, or both reach position 12 in one cycle. Each round takes two window rows,
  // so three rounds put beat 1 in every row.
  task automatic corner_position_chain();
    record_lane_mode = 2;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      clear_plan();
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        plan_written(i, 1, -1);
      plan_written(8, 3, -1);
      plan_written(9, 1, HOLD_BANK);
      plan_written(10, 3, -1);
      plan_written(11, 3, -1);
      plan_written(12, 2, -1);
      plan_written(13, 3, HOLD_BANK);
      wait_records(500);
      tick(4);
      queue_hold(HOLD_RECORDS);
      queue_warp(random_warp_id());
      wait_idle(1000);
    end
    record_lane_mode = 0;
  endtask

  // Lanes first to first + count - 1 take the given number of words off the held pair, up to four
  // a lane, and the lanes left over stay idle.
  function automatic void plan_filler(input int first, input int count, input int words);
    int left;
    int take;
    left = words;
    /*verilator unroll_disable*/
    for (int lane = first; lane < first + count; lane++) begin
      take = (left > 4) ? 4 : left;
      if (take > 0)
        plan_written(lane, take - 1, -1);
      left -= take;
    end
    if (left != 0)
      fail("bench could not place the filler words");
  endfunction

  // First position of line L that can take the older read in the given lane while the filler
  // fits, or -1.
  function automatic int held_position(input int lane, input int word, input int older_lane);
    /*verilator unroll_disable*/
    for (int position = word; position < 16; position++)
      if (position - word <= 4 * lane && position <= 4 * older_lane && 15 - position <= 4 * (7 - older_lane))
        return position;
    return -1;
  endfunction

  // The older read is a one-word record at position p of line L in bank HOLD_BANK. The younger
  // read is that of word k of lane j in the next beat, which lands at position p of line L+1 from
  // the next bank, and no other word of it meets a held word. Both banks free at the same edge at
  // the end of the stream, and the younger read must still wait a cycle for the older one, or both
  // words reach one network output. Beat 0 fills line L, with the older record in lane j where
  // the layout allows. Each warp takes two window rows, so three rounds put the pair in every row.
  task automatic corner_held_successor();
    int older_lane;
    int candidate;
    int position;
    record_lane_mode = 2;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++) begin
      /*verilator unroll_disable*/
      for (int word = 0; word < 4; word++) begin
        older_lane = -1;
        /*verilator unroll_disable*/
        for (int distance = 0; distance < 8 && older_lane < 0; distance++) begin
          /*verilator unroll_disable*/
          for (int side = -1; side <= 1 && older_lane < 0; side += 2) begin
            candidate = lane + side * distance;
            if (candidate >= 0 && candidate < 8 && held_position(lane, word, candidate) >= 0)
              older_lane = candidate;
          end
        end
        if (older_lane < 0)
          fail($sformatf("bench has no layout for lane %0d word %0d", lane, word));
        position = held_position(lane, word, older_lane);

        /*verilator unroll_disable*/
        for (int round = 0; round < 3; round++) begin
          clear_plan();
          plan_filler(0, older_lane, position);
          plan_written(older_lane, 0, HOLD_BANK);
          plan_filler(older_lane + 1, 7 - older_lane, 15 - position);
          plan_filler(8, lane, position - word);
          plan_written(8 + lane, word, (word < 2) ? (HOLD_BANK + 1) % 8 : HOLD_BANK);
          wait_records(500);
          tick(4);
          queue_hold(HOLD_RECORDS);
          queue_warp(random_warp_id());
          wait_idle(1000);
        end
      end
    end
    record_lane_mode = 0;
  endtask

  // Four window rows and six lines, which brings a history and test warp pair (five rows, two
  // lines) back to the same row and line buffer.
  task automatic queue_realign();
    clear_plan();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      plan_written(i, 3, -1);
      plan_written(8 + i, 3, -1);
    end
    queue_warp(random_warp_id());
    /*verilator unroll_disable*/
    for (int w = 0; w < 2; w++) begin
      clear_plan();
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        plan_written(i, 3, -1);
      queue_warp(random_warp_id());
    end
    wait_idle(1000);
  endtask

  // The test warp ends beat 1 with a record of the given lane just short of position 4, held, and
  // puts its next word at position 4. The history warp leaves the last word at position 4 in the
  // same window row, in that lane or in another one. From an idle block at the same alignment the
  // test warp must drain at the same edge after either history.
  task automatic corner_stale_cover();
    int drained [2];
    int start;
    int other;
    /*verilator unroll_disable*/
    for (int lane = 1; lane < 8; lane++) begin
      other = (lane == 7) ? 6 : lane + 1;
      /*verilator unroll_disable*/
      for (int words = 1; words <= 3; words++) begin
        /*verilator unroll_disable*/
        for (int history = 0; history < 2; history++) begin
          record_lane_mode = 2;
          clear_plan();
          plan_written(0, 3, 4);
          plan_written((history == 0) ? other : lane, 0, 5);
          plan_written(8, 0, 6);
          queue_warp(random_warp_id());
          wait_idle(500);

          clear_plan();
          plan_written(0, 3 - words, 4);
          plan_written(8 + lane, words - 1, HOLD_BANK);
          plan_written(16, 1, 5);
          wait_records(200);
          tick(8);
          start = cycle;
          plan_not_before = start + 4;
          queue_hold(HOLD_RECORDS / 2);
          queue_warp(random_warp_id());
          wait_idle(500);
          drained[history] = drained_cycle[(warps_drained - 1) % 8192] - start;
          queue_realign();
        end
        if (drained[0] != drained[1])
          fail($sformatf("test warp drained %0d edges after its start after one history and %0d after the other (lane %0d, %0d words)",
                         drained[0], drained[1], lane, words));
      end
    end
    record_lane_mode = 0;
  endtask

  task automatic run_corners();
    corner_mixed_warps();
    corner_gaps();
    corner_bank_hammer();
    corner_late_beats();
    corner_release_order();
    corner_position_chain();
    corner_held_successor();
    corner_stale_cover();
  endtask

  // REGISTERS

  function automatic int drained_since(input int first, input int from_cycle);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int w = first; w < warps_drained; w++)
      if (drained_cycle[w % 8192] >= from_cycle)
        count++;
    return count;
  endfunction

  // A lone record keeps STATUS.busy set from its take until its row leaves the bank write
  // register, which is two edges. A read samples the bit at one core edge, so the take is swept
  // over the edges after the request and exactly two adjacent takes must read busy.
  bit sweep_queued = 1'b0;

  task automatic check_record_busy();
    int first;
    int count;
    int s;
    first = -1;
    count = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 16; offset++) begin
      s = free_slot();
      if (s < 0)
        fail("no free slot for the busy sweep");
      sweep_queued = 1'b0;
      @(negedge clk_reg);
      fork
        begin
          tick(offset);
          queue_record(s, 0);
          slot_lock[s]--;
          sweep_queued = 1'b1;
        end
      join_none
      reg_access(1'b0, ADDR_STATUS, '0, 1'b1);
      if (reg_result[STATUS_BUSY]) begin
        if (first < 0)
          first = offset;
        else if (offset != first + count)
          fail($sformatf("STATUS.busy read for takes at sweep offsets %0d and %0d, but not between", first, offset));
        count++;
      end
      while (!sweep_queued)
        tick(1);
      wait_records(100);
      tick(8);
    end
    $display("registers: STATUS.busy read for %0d of 16 record takes swept past the sample edge", count);
    if (count != 2)
      fail($sformatf("STATUS.busy read for %0d adjacent record takes, expected 2 (take to bank write)", count));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int first;
    int low;
    int high;
    int request;
    int acknowledge;

    check_reset_values();

    // read and write
    reg_store(ADDR_WARP_COUNT, 32'hA5A5_1234);
    reg_expect(ADDR_WARP_COUNT, 32'hA5A5_1234, '1);
    reg_store(ADDR_ERROR_COUNT, 32'h5A5A_4321);
    reg_expect(ADDR_ERROR_COUNT, 32'h5A5A_4321, '1);
    reg_store(ADDR_BIST_CONTROL, 32'h0000_0ABC);
    reg_expect(ADDR_BIST_CONTROL, 32'h0000_0ABC, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_store(ADDR_BIST_CONTROL, 32'h0000_0543);
    reg_expect(ADDR_BIST_CONTROL, 32'h0000_0543, 32'h0001_0FFF);
    reg_store(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h0, 32'h1);
    reg_store(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1);

    // read-only registers ignore writes
    reg_store(ADDR_ID, 32'h0);
    reg_store(ADDR_STATUS, 32'hF);
    reg_store(ADDR_BIST_RESULT, 32'hFFF);
    reg_expect(ADDR_ID, ID_VALUE, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
    reg_expect(ADDR_BIST_RESULT, 32'h0, '1);

    // low address bits are ignored
    reg_store(ADDR_WARP_COUNT | 16'h3, 32'h0000_0077);
    reg_expect(ADDR_WARP_COUNT | 16'h1, 32'h0000_0077, '1);

    // unmapped addresses read 0 and writes to them land nowhere
    /*verilator unroll_disable*/
    for (int bit_index = 5; bit_index < 16; bit_index++) begin
      reg_store(ADDR_CONTROL ^ 16'(1 << bit_index), 32'h0);
      reg_store(ADDR_WARP_COUNT ^ 16'(1 << bit_index), 32'hDEAD_0000 + bit_index);
    end
    reg_store(16'h001C, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h1, '1);
    reg_expect(ADDR_WARP_COUNT, 32'h0000_0077, '1);
    reg_expect(16'h001C, 32'h0, '1);
    reg_expect(16'h0024, 32'h0, '1);
    reg_expect(16'h0104, 32'h0, '1);
    reg_expect(16'h8000, 32'h0, '1);
    reg_expect(16'hFFFC, 32'h0, '1);

    // counters count from a written value and wrap
    reg_store(ADDR_WARP_COUNT, 32'hFFFF_FFFE);
    expected_warp_count = 32'hFFFF_FFFE;
    reg_store(ADDR_ERROR_COUNT, 32'hFFFF_FFFF);
    expected_error_count = 32'hFFFF_FFFF;
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++)
      queue_random_warp(40, (w < 2) ? w + 1 : -1);
    wait_idle(2000);
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
    reg_expect(ADDR_ERROR_COUNT, expected_error_count, '1);

    // STATUS.busy from a record take to its bank write
    check_record_busy();

    // STATUS.busy while a drain beat waits
    drain_mode = 2;
    queue_random_warp(50, -1);
    while (beat_queue.size() != 0 || index_busy)
      tick(1);
    tick(30);
    reg_expect(ADDR_STATUS, 32'h1, '1);

    // port enable cleared with work in flight: readies drop, the drain goes on
    reg_store(ADDR_CONTROL, 32'h0);
    ports_closed = 1'b1;
    stall_check = 1'b0;
    first = records_accepted;
    queue_random_warp(60, -1);
    drain_mode = 0;
    tick(80);
    if (records_accepted != first)
      fail("records accepted with the ports closed");
    if (warp_head != warp_tail)
      fail("work accepted before the ports closed did not drain");
    ports_closed = 1'b0;
    stall_check = 1'b1;
    reg_store(ADDR_CONTROL, 32'h1);
    wait_idle(2000);
    reg_expect(ADDR_STATUS, 32'h0, '1);

    // A write that meets a stream of increments must give the written value plus the warps
    // drained from some edge between the request and the acknowledge. The window opens a few
    // edges early for the pipeline between the drain port and the counter.
    drain_mode = 2;
    /*verilator unroll_disable*/
    for (int w = 0; w < 24; w++) begin
      clear_plan();
      queue_warp(random_warp_id());
    end
    tick(60);
    drain_mode = 0;
    first = warps_drained;
    reg_store(ADDR_WARP_COUNT, 32'd1000);
    request = reg_request_cycle;
    acknowledge = reg_ack_cycle;
    wait_idle(2000);
    reg_load(ADDR_WARP_COUNT, value);
    low = drained_since(first, acknowledge);
    high = drained_since(first, request - 4);
    $display("registers: WARP_COUNT %0d after a write of 1000 met by %0d to %0d later increments", value, low, high);
    if (value < 32'd1000 + low || value > 32'd1000 + high)
      fail($sformatf("WARP_COUNT %0d after a write of 1000 and %0d to %0d later increments", value, low, high));
    if (high == low)
      fail("no increment fell inside the write window");
    expected_warp_count = value;
  endtask

  // BIST

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] expected_result;
    int start_cycle;
    int polls;
    int taken;

    expected_result = 32'h0;
    if (mem_fault == "staging")
      expected_result = 32'h0000_0F00;
    else if (mem_fault == "buffer")
      expected_result = 32'h0000_00FF;

    // a start with traffic in flight is refused
    drain_mode = 2;
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++)
      queue_random_warp(50, -1);
    while (beat_queue.size() != 0 || index_busy)
      tick(1);
    tick(20);
    reg_store(ADDR_BIST_CONTROL, 32'h0001_0FFF);
    reg_expect(ADDR_STATUS, 32'h9, '1);
    drain_mode = 0;
    wait_idle(2000);
    reg_expect(ADDR_STATUS, 32'h8, '1);

    // an accepted start closes every port for the whole run
    reg_store(ADDR_BIST_CONTROL, 32'h0001_0FFF);
    start_cycle = reg_ack_cycle;
    /*verilator unroll_disable*/
    for (int s = 0; s < SLOTS; s++)
      slot_valid[s] = 1'b0;
    ports_closed = 1'b1;
    stall_check = 1'b0;
    taken = records_accepted;
    queue_random_warp(30, -1);
    reg_load(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_REFUSED] !== 1'b0)
      fail($sformatf("STATUS %08h during BIST, expected busy with the refusal cleared", status));
    while (int'(cycle) < start_cycle + MARCH_CYCLES - 200)
      tick(1);
    if (records_accepted != taken)
      fail("record accepted during BIST");
    ports_closed = 1'b0;
    polls = 0;
    do begin
      reg_load(ADDR_STATUS, status);
      polls++;
      if (polls > 200)
        fail("BIST never finished");
    end while (status[STATUS_BIST_BUSY]);
    if (status[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS %08h after BIST, expected done", status));
    reg_expect(ADDR_BIST_RESULT, expected_result, '1);
    reg_expect(ADDR_BIST_CONTROL, 32'h0000_0FFF, '1);
    $display("bist: done %0d edges after the acknowledge of the start, BIST_RESULT %03h",
             int'(cycle) - start_cycle, expected_result);
    stall_check = 1'b1;
    bist_cut_by_reset(expected_result);

    // traffic after BIST
    wait_idle(2000);
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++)
      queue_random_warp(60, -1);
  endtask

  // BIST CUT BY A CORE RESET
  // A core reset that meets one of the last edges of a BIST run must leave nothing of that run
  // behind: the next accepted start runs its full length. The length of a run is measured at
  // the ports, from the edge at which the readies fall after its start to the edge at which they
  // rise at its end. Each later run is cut by a core reset first seen at one of its last
  // BIST_CUT_EDGES edges, the last of them the edge at which its readies would rise, one offset
  // to a run. Each run after a reset must keep the readies low until it is itself cut, and the
  // last one, which is not cut, must take the measured length.

  localparam int BIST_CUT_EDGES = 5;        // resets 4, 3, 2, 1 and 0 edges before the readies would rise

  int ready_fall_edge = -1;                 // last edge after which every ready was low
  int ready_rise_edge = -1;                 // last edge after which a ready was high
  bit ready_seen_open = 1'b0;

  always @(negedge clk_core) begin
    if (rec0_ready || rec1_ready || idx_ready) begin
      if (!ready_seen_open)
        ready_rise_edge = cycle;
      ready_seen_open = 1'b1;
    end else begin
      if (ready_seen_open)
        ready_fall_edge = cycle;
      ready_seen_open = 1'b0;
    end
  end

  // Writes a BIST start for all twelve macros and returns the edge at which the readies fell.
  task automatic bist_start_all(output int fall_edge);
    int previous_fall;
    logic [31:0] status;
    previous_fall = ready_fall_edge;
    if (!ready_seen_open)
      fail("readies low before a BIST start on an idle block");
    reg_store(ADDR_BIST_CONTROL, 32'h0001_0FFF);
    if (ready_fall_edge == previous_fall)
      fail("readies did not fall for a BIST start");
    fall_edge = ready_fall_edge;
    ports_closed = 1'b1;
    stall_check = 1'b0;
    reg_load(ADDR_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS %08h during a BIST run, expected busy and not done", status));
  endtask

  // Waits with the readies low until the falling edge after edge last_edge.
  task automatic bist_hold_closed(input int fall_edge, input int last_edge);
    while (int'(cycle) < last_edge) begin
      @(negedge clk_core);
      if (rec0_ready || rec1_ready || idx_ready)
        fail($sformatf("readies rose %0d edges into a BIST run, expected closed until edge %0d of it",
                       int'(cycle) - fall_edge, last_edge - fall_edge));
    end
  endtask

  // Follows a completed BIST run on an idle block, whose ready edges give the length.
  task automatic bist_cut_by_reset(input logic [31:0] expected_result);
    int fall_edge;
    int length;
    int cut_edge;

    length = ready_rise_edge - ready_fall_edge;
    $display("bist: the readies are low for %0d edges of a BIST run", length);
    if (!ready_seen_open || length < MARCH_CYCLES || length > MARCH_CYCLES + 20)
      fail($sformatf("BIST run of %0d edges, expected %0d operations and a short drain", length, MARCH_CYCLES));

    // runs cut by a core reset at each of the last edges
    bist_start_all(fall_edge);
    /*verilator unroll_disable*/
    for (int offset = BIST_CUT_EDGES - 1; offset >= 0; offset--) begin
      cut_edge = fall_edge + length - offset;
      bist_hold_closed(fall_edge, cut_edge - 1);
      #(0.2 * period_ns);
      rst_core_n = 1'b0;
      #(25.0);
      @(negedge clk_reg);
      #0.2;
      ports_closed = 1'b0;
      stall_check = 1'b1;
      rst_core_n = 1'b1;
      tick(6);
      check_reset_values();
      $display("bist: core reset first seen at edge %0d of a %0d-edge BIST run", cut_edge - fall_edge, length);
      bist_start_all(fall_edge);
    end

    // the last run is not cut
    bist_hold_closed(fall_edge, fall_edge + length - 1);
    ports_closed = 1'b0;
    @(negedge clk_core);
    #(0.1 * period_ns);                     // after the ready monitor at the same falling edge
    if (!ready_seen_open || ready_rise_edge != fall_edge + length)
      fail($sformatf("readies still low at edge %0d of a BIST run after core resets, the first run rose at %0d",
                     int'(cycle) - fall_edge, length));
    stall_check = 1'b1;
    reg_expect(ADDR_STATUS, 32'h4, '1);
    reg_expect(ADDR_BIST_RESULT, expected_result, '1);
    reg_expect(ADDR_BIST_CONTROL, 32'h0000_0FFF, '1);
  endtask

  // RESETS

  // Warp for the first edge after a release: beat 0 is empty, so it can be offered at once,
  // and beats 1 to 3 name records offered on both lanes at the same edge.
  function automatic void queue_release_warp();
    int lane;
    record_lane_mode = 0;
    clear_plan();
    /*verilator unroll_disable*/
    for (int b = 1; b < 4; b++) begin
      lane = 8 * b + b;
      plan_active[lane] = 1'b1;
      plan_size[lane] = $urandom_range(3, 0);
      plan_slot[lane] = free_slot();
      slot_lock[plan_slot[lane]]++;
    end
    /*verilator unroll_disable*/
    for (int b = 1; b < 4; b++)
      slot_lock[plan_slot[8 * b + b]]--;
    queue_warp(random_warp_id());
  endfunction

  task automatic expect_offers_at_release();
    if (!(lane_busy[0] && lane_busy[1] && index_busy))
      fail($sformatf("bench has no record or index beat offered at the reset release (%0d %0d %0d)", lane_busy[0], lane_busy[1], index_busy));
    reopen_records = records_accepted;
    reopen_beats = beats_accepted;
    ready_reopen_limit = cycle + 8;
  endtask

  // Core reset alone in mid-traffic.
  task automatic core_reset_mid_traffic();
    drain_mode = 1;
    queue_random_warp(70, -1);
    queue_random_warp(70, -1);
    tick($urandom_range(40, 10));
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    tick(4);
    if (!(warp_head == warp_tail && lane_queue[0].size() == 0 && beat_queue.size() == 0))
      fail("bench did not flush on the core reset");
    drain_mode = 0;
    queue_release_warp();
    tick(30);

    @(negedge clk_reg);
    #0.2;
    rst_core_n = 1'b1;
    expect_offers_at_release();
    reg_access_at_release(1'b0, ADDR_CONTROL, '0);
    if (reg_result !== 32'h1)
      fail($sformatf("CONTROL read %08h after the core reset", reg_result));
    wait_idle(2000);
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
  endtask

  // Register reset alone while a write is in flight: the datapath keeps going.
  task automatic reg_reset_mid_access();
    logic [31:0] value;
    drain_mode = 1;
    reg_store(ADDR_ERROR_COUNT, 32'h0);

    // records go first, so that index beats are still offered when the ports close
    record_lane_mode = 1;
    /*verilator unroll_disable*/
    for (int w = 0; w < 6; w++)
      queue_random_warp(70, -1);
    wait_records(1000);
    fork
      reg_access(1'b1, ADDR_ERROR_COUNT, 32'h0000_0007, 1'b0);
    join_none
    #(reg_period_ns * 2 + 0.7);
    reg_abort = 1'b1;
    rst_reg_n = 1'b0;
    wait (!reg_busy);
    reg_abort = 1'b0;
    tick(4);
    queue_release_warp();
    #(30.0);
    @(negedge clk_reg);
    #0.2;
    rst_reg_n = 1'b1;
    expect_offers_at_release();
    reg_access_at_release(1'b0, ADDR_CONTROL, '0);
    if (reg_result !== 32'h1)
      fail($sformatf("CONTROL read %08h after the register reset", reg_result));
    wait_idle(3000);
    reg_load(ADDR_ERROR_COUNT, value);
    if (value !== 32'h0 && value !== 32'h7)
      fail($sformatf("ERROR_COUNT %08h after a write of 7 cut by the register reset", value));
    expected_error_count = value;
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
  endtask

  task automatic run_reset();
    measure_reg_latency();
    core_reset_mid_traffic();
    reg_reset_mid_access();
    run_reset_delay();
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++)
      queue_random_warp(70, -1);
  endtask

  // RESET_MIN

  localparam real RESET_MIN_NS = 20.0;

  // kind 0 core reset alone, 1 register reset alone, 2 both
  task automatic pulse_reset(input int kind);
    int release_edge;
    if (kind != 0)
      reg_abort = 1'b1;
    if (kind != 1)
      rst_core_n = 1'b0;
    if (kind != 0)
      rst_reg_n = 1'b0;
    #(RESET_MIN_NS);
    if (kind == 2 && chance(50) != 0) begin
      rst_reg_n = 1'b1;
      #(1.3);
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
    end

    // a request held through a core reset, or else a fresh one raised at the release
    release_edge = reg_edges;
    if (reg_busy && !reg_abort) begin
      wait (!reg_busy);
      check_release_latency(release_edge);
    end else begin
      if (reg_busy)
        fail("bench still has a register access running at the reset release");
      reg_abort = 1'b0;
      reg_access_at_release(1'b0, ADDR_ID, '0);
      if (reg_result !== ID_VALUE)
        fail($sformatf("ID read %08h at the reset release", reg_result));
    end
    reg_abort = 1'b0;
  endtask

  task automatic random_start_state();
    logic [31:0] value;
    drain_mode = 1;
    reg_store(ADDR_BIST_CONTROL, 32'($urandom_range(32'hFFF, 1)));
    value = $urandom();
    reg_store(ADDR_ERROR_COUNT, value);
    expected_error_count = value;
    value = $urandom();
    reg_store(ADDR_WARP_COUNT, value);
    expected_warp_count = value;
    reg_store(ADDR_CONTROL, 32'h1);
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++)
      queue_random_warp(60, (chance(50) != 0) ? 2 : -1);
    tick($urandom_range(120, 5));
    // The odd 3 ps keeps the reset release off every clk_reg edge, so the edges after it count alike.
    #(0.173 * period_ns + 0.01 * $urandom_range(60, 0));
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    int length;

    measure_reg_latency();

    // each kind from a random start state
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      random_start_state();
      pulse_reset(kind);
      tick(4);
      if (kind == 1) begin
        reg_expect(ADDR_ID, ID_VALUE, '1);
        wait_idle(3000);
        reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
        reg_expect(ADDR_ERROR_COUNT, expected_error_count, '1);
      end else begin
        check_reset_values();
      end
      wait_idle(3000);
    end

    // length of a clean transfer in clk_reg cycles
    @(negedge clk_reg);
    fork
      reg_access(1'b1, ADDR_WARP_COUNT, 32'h0, 1'b1);
    join_none
    length = 0;
    do begin
      @(negedge clk_reg);
      length++;
    end while (reg_busy);
    expected_warp_count = 32'h0;
    $display("reset_min: a register transfer takes %0d clk_reg cycles", length);

    // a reset asserted in each cycle of a transfer
    previous = 32'h0;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      /*verilator unroll_disable*/
      for (int step = 0; step <= length; step++) begin
        written = 32'hC0DE_0000 + 32'(16 * kind + step);
        @(negedge clk_reg);
        fork
          reg_access(1'b1, ADDR_WARP_COUNT, written, 1'b1);
        join_none
        #(reg_period_ns * step + 0.9 + 0.37 * (step % 3));
        pulse_reset(kind);
        reg_load(ADDR_WARP_COUNT, value);
        if (kind == 1 && value !== previous && value !== written)
          fail($sformatf("WARP_COUNT %08h after a register reset in cycle %0d of a write of %08h", value, step, written));
        if (kind == 0 && value !== 32'h0 && value !== written)
          fail($sformatf("WARP_COUNT %08h after a core reset in cycle %0d of a write of %08h", value, step, written));
        if (kind == 2 && value !== 32'h0)
          fail($sformatf("WARP_COUNT %08h after both resets in cycle %0d of a write of %08h", value, step, written));
        previous = value;
      end
    end
    check_reset_values();
    expected_warp_count = 32'h0;
    expected_error_count = 32'h0;

    // traffic afterwards
    drain_mode = 1;
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++)
      queue_random_warp(70, -1);
  endtask

  // RESET_DELAY
  // The sender sees the ready pins through SENDER_PATH_NS of wire, and rst_reg_n falls
  // RESET_LEAD_NS before a rising edge at which a transfer is offered with its ready high.
  // The sender counts that transfer, so the block must take it as well.

  localparam real SENDER_PATH_NS = 0.3;     // within the 450 ps allowed outside the block
  localparam real RESET_LEAD_NS = 0.1;
  localparam int  DELAY_SLOT = 5;
  localparam int  OFFER_TIMEOUT = 200;      // falling clk_core edges to reach the offer

  int selected_case = 0;                    // 0 runs both cases

  function automatic void queue_record_on(input int lane, input int s, input int size, input logic [255:0] data);
    record_t item;
    item.slot = 10'(s);
    item.size = 2'(size);
    item.data = data;
    item.gap = 16'd0;
    lane_queue[lane].push_back(item);
    slot_pending[s]++;
    slot_lock[s]++;
  endfunction

  function automatic logic [255:0] marked_record(input logic [31:0] mark);
    logic [255:0] data;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      data[64 * k +: 64] = {mark, 32'(k)};
    return data;
  endfunction

  // Moves to RESET_LEAD_NS before the next rising clk_core edge, after the engine has driven
  // the inputs for that edge.
  task automatic lead_next_edge();
    @(negedge clk_core);
    #(period_ns / 2.0 - RESET_LEAD_NS);
  endtask

  task automatic hold_reg_reset();
    if (reg_busy)
      fail("bench has a register access running at the register reset");
    rst_reg_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge clk_reg);
    #0.2;
    rst_reg_n = 1'b1;
  endtask

  task automatic start_delay_case();
    reg_store(ADDR_ERROR_COUNT, 32'h0);
    expected_error_count = 32'h0;
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
  endtask

  task automatic end_delay_case(input int first_drained, input int warps);
    if (warps_drained - first_drained != warps)
      fail($sformatf("scoreboard saw %0d warps drained, expected %0d", warps_drained - first_drained, warps));
    reg_expect(ADDR_WARP_COUNT, expected_warp_count, '1);
    reg_expect(ADDR_ERROR_COUNT, expected_error_count, '1);
    reg_expect(ADDR_STATUS, 32'h0, '1);
  endtask

  // Six warps of four empty index beats, back to back, with the reset ahead of beat 2 of warp 3.
  task automatic delay_case_index();
    logic [5:0] first_warp;
    int first_beat;
    int first_drained;
    int first_drain_beat;
    int count;
    bit offered;

    start_delay_case();
    first_beat = beats_accepted;
    first_drained = warps_drained;
    first_drain_beat = drain_beats;
    first_warp = random_warp_id();
    /*verilator unroll_disable*/
    for (int w = 0; w < 6; w++) begin
      clear_plan();
      queue_warp(first_warp + 6'(w));
    end

    // beat 2 of warp 3 offered with idx_ready high
    count = 0;
    do begin
      lead_next_edge();
      offered = beats_accepted - first_beat == 14 && index_busy && snap_index_ready &&
                index_item.warp == first_warp + 6'd3;
      count++;
    end while (!offered && beats_accepted - first_beat <= 14 && count < OFFER_TIMEOUT);
    if (!offered)
      fail($sformatf("bench did not reach beat 2 of warp 3 offered with idx_ready high (%0d beats taken)",
                     beats_accepted - first_beat));
    hold_reg_reset();

    wait_idle(3000);
    if (beats_accepted - first_beat != 24)
      fail($sformatf("sender saw %0d index beats taken, expected 24", beats_accepted - first_beat));
    if (drain_beats - first_drain_beat != 6)
      fail($sformatf("scoreboard saw %0d drain beats, expected one for each empty warp", drain_beats - first_drain_beat));
    end_delay_case(first_drained, 6);
    $display("reset_delay: 24 index beats across the register reset, 6 warps drained");
  endtask

  // Record B overwrites record A in one slot, with the reset ahead of the edge that first
  // offers B, and a warp then reads the slot.
  task automatic delay_case_record();
    logic [255:0] record_a;
    logic [255:0] record_b;
    int first_record;
    int first_drained;
    int count;
    bit offered;

    start_delay_case();
    record_a = marked_record(32'hAAAAAAAA);
    record_b = marked_record(32'hBBBBBBBB);
    if (!slot_free(DELAY_SLOT))
      fail($sformatf("bench found slot %0d in use before the record case", DELAY_SLOT));
    first_drained = warps_drained;

    // record A, written and settled; no warp reads it
    queue_record_on(0, DELAY_SLOT, 1, record_a);
    slot_lock[DELAY_SLOT]--;
    wait_records(100);
    reg_expect(ADDR_STATUS, 32'h0, '1);

    // record B offered on lane 0 with rec0_ready high
    first_record = records_accepted;
    queue_record_on(0, DELAY_SLOT, 1, record_b);
    count = 0;
    do begin
      lead_next_edge();
      offered = records_accepted == first_record && lane_busy[0] && lane_item[0].data == record_b && snap_rec_ready[0];
      count++;
    end while (!offered && records_accepted == first_record && count < OFFER_TIMEOUT);
    if (!offered)
      fail("bench did not reach record B offered on lane 0 with rec0_ready high");
    hold_reg_reset();
    wait_records(100);
    if (slot_data[DELAY_SLOT][0] !== record_b[63:0] || slot_data[DELAY_SLOT][1] !== record_b[127:64])
      fail($sformatf("sender did not count record B as taken into slot %0d", DELAY_SLOT));

    // one lane reads the slot, and the drain must carry B
    clear_plan();
    plan_active[0] = 1'b1;
    plan_kind[0] = KIND_RESERVED;
    plan_slot[0] = DELAY_SLOT;
    plan_size[0] = 1;
    queue_warp(random_warp_id());
    wait_idle(3000);
    end_delay_case(first_drained, 1);
    $display("reset_delay: slot %0d drained record B after the register reset", DELAY_SLOT);
  endtask

  task automatic run_reset_delay();
    if (selected_case < 0 || selected_case > 2)
      fail($sformatf("unknown case %0d", selected_case));
    drain_mode = 0;
    ready_path_ns = SENDER_PATH_NS;
    if (selected_case != 2)
      delay_case_index();
    if (selected_case != 1)
      delay_case_record();
  endtask

  // VECTORS
  // Formats as written by model/vectors.py. Records: wait_drained[7:0], lane[3:0], slot[11:0],
  // size[3:0], data[255:0]. Index beats: wait_records[15:0], warp[7:0], active[7:0], slot[79:0],
  // size[15:0]. Drain beats: warp[7:0], offset[3:0], last[3:0], mask[7:0], data[511:0].

  localparam int VECTOR_RECORDS = 4096;
  localparam int VECTOR_BEATS = 1024;
  localparam int VECTOR_DRAIN = 4096;

  logic [283:0] vector_records [VECTOR_RECORDS];
  logic [127:0] vector_index [VECTOR_BEATS];
  logic [535:0] vector_expected [VECTOR_DRAIN];
  bit vector_mode = 1'b0;
  int vector_drain_count = 0;
  int vector_drain_base = 0;

  // Unread entries keep the all-ones fill, which no line of the files can hold.
  function automatic int vector_length(input int kind);
    int count;
    count = 0;
    case (kind)
      0: while (count < VECTOR_RECORDS && vector_records[count] !== '1) count++;
      1: while (count < VECTOR_BEATS && vector_index[count] !== '1) count++;
      default: while (count < VECTOR_DRAIN && vector_expected[count] !== '1) count++;
    endcase
    return count;
  endfunction

  // Compares the scoreboard's expectation of a drain beat with the expected file.
  function automatic void vector_compare(input int warp, input int offset, input logic [7:0] mask, input bit last,
                                         input int w, input int j);
    logic [535:0] line;
    int index;
    index = drain_beats - vector_drain_base;
    if (index >= vector_drain_count)
      fail($sformatf("drain beat %0d beyond the %0d of the expected file", index, vector_drain_count));
    line = vector_expected[index];
    if (line[535:528] != 8'(warp) || line[527:524] != 4'(offset) || line[523:520] != 4'(last) || line[519:512] != mask)
      fail($sformatf("expected file beat %0d is warp %0d offset %0d last %0d mask %02h, scoreboard has warp %0d offset %0d last %0d mask %02h",
                     index, line[535:528], line[527:524], line[523:520], line[519:512], warp, offset, last, mask));
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (mask[k] && line[64 * k +: 64] !== warp_data[w][8 * j + k])
        fail($sformatf("expected file beat %0d word %0d is %016h, scoreboard has %016h",
                       index, k, line[64 * k +: 64], warp_data[w][8 * j + k]));
  endfunction

  task automatic run_vectors();
    int record_count;
    int beat_count;
    int next_record;
    int next_beat;
    int base_records;
    int base_warps;
    int errors;
    logic [283:0] line;
    record_t item;
    beat_t beat;

    /*verilator unroll_disable*/
    for (int k = 0; k < VECTOR_RECORDS; k++)
      vector_records[k] = '1;
    /*verilator unroll_disable*/
    for (int k = 0; k < VECTOR_BEATS; k++)
      vector_index[k] = '1;
    /*verilator unroll_disable*/
    for (int k = 0; k < VECTOR_DRAIN; k++)
      vector_expected[k] = '1;
    $readmemh("tests/cases/random_records.hex", vector_records);
    $readmemh("tests/cases/random_index.hex", vector_index);
    $readmemh("tests/cases/random_expected.hex", vector_expected);
    record_count = vector_length(0);
    beat_count = vector_length(1);
    vector_drain_count = vector_length(2);
    if (record_count == 0 || beat_count == 0 || vector_drain_count == 0)
      fail($sformatf("vectors: read %0d records, %0d index beats, %0d drain beats", record_count, beat_count, vector_drain_count));
    $display("vectors: %0d records, %0d index beats, %0d drain beats", record_count, beat_count, vector_drain_count);

    vector_mode = 1'b1;
    vector_drain_base = drain_beats;
    base_records = records_accepted;
    base_warps = warps_drained;
    errors = expected_error_count;
    drain_mode = 1;
    drain_ready_pct = 80;
    next_record = 0;
    next_beat = 0;
    while (next_record < record_count || next_beat < beat_count) begin
      tick(1);

      // records in file order, each once its warps have drained
      while (next_record < record_count && warps_drained - base_warps >= int'(vector_records[next_record][283:276])) begin
        line = vector_records[next_record];
        item.slot = line[269:260];
        item.size = line[257:256];
        item.data = line[255:0];
        item.gap = 16'd0;
        if (line[271:270] != 2'b00 || line[259:258] != 2'b00 || line[275:272] > 4'd1)
          fail($sformatf("vectors: bad record line %0d", next_record));
        lane_queue[line[272]].push_back(item);
        slot_pending[item.slot]++;
        next_record++;
      end

      // index beats once enough records are in
      while (next_beat < beat_count && records_accepted - base_records >= int'(vector_index[next_beat][127:112])) begin
        beat = '0;
        beat.warp = vector_index[next_beat][109:104];
        beat.active = vector_index[next_beat][103:96];
        beat.slot = vector_index[next_beat][95:16];
        beat.size = vector_index[next_beat][15:0];
        beat_queue.push_back(beat);
        next_beat++;
      end
    end
    wait_idle(20000);
    if (drain_beats - vector_drain_base != vector_drain_count)
      fail($sformatf("vectors: %0d drain beats against %0d in the expected file", drain_beats - vector_drain_base, vector_drain_count));
    $display("vectors: %0d drain beats agree with the expected file, %0d warp id errors", vector_drain_count,
             expected_error_count - errors);
    vector_mode = 1'b0;
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("mem_fault=%s", mem_fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%d", selected_case));
    void'($urandom(seed + test_name.len()));
    $display("kadina_tb: test=%s period_ns=%.3f", test_name, period_ns);

    // power-up reset, falling after time 0 so that the asynchronous assertion sees an edge
    #(0.1);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(40.0);
    rst_reg_n = 1'b1;
    #(3.1);
    rst_core_n = 1'b1;
    tick(12);

    case (test_name)
      "throughput": run_throughput();
      "stream":     run_stream();
      "sustained":  run_sustained();
      "peak":       run_peak();
      "random":     run_random();
      "vectors":    run_vectors();
      "corners":    run_corners();
      "registers":  run_registers();
      "bist":       run_bist();
      "reset":      run_reset();
      "reset_min":  run_reset_min();
      "reset_delay": run_reset_delay();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG

  initial begin
    #(60000.0);
    fail("watchdog: run did not finish in 60 us");
  end

endmodule
