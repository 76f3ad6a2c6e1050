// ----------------------------------------------------------------------------
// uft_maint.sv : maintenance engine of one bank group
// ----------------------------------------------------------------------------

module uft_maint
  import uft_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // learn
  input  logic                             mnt_learn_valid,
  output logic                             mnt_learn_ready,
  input  logic [MAC_KEY_BITS-1:0]          mnt_learn_key,
  input  logic [DEST_BITS-1:0]             mnt_learn_dest,
  input  logic [PAIRS*ROW_BITS-1:0]        mnt_learn_rows,

  // table command
  input  logic                             mnt_cmd_valid,
  output logic                             mnt_cmd_ready,
  input  logic [2:0]                       mnt_cmd_op,
  input  logic [BANK_BITS-1:0]             mnt_cmd_bank,
  input  logic [ROW_BITS-1:0]              mnt_cmd_row,
  input  logic                             mnt_cmd_double,
  input  logic [2*WORD_BITS-1:0]           mnt_cmd_data,
  output logic                             mnt_done,
  output logic [2*WORD_BITS-1:0]           mnt_rdata,
  output logic [2:0]                       mnt_status,
  output logic [EVENTS-1:0]                mnt_events,
  output logic                             mnt_init_done,
  input  logic [15:0]                      cfg_age_interval,

  // refresh from the hit select
  input  logic                             refresh_request,
  input  logic [BANK_BITS-1:0]             refresh_bank,
  input  logic [ROW_BITS-1:0]              refresh_row,

  // slot request
  output logic                             engine_request,
  output logic                             engine_init,
  output logic                             engine_write,
  output logic [BANKS_PER_GROUP-1:0]       engine_banks,
  output logic [PAIRS*ROW_BITS-1:0]        engine_rows,
  output logic [MAC_KEY_BITS-1:0]          engine_key,
  input  logic                             engine_grant,

  // write data
  output logic                             write_load,
  output logic                             write_raw,
  output logic [WORD_BITS-1:0]             write_even,
  output logic [WORD_BITS-1:0]             write_odd,
  input  logic [WORD_BITS-1:0]             bus_even,
  input  logic [WORD_BITS-1:0]             bus_odd,

  // read-back
  output logic                             lane_raw,
  output logic                             lane_odd,
  input  logic [PAIRS*LANE_BITS-1:0]       lanes,
  input  logic [BANKS_PER_GROUP-1:0]       bank_hit,
  input  logic [BANKS_PER_GROUP-1:0]       bank_static,
  input  logic [BANKS_PER_GROUP-1:0]       bank_error,
  input  logic [BANKS_PER_GROUP-1:0]       bank_corrected,
  input  logic [BANKS_PER_GROUP-1:0]       bank_free
);

  localparam int BANKS        = BANKS_PER_GROUP;
  localparam int QUEUE_DEPTH  = 4;
  localparam int COUNT_BITS   = $clog2(BANKS + 1);
  localparam int PAIR_BITS    = $clog2(PAIRS);

  // wait cycles after the read slot
  localparam logic [2:0] WAIT_RAW    = 3'd1;
  localparam logic [2:0] WAIT_LANE   = 3'd2;
  localparam logic [2:0] WAIT_FLAGS  = 3'd3;
  localparam logic [2:0] WAIT_DECIDE = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_WAIT,
    STATE_WRITE,
    STATE_REPLY
  } state_e;

  typedef enum logic [1:0] {
    OP_COMMAND,
    OP_REFRESH,
    OP_LEARN,
    OP_SWEEP
  } op_e;

  state_e state;
  op_e    op;
  logic   init_active;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0] age_interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_interval <= '0;
    end else begin
      age_interval <= cfg_age_interval;
    end
  end

  // ==========================================================================
  // Init sweep
  // ==========================================================================

  logic [ROW_BITS-1:0] init_row;
  logic                init_active_next;

  assign init_active_next = init_active & (init_row != ROW_BITS'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else begin
      init_active <= init_active_next;
      if (init_active) begin
        init_row <= init_row + 1'b1;
      end
    end
  end

  assign mnt_init_done = ~init_active;
  assign engine_init   = init_active;

  // ==========================================================================
  // Command buffer
  // ==========================================================================

  logic                     command_full;
  logic [2:0]               command_op;
  logic [BANK_BITS-1:0]     command_bank;
  logic [ROW_BITS-1:0]      command_row;
  logic                     command_pair_double;
  logic [2*WORD_BITS-1:0]   command_data;
  logic                     command_take;
  logic                     command_end;

  logic                     command_full_next;

  assign command_take      = mnt_cmd_valid & mnt_cmd_ready;
  assign command_full_next = command_take | (command_full & ~command_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_full  <= 1'b0;
      mnt_cmd_ready <= 1'b0;
    end else begin
      command_full  <= command_full_next;
      mnt_cmd_ready <= ~command_full_next & ~init_active_next;
    end
  end

  // The port valid only opens the clock gate, so it stays off the data select.
  logic command_clk;
  logic command_data_clk;
  logic raw_capture;
  logic reply_capture;

  uft_clock_gate u_gate_command (
    .clk       (clk),
    .enable    (command_take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  uft_clock_gate u_gate_command_data (
    .clk       (clk),
    .enable    (command_take | raw_capture | reply_capture),
    .scan_en   (scan_en),
    .gated_clk (command_data_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op          <= mnt_cmd_op;
    command_bank        <= mnt_cmd_bank;
    command_row         <= mnt_cmd_row;
    command_pair_double <= mnt_cmd_double & ~mnt_cmd_bank[0] & ((mnt_cmd_op == MNT_READ) | (mnt_cmd_op == MNT_WRITE) | (mnt_cmd_op == MNT_WRITE_IF));
  end

  // command decode
  logic                 command_read;
  logic                 command_read_raw;
  logic                 command_write;
  logic                 command_write_raw;
  logic                 command_write_if;
  logic                 command_sweep;
  logic                 command_in_range;
  logic [BANKS-1:0]     command_banks;
  logic [PAIRS-1:0]     command_pair;

  assign command_read        = (command_op == MNT_READ);
  assign command_read_raw    = (command_op == MNT_READ_RAW);
  assign command_write       = (command_op == MNT_WRITE);
  assign command_write_raw   = (command_op == MNT_WRITE_RAW);
  assign command_write_if    = (command_op == MNT_WRITE_IF);
  assign command_sweep       = (command_op == MNT_SWEEP);
  assign command_in_range    = (command_bank < BANK_BITS'(BANKS));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_banks[b] = (command_bank == BANK_BITS'(b)) | (command_pair_double & (command_bank == BANK_BITS'(b ^ 1)));
    end
    for (int p = 0; p < PAIRS; p++) begin
      command_pair[p] = (command_bank[BANK_BITS-1:1] == (BANK_BITS-1)'(p));
    end
  end

  // ==========================================================================
  // Learn buffer
  // ==========================================================================

  logic                       learn_full;
  logic [MAC_KEY_BITS-1:0]    learn_key;
  logic [DEST_BITS-1:0]       learn_dest;
  logic [PAIRS*ROW_BITS-1:0]  learn_rows;
  logic                       learn_take;
  logic                       learn_end;

  logic                       learn_full_next;
  logic                       learn_clk;

  assign learn_take      = mnt_learn_valid & mnt_learn_ready;
  assign learn_full_next = learn_take | (learn_full & ~learn_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_full      <= 1'b0;
      mnt_learn_ready <= 1'b0;
    end else begin
      learn_full      <= learn_full_next;
      mnt_learn_ready <= ~learn_full_next & ~init_active_next;
    end
  end

  uft_clock_gate u_gate_learn (
    .clk       (clk),
    .enable    (learn_take),
    .scan_en   (scan_en),
    .gated_clk (learn_clk)
  );

  always_ff @(posedge learn_clk) begin
    learn_key  <= mnt_learn_key;
    learn_dest <= mnt_learn_dest;
    learn_rows <= mnt_learn_rows;
  end

  assign engine_key = learn_key;

  logic [DATA_BITS-1:0] learn_word;

  always_comb begin
    learn_word                           = '0;
    learn_word[F_VALID]                  = 1'b1;
    learn_word[F_TYPE +: 2]              = TYPE_MAC;
    learn_word[F_HIT]                    = 1'b1;
    learn_word[F_KEY +: MAC_KEY_BITS]    = learn_key;
    learn_word[F_MAC_DEST +: DEST_BITS]  = learn_dest;
  end

  // ==========================================================================
  // Refresh queue
  // ==========================================================================

  logic [BANK_BITS-1:0]   queue_bank [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    queue_row [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_drop;

  // A full queue still takes a refresh at the edge where its head leaves.
  assign queue_push = refresh_request & ((queue_count != 3'(QUEUE_DEPTH)) | queue_pop);
  assign queue_drop = refresh_request & ~queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_bank[queue_tail] <= refresh_bank;
      queue_row[queue_tail]  <= refresh_row;
    end
  end

  // ==========================================================================
  // Aging timer and sweep requests
  // ==========================================================================

  logic [15:0]          age_count;
  logic                 age_tick;
  logic                 age_step_waiting;
  logic                 sweep_fast;
  logic [ROW_BITS-1:0]  sweep_row;
  logic                 sweep_waiting;
  logic                 sweep_idle;
  logic                 sweep_pass_end;
  logic                 start_sweep;
  logic                 start_fast_pass;

  assign age_tick = (age_interval != '0) & (age_count >= age_interval - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= '0;
    end else if (init_active | (age_interval == '0) | age_tick) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + 1'b1;
    end
  end

  // Ticks that come while a step still waits merge into that step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_step_waiting <= 1'b0;
    end else if (age_tick & ~init_active) begin
      age_step_waiting <= 1'b1;
    end else if (start_sweep | start_fast_pass) begin
      age_step_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_fast <= 1'b0;
    end else if (start_fast_pass) begin
      sweep_fast <= 1'b1;
    end else if (sweep_pass_end) begin
      sweep_fast <= 1'b0;
    end
  end

  // A timed pass is under way while its row is not 0. Once the interval is
  // 0 such a pass stops where it is, and a SWEEP pass starts again from row 0
  // and takes over a step that still waits.
  assign sweep_waiting = age_step_waiting | sweep_fast;
  assign sweep_idle    = ~sweep_fast & ((sweep_row == '0) | (age_interval == '0));

  // ==========================================================================
  // Operation choice
  // ==========================================================================

  logic [COUNT_BITS-1:0] corrected_count;
  logic [COUNT_BITS-1:0] uncorrectable_count;
  logic [COUNT_BITS-1:0] aged_count;
  logic [COUNT_BITS-1:0] corrected_new;
  logic [COUNT_BITS-1:0] uncorrectable_new;
  logic [COUNT_BITS-1:0] aged_new;
  logic                  events_drained;
  logic                  can_start;
  logic                  refresh_waiting;
  logic [1:0]            refresh_credit;
  logic                  last_was_sweep;
  logic                  learn_turn;
  logic                  start_command;
  logic                  start_refresh;
  logic                  start_learn;

  // Counted events leave one per cycle, so a new operation waits until the
  // counts of the last one are out.
  assign events_drained = (corrected_count == '0) & (uncorrectable_count == '0) & (aged_count == '0)
                        & (corrected_new == '0) & (uncorrectable_new == '0) & (aged_new == '0);
  assign can_start      = (state == STATE_IDLE) & ~init_active & events_drained;

  assign refresh_waiting = (queue_count != '0);
  assign learn_turn      = ~sweep_waiting | last_was_sweep;

  assign start_command = can_start & command_full;
  assign start_refresh = can_start & ~command_full & refresh_waiting & ((refresh_credit == 2'd3) | ~(learn_full | sweep_waiting));
  assign start_learn   = can_start & ~command_full & ~start_refresh & learn_full & learn_turn;
  assign start_sweep   = can_start & ~command_full & ~start_refresh & sweep_waiting & ~(learn_full & learn_turn);
  assign queue_pop     = start_refresh;

  // commands that finish in the choice cycle
  logic command_access;
  logic command_at_once;

  assign command_access  = command_in_range & (command_read | command_read_raw | command_write | command_write_raw | command_write_if);
  assign command_at_once = start_command & ~command_access;
  assign start_fast_pass = command_at_once & command_sweep & sweep_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_was_sweep <= 1'b1;
    end else if (start_learn) begin
      last_was_sweep <= 1'b0;
    end else if (start_sweep) begin
      last_was_sweep <= 1'b1;
    end
  end

  // pairs holding a set of banks
  function automatic logic [PAIRS-1:0] pairs_of(input logic [BANKS-1:0] banks);
    for (int p = 0; p < PAIRS; p++) begin
      pairs_of[p] = banks[2 * p] | banks[2 * p + 1];
    end
  endfunction

  // ==========================================================================
  // Operation registers
  // ==========================================================================

  logic                       request;
  logic                       request_write;
  logic [BANKS-1:0]           request_banks;
  logic [PAIRS*ROW_BITS-1:0]  request_rows;
  logic [2:0]                 wait_count;
  logic [PAIRS-1:0]           write_pending;
  logic [BANKS-1:0]           write_banks;
  logic [BANKS-1:0]           action_set_hit;
  logic [BANKS-1:0]           action_clear_hit;
  logic [BANKS-1:0]           action_set_aged;
  logic [BANKS-1:0]           action_invalidate;
  logic [BANKS-1:0]           action_learn;

  // decision at WAIT_DECIDE
  logic                       decide;
  logic                       decide_write;
  logic [BANKS-1:0]           decide_banks;
  logic [BANKS-1:0]           decide_set_hit;
  logic [BANKS-1:0]           decide_clear_hit;
  logic [BANKS-1:0]           decide_set_aged;
  logic [BANKS-1:0]           decide_invalidate;
  logic [BANKS-1:0]           decide_learn;

  // write slots
  logic                       write_next;
  logic [PAIRS-1:0]           next_pair;
  logic [BANKS-1:0]           next_pair_banks;

  assign decide = (state == STATE_WAIT) & (wait_count == WAIT_DECIDE);

  always_comb begin
    next_pair = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (write_pending[p]) begin
        next_pair = PAIRS'(1) << p;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      next_pair_banks[b] = next_pair[b / 2];
    end
  end

  assign write_next = (state == STATE_WRITE) & (write_pending != '0) & (~request | engine_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      op             <= OP_COMMAND;
      request        <= 1'b0;
      request_write  <= 1'b0;
      wait_count     <= '0;
      write_pending  <= '0;
    end else begin
      case (state)

        STATE_IDLE: begin
          if (start_command & command_access) begin
            op <= OP_COMMAND;
            if (command_write | command_write_raw) begin
              state         <= STATE_WRITE;
              write_pending <= command_pair;
            end else begin
              state         <= STATE_READ;
              request       <= 1'b1;
              request_write <= 1'b0;
            end
          end else if (start_refresh | start_learn | start_sweep) begin
            state         <= STATE_READ;
            request       <= 1'b1;
            request_write <= 1'b0;
            if (start_refresh) begin
              op <= OP_REFRESH;
            end else if (start_learn) begin
              op <= OP_LEARN;
            end else begin
              op <= OP_SWEEP;
            end
          end
        end

        STATE_READ: begin
          if (engine_grant) begin
            state      <= STATE_WAIT;
            request    <= 1'b0;
            wait_count <= '0;
          end
        end

        STATE_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (lane_raw & (wait_count == WAIT_RAW)) begin
            state <= STATE_IDLE;
          end else if (decide) begin
            if ((op == OP_COMMAND) & ~command_write_if) begin
              state <= STATE_REPLY;
            end else if (decide_write) begin
              state         <= STATE_WRITE;
              write_pending <= pairs_of(decide_banks);
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_WRITE: begin
          if (write_next) begin
            request       <= 1'b1;
            request_write <= 1'b1;
            write_pending <= write_pending & ~next_pair;
          end else if (engine_grant) begin
            request       <= 1'b0;
            request_write <= 1'b0;
            if (write_pending == '0) begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_REPLY: begin
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end

      endcase
    end
  end

  // operations that end after a bank access
  logic operation_finish;

  assign operation_finish = ((state == STATE_WAIT) & lane_raw & (wait_count == WAIT_RAW))
                          | (decide & ((op != OP_COMMAND) | command_write_if) & ~decide_write)
                          | ((state == STATE_WRITE) & request & engine_grant & (write_pending == '0))
                          | (state == STATE_REPLY);

  assign command_end = command_at_once | (operation_finish & (op == OP_COMMAND));
  assign learn_end   = operation_finish & (op == OP_LEARN);

  // write source, fixed for the whole operation
  logic source_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_command <= 1'b0;
      write_raw      <= 1'b0;
    end else if (start_command | start_refresh | start_learn | start_sweep) begin
      source_command <= start_command & (command_write | command_write_raw | command_write_if);
      write_raw      <= start_command & command_write_raw;
    end
  end

  // bank and row of the request
  always_ff @(posedge clk) begin
    if (start_command) begin
      request_banks <= command_banks;
      request_rows  <= {PAIRS{command_row}};
    end else if (start_refresh) begin
      request_banks <= BANKS'(1) << queue_bank[queue_head];
      request_rows  <= {PAIRS{queue_row[queue_head]}};
    end else if (start_learn) begin
      request_banks <= '1;
      request_rows  <= learn_rows;
    end else if (start_sweep) begin
      request_banks <= '1;
      request_rows  <= {PAIRS{sweep_row}};
    end else if (write_next) begin
      request_banks <= write_banks & next_pair_banks;
    end
  end

  // banks to write and their changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_banks       <= '0;
      action_set_hit    <= '0;
      action_clear_hit  <= '0;
      action_set_aged   <= '0;
      action_invalidate <= '0;
      action_learn      <= '0;
    end else if (start_command) begin
      write_banks       <= command_banks;
      action_set_hit    <= '0;
      action_clear_hit  <= '0;
      action_set_aged   <= '0;
      action_invalidate <= '0;
      action_learn      <= '0;
    end else if (decide) begin
      write_banks       <= decide_banks;
      action_set_hit    <= decide_set_hit;
      action_clear_hit  <= decide_clear_hit;
      action_set_aged   <= decide_set_aged;
      action_invalidate <= decide_invalidate;
      action_learn      <= decide_learn;
    end
  end

  assign engine_request = request | init_active;
  assign engine_write   = request_write | init_active;
  assign engine_banks   = init_active ? '1 : request_banks;
  assign engine_rows    = init_active ? {PAIRS{init_row}} : request_rows;

  // refresh share
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_credit <= '0;
    end else if (start_refresh) begin
      refresh_credit <= '0;
    end else if ((command_at_once | (operation_finish & (op != OP_REFRESH))) & (refresh_credit != 2'd3)) begin
      refresh_credit <= refresh_credit + 1'b1;
    end
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_raw <= 1'b0;
      lane_odd <= 1'b0;
    end else if (start_command) begin
      lane_raw <= command_read_raw;
      lane_odd <= command_bank[0];
    end else if (start_refresh | start_learn | start_sweep) begin
      lane_raw <= 1'b0;
    end
  end

  // row store, loaded only from the lanes
  logic                 store_clk;
  logic                 store_capture;
  logic [DATA_BITS-1:0] store [BANKS];

  assign store_capture = (state == STATE_WAIT) & (wait_count == WAIT_LANE) & ~lane_raw;

  uft_clock_gate u_gate_store (
    .clk       (clk),
    .enable    (store_capture),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      store[b] <= lanes[(b / 2) * LANE_BITS + (b % 2) * DATA_BITS +: DATA_BITS];
    end
  end

  // The bank flags cross the group from the pairs, so they are registered
  // here before any decision is taken on them.
  logic [BANKS-1:0] flag_hit;
  logic [BANKS-1:0] flag_static;
  logic [BANKS-1:0] flag_error;
  logic [BANKS-1:0] flag_corrected;
  logic [BANKS-1:0] flag_free;

  always_ff @(posedge clk) begin
    if ((state == STATE_WAIT) & (wait_count == WAIT_FLAGS)) begin
      flag_hit       <= bank_hit;
      flag_static    <= bank_static;
      flag_error     <= bank_error;
      flag_corrected <= bank_corrected;
      flag_free      <= bank_free;
    end
  end

  // entry fields of the stored words
  logic [BANKS-1:0] store_valid;
  logic [BANKS-1:0] store_mac;
  logic [BANKS-1:0] store_static;
  logic [BANKS-1:0] store_hit;
  logic [BANKS-1:0] store_aged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      store_valid[b]  = store[b][F_VALID];
      store_mac[b]    = (store[b][F_TYPE +: 2] == TYPE_MAC);
      store_static[b] = store[b][F_STATIC];
      store_hit[b]    = store[b][F_HIT];
      store_aged[b]   = store[b][F_AGED];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [BANKS-1:0]      dynamic_mac;
  logic [BANKS-1:0]      static_copies;
  logic [BANKS-1:0]      first_hit;
  logic [BANKS-1:0]      first_free;
  logic                  write_allowed;
  logic [COUNT_BITS-1:0] add_corrected;
  logic [COUNT_BITS-1:0] add_uncorrectable;
  logic [COUNT_BITS-1:0] add_aged;
  logic [EVENTS-1:0]     decide_events;

  assign dynamic_mac   = store_valid & store_mac & ~store_static;
  assign static_copies = flag_hit & flag_static;

  always_comb begin
    first_hit  = '0;
    first_free = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (flag_hit[b]) begin
        first_hit = BANKS'(1) << b;
      end
      if (flag_free[b]) begin
        first_free = BANKS'(1) << b;
      end
    end
  end

  always_comb begin
    decide_banks      = '0;
    decide_set_hit    = '0;
    decide_clear_hit  = '0;
    decide_set_aged   = '0;
    decide_invalidate = '0;
    decide_learn      = '0;
    decide_events     = '0;
    add_corrected     = '0;
    add_uncorrectable = '0;
    add_aged          = '0;
    case (op)

      OP_COMMAND: begin
        add_uncorrectable = COUNT_BITS'($countones(flag_error & request_banks));
        if (command_write_if & write_allowed) begin
          decide_banks = request_banks;
        end
      end

      OP_REFRESH: begin
        add_uncorrectable = COUNT_BITS'($countones(flag_error & request_banks));
        decide_banks      = request_banks & dynamic_mac & ~flag_error;
        decide_set_hit    = decide_banks;
        decide_events[EVT_REFRESH_DONE] = (decide_banks != '0);
      end

      // A static copy wins over every dynamic one, and of several dynamic
      // copies only the lowest-numbered is kept, so a duplicate that a CPU
      // write left beside a learned entry is never renewed.
      OP_LEARN: begin
        add_uncorrectable = COUNT_BITS'($countones(flag_error));
        if (static_copies != '0) begin
          decide_banks      = flag_hit & ~flag_static;
          decide_invalidate = flag_hit & ~flag_static;
          decide_events[EVT_LEARN_STATIC] = 1'b1;
        end else if (flag_hit != '0) begin
          decide_banks      = flag_hit;
          decide_learn      = first_hit;
          decide_invalidate = flag_hit & ~first_hit;
          decide_events[EVT_LEARN_UPDATED] = 1'b1;
        end else if (flag_free != '0) begin
          decide_banks = first_free;
          decide_learn = first_free;
          decide_events[EVT_LEARN_ADDED] = 1'b1;
        end else begin
          decide_events[EVT_BUCKET_FULL] = 1'b1;
        end
      end

      OP_SWEEP: begin
        add_uncorrectable = COUNT_BITS'($countones(flag_error));
        add_corrected     = COUNT_BITS'($countones(flag_corrected & ~flag_error));
        add_aged          = COUNT_BITS'($countones(dynamic_mac & ~store_hit & store_aged & ~flag_error));
        decide_clear_hit  = dynamic_mac & store_hit & ~flag_error;
        decide_set_aged   = dynamic_mac & ~store_hit & ~store_aged & ~flag_error;
        decide_invalidate = dynamic_mac & ~store_hit & store_aged & ~flag_error;
        decide_banks      = (dynamic_mac | flag_corrected) & ~flag_error;
        decide_events[EVT_SWEEP_PASS] = (sweep_row == ROW_BITS'(ROWS - 1));
      end

      default: begin
      end

    endcase
  end

  assign decide_write   = (decide_banks != '0);
  assign sweep_pass_end = decide & (op == OP_SWEEP) & (sweep_row == ROW_BITS'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
    end else if (start_fast_pass) begin
      sweep_row <= '0;
    end else if (decide & (op == OP_SWEEP)) begin
      sweep_row <= sweep_row + 1'b1;
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  // word of a bank with its sweep, refresh or learn change
  function automatic logic [DATA_BITS-1:0] changed_word(
    input logic [DATA_BITS-1:0] word,
    input logic                 set_hit,
    input logic                 clear_hit,
    input logic                 set_aged,
    input logic                 invalidate,
    input logic                 learn,
    input logic [DATA_BITS-1:0] learned
  );
    changed_word = word;
    if (set_hit) begin
      changed_word[F_HIT]  = 1'b1;
      changed_word[F_AGED] = 1'b0;
    end
    if (clear_hit) begin
      changed_word[F_HIT]  = 1'b0;
      changed_word[F_AGED] = 1'b0;
    end
    if (set_aged) begin
      changed_word[F_AGED] = 1'b1;
    end
    if (invalidate) begin
      changed_word = '0;
    end
    if (learn) begin
      changed_word = learned;
    end
  endfunction

  logic                 reply_load;
  logic [PAIRS-1:0]     store_pair;
  logic [DATA_BITS-1:0] store_even;
  logic [DATA_BITS-1:0] store_odd;

  // A command read returns its words through the encoders, for the check byte.
  assign reply_load = decide & (op == OP_COMMAND) & ~command_write_if;
  assign store_pair = (op == OP_COMMAND) ? command_pair : next_pair;

  always_comb begin
    store_even = '0;
    store_odd  = '0;
    for (int p = 0; p < PAIRS; p++) begin
      store_even = store_even | ({DATA_BITS{store_pair[p]}} & changed_word(store[2 * p], action_set_hit[2 * p], action_clear_hit[2 * p],
                                                                            action_set_aged[2 * p], action_invalidate[2 * p],
                                                                            action_learn[2 * p], learn_word));
      store_odd  = store_odd | ({DATA_BITS{store_pair[p]}} & changed_word(store[2 * p + 1], action_set_hit[2 * p + 1], action_clear_hit[2 * p + 1],
                                                                          action_set_aged[2 * p + 1], action_invalidate[2 * p + 1],
                                                                          action_learn[2 * p + 1], learn_word));
    end
  end

  assign write_load = write_next | reply_load;

  logic [DATA_BITS-1:0] new_even;
  logic [DATA_BITS-1:0] new_odd;

  assign new_even = command_data[DATA_BITS-1:0];
  assign new_odd  = command_pair_double ? command_data[WORD_BITS +: DATA_BITS] : command_data[DATA_BITS-1:0];

  always_comb begin
    if (source_command) begin
      write_even = command_data[WORD_BITS-1:0];
      write_odd  = command_pair_double ? command_data[2*WORD_BITS-1:WORD_BITS] : command_data[WORD_BITS-1:0];
    end else begin
      write_even = WORD_BITS'(store_even);
      write_odd  = WORD_BITS'(store_odd);
    end
  end

  // ==========================================================================
  // Conditional write
  // ==========================================================================

  // key bits of a word, by its type and half
  localparam logic [DATA_BITS-1:0] MASK_MAC  = ((DATA_BITS'(1) << MAC_KEY_BITS) - 1'b1) << F_KEY;
  localparam logic [DATA_BITS-1:0] MASK_IPV4 = ((DATA_BITS'(1) << IPV4_KEY_BITS) - 1'b1) << F_KEY;
  localparam logic [DATA_BITS-1:0] MASK_LOW  = ((DATA_BITS'(1) << LOW_KEY_BITS) - 1'b1) << F_KEY;
  localparam logic [DATA_BITS-1:0] MASK_HIGH = ((DATA_BITS'(1) << HIGH_KEY_BITS) - 1'b1) << F_KEY;

  function automatic logic [DATA_BITS-1:0] key_mask(input logic [DATA_BITS-1:0] word);
    if (word[F_TYPE +: 2] == TYPE_MAC) begin
      key_mask = MASK_MAC;
    end else if (word[F_TYPE +: 2] == TYPE_IPV4) begin
      key_mask = MASK_IPV4;
    end else if (word[F_HALF]) begin
      key_mask = MASK_HIGH;
    end else begin
      key_mask = MASK_LOW;
    end
  endfunction

  // stored word that holds the key of its new word
  function automatic logic same_key(
    input logic [DATA_BITS-1:0] stored,
    input logic [DATA_BITS-1:0] written
  );
    same_key = (stored[F_TYPE +: 2] == written[F_TYPE +: 2])
             & (stored[F_HALF] == written[F_HALF])
             & (((stored ^ written) & key_mask(written)) == '0);
  endfunction

  logic even_addressed;
  logic odd_addressed;
  logic even_free;
  logic odd_free;
  logic even_held;
  logic odd_held;

  always_comb begin
    even_addressed = 1'b0;
    odd_addressed  = 1'b0;
    even_free      = 1'b0;
    odd_free       = 1'b0;
    even_held      = 1'b0;
    odd_held       = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      if (command_pair[p]) begin
        even_addressed = request_banks[2 * p];
        odd_addressed  = request_banks[2 * p + 1];
        even_free      = flag_free[2 * p];
        odd_free       = flag_free[2 * p + 1];
        even_held      = store_valid[2 * p] & ~flag_error[2 * p];
        odd_held       = store_valid[2 * p + 1] & ~flag_error[2 * p + 1];
      end
    end
  end

  assign write_allowed = (~even_addressed | even_free | (even_held & same_key(store_even, new_even)))
                       & (~odd_addressed | odd_free | (odd_held & same_key(store_odd, new_odd)));

  // ==========================================================================
  // Command results
  // ==========================================================================

  logic [PAIR_BITS-1:0] command_pair_index;
  logic [WORD_BITS-1:0] raw_lane_word;

  assign command_pair_index = PAIR_BITS'(command_bank >> 1);
  assign raw_lane_word      = lanes[command_pair_index * LANE_BITS +: WORD_BITS];
  assign raw_capture        = (state == STATE_WAIT) & lane_raw & (wait_count == WAIT_RAW);

  assign reply_capture = (state == STATE_REPLY);

  // The command words double as the read data, so they are held until the next command.
  always_ff @(posedge command_data_clk) begin
    if (raw_capture) begin
      command_data <= {{WORD_BITS{1'b0}}, raw_lane_word};
    end else if (reply_capture) begin
      if (command_pair_double) begin
        command_data <= {bus_odd, bus_even};
      end else begin
        command_data <= {{WORD_BITS{1'b0}}, command_bank[0] ? bus_odd : bus_even};
      end
    end else begin
      command_data <= mnt_cmd_data;
    end
  end

  assign mnt_rdata = command_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_status <= '0;
    end else if (start_command) begin
      mnt_status <= '0;
    end else if (decide & (op == OP_COMMAND)) begin
      mnt_status <= {command_write_if & ~write_allowed,
                     (flag_error & request_banks) != '0,
                     (flag_corrected & request_banks) != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_done <= 1'b0;
    end else begin
      mnt_done <= command_end;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  function automatic logic [COUNT_BITS-1:0] drain(
    input logic [COUNT_BITS-1:0] count,
    input logic [COUNT_BITS-1:0] add
  );
    drain = count - COUNT_BITS'(count != '0) + add;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_new       <= '0;
      uncorrectable_new   <= '0;
      aged_new            <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      aged_count          <= '0;
    end else begin
      corrected_new       <= decide ? add_corrected : '0;
      uncorrectable_new   <= decide ? add_uncorrectable : '0;
      aged_new            <= decide ? add_aged : '0;
      corrected_count     <= drain(corrected_count, corrected_new);
      uncorrectable_count <= drain(uncorrectable_count, uncorrectable_new);
      aged_count          <= drain(aged_count, aged_new);
    end
  end

  logic [EVENTS-1:0] next_events;

  always_comb begin
    next_events                    = decide ? decide_events : '0;
    next_events[EVT_REFRESH_DROP]  = queue_drop;
    next_events[EVT_CORRECTED]     = (corrected_count != '0);
    next_events[EVT_UNCORRECTABLE] = (uncorrectable_count != '0);
    next_events[EVT_AGED_OUT]      = (aged_count != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_events <= '0;
    end else begin
      mnt_events <= next_events;
    end
  end

endmodule
