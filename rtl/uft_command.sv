// ----------------------------------------------------------------------------
// uft_command.sv : core-side commands, configuration and counters
// ----------------------------------------------------------------------------

module uft_command
  import uft_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // fabric side of the handshake, asynchronous here
  input  logic                                 fabric_reset_n,
  input  logic                                 request_toggle,
  input  logic [4:0]                           held_command,
  input  logic [13:0]                          held_address,
  input  logic [2*WORD_BITS-1:0]               held_write_data,
  output logic                                 acknowledge_toggle,
  output logic [2*WORD_BITS-1:0]               read_data,
  output logic                                 status_error,
  output logic                                 status_corrected,
  output logic                                 status_uncorrectable,
  output logic                                 status_refused,
  output logic                                 ecc_alarm,
  output logic                                 init_done,

  // configuration
  output logic [2*MAP_ENTRIES-1:0]             map_groups,
  output logic [15:0]                          age_interval,

  // table commands
  output logic                                 command_start,
  output logic [GROUPS-1:0]                    command_groups,
  output logic [2:0]                           command_op,
  output logic [BANK_BITS-1:0]                 command_bank,
  output logic [ROW_BITS-1:0]                  command_row,
  output logic                                 command_double,
  output logic [2*WORD_BITS-1:0]               command_data,

  // group returns
  input  logic [GROUPS-1:0]                    mnt_done,
  input  logic [GROUPS-1:0][2*WORD_BITS-1:0]   mnt_rdata,
  input  logic [GROUPS-1:0][2:0]               mnt_status,
  input  logic [GROUPS-1:0][EVENTS-1:0]        mnt_events,
  input  logic [GROUPS-1:0]                    mnt_init_done,

  // result table
  output logic                                 result_request,
  output logic                                 result_write,
  output logic [INDEX_BITS-1:0]                result_index,
  output logic [RESULT_BITS-1:0]               result_write_data,
  input  logic                                 result_done,
  input  logic [RESULT_BITS-1:0]               result_read_data,

  // lookup counts
  input  logic                                 lookup_taken,
  input  logic                                 lookup_hit
);

  // ---------------------------------------------------------------------------
  // Command codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CMD_TABLE_READ      = 4'h1;
  localparam logic [3:0] CMD_TABLE_WRITE     = 4'h2;
  localparam logic [3:0] CMD_TABLE_READ_RAW  = 4'h3;
  localparam logic [3:0] CMD_TABLE_WRITE_RAW = 4'h4;
  localparam logic [3:0] CMD_RESULT_READ     = 4'h5;
  localparam logic [3:0] CMD_RESULT_WRITE    = 4'h6;
  localparam logic [3:0] CMD_MAP_READ        = 4'h7;
  localparam logic [3:0] CMD_MAP_WRITE       = 4'h8;
  localparam logic [3:0] CMD_AGE_CONFIG      = 4'h9;
  localparam logic [3:0] CMD_SWEEP           = 4'hA;
  localparam logic [3:0] CMD_COUNTER_READ    = 4'hB;
  localparam logic [3:0] CMD_COUNTER_CLEAR   = 4'hC;
  localparam logic [3:0] CMD_TABLE_WRITE_IF  = 4'hD;

  localparam int COUNTERS      = 12;
  localparam int CNT_LOOKUPS   = 10;
  localparam int CNT_HITS      = 11;

  // ---------------------------------------------------------------------------
  // Handshake synchronizers
  // ---------------------------------------------------------------------------

  // The fabric reset status tracks ahb_hresetn whatever the core reset does,
  // so both synchronizers run without a reset of their own.
  logic fabric_active;
  logic request_sync;
  logic request_late;
  logic request_seen;

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_fabric_reset (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (fabric_reset_n),
    .sync_out (fabric_active)
  );

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk      (clk),
    .reset_n  (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // The request takes two stages more than the fabric reset. Both may leave
  // on one hclk edge, and one edge of path skew and one late first stage can
  // put the reset two edges behind, so a request that the fabric reset
  // cleared arrives no earlier than the reset and is refused by take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_late <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_late <= request_sync;
      request_seen <= request_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Command sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_RESULT,
    STATE_GROUP
  } state_e;

  state_e state;
  logic   last_request;
  logic   take;
  logic   finish;

  assign take = (state == STATE_IDLE) & fabric_active & (request_seen != last_request);

  // copy of the held words
  logic [3:0]             opcode;
  logic                   double_entry;
  logic [13:0]            address;
  logic [2*WORD_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (take) begin
      opcode       <= held_command[3:0];
      double_entry <= held_command[4];
      address      <= held_address;
      write_data   <= held_write_data;
    end
  end

  // decode
  logic [1:0]           group;
  logic [BANK_BITS-1:0] bank;
  logic                 table_command;
  logic                 table_read;
  logic                 table_write_if;
  logic                 group_command;
  logic                 result_command;
  logic                 pair_command;
  logic                 bad_address;
  logic                 known_opcode;
  logic                 invalid;

  assign group          = address[13:12];
  assign bank           = address[11:8];
  assign table_read     = (opcode == CMD_TABLE_READ) | (opcode == CMD_TABLE_READ_RAW);
  assign table_write_if = (opcode == CMD_TABLE_WRITE_IF);
  assign table_command  = table_read | table_write_if | (opcode == CMD_TABLE_WRITE) | (opcode == CMD_TABLE_WRITE_RAW);
  assign group_command  = table_command | (opcode == CMD_SWEEP);
  assign result_command = (opcode == CMD_RESULT_READ) | (opcode == CMD_RESULT_WRITE);
  assign pair_command   = double_entry & ((opcode == CMD_TABLE_READ) | (opcode == CMD_TABLE_WRITE) | table_write_if);
  assign known_opcode   = (opcode >= CMD_TABLE_READ) & (opcode <= CMD_TABLE_WRITE_IF);

  // A bank past the group, or a double entry at an odd bank, is refused.
  assign bad_address = table_command & ((bank >= BANK_BITS'(BANKS_PER_GROUP)) | (pair_command & bank[0]));
  assign invalid     = ~known_opcode | bad_address;

  // group command fields
  always_comb begin
    unique case (opcode)
      CMD_TABLE_READ:      command_op = MNT_READ;
      CMD_TABLE_READ_RAW:  command_op = MNT_READ_RAW;
      CMD_TABLE_WRITE:     command_op = MNT_WRITE;
      CMD_TABLE_WRITE_RAW: command_op = MNT_WRITE_RAW;
      CMD_TABLE_WRITE_IF:  command_op = MNT_WRITE_IF;
      default:             command_op = MNT_SWEEP;
    endcase
  end

  assign command_groups = (opcode == CMD_SWEEP) ? '1 : GROUPS'(1) << group;
  assign command_bank   = bank;
  assign command_row    = address[ROW_BITS-1:0];
  assign command_double = pair_command;
  assign command_data   = write_data;
  assign command_start  = (state == STATE_EXECUTE) & ~invalid & init_done & group_command;

  // result-table command fields
  assign result_request    = (state == STATE_RESULT);
  assign result_write      = (opcode == CMD_RESULT_WRITE);
  assign result_index      = address[INDEX_BITS-1:0];
  assign result_write_data = write_data[RESULT_BITS-1:0];

  // group completion
  logic [GROUPS-1:0] done_seen;
  logic [GROUPS-1:0] done_pulse;
  logic [GROUPS-1:0] groups_done;
  logic              group_finish;

  assign groups_done  = done_seen | done_pulse;
  assign group_finish = (state == STATE_GROUP) & ((groups_done & command_groups) == command_groups);

  always_comb begin
    finish = 1'b0;
    unique case (state)
      STATE_EXECUTE: finish = invalid | ~(group_command | result_command);
      STATE_RESULT:  finish = result_done;
      STATE_GROUP:   finish = group_finish;
      default:       finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else if (result_command) begin
            state <= STATE_RESULT;
          end else if (command_start) begin
            state <= STATE_GROUP;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else if (command_start) begin
      done_seen <= '0;
    end else begin
      done_seen <= groups_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake toggles
  // ---------------------------------------------------------------------------

  // A fabric reset clears both toggles. A command still running then ends
  // with the acknowledge equal to the cleared request, so it toggles nothing.
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_active) begin
      last_request       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (take) begin
        last_request <= request_seen;
      end
      if (finish) begin
        acknowledge_toggle <= last_request;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic execute;

  assign execute = (state == STATE_EXECUTE);

  // repartition map
  logic [1:0] map_entry [MAP_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < MAP_ENTRIES; i++) begin
        map_entry[i] <= 2'(i % GROUPS);
      end
    end else if (execute & (opcode == CMD_MAP_WRITE)) begin
      map_entry[address[5:0]] <= write_data[1:0];
    end
  end

  for (genvar i = 0; i < MAP_ENTRIES; i++) begin : g_map
    assign map_groups[2*i +: 2] = map_entry[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_interval <= '0;
    end else if (execute & (opcode == CMD_AGE_CONFIG)) begin
      age_interval <= write_data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Group events and counters
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][EVENTS-1:0] events;
  logic [GROUPS-1:0][2:0]        done_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events     <= '0;
      done_pulse <= '0;
      init_done  <= 1'b0;
    end else begin
      events     <= mnt_events;
      done_pulse <= mnt_done;
      init_done  <= &mnt_init_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (mnt_done[g]) begin
        done_status[g] <= mnt_status[g];
      end
    end
  end

  logic                          counter_clear;
  logic [COUNTERS-1:0][2:0]      event_count;
  logic [COUNTERS-1:0][2:0]      increment;
  logic [COUNTERS-1:0][31:0]     counters;

  assign counter_clear = execute & (opcode == CMD_COUNTER_CLEAR);

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_count[e] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        event_count[e] = event_count[e] + 3'(events[g][e]);
      end
    end
    event_count[CNT_LOOKUPS] = 3'(lookup_taken);
    event_count[CNT_HITS]    = 3'(lookup_hit);
  end

  // The sums are registered before the adders to keep the counter path short.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      increment <= '0;
      counters  <= '0;
    end else begin
      increment <= event_count;
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] <= counters[i] + 32'(increment[i]);
      end
    end
  end

  // ECC alarm
  logic uncorrectable_event;

  always_comb begin
    uncorrectable_event = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      uncorrectable_event = uncorrectable_event | events[g][EVT_UNCORRECTABLE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      ecc_alarm <= 1'b0;
    end else if (uncorrectable_event) begin
      ecc_alarm <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and status
  // ---------------------------------------------------------------------------

  logic                   read_load;
  logic [2*WORD_BITS-1:0] read_next;
  logic [31:0]            counter_value;

  assign counter_value = (address[3:0] < 4'(COUNTERS)) ? counters[address[3:0]] : '0;

  always_comb begin
    read_load = 1'b0;
    read_next = '0;
    if (execute & (opcode == CMD_MAP_READ)) begin
      read_load      = 1'b1;
      read_next[1:0] = map_entry[address[5:0]];
    end else if (execute & (opcode == CMD_COUNTER_READ)) begin
      read_load       = 1'b1;
      read_next[31:0] = counter_value;
    end else if ((state == STATE_RESULT) & result_done & ~result_write) begin
      read_load                  = 1'b1;
      read_next[RESULT_BITS-1:0] = result_read_data;
    end else if (group_finish & table_read) begin
      read_load = 1'b1;
      read_next = mnt_rdata[group];
    end
  end

  // A plain enable, not a clock gate: the load condition falls at the edge
  // that loads, and a gated clock one delta late then samples the next word
  // in simulation of the flattened netlist.
  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= read_next;
    end
  end

  // The fabric reads these bits without a synchronizer and masks them only
  // once it has seen the core reset, two hclk stages late. They therefore
  // hold still through the core reset and clear in the first cycle after
  // it, while the fabric still masks them.
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // held
    end else if (reset_last) begin
      status_error         <= 1'b0;
      status_corrected     <= 1'b0;
      status_uncorrectable <= 1'b0;
      status_refused       <= 1'b0;
    end else begin
      if (take) begin
        status_error   <= 1'b0;
        status_refused <= 1'b0;
      end else if (execute & invalid) begin
        status_error <= 1'b1;
      end else if (group_finish & table_write_if) begin
        status_refused <= done_status[group][2];
      end
      if (group_finish & (table_read | table_write_if)) begin
        status_corrected     <= done_status[group][0];
        status_uncorrectable <= done_status[group][1];
      end
    end
  end

endmodule
