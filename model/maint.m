-- ----------------------------------------------------------------------------
-- maint.m : group maintenance pipeline, one bucket of one pair
-- ----------------------------------------------------------------------------

const
  QUEUE_DEPTH   : 4;
  READ_LATENCY  : 3;
  LOOKUP_STAGES : 4;
  ERRORS        : 1;
  REFRESH_BOUND : 3;
  LEARN_BOUND   : 3;
  SWEEP_BOUND   : 3;

type
  bank_t    : 0..1;
  key_t     : enum { KEY_A, KEY_D };
  check_t   : enum { CHECK_CLEAN, CHECK_SINGLE, CHECK_DOUBLE };
  writer_t  : enum { BY_INIT, BY_CPU, BY_CONDITIONAL, BY_LEARN, BY_REFRESH,
                     BY_SWEEP };

  word_t : record
    valid     : boolean;
    key       : key_t;
    half      : 0..1;
    static    : boolean;
    hit       : boolean;
    aged      : boolean;
    check     : check_t;
  end;

  lookup_t  : enum { LOOKUP_NONE, LOOKUP_OTHER, SOURCE_A };

  command_t : enum { CMD_NONE, CMD_READ_PAIR, CMD_WRITE_A_0, CMD_WRITE_A_1,
                     CMD_WRITE_DOUBLE, CMD_DELETE_DOUBLE, CMD_WRITE_IF_DOUBLE,
                     CMD_DELETE_IF_DOUBLE };

  op_t      : enum { OP_NONE, OP_CPU, OP_REFRESH, OP_LEARN, OP_SWEEP };
  phase_t   : enum { PHASE_READ, PHASE_WAIT, PHASE_WRITE };
  turn_t    : enum { TURN_LEARN, TURN_SWEEP };

  stage_t : record
    refresh : boolean;
    bank    : bank_t;
  end;

var
  table            : array [bank_t] of word_t;
  init_active      : boolean;

  -- lookup pipeline after the slot, only what reaches the refresh queue
  lookup_pipe      : array [1..LOOKUP_STAGES] of stage_t;

  -- requesters
  cpu_waiting      : boolean;
  cpu_command      : command_t;
  learn_waiting    : boolean;
  sweep_waiting    : boolean;
  refresh_queue    : array [0..QUEUE_DEPTH-1] of bank_t;
  refresh_count    : 0..QUEUE_DEPTH;

  -- engine
  op               : op_t;
  phase            : phase_t;
  countdown        : 0..READ_LATENCY;
  op_bank          : bank_t;
  foreign_write    : boolean;
  write_data       : array [bank_t] of word_t;
  write_mask       : array [bank_t] of boolean;
  ops_since_refresh : 0..3;
  turn             : turn_t;

  -- service checks, other non-CPU operations ended while waiting
  cpu_wait         : 0..1;
  refresh_wait     : 0..REFRESH_BOUND;
  learn_wait       : 0..LEARN_BOUND;
  sweep_wait       : 0..SWEEP_BOUND;

  errors_left      : 0..ERRORS;

  -- checks only, no hardware behind them
  visits           : array [bank_t] of 0..2;
  refused          : boolean;

-- ----------------------------------------------------------------------------
-- words
-- ----------------------------------------------------------------------------

function readable(w : word_t) : boolean;
begin
  return w.check != CHECK_DOUBLE;
end;

function live(w : word_t) : boolean;
begin
  return readable(w) & w.valid;
end;

function free(w : word_t) : boolean;
begin
  return readable(w) & !w.valid;
end;

function single_entry(w : word_t; k : key_t) : boolean;
begin
  return live(w) & w.key = k & w.half = 0 & k != KEY_D;
end;

function double_entry() : boolean;
begin
  return live(table[0]) & table[0].key = KEY_D & table[0].half = 0
       & live(table[1]) & table[1].key = KEY_D & table[1].half = 1;
end;

function dynamic_fields(w : word_t) : boolean;
begin
  return w.valid & w.key != KEY_D & !w.static;
end;

function dynamic_mac(w : word_t) : boolean;
begin
  return readable(w) & dynamic_fields(w);
end;

function static_copy(w : word_t) : boolean;
begin
  return single_entry(w, KEY_A) & w.static;
end;

function dynamic_copy(w : word_t) : boolean;
begin
  return single_entry(w, KEY_A) & !w.static;
end;

