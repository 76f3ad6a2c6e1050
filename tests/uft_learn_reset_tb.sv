// ----------------------------------------------------------------------------
// uft_learn_reset_tb.sv : learn port under an asynchronous core reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_learn_reset_tb;

  import uft_pkg::*;

  localparam real CLK_NS       = 0.909;
  localparam real AFTER_EDGE   = 0.05;
  localparam real FALL_STEP    = 0.05;
  localparam real CHECK_DELAY  = 0.003;
  localparam int  FALL_POINTS  = 8;
  localparam int  RESET_CLKS   = 20;
  localparam int  INIT_CLKS    = 258;
  localparam int  READY_LIMIT  = 4;
  localparam int  QUIET_CLKS   = 40;
  localparam int  OUTPUT_LIMIT = 20;
  localparam int  REPORT_LIMIT = 20;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  logic                     rst_n = 1'b0;
  logic                     core_rst_n;
  logic                     init_done = 1'b0;
  logic                     lrn_valid = 1'b0;
  logic [LEARN_BITS-1:0]    lrn_data = '0;
  logic                     lrn_ready;
  logic                     learn_valid;
  logic [MAC_KEY_BITS-1:0]  learn_key;
  logic [DEST_BITS-1:0]     learn_dest;
  logic [1:0]               learn_group;
  logic [8*PAIRS-1:0]       learn_rows;
  logic [2*MAP_ENTRIES-1:0] map_groups;

  // repartition map at its reset value
  for (genvar i = 0; i < MAP_ENTRIES; i++) begin : g_map
    assign map_groups[2*i +: 2] = 2'(i % GROUPS);
  end

  uft_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (1'b0),
    .sync_reset_n  (core_rst_n)
  );

  uft_learn dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .init_done    (init_done),
    .map_groups   (map_groups),
    .lrn_valid    (lrn_valid),
    .lrn_data     (lrn_data),
    .lrn_ready    (lrn_ready),
    .learn_valid  (learn_valid),
    .learn_key    (learn_key),
    .learn_dest   (learn_dest),
    .learn_group  (learn_group),
    .learn_rows   (learn_rows),
    .learn_accept (1'b1)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures = 0;
  string trial_name = "power-up";

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("MISMATCH %s, %0.3f ns: %s", trial_name, $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Init done
  // ==========================================================================

  // The command unit's init_done falls at the first edge of the core reset and rises once
  // every group has written its 256 rows.
  int init_count = 0;

  always @(posedge clk) begin : init_model
    if (core_rst_n !== 1'b1) begin
      init_count <= 0;
      init_done  <= 1'b0;
    end else if (init_count < INIT_CLKS) begin
      init_count <= init_count + 1;
    end else begin
      init_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Port watch
  // ==========================================================================

  int                    taken = 0;
  int                    taken_in_reset = 0;
  int                    outputs = 0;
  logic [LEARN_BITS-1:0] taken_data;

  always @(posedge clk) begin : port_watch
    if (core_rst_n !== 1'b1 && lrn_ready !== 1'b0) begin
      fail($sformatf("lrn_ready is %b at a clk edge in the core reset", lrn_ready));
    end
    if (lrn_valid === 1'b1 && lrn_ready === 1'b1) begin
      taken++;
      taken_data = lrn_data;
      if (core_rst_n !== 1'b1) begin
        taken_in_reset++;
        fail("learn taken at a clk edge in the core reset");
      end
    end
    if (learn_valid === 1'b1) begin
      outputs++;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  function automatic logic [LEARN_BITS-1:0] mac_learn(input int seed);
    logic [MAC_KEY_BITS-1:0] key;
    logic [DEST_BITS-1:0]    dest;
    key  = {12'(seed + 12'h1A0), 16'h02C4, 32'(32'h9E37_79B9 * (seed + 1))};
    dest = 16'(16'h4B00 + seed);
    return {20'h0, dest, key};
  endfunction

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (init_done !== 1'b1) begin
      @(posedge clk);
      if (lrn_ready !== 1'b0) begin
        fail($sformatf("%s: lrn_ready set before init_done", what));
      end
    end
    while (lrn_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (lrn_ready !== 1'b1) begin
      fail($sformatf("%s: lrn_ready not back %0d edges after init_done", what, READY_LIMIT));
    end
  endtask

  // One learn offered for a single cycle, which must come out once with its key and
  // destination.
  task automatic control_learn(input int seed, input string what);
    logic [LEARN_BITS-1:0] data;
    int taken_before;
    int waited;
    data = mac_learn(seed);
    taken_before = taken;
    @(posedge clk);
    #(AFTER_EDGE);
    lrn_valid = 1'b1;
    lrn_data = data;
    @(posedge clk);
    #(AFTER_EDGE);
    lrn_valid = 1'b0;
    if (taken != taken_before + 1) begin
      fail($sformatf("%s: learn not taken with lrn_ready %b", what, lrn_ready));
    end
    waited = 0;
    while (learn_valid !== 1'b1 && waited < OUTPUT_LIMIT) begin
      @(posedge clk);
      #(AFTER_EDGE);
      waited++;
    end
    if (learn_valid !== 1'b1) begin
      fail($sformatf("%s: no learn out within %0d cycles", what, OUTPUT_LIMIT));
    end else if (learn_key !== data[MAC_KEY_BITS-1:0] || learn_dest !== data[MAC_KEY_BITS +: DEST_BITS]) begin
      fail($sformatf("%s: learn out with key %015h dest %04h, expected %015h %04h", what,
                     learn_key, learn_dest, data[MAC_KEY_BITS-1:0], data[MAC_KEY_BITS +: DEST_BITS]));
    end
    @(posedge clk);
    #(AFTER_EDGE);
    if (learn_valid !== 1'b0) begin
      fail($sformatf("%s: learn out for more than one cycle", what));
    end
  endtask

  // The learn is offered after edge e-1 and the pin reset falls at point k of the low half
  // of that cycle, ahead of edge e.
  task automatic reset_trial(input int point);
    real fall_offset;
    int  taken_before;
    int  outputs_before;
    fall_offset = point * FALL_STEP;
    trial_name = $sformatf("rst_n falling %0.3f ns after the falling clk edge", fall_offset);

    if (init_done !== 1'b1 || lrn_ready !== 1'b1 || learn_valid !== 1'b0) begin
      fail($sformatf("not idle before the trial: init_done %b, lrn_ready %b, learn_valid %b",
                     init_done, lrn_ready, learn_valid));
    end
    taken_before = taken;
    outputs_before = outputs;

    // learn and reset in one cycle
    @(posedge clk);
    #(AFTER_EDGE);
    lrn_valid = 1'b1;
    lrn_data = mac_learn(100 + point);
    @(negedge clk);
    #(fall_offset);
    rst_n = 1'b0;
    #(CHECK_DELAY);
    if (lrn_ready !== 1'b0) begin
      fail($sformatf("lrn_ready is %b %0.3f ns after rst_n fell", lrn_ready, CHECK_DELAY));
    end
    @(posedge clk);
    #(AFTER_EDGE);
    lrn_valid = 1'b0;

    repeat (RESET_CLKS - 1) @(posedge clk);
    #(AFTER_EDGE);
    rst_n = 1'b1;

    wait_ready("release");
    repeat (QUIET_CLKS) @(posedge clk);
    if (taken != taken_before) begin
      fail($sformatf("%0d learns taken across the reset, last %024h", taken - taken_before, taken_data));
    end
    if (outputs != outputs_before) begin
      fail($sformatf("learn path gave out %0d learns after the reset", outputs - outputs_before));
    end

    control_learn(200 + point, "learn after the reset");
    repeat (QUIET_CLKS) @(posedge clk);
  endtask

  initial begin : run
    // power-up
    repeat (RESET_CLKS) @(posedge clk);
    #(AFTER_EDGE);
    rst_n = 1'b1;
    wait_ready("power-up");
    control_learn(1, "learn after power-up");
    repeat (QUIET_CLKS) @(posedge clk);

    for (int point = 1; point <= FALL_POINTS; point++) begin
      reset_trial(point);
    end

    $display("learn reset: %0d trials, %0d learns taken in the core reset, %0d failures",
             FALL_POINTS, taken_in_reset, failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_learn_reset");
    end
    $display("UNIT PASS uft_learn_reset");
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    $fatal(1, "UNIT FAIL uft_learn_reset: watchdog");
  end

endmodule
