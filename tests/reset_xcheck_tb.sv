// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module reset_xcheck_tb;

  import uft_pkg::*;

  // least reset widths, Twiner-UFT interface, section 6
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  // the init sweep takes 256 cycles after the core reset
  localparam int SETTLE_CYCLES       = 300;
  localparam int LOOKUPS             = 8;
  localparam int READY_TIMEOUT       = 64;
  localparam int REPORT_LIMIT        = 10;

  // ---------------------------------------------------------------- clocks

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  always begin
    #1250 hclk = 1'b1;
    #1250 hclk = 1'b0;
  end

  // ---------------------------------------------------------------- design

  logic                   rst_n       = 1'b0;
  logic                   ahb_hresetn = 1'b0;
  logic                   key_valid   = 1'b0;
  logic [1:0]             key_type    = '0;
  logic [KEY_BITS-1:0]    key_data    = '0;
  logic [TAG_BITS-1:0]    key_tag     = '0;
  logic                   lrn_valid   = 1'b0;
  logic [LEARN_BITS-1:0]  lrn_data    = '0;
  logic                   ahb_hsel    = 1'b0;
  logic [15:0]            ahb_haddr   = '0;
  logic [1:0]             ahb_htrans  = '0;
  logic                   ahb_hwrite  = 1'b0;
  logic [2:0]             ahb_hsize   = 3'b010;
  logic [2:0]             ahb_hburst  = '0;
  logic [3:0]             ahb_hprot   = '0;
  logic [31:0]            ahb_hwdata  = '0;
  logic                   scan_en     = 1'b0;
  logic                   test_mode   = 1'b0;
  logic [19:0]            scan_in     = '0;

  logic                   res_valid;
  logic                   res_hit;
  logic                   res_error;
  logic [TAG_BITS-1:0]    res_tag;
  logic [RESULT_BITS-1:0] res_data;
  logic                   lrn_ready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   irq;
  logic [19:0]            scan_out;

  // a single slave, so the bus ready is its own
  wire ahb_hready = ahb_hreadyout;

  uft_top dut (.*);

  // ---------------------------------------------------------------- checks

  string phase       = "power-up";
  bit    core_armed   = 1'b0;
  bit    fabric_armed = 1'b0;
  int    unknowns     = 0;
  int    core_edges   = 0;
  int    fabric_edges = 0;
  int    results      = 0;

  function automatic void unknown(string name, string value, string clock);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("RESET X %s: %s is %s at a %s edge, %0t ps", phase, name, value, clock, $time);
    end
  endfunction

  // Every control output is checked at both clocks once the reset of its
  // own domain has been held for its minimum width.
  task automatic check_controls(string clock);
    if (core_armed) begin
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid), clock);
      if ($isunknown(res_hit))   unknown("res_hit", $sformatf("%b", res_hit), clock);
      if ($isunknown(res_error)) unknown("res_error", $sformatf("%b", res_error), clock);
      if ($isunknown(lrn_ready)) unknown("lrn_ready", $sformatf("%b", lrn_ready), clock);
    end
    if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), clock);
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp", $sformatf("%b", ahb_hresp), clock);
      if ($isunknown(irq))           unknown("irq", $sformatf("%b", irq), clock);
    end
  endtask

  always @(posedge clk) begin
    check_controls("clk");
    if (core_armed) begin
      core_edges++;
      if (res_valid === 1'b1) begin
        results++;
        if ($isunknown(res_tag))  unknown("res_tag", $sformatf("%h", res_tag), "clk");
        if ($isunknown(res_data)) unknown("res_data", $sformatf("%h", res_data), "clk");
      end
    end
  end

  always @(posedge hclk) begin
    check_controls("hclk");
    if (fabric_armed) begin
      fabric_edges++;
    end
  end

  // ---------------------------------------------------------------- traffic

  task automatic lookups();
    int earlier;
    earlier = results;
    for (int index = 0; index < LOOKUPS; index++) begin
      @(posedge clk);
      #1;
      key_valid = 1'b1;
      key_type  = 2'(index);
      key_data  = KEY_BITS'(48'h0200_5E00_0000 + index);
      key_tag   = TAG_BITS'(index);
    end
    @(posedge clk);
    #1;
    key_valid = 1'b0;
    key_data  = '0;
    repeat (LOOKUP_LATENCY + 4) @(posedge clk);
    if (results - earlier != LOOKUPS) begin
      unknowns++;
      $display("RESET X %s: %0d results for %0d lookups", phase, results - earlier, LOOKUPS);
    end
  endtask

  task automatic ahb_read(logic [15:0] address);
    int waited;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < READY_TIMEOUT);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < READY_TIMEOUT);
    if (ahb_hreadyout !== 1'b1) begin
      unknowns++;
      $display("RESET X %s: read of 0x%03h never completes", phase, address);
    end else if (ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) begin
      unknown($sformatf("ahb_hrdata of 0x%03h", address), $sformatf("%h", ahb_hrdata), "hclk");
    end
  endtask

  task automatic traffic();
    ahb_read(16'h000);
    ahb_read(16'h004);
    lookups();
  endtask

  // ---------------------------------------------------------------- resets

  // The core reset is asserted and released away from the clock edges,
  // because it is asynchronous at the pin.
  task automatic core_reset();
    #100;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_armed = 1'b1;
    #300;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic fabric_reset();
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    fabric_armed = 1'b1;
    #1;
    ahb_hresetn = 1'b1;
    repeat (SETTLE_CYCLES / 4) @(posedge hclk);
  endtask

  int passed = 0;
  int failed = 0;

  task automatic close_phase();
    if (unknowns == 0) begin
      passed++;
      $display("RESET PASS %s: %0d clk and %0d hclk edges, %0d results", phase, core_edges, fabric_edges, results);
    end else begin
      failed++;
      $display("RESET FAIL %s: %0d unknown values in %0d clk and %0d hclk edges", phase, unknowns, core_edges,
               fabric_edges);
    end
    unknowns     = 0;
    core_edges   = 0;
    fabric_edges = 0;
    results      = 0;
  endtask

  // Both resets from power-up, then the core reset alone and the fabric
  // reset alone, each followed by lookups and register reads.
  initial begin
    fork
      core_reset();
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        fabric_armed = 1'b1;
        #1;
        ahb_hresetn = 1'b1;
      end
    join
    traffic();
    close_phase();

    phase = "core reset";
    core_reset();
    traffic();
    close_phase();

    phase = "fabric reset";
    fabric_reset();
    traffic();
    close_phase();

    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed) begin
      $error("unknown outputs after reset in %0d phases", failed);
    end
    $finish;
  end

endmodule
