-- ----------------------------------------------------------------------------
-- handshake.m : command handshake between hclk and clk
-- ----------------------------------------------------------------------------

const
  WORD_SETS   : 3;
  MAX_REPEATS : 2;
  MAX_FLIGHT  : 3;
  RESETS      : 3;

  -- 1 lets a toggle that a reset cleared overtake that reset's status, as it
  -- can when both synchronizers have the same number of stages
  UNORDERED   : 0;

type
  words_t      : scalarset(WORD_SETS);
  repeat_t     : 0..MAX_REPEATS;
  toggle_t     : 0..1;
  flight_t     : 0..MAX_FLIGHT;
  core_phase_t : enum { CORE_IDLE, CORE_EXECUTE, CORE_DONE };

var
  -- fabric side
  fabric_reset       : boolean;
  fabric_core_reset  : boolean;
  request            : toggle_t;
  busy               : boolean;
  fabric_acknowledge : toggle_t;
  held_words         : words_t;
  requested          : array [words_t] of repeat_t;
  ran_since_command  : boolean;

  -- core side
  core_reset         : boolean;
  core_fabric_reset  : boolean;
  core_request       : toggle_t;
  last_request       : toggle_t;
  acknowledge        : toggle_t;
  core_phase         : core_phase_t;
  core_words         : words_t;
  ran                : array [words_t] of repeat_t;

  -- synchronizers, as level changes not yet seen by the receiver
  request_flight       : flight_t;
  acknowledge_flight   : flight_t;
  core_status_flight   : flight_t;
  fabric_status_flight : flight_t;

  -- toggle changes sent before the last status change, free to overtake it
  request_ahead        : flight_t;
  acknowledge_ahead    : flight_t;

  resets_left        : 0..RESETS;

-- ----------------------------------------------------------------------------
-- functions
-- ----------------------------------------------------------------------------

function bump(flight : flight_t) : flight_t;
begin
  -- a third change while two are in flight merges with them
  if flight = MAX_FLIGHT then
    return MAX_FLIGHT - 1;
  else
    return flight + 1;
  end;
end;

function smaller(a : flight_t; b : flight_t) : flight_t;
begin
  if a < b then
    return a;
  else
    return b;
  end;
end;

-- the request synchronizer is reset by rst_n, the acknowledge one by ahb_hresetn
procedure send_request(level : toggle_t);
begin
  if request != level then
    request := level;
    if core_reset then
      request_flight := level;
    else
      request_flight := bump(request_flight);
    end;
  end;
end;

procedure send_acknowledge(level : toggle_t);
begin
  if acknowledge != level then
    acknowledge := level;
    if fabric_reset then
      acknowledge_flight := level;
    else
      acknowledge_flight := bump(acknowledge_flight);
    end;
  end;
end;

procedure send_fabric_status();
begin
  fabric_status_flight := bump(fabric_status_flight);
  request_ahead := request_flight;
end;

procedure send_core_status();
begin
  core_status_flight := bump(core_status_flight);
  acknowledge_ahead := acknowledge_flight;
end;

-- both ends of the handshake are reset while either domain is in reset
procedure apply_resets();
begin
  if fabric_reset | fabric_core_reset then
    send_request(0);
    busy := false;
    undefine ran_since_command;
  end;

  if fabric_reset then
    fabric_acknowledge := 0;
    acknowledge_flight := acknowledge;
  end;

  -- a command already running goes on, but its end toggles nothing
  if core_reset | core_fabric_reset then
    last_request := 0;
    send_acknowledge(0);
  end;

  if core_reset then
    core_request := 0;
    request_flight := request;
    core_phase := CORE_IDLE;
    undefine core_words;
  end;
end;

procedure clear_history();
begin
  for w : words_t do
    requested[w] := 0;
    ran[w] := 0;
  end;
  undefine core_words;
  undefine held_words;
  undefine ran_since_command;
  busy := false;
  core_phase := CORE_IDLE;
  request_flight := 0;
  acknowledge_flight := 0;
  core_status_flight := 0;
  fabric_status_flight := 0;
  request_ahead := 0;
  acknowledge_ahead := 0;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- start states
-- ----------------------------------------------------------------------------

-- idle after an even or an odd number of commands
ruleset parity : toggle_t do
  startstate "idle"
  begin
    clear_history();
    fabric_reset := false;
    fabric_core_reset := false;
    core_reset := false;
    core_fabric_reset := false;
    request := parity;
    fabric_acknowledge := parity;
    core_request := parity;
    last_request := parity;
    acknowledge := parity;
  end;
end;

-- power-up with both resets asserted and the toggles unknown
ruleset parity : toggle_t do
  startstate "power up"
  begin
    clear_history();
    fabric_reset := true;
    fabric_core_reset := true;
    core_reset := true;
    core_fabric_reset := true;
    request := parity;
    fabric_acknowledge := 1 - parity;
    core_request := 1 - parity;
    last_request := parity;
    acknowledge := parity;
    apply_resets();
  end;
end;

-- ----------------------------------------------------------------------------
-- fabric side
-- ----------------------------------------------------------------------------

-- ADDRESS and WDATA writes get ERROR while busy
ruleset w : words_t do
  rule "write held words"
    !fabric_reset & !busy
    & (isundefined(held_words) | held_words != w)
    & (core_phase = CORE_IDLE | core_words != w)
  ==>
  begin
    held_words := w;
    requested[w] := 0;
    ran[w] := 0;
  end;
end;

-- COMMAND gets ERROR and starts nothing while the core is in reset
rule "write command"
  !fabric_reset & !fabric_core_reset & !busy
  & !isundefined(held_words)
  & requested[held_words] < MAX_REPEATS
