// ----------------------------------------------------------------------------
// uft_dispatch_tb.sv : unit test of the maintenance dispatch
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_dispatch_tb;

  import uft_pkg::*;

  localparam real CLK_NS       = 0.909;
  localparam int  CYCLES       = 40000;
  localparam int  DRAIN_LIMIT  = 2000;
  localparam int  REPORT_LIMIT = 20;

  typedef struct packed {
    logic [MAC_KEY_BITS-1:0] key;
    logic [DEST_BITS-1:0]    dest;
    logic [8*PAIRS-1:0]      rows;
  } learn_t;

  typedef struct packed {
    logic [2:0]             op;
    logic [BANK_BITS-1:0]   bank;
    logic [ROW_BITS-1:0]    row;
    logic                   double_entry;
    logic [2*WORD_BITS-1:0] data;
  } command_t;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  logic                    rst_n = 1'b0;
  logic                    learn_valid = 1'b0;
  learn_t                  learn = '0;
  logic [1:0]              learn_group = '0;
  logic                    learn_accept;
  logic                    command_start = 1'b0;
  logic [GROUPS-1:0]       command_groups = '0;
  command_t                command = '0;
  logic [GROUPS-1:0]       mnt_learn_valid;
  logic [GROUPS-1:0]       mnt_learn_ready = '0;
  learn_t                  mnt_learn;
  logic [GROUPS-1:0]       mnt_cmd_valid;
  logic [GROUPS-1:0]       mnt_cmd_ready = '0;
  command_t                mnt_cmd;

  uft_dispatch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .learn_valid     (learn_valid),
    .learn_key       (learn.key),
    .learn_dest      (learn.dest),
    .learn_group     (learn_group),
    .learn_rows      (learn.rows),
    .learn_accept    (learn_accept),
    .command_start   (command_start),
    .command_groups  (command_groups),
    .command_op      (command.op),
    .command_bank    (command.bank),
    .command_row     (command.row),
    .command_double  (command.double_entry),
    .command_data    (command.data),
    .mnt_learn_valid (mnt_learn_valid),
    .mnt_learn_ready (mnt_learn_ready),
    .mnt_learn_key   (mnt_learn.key),
    .mnt_learn_dest  (mnt_learn.dest),
    .mnt_learn_rows  (mnt_learn.rows),
    .mnt_cmd_valid   (mnt_cmd_valid),
    .mnt_cmd_ready   (mnt_cmd_ready),
    .mnt_cmd_op      (mnt_cmd.op),
    .mnt_cmd_bank    (mnt_cmd.bank),
    .mnt_cmd_row     (mnt_cmd.row),
    .mnt_cmd_double  (mnt_cmd.double_entry),
    .mnt_cmd_data    (mnt_cmd.data)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;
  int unstable_learns = 0;
  int unstable_commands = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("MISMATCH %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Group data paths are timed over two cycles, so the data must stand one cycle before valid
  // rises and stay while it is high.
  property learn_data_stable;
    @(posedge clk) disable iff (!rst_n) |mnt_learn_valid |-> $stable(mnt_learn);
  endproperty

  property command_data_stable;
    @(posedge clk) disable iff (!rst_n) |mnt_cmd_valid |-> $stable(mnt_cmd);
  endproperty

  assert property (learn_data_stable)
  else begin
    unstable_learns++;
    fail($sformatf("learn data changed in a cycle with mnt_learn_valid %b", mnt_learn_valid));
  end

  assert property (command_data_stable)
  else begin
    unstable_commands++;
    fail($sformatf("command data changed in a cycle with mnt_cmd_valid %b", mnt_cmd_valid));
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  learn_t   learn_expected [GROUPS][$];
  command_t command_expected [GROUPS][$];
  logic [GROUPS-1:0] command_owed = '0;
  int learns_offered = 0;
  int learns_delivered = 0;
  int commands_offered = 0;
  int commands_delivered = 0;
  bit learn_taken = 1'b0;

  always @(posedge clk) begin : scoreboard
    learn_t   expected_learn;
    command_t expected_command;
    if (rst_n) begin
      if (learn_valid && learn_accept === 1'b1) begin
        learn_expected[learn_group].push_back(learn);
        learns_offered++;
        learn_taken = 1'b1;
      end
      if (command_start) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (command_groups[group]) begin
            command_expected[group].push_back(command);
          end
        end
        command_owed = command_owed | command_groups;
        commands_offered++;
      end

      for (int group = 0; group < GROUPS; group++) begin
        if (mnt_learn_valid[group] && mnt_learn_ready[group]) begin
          if (learn_expected[group].size() == 0) begin
            fail($sformatf("group %0d took a learn that was not offered to it", group));
          end else begin
            expected_learn = learn_expected[group].pop_front();
            if (mnt_learn !== expected_learn) begin
              fail($sformatf("group %0d took learn %h, expected %h", group, mnt_learn, expected_learn));
            end
          end
          learns_delivered++;
        end
        if (mnt_cmd_valid[group] && mnt_cmd_ready[group]) begin
          if (command_expected[group].size() == 0) begin
            fail($sformatf("group %0d took a command that did not name it", group));
          end else begin
            expected_command = command_expected[group].pop_front();
            if (mnt_cmd !== expected_command) begin
              fail($sformatf("group %0d took command %h, expected %h", group, mnt_cmd, expected_command));
            end
          end
          command_owed[group] = 1'b0;
          commands_delivered++;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Ready patterns change every few hundred cycles, from always ready to mostly stalled.
  int ready_percent = 50;

  function automatic learn_t random_learn();
    learn_t value;
    value.key = {$urandom(), $urandom()};
    value.dest = 16'($urandom());
    value.rows = $urandom();
    return value;
  endfunction

  function automatic command_t random_command();
    command_t value;
    value.op = 3'($urandom_range(0, 5));
    value.bank = 4'($urandom_range(0, BANKS_PER_GROUP - 1));
    value.row = 8'($urandom());
    value.double_entry = 1'($urandom());
    for (int word = 0; word < 8; word++) begin
      value.data[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic drive_cycle(input int cycle);
    if (cycle % 400 == 0) begin
      case ($urandom_range(0, 3))
        0:       ready_percent = 100;
        1:       ready_percent = 10;
        default: ready_percent = 50;
      endcase
    end
    for (int group = 0; group < GROUPS; group++) begin
      mnt_learn_ready[group] = $urandom_range(0, 99) < ready_percent;
      mnt_cmd_ready[group] = $urandom_range(0, 99) < ready_percent;
    end

    // a learn stays offered until it is accepted
    if (!learn_valid || learn_taken) begin
      learn_taken = 1'b0;
      learn_valid = $urandom_range(0, 99) < 70;
      learn = random_learn();
      learn_group = 2'($urandom());
    end

    // one command at a time, once every group it named has taken it
    command_start = 1'b0;
    if (command_owed == '0 && mnt_cmd_valid == '0 && $urandom_range(0, 99) < 30) begin
      command_start = 1'b1;
      command_groups = 4'($urandom_range(1, 15));
      command = random_command();
    end else begin
      command_groups = 4'($urandom());
      command = random_command();
    end
  endtask

  initial begin : run
    int waited;
    void'($urandom(7));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      drive_cycle(cycle);
    end

    // drain with every group ready
    command_start = 1'b0;
    mnt_learn_ready = '1;
    mnt_cmd_ready = '1;
    waited = 0;
    while (learn_valid && !learn_taken && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    learn_valid = 1'b0;
    repeat (20) @(negedge clk);

    for (int group = 0; group < GROUPS; group++) begin
      if (learn_expected[group].size() != 0 || command_expected[group].size() != 0) begin
        fail($sformatf("group %0d never took %0d learns and %0d commands", group,
                       learn_expected[group].size(), command_expected[group].size()));
      end
    end
    if (learns_offered < CYCLES / 10 || commands_offered < CYCLES / 40) begin
      fail($sformatf("only %0d learns and %0d commands offered", learns_offered, commands_offered));
    end

    $display("dispatch: %0d learns offered, %0d delivered, %0d commands offered, %0d deliveries, %0d and %0d unstable cycles, %0d failures",
             learns_offered, learns_delivered, commands_offered, commands_delivered, unstable_learns,
             unstable_commands, failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_dispatch");
    end
    $display("UNIT PASS uft_dispatch");
    $finish;
  end

endmodule