function same_word(a : word_t; b : word_t) : boolean;
begin
  return a.valid = b.valid & a.key = b.key & a.half = b.half
       & a.static = b.static & a.hit = b.hit & a.aged = b.aged;
end;

procedure make_invalid(var w : word_t);
begin
  w.valid := false;
  w.check := CHECK_CLEAN;
  undefine w.key;
  undefine w.half;
  undefine w.static;
  undefine w.hit;
  undefine w.aged;
end;

procedure make_entry(var w : word_t; k : key_t; half : 0..1; stat : boolean;
                     hit : boolean);
begin
  w.valid := true;
  w.key := k;
  w.half := half;
  w.static := stat;
  w.hit := hit;
  w.aged := false;
  w.check := CHECK_CLEAN;
end;

-- Every write of a bank goes through here, so that no entry disappears
-- without a cause that is counted or asked for by software.
procedure write_bank(b : bank_t; w : word_t; writer : writer_t);
var
  old : word_t;
begin
  old := table[b];

  if op != OP_NONE & writer = BY_INIT then
    if phase != PHASE_READ then
      foreign_write := true;
    end;
  end;

  -- data
  if isundefined(old.check) then
    assert writer = BY_INIT "power-up contents written by an operation";
  elsif live(old) then
    if !(w.valid & w.key = old.key & w.half = old.half) then
      switch writer
      case BY_INIT, BY_CPU, BY_CONDITIONAL:
      case BY_LEARN:
        -- counted as learn_static or learn_updated
        if !dynamic_copy(old) then
          error "entry lost uncounted";
        end;
      case BY_SWEEP:
        -- counted as aged out, and the age is checked below
        assert dynamic_mac(old) "sweep removed an entry that it only scrubs";
      else
        error "entry lost uncounted";
      end;
    end;
  end;

  if writer = BY_CONDITIONAL & live(old) then
    assert old.key = KEY_D & old.half = b "conditional write over another key";
  end;

  if writer = BY_LEARN & live(old) then
    assert old.key != KEY_D "learn split a double entry";
    assert old.key = KEY_A & old.half = 0 "learn wrote over another entry";
    assert !old.static "learn changed a static entry";
  end;

  if writer = BY_REFRESH & live(old) then
    assert dynamic_mac(old) & w.valid & w.key = old.key & w.hit & !w.aged
      "refresh changed more than the age";
  end;

  -- Age in sweep visits since the entry was last written otherwise. The fields
  -- are used without the check bits, because an error can arise after the read.
  if writer = BY_SWEEP & old.valid then
    if !dynamic_fields(old) then
      assert same_word(old, w) "sweep changed an entry that it only scrubs";
    elsif !w.valid then
      assert visits[b] = 2 "entry aged out before its third sweep visit";
    else
      assert visits[b] < 2 "entry kept at its third sweep visit";
    end;
  end;

  if writer = BY_SWEEP & dynamic_fields(old) & w.valid then
    visits[b] := visits[b] + 1;
  else
    visits[b] := 0;
  end;

  table[b] := w;
end;

-- ----------------------------------------------------------------------------
-- engine
-- ----------------------------------------------------------------------------

function conditional(c : command_t) : boolean;
begin
  return c = CMD_WRITE_IF_DOUBLE | c = CMD_DELETE_IF_DOUBLE;
end;

-- The valid bit of the new word is not compared.
function write_allowed(old : word_t; k : key_t; half : 0..1) : boolean;
begin
  return readable(old) & (!old.valid | (old.key = k & old.half = half));
end;

procedure stage_write(b : bank_t; w : word_t);
begin
  write_data[b] := w;
  write_mask[b] := true;
end;

procedure clear_write();
begin
  undefine write_data;
  for i : bank_t do
    write_mask[i] := false;
  end;
end;

-- Plain CPU writes need no read, so their words are formed at the start. The
-- double entry has static 0 and hit 1, which the sweep must leave alone. A
-- conditional delete writes the plain invalid word, although its words name
-- the key.
procedure form_cpu_write();
var
  w : word_t;