==>
begin
  assert request = fabric_acknowledge "command started with an acknowledge owed";
  requested[held_words] := requested[held_words] + 1;
  ran_since_command := false;
  busy := true;
  send_request(1 - request);
end;

rule "acknowledge reaches fabric"
  !fabric_reset & acknowledge_flight > 0
  & (UNORDERED = 1 | core_status_flight = 0 | acknowledge_ahead > 0)
==>
begin
  assert busy | fabric_core_reset "acknowledge arrived with no command outstanding";
  fabric_acknowledge := 1 - fabric_acknowledge;
  acknowledge_flight := acknowledge_flight - 1;
  if acknowledge_ahead > 0 then
    acknowledge_ahead := acknowledge_ahead - 1;
  end;
  if busy & fabric_acknowledge = request then
    assert !isundefined(ran_since_command) & ran_since_command
      "command reported done before it ran";
    busy := false;
  end;
end;

rule "core status reaches fabric"
  core_status_flight > 0
==>
begin
  fabric_core_reset := !fabric_core_reset;
  core_status_flight := core_status_flight - 1;
  apply_resets();
end;

-- ----------------------------------------------------------------------------
-- core side
-- ----------------------------------------------------------------------------

rule "request reaches core"
  !core_reset & request_flight > 0
  & (UNORDERED = 1 | fabric_status_flight = 0 | request_ahead > 0)
==>
begin
  -- a new request may meet a command that a fabric reset has orphaned
  if !core_fabric_reset then
    assert core_request = last_request "request toggled while one was pending";
  end;
  core_request := 1 - core_request;
  request_flight := request_flight - 1;
  if request_ahead > 0 then
    request_ahead := request_ahead - 1;
  end;
end;

rule "fabric status reaches core"
  fabric_status_flight > 0
==>
begin
  core_fabric_reset := !core_fabric_reset;
  fabric_status_flight := fabric_status_flight - 1;
  apply_resets();
end;

-- the held words are copied when the core takes the command
rule "core takes command"
  !core_reset & !core_fabric_reset & core_phase = CORE_IDLE
  & core_request != last_request
==>
begin
  assert !isundefined(held_words) "command taken with unwritten words";
  last_request := core_request;
  core_words := held_words;
  core_phase := CORE_EXECUTE;
end;

rule "core runs command"
  core_phase = CORE_EXECUTE
==>
begin
  assert ran[core_words] < requested[core_words]
    "command ran unrequested or twice";
  ran[core_words] := ran[core_words] + 1;
  if !isundefined(held_words) & !isundefined(ran_since_command) then
    if held_words = core_words then
      ran_since_command := true;
    end;
  end;
  core_phase := CORE_DONE;
end;

rule "core acknowledges"
  core_phase = CORE_DONE
==>
begin
  send_acknowledge(last_request);
  core_phase := CORE_IDLE;
  undefine core_words;
end;

-- a synchronizer can miss a short pulse
rule "request pulse missed"
  !core_reset & request_flight >= 2
==>
begin
  request_flight := request_flight - 2;
  request_ahead := smaller(request_ahead, request_flight);
end;

rule "acknowledge pulse missed"
  !fabric_reset & acknowledge_flight >= 2
==>
begin
  acknowledge_flight := acknowledge_flight - 2;
  acknowledge_ahead := smaller(acknowledge_ahead, acknowledge_flight);
end;

-- ----------------------------------------------------------------------------
-- resets
-- ----------------------------------------------------------------------------

rule "ahb_hresetn asserted"
  !fabric_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  send_fabric_status();
  apply_resets();
end;

-- minimum width: the core has seen the reset and the cleared request
rule "ahb_hresetn released"
  fabric_reset & fabric_status_flight = 0 & request_flight = 0
==>
begin
  fabric_reset := false;
  send_fabric_status();
end;

rule "rst_n asserted"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  send_core_status();
  apply_resets();
end;

-- minimum width: the fabric has seen the reset and the cleared acknowledge
rule "rst_n released"
  core_reset & core_status_flight = 0 & acknowledge_flight = 0
==>
begin
  core_reset := false;
  send_core_status();
end;

-- ----------------------------------------------------------------------------
-- properties
-- ----------------------------------------------------------------------------

invariant "core idle while in reset"
  core_reset -> core_phase = CORE_IDLE;

invariant "fabric not busy while either domain is in reset"
  (fabric_reset | fabric_core_reset) -> !busy;

liveness "fabric busy clears"
  !busy;

liveness "both domains return to idle"
  !fabric_reset & !core_reset & !fabric_core_reset & !core_fabric_reset
  & !busy & core_phase = CORE_IDLE;

-- each reset alone in each phase
cover "rst_n alone, idle after odd count"
  core_reset & !fabric_reset & !busy & request = 1 & resets_left = RESETS - 1;
cover "rst_n alone, idle after even count"
  core_reset & !fabric_reset & !busy & request = 0 & resets_left = RESETS - 1;
cover "rst_n alone, after the request"
  core_reset & !fabric_reset & request_flight > 0;
cover "rst_n alone, after the acknowledge"
  core_reset & !fabric_reset & busy & acknowledge_flight > 0;
cover "ahb_hresetn alone, idle after odd count"
  fabric_reset & !core_reset & request = 0 & acknowledge = 1 & core_phase = CORE_IDLE;
cover "ahb_hresetn alone, after the request"
  fabric_reset & !core_reset & request_flight > 0;
cover "ahb_hresetn alone, while the core executes"
  fabric_reset & !core_reset & core_phase = CORE_EXECUTE;
cover "ahb_hresetn alone, after the acknowledge"
  fabric_reset & !core_reset & acknowledge_flight > 0;
cover "command runs through ahb_hresetn"
  fabric_reset & core_phase = CORE_DONE;
