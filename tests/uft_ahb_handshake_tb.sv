// ----------------------------------------------------------------------------
// uft_ahb_handshake_tb.sv : fabric end of the handshake under core reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_ahb_handshake_tb;

  import uft_pkg::*;

  localparam real HCLK_NS       = 2.5;
  localparam real BEFORE_EDGE   = 0.3;
  localparam real AFTER_EDGE    = 0.3;
  localparam int  RESET_HCLKS   = 8;
  localparam int  SERVICE_LIMIT = 40;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [15:0] REG_STATUS     = 16'h004;
  localparam logic [15:0] REG_COMMAND    = 16'h008;
  localparam logic [15:0] REG_ADDRESS    = 16'h00C;
  localparam logic [15:0] REG_WDATA      = 16'h010;
  localparam logic [15:0] REG_RDATA      = 16'h030;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h050;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h054;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_RESET = 1;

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
  logic                   acknowledge_toggle = 1'b0;
  logic [2*WORD_BITS-1:0] read_data = '0;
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
    .acknowledge_toggle   (acknowledge_toggle),
    .init_done            (1'b1),
    .ecc_alarm            (1'b0),
    .read_data            (read_data),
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

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("write %03h: expected %s", address, expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read %03h: expected %s", address, expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read %03h: expected %08h under mask %08h, seen %08h", address, expected, mask, data));
    end
  endtask

  // ==========================================================================
  // Core end
  // ==========================================================================

  // The core answers a request after a few hclk cycles, at a time unrelated to the hclk edges.
  bit core_serving = 1'b0;

  initial begin : core_end
    forever begin
      @(negedge hclk);
      if (core_serving && !core_in_reset && request_toggle !== acknowledge_toggle) begin
        repeat (3) @(negedge hclk);
        #(0.37);
        if (core_serving && !core_in_reset) begin
          acknowledge_toggle = request_toggle;
        end
      end
    end
  end

  // IRQ_ENABLE bit 0 is set, so irq shows IRQ_STATUS bit 0.
  bit irq_forbidden = 1'b0;

  always @(posedge hclk) begin : irq_watch
    if (irq_forbidden && irq !== 1'b0) begin
      fail("irq set, so the fabric reported a command done that never ran");
      irq_forbidden = 1'b0;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[ST_BUSY] === 1'b1 && polls < SERVICE_LIMIT);
    if (status[ST_BUSY] !== 1'b0) begin
      fail($sformatf("%s: busy still set after %0d polls", what, polls));
    end
  endtask

  // A command that the core serves, which sets IRQ_STATUS bit 0 exactly when it ends.
  task automatic served_command(input logic [3:0] opcode, input string what);
    logic previous_request;
    previous_request = request_toggle;
    core_serving = 1'b1;
    write_register(REG_ADDRESS, 32'(opcode) << 4);
    write_register(REG_WDATA, {28'h0, opcode});
    write_register(REG_COMMAND, {28'h0, opcode});
    @(negedge hclk);
    if (request_toggle === previous_request) begin
      fail($sformatf("%s: request toggle did not change", what));
    end
    wait_not_busy(what);
    if (acknowledge_toggle !== request_toggle) begin
      fail($sformatf("%s: busy cleared before the acknowledge", what));
    end
    check_register(REG_IRQ_STATUS, 32'h1, 32'h1);
    write_register(REG_IRQ_STATUS, 32'h1);
    check_register(REG_IRQ_STATUS, 32'h0, 32'h1);
  endtask

  // Second command outstanding (request 0, acknowledge 1), then the core reset clears the
  // acknowledge. The cleared toggle is captured at edge e and the reset status at edge
  // e + skew: a skew of 1 stands for paths of up to 0.9 ns, and 2 adds a first stage of the
  // status synchronizer that resolves late.
  task automatic core_reset_trial(input int skew);
    logic [31:0] status;
    logic [31:0] data;
    trial_name = $sformatf("core reset, status %0d edges behind the acknowledge", skew);

    served_command(4'h7, "first command");
    if (request_toggle !== 1'b1 || acknowledge_toggle !== 1'b1) begin
      fail("toggles are not at 1 after the first command");
    end

    core_serving = 1'b0;
    write_register(REG_COMMAND, 32'h7);
    @(negedge hclk);
    if (request_toggle !== 1'b0) begin
      fail("second command did not clear the request toggle");
    end
    repeat (3) @(posedge hclk);
    check_register(REG_STATUS, 32'h1, 32'h3);
    irq_forbidden = 1'b1;

    // the acknowledge is captured at the next edge, the status skew edges later
    @(posedge hclk);
    #(HCLK_NS - BEFORE_EDGE);
    acknowledge_toggle = 1'b0;
    if (skew == 0) begin
      core_in_reset = 1'b1;
    end else begin
      repeat (skew - 1) @(posedge hclk);
      @(posedge hclk);
      #(AFTER_EDGE);
      core_in_reset = 1'b1;
    end

    repeat (6) @(posedge hclk);
    check_register(REG_STATUS, 32'h2, 32'h3);
    check_register(REG_IRQ_STATUS, 32'h0, 32'h1);
    read_register(REG_RDATA, data, 1'b1);
    write_register(REG_COMMAND, 32'h7, 1'b1);
    if (request_toggle !== 1'b0) begin
      fail("request toggle is not 0 while the core is in reset");
    end
    repeat (RESET_HCLKS) @(posedge hclk);

    // release, away from an edge
    #(0.9);
    core_in_reset = 1'b0;
    repeat (6) @(posedge hclk);
    check_register(REG_STATUS, 32'h0, 32'h3);
    check_register(REG_IRQ_STATUS, 32'h0, 32'h1);
    irq_forbidden = 1'b0;

    // the next two commands each end once
    served_command(4'hB, "command after the core reset");
    served_command(4'h7, "second command after the core reset");
    if (request_toggle !== 1'b0 || acknowledge_toggle !== 1'b0) begin
      fail("toggles are not back at 0");
    end
  endtask

  initial begin : run
    // power-up with both resets
    repeat (6) @(posedge hclk);
    #(0.6);
    core_in_reset = 1'b0;
    repeat (3) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    write_register(REG_IRQ_ENABLE, 32'h1);

    for (int skew = 0; skew <= 2; skew++) begin
      core_reset_trial(skew);
    end

    $display("ahb handshake: 3 core-reset trials, %0d failures", failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_ahb_handshake");
    end
    $display("UNIT PASS uft_ahb_handshake");
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    $fatal(1, "UNIT FAIL uft_ahb_handshake: watchdog");
  end

endmodule