begin
  switch cpu_command
  case CMD_WRITE_A_0:
    make_entry(w, KEY_A, 0, true, false);
    stage_write(0, w);
  case CMD_WRITE_A_1:
    make_entry(w, KEY_A, 0, true, false);
    stage_write(1, w);
  case CMD_WRITE_DOUBLE, CMD_WRITE_IF_DOUBLE:
    -- both banks of the pair in one slot
    make_entry(w, KEY_D, 0, false, true);
    stage_write(0, w);
    make_entry(w, KEY_D, 1, false, true);
    stage_write(1, w);
  case CMD_DELETE_DOUBLE, CMD_DELETE_IF_DOUBLE:
    make_invalid(w);
    stage_write(0, w);
    stage_write(1, w);
  end;
end;

procedure end_op();
var
  ended : op_t;
begin
  ended := op;
  op := OP_NONE;
  clear_write();
  undefine phase;
  undefine countdown;
  undefine op_bank;
  undefine foreign_write;

  -- outcome of a learn
  if ended = OP_LEARN then
    assert !((static_copy(table[0]) & dynamic_copy(table[1]))
           | (dynamic_copy(table[0]) & static_copy(table[1])))
      "dynamic copy beside a static copy after a learn";
    assert !(dynamic_copy(table[0]) & dynamic_copy(table[1]))
      "two dynamic copies after a learn";
  end;

  -- service bounds
  if cpu_waiting & ended != OP_CPU then
    assert cpu_wait = 0 "CPU command waited for more than the operation in progress";
    cpu_wait := 1;
  end;

  if ended = OP_CPU then
    cpu_waiting := false;
    cpu_wait := 0;
    undefine cpu_command;
  else
    if refresh_count > 0 & ended != OP_REFRESH then
      assert refresh_wait < REFRESH_BOUND "refresh waited too long";
      refresh_wait := refresh_wait + 1;
    end;
    if learn_waiting & ended != OP_LEARN then
      assert learn_wait < LEARN_BOUND "learn waited too long";
      learn_wait := learn_wait + 1;
    end;
    if sweep_waiting & ended != OP_SWEEP then
      assert sweep_wait < SWEEP_BOUND "sweep step waited too long";
      sweep_wait := sweep_wait + 1;
    end;
  end;

  if ended = OP_REFRESH then
    ops_since_refresh := 0;
  elsif ops_since_refresh < 3 then
    ops_since_refresh := ops_since_refresh + 1;
  end;
end;

procedure start_op();
begin
  if cpu_waiting then
    op := OP_CPU;
  elsif refresh_count > 0 & (ops_since_refresh = 3 | (!learn_waiting & !sweep_waiting)) then
    op := OP_REFRESH;
    op_bank := refresh_queue[0];
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < refresh_count then
        refresh_queue[i] := refresh_queue[i+1];
      else
        undefine refresh_queue[i];
      end;
    end;
    undefine refresh_queue[QUEUE_DEPTH-1];
    refresh_count := refresh_count - 1;
    refresh_wait := 0;
  elsif learn_waiting & (!sweep_waiting | turn = TURN_LEARN) then
    op := OP_LEARN;
    learn_waiting := false;
    learn_wait := 0;
    turn := TURN_SWEEP;
  elsif sweep_waiting then
    op := OP_SWEEP;
    sweep_waiting := false;
    sweep_wait := 0;
    turn := TURN_LEARN;
  end;

  if refresh_count = 0 then
    refresh_wait := 0;
  end;

  if op != OP_NONE then
    phase := PHASE_READ;
    foreign_write := false;
    if op = OP_CPU then
      if cpu_command != CMD_READ_PAIR & !conditional(cpu_command) then
        form_cpu_write();
        phase := PHASE_WRITE;
      end;
    end;
  end;
end;

-- read data has come back over the read-back lane, corrected
procedure engine_decide();
var
  w             : word_t;
  removed       : word_t;
  allowed       : boolean;
  static_found  : boolean;
  dynamic_found : boolean;
  first         : bank_t;
