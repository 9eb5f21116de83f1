`timescale 1ns/1ps

module xcheck_tb;

  localparam real ASSERT_NS = 7.1;          // both clocks low, so every gate latch is open
  localparam real RESET_NS = 20.0;          // minimum reset length
  localparam real SETTLE_NS = 20.0;         // three clk_reg edges of synchronizer release, with margin
  localparam real WATCH_NS = 400.0;

  // CLOCKS AND RESETS

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // OUTPUTS

  wire         rec0_ready;
  wire         rec1_ready;
  wire         idx_ready;
  wire         drain_valid;
  wire [5:0]   drain_warp;
  wire [3:0]   drain_offset;
  wire [7:0]   drain_mask;
  wire         drain_last;
  wire [511:0] drain_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  // Every input is held at a defined idle value, with the drain side not ready, so no
  // control flop can be cleared by a handshake instead of its reset.
  kadina dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rec0_valid   (1'b0),
    .rec0_slot    (10'd0),
    .rec0_size    (2'd0),
    .rec0_data    (256'd0),
    .rec0_ready   (rec0_ready),
    .rec1_valid   (1'b0),
    .rec1_slot    (10'd0),
    .rec1_size    (2'd0),
    .rec1_data    (256'd0),
    .rec1_ready   (rec1_ready),
    .idx_valid    (1'b0),
    .idx_warp     (6'd0),
    .idx_active   (8'd0),
    .idx_slot     (80'd0),
    .idx_size     (16'd0),
    .idx_ready    (idx_ready),
    .drain_valid  (drain_valid),
    .drain_warp   (drain_warp),
    .drain_offset (drain_offset),
    .drain_mask   (drain_mask),
    .drain_last   (drain_last),
    .drain_data   (drain_data),
    .drain_ready  (1'b0),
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

  // CHECK

  localparam int SIGNALS = 6;

  reg  watching = 1'b0;
  int  unknown_count [SIGNALS];
  real first_unknown [SIGNALS];
  int  samples = 0;

  function automatic string signal_name(int index);
    case (index)
      0: return "rec0_ready";
      1: return "rec1_ready";
      2: return "idx_ready";
      3: return "drain_valid";
      4: return "reg_ack";
      default: return "scan_out";
    endcase
  endfunction

  task automatic sample();
    reg [SIGNALS-1:0] unknown;
    unknown[0] = $isunknown(rec0_ready);
    unknown[1] = $isunknown(rec1_ready);
    unknown[2] = $isunknown(idx_ready);
    unknown[3] = $isunknown(drain_valid);
    unknown[4] = $isunknown(reg_ack);
    unknown[5] = $isunknown(scan_out);
    samples++;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown[index]) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
  endtask

  // Both clocks are sampled at their falling edges, away from every rising edge.
  always @(negedge clk_core)
    if (watching)
      sample();

  always @(negedge clk_reg)
    if (watching)
      sample();

  // GATED CLOCK DUMP
  // The reset window goes to a VCD for the gated clock check. An X gate enable gives X clock
  // edges that the simulator treats as real edges, which would hide a gate that misses rst.
  initial begin
    string dump_path;
    if ($value$plusargs("vcd=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(0, dut);
      #(ASSERT_NS + RESET_NS);
      $dumpoff;
    end
  end

  // MAIN

  initial begin
    int failures;

    for (int index = 0; index < SIGNALS; index++)
      unknown_count[index] = 0;

    // The resets fall after time 0, so the synchronizers see a real asynchronous assertion. They
    // fall while both clocks are low, so a gate whose enable lacks rst shows an X clock at once,
    // before the X edge itself clears its flops in simulation.
    #(ASSERT_NS);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #(SETTLE_NS);
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    failures = 0;
    for (int index = 0; index < SIGNALS; index++)
      if (unknown_count[index] != 0) begin
        $display("unknown %-12s in %0d of %0d samples, first at %0.2f ns", signal_name(index),
                 unknown_count[index], samples, first_unknown[index]);
        failures++;
      end

    if (samples == 0)
      $display("XCHECK FAIL no samples taken");
    else if (failures == 0)
      $display("XCHECK PASS %0d samples from %0.1f ns to %0.1f ns, no unknown control output", samples,
               ASSERT_NS + RESET_NS + SETTLE_NS, ASSERT_NS + RESET_NS + SETTLE_NS + WATCH_NS);
    else
      $display("XCHECK FAIL %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
