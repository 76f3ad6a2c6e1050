// ----------------------------------------------------------------------------
// uft_status_reset_tb.sv : STATUS bits 3 to 6 across a core reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_status_reset_tb;

  import uft_pkg::*;

  localparam real CLK_NS        = 0.909;
  localparam real HCLK_NS       = 2.5;

  // Both offsets are off the 5 ps grid of the clock edges, so a reset never changes at an
  // edge of either clock.
  localparam real CLOCK_TO_OUT  = 0.047;
  localparam real PHASE_START   = 0.013;
  localparam real PHASE_STEP    = 0.55;
  localparam int  PHASES        = 14;
  localparam int  RESET_CLKS    = 20;
  localparam int  INIT_CLKS     = 257;
  localparam int  DONE_DELAY    = 6;
  localparam int  READS_BEFORE  = 3;
  localparam int  READS_AFTER   = 2;
  localparam int  READ_LIMIT    = 40;
  localparam int  POLL_LIMIT    = 200;
  localparam int  REPORT_LIMIT  = 20;

  localparam logic [15:0] REG_STATUS  = 16'h004;
  localparam logic [15:0] REG_COMMAND = 16'h008;
  localparam logic [15:0] REG_ADDRESS = 16'h00C;
  localparam logic [15:0] REG_WDATA   = 16'h010;
  localparam logic [15:0] REG_RDATA   = 16'h030;

  localparam logic [3:0] CMD_TABLE_READ     = 4'h1;
  localparam logic [3:0] CMD_TABLE_WRITE_IF = 4'hD;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_INIT_DONE  = 2;

  // group answers: bit 1 uncorrectable, bit 2 refused
  localparam logic [2:0] ANSWER_UNCORRECTABLE = 3'b010;
  localparam logic [2:0] ANSWER_REFUSED       = 3'b100;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic fabric_reset_n = 1'b0;

  // registered fabric reset, as the top builds it
  always @(posedge hclk) begin
    fabric_reset_n <= hresetn;
  end

  logic                               ahb_hsel = 1'b0;
  logic [15:0]                        ahb_haddr = '0;
  logic [1:0]                         ahb_htrans = '0;
  logic                               ahb_hwrite = 1'b0;
  logic [2:0]                         ahb_hsize = 3'd2;
  logic [31:0]                        ahb_hwdata = '0;
  logic                               ahb_hreadyout;
  logic                               ahb_hresp;
  logic [31:0]                        ahb_hrdata;
  logic                               irq;
  logic                               request_toggle;
  logic                               acknowledge_toggle;
  logic [4:0]                         held_command;
  logic [13:0]                        held_address;
  logic [2*WORD_BITS-1:0]             held_write_data;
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
  logic [GROUPS-1:0]                  mnt_init_done = '0;
  logic                               result_request;
  logic                               result_write;
  logic [INDEX_BITS-1:0]              result_index;
  logic [RESULT_BITS-1:0]             result_write_data;

  // a single slave, so the bus ready is its own
  wire ahb_hready = ahb_hreadyout;

  uft_command u_command (
    .clk                  (clk),
    .rst_n                (core_rst_n),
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
    .mnt_events           ('0),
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

  uft_ahb u_ahb (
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
    .core_in_reset        (~core_rst_n),
    .acknowledge_toggle   (acknowledge_toggle),
    .init_done            (init_done),
    .ecc_alarm            (ecc_alarm),
    .read_data            (read_data),
    .status_error         (status_error),
    .status_corrected     (status_corrected),
    .status_uncorrectable (status_uncorrectable),
    .status_refused       (status_refused),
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
  // Groups
  // ==========================================================================

  // Every named group ends a table command a few cycles after its start, with the answer
  // set for the trial. The core reset stops a command and restarts the init.
  logic [2:0]             answer_status = '0;
  logic [2*WORD_BITS-1:0] answer_data = '0;
  int                     done_countdown = 0;
  int                     init_count = 0;
  logic [GROUPS-1:0]      done_groups = '0;

  always @(posedge clk) begin : groups
    mnt_done <= '0;
    if (core_rst_n !== 1'b1) begin
      done_countdown <= 0;
      init_count     <= 0;
      mnt_init_done  <= '0;
    end else begin
      if (init_count < INIT_CLKS) begin
        init_count <= init_count + 1;
      end else begin
        mnt_init_done <= '1;
      end
      if (done_countdown > 0) begin
        done_countdown <= done_countdown - 1;
        if (done_countdown == 1) begin
          mnt_done <= done_groups;
          for (int g = 0; g < GROUPS; g++) begin
            if (done_groups[g]) begin
              mnt_status[g] <= answer_status;
              mnt_rdata[g]  <= answer_data;
            end
          end
        end
      end
      if (command_start === 1'b1) begin
        done_groups    <= command_groups;
        done_countdown <= DONE_DELAY;
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  `include "uft_ahb_master.svh"

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write %03h: expected OKAY", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read %03h: expected OKAY", address));
    end
  endtask

  // ==========================================================================
  // Status outputs of the core through its reset
  // ==========================================================================

  bit         status_frozen = 1'b0;
  logic [3:0] frozen_value;

  function automatic logic [3:0] status_outputs();
    return {status_refused, status_uncorrectable, status_corrected, status_error};
  endfunction

  always @(status_error or status_corrected or status_uncorrectable or status_refused) begin : freeze_watch
    if (status_frozen && status_outputs() !== frozen_value) begin
      fail($sformatf("status outputs changed from %04b to %04b in the core reset",
                     frozen_value, status_outputs()));
    end
  end

  // ==========================================================================
  // STATUS reads through the reset
  // ==========================================================================

  typedef enum {
    READ_HELD,
    READ_IN_RESET,
    READ_AFTER
  } read_class_e;

  event        read_done;
  bit          reset_released;
  logic [3:0]  expected_held;
  string       read_list;
  int          class_count [3] = '{0, 0, 0};
  int          value_count [2][logic [7:0]];

  // Reads run back to back, one sample every three hclk cycles. A read with bit 1 at 0 is
  // held until bit 1 has read 1 in this trial, and after the reset once it has.
  task automatic status_reader(input int answer);
    logic [31:0] status;
    bit          reset_seen;
    int          reads;
    int          reads_after;
    read_class_e read_class;
    reset_seen = 1'b0;
    reads = 0;
    reads_after = 0;
    read_list = "";
    while (reads_after < READS_AFTER && reads < READ_LIMIT) begin
      read_register(REG_STATUS, status);
      reads++;
      read_list = {read_list, $sformatf(" %02h", status[7:0])};
      value_count[answer][status[7:0]]++;

      if (status[ST_CORE_RESET] === 1'b1) begin
        reset_seen = 1'b1;
        read_class = READ_IN_RESET;
      end else if (reset_seen) begin
        read_class = READ_AFTER;
      end else begin
        read_class = READ_HELD;
      end
      class_count[read_class]++;

      if (status[31:7] !== '0 || status[ST_BUSY] !== 1'b0) begin
        fail($sformatf("STATUS read %08h, expected busy 0 and bits 31:7 at 0", status));
      end
      if (read_class == READ_HELD && status[6:3] !== expected_held) begin
        fail($sformatf("STATUS read %08h with bit 1 at 0 before the reset, expected bits 6:3 at %04b",
                       status, expected_held));
      end
      if (read_class != READ_HELD && status[6:3] !== 4'b0000) begin
        fail($sformatf("STATUS read %08h %s, expected bits 6:3 at 0", status,
                       read_class == READ_IN_RESET ? "with bit 1 at 1" : "after the reset"));
      end
      if (read_class == READ_AFTER && !reset_released) begin
        fail($sformatf("STATUS read %08h shows the core out of reset before it was released", status));
      end
      if (read_class == READ_AFTER) begin
        reads_after++;
      end
      -> read_done;
    end
    if (!reset_seen) begin
      fail("STATUS bit 1 never read 1 through the core reset");
    end
    if (reads_after < READS_AFTER) begin
      fail($sformatf("STATUS bit 1 still 1 after %0d reads", reads));
    end
  endtask

  // The core reset falls at a phase after a read and rises just after a clk edge, as the
  // reset synchronizer releases it.
  task automatic core_reset(input real phase);
    repeat (READS_BEFORE) @(read_done);
    #(phase);
    frozen_value = status_outputs();
    if (frozen_value !== expected_held) begin
      fail($sformatf("status outputs at %04b before the reset, expected %04b", frozen_value, expected_held));
    end
    status_frozen = 1'b1;
    core_rst_n = 1'b0;

    repeat (RESET_CLKS) @(posedge clk);
    #(CLOCK_TO_OUT);
    core_rst_n = 1'b1;
    reset_released = 1'b1;

    // The outputs may clear at the first clk edge after the release, which is seen here
    // before its nonblocking updates.
    @(posedge clk);
    status_frozen = 1'b0;
    #(CLOCK_TO_OUT);
    if (status_outputs() !== 4'b0000) begin
      fail($sformatf("status outputs at %04b after the first clk edge out of reset", status_outputs()));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_status(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < POLL_LIMIT);
    if (status[bit_index] !== value) begin
      fail($sformatf("%s: STATUS bit %0d not %b after %0d polls", what, bit_index, value, polls));
    end
  endtask

  // The command leaves STATUS bit 5 (TABLE_READ) or bit 6 (TABLE_WRITE_IF) set, then the
  // core reset starts at the given phase after a STATUS read.
  task automatic status_trial(input int answer, input int index, input real phase);
    logic [3:0]  opcode;
    logic [13:0] address;
    logic [31:0] status;
    logic [31:0] data;
    string       case_name;

    case_name = answer == 0 ? "uncorrectable" : "refused";
    trial_name = $sformatf("%s, core reset %0.3f ns after a read ends", case_name, phase);
    opcode = answer == 0 ? CMD_TABLE_READ : CMD_TABLE_WRITE_IF;
    address = answer == 0 ? {2'd2, 4'd5, 8'h3C} : {2'd1, 4'd2, 8'h11};
    answer_status = answer == 0 ? ANSWER_UNCORRECTABLE : ANSWER_REFUSED;
    answer_data = {8{32'h5A00_0000 + 32'(index)}};
    expected_held = {answer_status[2], answer_status[1], 2'b00};
    reset_released = 1'b0;

    // command
    wait_status(ST_INIT_DONE, 1'b1, "init");
    write_register(REG_ADDRESS, {18'h0, address});
    write_register(REG_WDATA, 32'hC3A5_0000 + 32'(index));
    write_register(REG_COMMAND, {28'h0, opcode});
    wait_status(ST_BUSY, 1'b0, "command");
    read_register(REG_STATUS, status);
    if (status[6:0] !== {expected_held, 3'b100}) begin
      fail($sformatf("STATUS %08h after the command, expected bits 6:0 at %07b", status, {expected_held, 3'b100}));
    end
    if (answer == 0) begin
      read_register(REG_RDATA, data);
      if (data !== answer_data[31:0]) begin
        fail($sformatf("RDATA0 %08h after TABLE_READ, expected %08h", data, answer_data[31:0]));
      end
    end

    // reads through the reset
    fork
      status_reader(answer);
      core_reset(phase);
    join

    $display("  %s %0.3f ns:%s", case_name, phase, read_list);
  endtask

  function automatic string value_summary(input int answer);
    string line;
    line = "";
    foreach (value_count[answer][value]) begin
      line = {line, $sformatf(" %02h x%0d", value, value_count[answer][value])};
    end
    return line;
  endfunction

  initial begin : run
    // power-up with both resets, then the groups end their init
    repeat (8) @(posedge hclk);
    @(posedge clk);
    #(CLOCK_TO_OUT);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #(CLOCK_TO_OUT);
    hresetn = 1'b1;

    $display("STATUS read values in hex, for each trial:");
    for (int answer = 0; answer < 2; answer++) begin
      for (int index = 0; index < PHASES; index++) begin
        status_trial(answer, index, PHASE_START + index * PHASE_STEP);
      end
    end

    $display("uncorrectable reads:%s", value_summary(0));
    $display("refused reads:%s", value_summary(1));
    $display("status reset: %0d trials, reads %0d held, %0d with bit 1 set, %0d after the reset, %0d failures",
             2 * PHASES, class_count[READ_HELD], class_count[READ_IN_RESET], class_count[READ_AFTER], failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_status_reset");
    end
    $display("UNIT PASS uft_status_reset");
    $finish;
  end

  initial begin : watchdog
    #(50000.0);
    $fatal(1, "UNIT FAIL uft_status_reset: watchdog");
  end

endmodule