begin
  switch op
  case OP_CPU:
    if conditional(cpu_command) then
      allowed := write_allowed(table[0], KEY_D, 0)
               & write_allowed(table[1], KEY_D, 1);
      if allowed then
        form_cpu_write();
      else
        refused := true;
      end;
    end;

  case OP_REFRESH:
    if dynamic_mac(table[op_bank]) then
      w := table[op_bank];
      w.hit := true;
      w.aged := false;
      w.check := CHECK_CLEAN;
      stage_write(op_bank, w);
    end;

  case OP_LEARN:
    make_entry(w, KEY_A, 0, false, true);
    make_invalid(removed);
    static_found := false;
    dynamic_found := false;
    for i : bank_t do
      if static_copy(table[i]) then
        static_found := true;
      elsif dynamic_copy(table[i]) & !dynamic_found then
        dynamic_found := true;
        first := i;
      end;
    end;

    -- a static copy wins, else the lowest-numbered dynamic copy is kept
    if static_found | dynamic_found then
      for i : bank_t do
        if dynamic_copy(table[i]) then
          if static_found | i != first then
            stage_write(i, removed);
          else
            stage_write(i, w);
          end;
        end;
      end;
    elsif free(table[0]) then
      stage_write(0, w);
    elsif free(table[1]) then
      stage_write(1, w);
    end;

  case OP_SWEEP:
    for i : bank_t do
      w := table[i];
      if dynamic_mac(w) then
        if w.hit then
          w.hit := false;
        elsif !w.aged then
          w.aged := true;
        else
          make_invalid(w);
        end;
        w.check := CHECK_CLEAN;
        stage_write(i, w);
      elsif readable(w) & w.check = CHECK_SINGLE then
        w.check := CHECK_CLEAN;
        stage_write(i, w);
      end;
    end;
  end;

  if write_mask[0] | write_mask[1] then
    phase := PHASE_WRITE;
    undefine countdown;
  else
    end_op();
  end;
end;

procedure engine_write();
begin
  assert !foreign_write "bucket written by another operation during a read-modify-write";
  for i : bank_t do
    if write_mask[i] then
      switch op
      case OP_CPU:
        if conditional(cpu_command) then
          write_bank(i, write_data[i], BY_CONDITIONAL);
        else
          write_bank(i, write_data[i], BY_CPU);
        end;
      case OP_REFRESH:
        write_bank(i, write_data[i], BY_REFRESH);
      case OP_LEARN:
        write_bank(i, write_data[i], BY_LEARN);
      case OP_SWEEP:
        write_bank(i, write_data[i], BY_SWEEP);
      end;
    end;
  end;
  end_op();
end;

-- ----------------------------------------------------------------------------
-- start state
-- ----------------------------------------------------------------------------

procedure clear_engine();
begin
  op := OP_NONE;
  clear_write();
  undefine phase;
  undefine countdown;
  undefine op_bank;
  undefine foreign_write;
  ops_since_refresh := 0;
  turn := TURN_LEARN;
  for s : 1..LOOKUP_STAGES do
    lookup_pipe[s].refresh := false;
    undefine lookup_pipe[s].bank;
  end;
  cpu_waiting := false;
  undefine cpu_command;
  learn_waiting := false;
  sweep_waiting := false;
  undefine refresh_queue;
  refresh_count := 0;
  cpu_wait := 0;
  refresh_wait := 0;
  learn_wait := 0;
  sweep_wait := 0;
  refused := false;
  init_active := true;
end;

-- the banks hold whatever power-up left in them
startstate "after core reset"
begin
  undefine table;
  clear_engine();
  errors_left := ERRORS;
  for i : bank_t do
    visits[i] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- one clk cycle, with the requests that arrive before its edge
-- ----------------------------------------------------------------------------

