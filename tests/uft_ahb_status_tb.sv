// ----------------------------------------------------------------------------
// uft_ahb_status_tb.sv : core status levels read after a fabric reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_ahb_status_tb;

  import uft_pkg::*;

  localparam real HCLK_NS      = 2.5;
  localparam real AFTER_EDGE   = 0.05;
  localparam int  SHORTEST     = 4;
  localparam int  LONGEST      = 7;
  localparam int  SETTLE_HCLKS = 20;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_STATUS     = 16'h004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h050;

  localparam logic [31:0] ID_VALUE = 32'h5546_5401;

  // STATUS: init done, every other bit 0. IRQ_STATUS: ECC alarm, no command done.
  localparam logic [31:0] STATUS_EXPECTED     = 32'h0000_0004;
  localparam logic [31:0] IRQ_STATUS_EXPECTED = 32'h0000_0002;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic hclk = 1'b0;

  always #(HCLK_NS / 2.0) hclk = ~hclk;

  // registered fabric reset, as the top builds it
  always @(posedge hclk) begin
    fabric_reset_n <= hresetn;
  end

  logic                   hresetn = 1'b0;
  logic                   fabric_reset_n = 1'b0;
  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   irq;
  logic                   core_in_reset = 1'b1;
  logic                   init_done = 1'b0;
  logic                   ecc_alarm = 1'b0;
  logic                   request_toggle;
  logic [4:0]             held_command;
  logic [13:0]            held_address;
  logic [2*WORD_BITS-1:0] held_write_data;

  // a single slave, so the bus ready is its own
  wire ahb_hready = ahb_hreadyout;

  uft_ahb dut (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .fabric_reset_n       (fabric_reset_n),
    .scan_en              (1'b0),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .core_in_reset        (core_in_reset),
    .acknowledge_toggle   (1'b0),
    .init_done            (init_done),
    .ecc_alarm            (ecc_alarm),
    .read_data            ('0),
    .status_error         (1'b0),
    .status_corrected     (1'b0),
    .status_uncorrectable (1'b0),
    .status_refused       (1'b0),
    .request_toggle       (request_toggle),
    .held_command         (held_command),
    .held_address         (held_address),
    .held_write_data      (held_write_data)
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
  // AHB-Lite master
  // ==========================================================================

  `include "uft_ahb_master.svh"

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read %03h got ERROR", what, address));
    end
    if (data !== expected) begin
      fail($sformatf("%s: read %03h returned %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // ahb_hresetn falls and rises just after an hclk edge, so the slave sees it low at
  // exactly width edges. The read that follows has its address phase in the next cycle.
  task automatic fabric_reset_trial(input int width, input logic [15:0] address, input logic [31:0] expected);
    string register_name;
    register_name = (address == REG_STATUS) ? "STATUS" : "IRQ_STATUS";
    trial_name = $sformatf("%s read after a fabric reset of %0d hclk cycles", register_name, width);

    @(posedge hclk);
    #(AFTER_EDGE);
    hresetn = 1'b0;
    repeat (width) @(posedge hclk);
    #(AFTER_EDGE);
    hresetn = 1'b1;
    check_register(address, expected, "first read");

    // the next reads and the other status register
    check_register(REG_STATUS, STATUS_EXPECTED, "second read");
    check_register(REG_IRQ_STATUS, IRQ_STATUS_EXPECTED, "second read");
    repeat (SETTLE_HCLKS) @(posedge hclk);
  endtask

  initial begin : run
    // power-up with both resets, then the core's levels settle
    repeat (6) @(posedge hclk);
    #(0.6);
    core_in_reset = 1'b0;
    init_done = 1'b1;
    ecc_alarm = 1'b1;
    repeat (3) @(posedge hclk);
    #(AFTER_EDGE);
    hresetn = 1'b1;
    repeat (SETTLE_HCLKS) @(posedge hclk);
    check_register(REG_ID, ID_VALUE, "power-up");
    check_register(REG_STATUS, STATUS_EXPECTED, "power-up");
    check_register(REG_IRQ_STATUS, IRQ_STATUS_EXPECTED, "power-up");

    for (int width = SHORTEST; width <= LONGEST; width++) begin
      fabric_reset_trial(width, REG_STATUS, STATUS_EXPECTED);
    end
    for (int width = SHORTEST; width <= LONGEST; width++) begin
      fabric_reset_trial(width, REG_IRQ_STATUS, IRQ_STATUS_EXPECTED);
    end

    $display("ahb status: %0d fabric-reset trials, %0d failures", 2 * (LONGEST - SHORTEST + 1), failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_ahb_status");
    end
    $display("UNIT PASS uft_ahb_status");
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    $fatal(1, "UNIT FAIL uft_ahb_status: watchdog");
  end

endmodule
