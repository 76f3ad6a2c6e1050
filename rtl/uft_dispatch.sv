// ----------------------------------------------------------------------------
// uft_dispatch.sv : learn and table-command dispatch to the groups
// ----------------------------------------------------------------------------

module uft_dispatch
  import uft_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // learn from the learn unit
  input  logic                                learn_valid,
  input  logic [MAC_KEY_BITS-1:0]             learn_key,
  input  logic [DEST_BITS-1:0]                learn_dest,
  input  logic [1:0]                          learn_group,
  input  logic [8*PAIRS-1:0]                  learn_rows,
  output logic                                learn_accept,

  // table command from the command unit
  input  logic                                command_start,
  input  logic [GROUPS-1:0]                   command_groups,
  input  logic [2:0]                          command_op,
  input  logic [BANK_BITS-1:0]                command_bank,
  input  logic [ROW_BITS-1:0]                 command_row,
  input  logic                                command_double,
  input  logic [2*WORD_BITS-1:0]              command_data,

  // group maintenance ports
  output logic [GROUPS-1:0]                   mnt_learn_valid,
  input  logic [GROUPS-1:0]                   mnt_learn_ready,
  output logic [MAC_KEY_BITS-1:0]             mnt_learn_key,
  output logic [DEST_BITS-1:0]                mnt_learn_dest,
  output logic [8*PAIRS-1:0]                  mnt_learn_rows,
  output logic [GROUPS-1:0]                   mnt_cmd_valid,
  input  logic [GROUPS-1:0]                   mnt_cmd_ready,
  output logic [2:0]                          mnt_cmd_op,
  output logic [BANK_BITS-1:0]                mnt_cmd_bank,
  output logic [ROW_BITS-1:0]                 mnt_cmd_row,
  output logic                                mnt_cmd_double,
  output logic [2*WORD_BITS-1:0]              mnt_cmd_data
);

  // ---------------------------------------------------------------------------
  // Learn dispatch
  // ---------------------------------------------------------------------------

  // The words are loaded one cycle before a group's valid rises and stay
  // still while it is up, so the paths from them to the groups are timed as
  // two-cycle paths. A group's ready only clears its valid, and it arrives
  // late from across the die, so it is kept off the learn pipeline.
  logic       learn_launch;
  logic [1:0] launch_group;

  assign learn_accept = ~|mnt_learn_valid & ~learn_launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_launch    <= 1'b0;
      mnt_learn_valid <= '0;
    end else begin
      learn_launch <= learn_accept & learn_valid;
      for (int g = 0; g < GROUPS; g++) begin
        mnt_learn_valid[g] <= (learn_launch & (launch_group == g[1:0])) | (mnt_learn_valid[g] & ~mnt_learn_ready[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (learn_accept & learn_valid) begin
      launch_group   <= learn_group;
      mnt_learn_key  <= learn_key;
      mnt_learn_dest <= learn_dest;
      mnt_learn_rows <= learn_rows;
    end
  end

  // ---------------------------------------------------------------------------
  // Table command dispatch
  // ---------------------------------------------------------------------------

  logic              command_launch;
  logic [GROUPS-1:0] command_targets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_launch <= 1'b0;
      mnt_cmd_valid  <= '0;
    end else begin
      command_launch <= command_start;
      if (command_launch) begin
        mnt_cmd_valid <= command_targets;
      end else begin
        mnt_cmd_valid <= mnt_cmd_valid & ~mnt_cmd_ready;
      end
    end
  end

  // The data words are registered here, in the strip between the groups, and
  // not driven from the command unit at the west end of the die. They change
  // only at a command start, one cycle before the valid rises.
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_targets <= command_groups;
      mnt_cmd_op      <= command_op;
      mnt_cmd_bank    <= command_bank;
      mnt_cmd_row     <= command_row;
      mnt_cmd_double  <= command_double;
      mnt_cmd_data    <= command_data;
    end
  end

endmodule