ruleset lookup : lookup_t; learn : boolean; sweep : boolean; command : command_t do
  rule "clock"
    (!learn | (!init_active & !learn_waiting))
    & (!sweep | (!init_active & !sweep_waiting))
    & (command = CMD_NONE | (!init_active & !cpu_waiting))
  ==>
  var
    w    : word_t;
    hit  : boolean;
    bank : bank_t;
  begin
    refused := false;

    -- new requests
    if learn then
      learn_waiting := true;
    end;

    if sweep then
      sweep_waiting := true;
    end;

    if command != CMD_NONE then
      cpu_waiting := true;
      cpu_command := command;
    end;

    -- stage 9 into the refresh queue
    if lookup_pipe[LOOKUP_STAGES].refresh then
      if refresh_count < QUEUE_DEPTH then
        refresh_queue[refresh_count] := lookup_pipe[LOOKUP_STAGES].bank;
        refresh_count := refresh_count + 1;
      end;
    end;
    for s := LOOKUP_STAGES to 2 by -1 do
      lookup_pipe[s] := lookup_pipe[s-1];
    end;
    lookup_pipe[1].refresh := false;
    undefine lookup_pipe[1].bank;

    -- slot decision
    if init_active then
      -- every slot, lookups answered as a miss without a read
      make_invalid(w);
      write_bank(0, w, BY_INIT);
      write_bank(1, w, BY_INIT);
      init_active := false;

    elsif lookup != LOOKUP_NONE then
      -- a source hit on a dynamic entry with hit 0 queues a refresh at stage 9
      hit := false;
      if lookup = SOURCE_A then
        if single_entry(table[0], KEY_A) then
          hit := true;
          bank := 0;
        elsif single_entry(table[1], KEY_A) then
          hit := true;
          bank := 1;
        end;
      end;
      if hit then
        if dynamic_mac(table[bank]) & !table[bank].hit then
          lookup_pipe[1].refresh := true;
          lookup_pipe[1].bank := bank;
        end;
      end;

    elsif op != OP_NONE & phase = PHASE_READ then
      phase := PHASE_WAIT;
      countdown := READ_LATENCY;
      foreign_write := false;

    elsif op != OP_NONE & phase = PHASE_WRITE then
      engine_write();
    end;

    -- read data returns to the engine
    if op != OP_NONE & phase = PHASE_WAIT then
      if countdown = 1 then
        engine_decide();
      else
        countdown := countdown - 1;
      end;
    end;

    -- choice of the next operation
    if op = OP_NONE & !init_active then
      start_op();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- faults and resets between edges
-- ----------------------------------------------------------------------------

ruleset b : bank_t; double : boolean do
  rule "bit error"
    !init_active & errors_left > 0 & table[b].check = CHECK_CLEAN
  ==>
  begin
    errors_left := errors_left - 1;
    if double then
      table[b].check := CHECK_DOUBLE;
    else
      table[b].check := CHECK_SINGLE;
    end;
  end;
end;

-- Core resets are not counted. The init overwrites the bucket at the next
-- edge, so a budget would only repeat the states from the start state.
rule "core reset"
  true
==>
begin
  clear_engine();
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

-- software writes static MAC entries only, and learns write dynamic ones
invariant "one copy of a key unless software wrote one"
  !init_active ->
  forall k : key_t do
    (single_entry(table[0], k) & single_entry(table[1], k))
    -> (table[0].static | table[1].static)
  end;

-- pipeline, faults and bounds
cover "lookup reads the old word during a learn"
  op = OP_LEARN & phase = PHASE_WRITE & lookup_pipe[1].refresh;
cover "two copies after a CPU write races a learn"
  !init_active & single_entry(table[0], KEY_A) & single_entry(table[1], KEY_A);
cover "refresh queue full"
  refresh_count = QUEUE_DEPTH;
cover "double entry present"
  !init_active & double_entry();
cover "uncorrectable word in the bucket"
  !init_active & (table[0].check = CHECK_DOUBLE | table[1].check = CHECK_DOUBLE);
cover "refresh at its bound"
  refresh_wait = REFRESH_BOUND - 1 & refresh_count > 0;
cover "learn at its bound"
  learn_wait = LEARN_BOUND - 1 & learn_waiting;
cover "sweep step at its bound"
  sweep_wait = SWEEP_BOUND - 1 & sweep_waiting;

-- two-bit age
cover "aged entry in the bucket"
  !init_active & exists b : bank_t do dynamic_mac(table[b]) & table[b].aged end;
cover "sweep invalidates at the third visit"
  op = OP_SWEEP & phase = PHASE_WRITE
  & exists b : bank_t do write_mask[b] & !write_data[b].valid & visits[b] = 2 end;
cover "sweep scrubs a double entry with static 0"
  op = OP_SWEEP & phase = PHASE_WRITE
  & exists b : bank_t do write_mask[b] & live(table[b]) & table[b].key = KEY_D end;

-- learn with two copies
cover "learn invalidates a dynamic copy beside a static copy"
  op = OP_LEARN & phase = PHASE_WRITE
  & (static_copy(table[0]) | static_copy(table[1]))
  & exists b : bank_t do write_mask[b] & !write_data[b].valid end;

-- conditional write
cover "conditional write refused"
  refused;
cover "conditional write over the same key"
  op = OP_CPU & phase = PHASE_WRITE & conditional(cpu_command)
  & exists b : bank_t do write_mask[b] & live(table[b]) end;
cover "conditional delete of a present entry"
  op = OP_CPU & phase = PHASE_WRITE & cpu_command = CMD_DELETE_IF_DOUBLE
  & double_entry();
