// ----------------------------------------------------------------------------
// uft_command_handshake_tb.sv : core end of the handshake under fabric reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_command_handshake_tb;

  import uft_pkg::*;

  localparam real CLK_NS        = 0.909;
  localparam real BEFORE_EDGE   = 0.2;
  localparam real AFTER_EDGE    = 0.2;
  localparam int  RESET_CLKS    = 20;
  localparam int  SERVICE_LIMIT = 200;
  localparam int  DONE_DELAY    = 6;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [3:0] CMD_TABLE_READ = 4'h1;
  localparam logic [3:0] CMD_MAP_WRITE  = 4'h8;
  localparam logic [3:0] CMD_AGE_CONFIG = 4'h9;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  logic                               rst_n = 1'b0;
  logic                               fabric_reset_n = 1'b0;
  logic                               request_toggle = 1'b0;
  logic [4:0]                         held_command = '0;
  logic [13:0]                        held_address = '0;
  logic [2*WORD_BITS-1:0]             held_write_data = '0;
  logic                               acknowledge_toggle;
  logic [2*WORD_BITS-1:0]             read_data;
  logic                               status_error;
  logic                               status_corrected;
  logic                               status_uncorrectable;
  logic                               status_refused;
  logic                               ecc_alarm;
  logic                               init_done;
  logic [2*MAP_ENTRIES-1:0]           map_groups;
  logic [15:0]                        age_interval;
  logic                               command_start;
  logic [GROUPS-1:0]                  command_groups;
  logic [2:0]                         command_op;
  logic [BANK_BITS-1:0]               command_bank;
  logic [ROW_BITS-1:0]                command_row;
  logic                               command_double;
  logic [2*WORD_BITS-1:0]             command_data;
  logic [GROUPS-1:0]                  mnt_done = '0;
  logic [GROUPS-1:0][2*WORD_BITS-1:0] mnt_rdata = '0;
  logic [GROUPS-1:0][2:0]             mnt_status = '0;
  logic [GROUPS-1:0][EVENTS-1:0]      mnt_events = '0;
  logic [GROUPS-1:0]                  mnt_init_done = '0;
  logic                               result_request;
  logic                               result_write;
  logic [INDEX_BITS-1:0]              result_index;
  logic [RESULT_BITS-1:0]             result_write_data;

  uft_command dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fabric_reset_n       (fabric_reset_n),
    .request_toggle       (request_toggle),
    .held_command         (held_command),
    .held_address         (held_address),
    .held_write_data      (held_write_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .read_data            (read_data),
    .status_error         (status_error),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable),
    .status_refused       (status_refused),
    .ecc_alarm            (ecc_alarm),
    .init_done            (init_done),
    .map_groups           (map_groups),
    .age_interval         (age_interval),
    .command_start        (command_start),
    .command_groups       (command_groups),
    .command_op           (command_op),
    .command_bank         (command_bank),
    .command_row          (command_row),
    .command_double       (command_double),
    .command_data         (command_data),
    .mnt_done             (mnt_done),
    .mnt_rdata            (mnt_rdata),
    .mnt_status           (mnt_status),
    .mnt_events           (mnt_events),
    .mnt_init_done        (mnt_init_done),
    .result_request       (result_request),
    .result_write         (result_write),
    .result_index         (result_index),
    .result_write_data    (result_write_data),
    .result_done          (1'b0),
    .result_read_data     ('0),
    .lookup_taken         (1'b0),
    .lookup_hit           (1'b0)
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
  // Groups
  // ==========================================================================

  // Every named group ends a table command a few cycles after its start.
  int starts = 0;
  int done_countdown = 0;
  logic [GROUPS-1:0] done_groups = '0;

  always @(posedge clk) begin : groups
    mnt_done <= '0;
    if (done_countdown > 0) begin
      done_countdown <= done_countdown - 1;
      if (done_countdown == 1) begin
        mnt_done <= done_groups;
      end
    end
    if (command_start === 1'b1) begin
      starts++;
      done_groups <= command_groups;
      done_countdown <= DONE_DELAY;
    end
  end

  // ==========================================================================
  // Watch over the fabric reset
  // ==========================================================================

  bit                       quiet = 1'b0;
  logic [2*MAP_ENTRIES-1:0] map_before;
  logic [15:0]              age_before;
  int                       acknowledge_rises;
  logic                     acknowledge_last;

  always @(posedge clk) begin : watch
    if (quiet) begin
      if (command_start !== 1'b0) begin
        fail("command_start while the fabric reset clears the request");
      end
      if (result_request !== 1'b0) begin
        fail("result-table request while the fabric reset clears the request");
      end
      if (map_groups !== map_before) begin
        fail("repartition map changed while the fabric reset clears the request");
        map_before = map_groups;
      end
      if (age_interval !== age_before) begin
        fail($sformatf("aging interval changed from %0d to %0d while the fabric reset clears the request",
                       age_before, age_interval));
        age_before = age_interval;
      end
      if (acknowledge_toggle === 1'b1 && acknowledge_last === 1'b0) begin
        acknowledge_rises++;
      end
    end
    acknowledge_last = acknowledge_toggle;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Sets an asynchronous input so that the clk flops first capture it at the next edge.
  task automatic before_next_edge();
    @(posedge clk);
    #(CLK_NS - BEFORE_EDGE);
  endtask

  task automatic run_command(input logic [3:0] opcode, input logic [13:0] address, input logic [31:0] data,
                             input string what);
    int waited;
    int starts_before;
    held_command = {1'b0, opcode};
    held_address = address;
    held_write_data = {224'h0, data};
    starts_before = starts;
    repeat (3) @(posedge clk);
    #(0.31);
    request_toggle = ~request_toggle;
    waited = 0;
    while (acknowledge_toggle !== request_toggle && waited < SERVICE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (acknowledge_toggle !== request_toggle) begin
      fail($sformatf("%s: no acknowledge within %0d cycles", what, SERVICE_LIMIT));
    end
    repeat (DONE_DELAY + 4) @(posedge clk);
    if (starts - starts_before != (opcode == CMD_TABLE_READ ? 1 : 0)) begin
      fail($sformatf("%s: %0d table command starts", what, starts - starts_before));
    end
  endtask

  // The held command runs, and software then writes the next command's words, which a
  // second run of the held command would show.
  task automatic odd_idle(input logic [3:0] opcode);
    logic [13:0] address;
    address = opcode == CMD_TABLE_READ ? {2'd2, 4'd5, 8'h3C} : 14'd5;
    run_command(opcode, address, 32'h2, "first command");
    case (opcode)
      CMD_MAP_WRITE:  if (map_groups[2*5 +: 2] !== 2'd2) fail("MAP_WRITE of entry 5 not seen");
      CMD_AGE_CONFIG: if (age_interval !== 16'd2) fail("AGE_CONFIG not seen");
      default: ;
    endcase
    held_write_data = {224'h0, 32'h3};
  endtask

  // Idle with both toggles at 1, the fabric reset clears the request. The cleared toggle is
  // captured at edge e and the fabric reset at edge e + skew: a skew of 1 stands for paths of
  // up to 0.9 ns, and 2 adds a first stage of the reset synchronizer that resolves late.
  task automatic fabric_reset_trial(input int skew, input logic [3:0] opcode);
    trial_name = $sformatf("fabric reset %0d edges behind the request, held opcode %0h", skew, opcode);
    odd_idle(opcode);
    if (request_toggle !== 1'b1 || acknowledge_toggle !== 1'b1) begin
      fail("toggles are not at 1 after the first command");
    end

    map_before = map_groups;
    age_before = age_interval;
    acknowledge_rises = 0;
    quiet = 1'b1;
    before_next_edge();
    request_toggle = 1'b0;
    if (skew == 0) begin
      fabric_reset_n = 1'b0;
    end else begin
      repeat (skew - 1) @(posedge clk);
      @(posedge clk);
      #(AFTER_EDGE);
      fabric_reset_n = 1'b0;
    end
    repeat (RESET_CLKS) @(posedge clk);
    if (acknowledge_toggle !== 1'b0) begin
      fail("acknowledge toggle not cleared during the fabric reset");
    end
    #(0.43);
    fabric_reset_n = 1'b1;
    repeat (12) @(posedge clk);
    quiet = 1'b0;
    if (acknowledge_rises != 0 || acknowledge_toggle !== 1'b0) begin
      fail($sformatf("acknowledge toggled (%0d rises, now %b) for a command that was not written",
                     acknowledge_rises, acknowledge_toggle));
    end

    // the next commands each run once
    run_command(CMD_TABLE_READ, {2'd1, 4'd3, 8'hA5}, 32'h0, "command after the fabric reset");
    run_command(CMD_AGE_CONFIG, 14'd0, 32'h0, "second command after the fabric reset");
    if (age_interval !== 16'd0) begin
      fail("AGE_CONFIG after the fabric reset not seen");
    end
    if (request_toggle !== 1'b0 || acknowledge_toggle !== 1'b0) begin
      fail("toggles are not back at 0");
    end
  endtask

  initial begin : run
    logic [3:0] opcodes [3];
    opcodes = '{CMD_MAP_WRITE, CMD_AGE_CONFIG, CMD_TABLE_READ};

    // power-up with both resets, then the groups end their init
    repeat (RESET_CLKS) @(posedge clk);
    #(0.37);
    fabric_reset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    mnt_init_done = '1;
    repeat (10) @(posedge clk);
    if (init_done !== 1'b1) begin
      fail("init_done not set after every group's init");
    end

    for (int skew = 0; skew <= 2; skew++) begin
      foreach (opcodes[index]) begin
        fabric_reset_trial(skew, opcodes[index]);
      end
    end

    $display("command handshake: 9 fabric-reset trials, %0d failures", failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_command_handshake");
    end
    $display("UNIT PASS uft_command_handshake");
    $finish;
  end

  initial begin : watchdog
    #(50000.0);
    $fatal(1, "UNIT FAIL uft_command_handshake: watchdog");
  end

endmodule
