// ----------------------------------------------------------------------------
// uft_group_sweep_tb.sv : SWEEP passes and the aging interval
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_group_sweep_tb;

  import uft_pkg::*;

  localparam real CLK_NS        = 0.909;
  localparam int  RESET_CLKS    = 20;
  localparam int  INIT_LIMIT    = 400;
  localparam int  READY_LIMIT   = 40;
  localparam int  DONE_LIMIT    = 40;
  localparam int  REPORT_LIMIT  = 40;
  localparam int  WATCHDOG_CLKS = 120000;

  // An empty row step takes 7 cycles with free slots (Twiner-UFT interface,
  // section 9), and a SWEEP pass ends 1,792 cycles after its mnt_done. The
  // window is kept narrower than one step to catch a pass of 255 or 257 rows.
  localparam int EMPTY_STEP = 7;
  localparam int PASS_MIN   = ROWS * EMPTY_STEP - (EMPTY_STEP - 1);
  localparam int PASS_MAX   = ROWS * EMPTY_STEP + (EMPTY_STEP - 1);

  // The pass event of a timed pass comes 8 cycles after the request of its
  // row-255 step (one edge to the engine choice, 7 to the event register).
  // This window is narrower than one interval for the same reason.
  localparam int STEP_LATENCY_MIN = 6;
  localparam int STEP_LATENCY_MAX = 14;

  // windows after a SWEEP, long enough for a second pass to show
  localparam int LONG_WINDOW  = 6000;
  localparam int SHORT_WINDOW = 2 * PASS_MAX + 400;

  localparam int TIMED_INTERVAL  = 20;
  localparam int SHORT_INTERVAL  = 30;
  localparam int REMOTE_INTERVAL = 60000;

  // Lookups in every cycle hold the row-50 step and one request behind it.
  // They go on for three times the 20-cycle command bound once the SWEEP is
  // in the command buffer, to show that it waits for a slot.
  localparam int HELD_ROW  = 50;
  localparam int HOLD_CLKS = 60;

  localparam logic [MAC_KEY_BITS-1:0] LOOKUP_KEY = 60'h001_0200_0000_0001;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  logic clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  logic                   rst_n            = 1'b0;
  logic                   mnt_cmd_valid    = 1'b0;
  logic [2:0]             mnt_cmd_op       = MNT_SWEEP;
  logic [15:0]            cfg_age_interval = '0;
  logic                   req_valid        = 1'b0;
  logic [3:0]             scan_out;
  logic                   rsp_valid;
  logic                   rsp_hit;
  logic                   rsp_error;
  logic                   rsp_static;
  logic                   rsp_age;
  logic [BANK_BITS-1:0]   rsp_bank;
  logic [ROW_BITS-1:0]    rsp_row;
  logic [DEST_BITS-1:0]   rsp_payload;
  logic                   mnt_learn_ready;
  logic                   mnt_cmd_ready;
  logic                   mnt_done;
  logic [2*WORD_BITS-1:0] mnt_rdata;
  logic [2:0]             mnt_status;
  logic [EVENTS-1:0]      mnt_events;
  logic                   mnt_init_done;

  uft_group dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'h0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_type         (TYPE_MAC),
    .req_source       (1'b0),
    .req_key          (KEY_BITS'(LOOKUP_KEY)),
    .req_rows         ('0),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_error        (rsp_error),
    .rsp_static       (rsp_static),
    .rsp_age          (rsp_age),
    .rsp_bank         (rsp_bank),
    .rsp_row          (rsp_row),
    .rsp_payload      (rsp_payload),
    .mnt_learn_valid  (1'b0),
    .mnt_learn_ready  (mnt_learn_ready),
    .mnt_learn_key    ('0),
    .mnt_learn_dest   ('0),
    .mnt_learn_rows   ('0),
    .mnt_cmd_valid    (mnt_cmd_valid),
    .mnt_cmd_ready    (mnt_cmd_ready),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     ('0),
    .mnt_cmd_row      ('0),
    .mnt_cmd_double   (1'b0),
    .mnt_cmd_data     ('0),
    .mnt_done         (mnt_done),
    .mnt_rdata        (mnt_rdata),
    .mnt_status       (mnt_status),
    .mnt_events       (mnt_events),
    .mnt_init_done    (mnt_init_done),
    .cfg_age_interval (cfg_age_interval)
  );

  // ==========================================================================
  // Monitor and interval model
  // ==========================================================================

  int          cycle      = 0;
  int          done_count = 0;
  int          done_cycle = 0;
  int          event_counts [EVENTS];
  int          pass_cycles [$];
  int          request_cycles [$];
  logic [15:0] model_interval = '0;
  int          model_count    = 0;
  logic        model_request;
  int          lookup_count    = 0;
  int          response_count  = 0;
  int          response_faults = 0;

  // The model follows the group's interval counter from the port, one edge
  // late like the group's own register. At an interval of 20 or more each
  // row step ends before the next request, and every request is one step.
  always @(posedge clk) begin : monitor
    cycle++;

    for (int e = 0; e < EVENTS; e++) begin
      if (mnt_events[e] === 1'b1) begin
        event_counts[e]++;
      end
    end
    if (mnt_events[EVT_SWEEP_PASS] === 1'b1) begin
      pass_cycles.push_back(cycle);
    end
    if (mnt_done === 1'b1) begin
      done_count++;
      done_cycle = cycle;
    end
    if (req_valid === 1'b1) begin
      lookup_count++;
    end
    if (rsp_valid === 1'b1) begin
      response_count++;
      if (rsp_hit !== 1'b0 || rsp_error !== 1'b0) begin
        response_faults++;
      end
    end

    model_request = (model_interval != '0) && (model_count >= int'(model_interval) - 1);
    if (model_request && mnt_init_done === 1'b1) begin
      request_cycles.push_back(cycle);
    end
    if (mnt_init_done !== 1'b1 || model_interval == '0 || model_request) begin
      model_count = 0;
    end else begin
      model_count++;
    end
    model_interval = cfg_age_interval;
  end

  // the model requests a row step at the next edge
  function automatic bit request_next();
    return mnt_init_done === 1'b1 && model_interval != '0 && model_count >= int'(model_interval) - 1;
  endfunction

  function automatic string event_name(input int e);
    case (e)
      EVT_LEARN_ADDED:   return "learn_added";
      EVT_LEARN_UPDATED: return "learn_updated";
      EVT_LEARN_STATIC:  return "learn_static";
      EVT_BUCKET_FULL:   return "bucket_full";
      EVT_REFRESH_DONE:  return "refresh_done";
      EVT_REFRESH_DROP:  return "refresh_dropped";
      EVT_CORRECTED:     return "ecc_corrected";
      EVT_UNCORRECTABLE: return "ecc_uncorrectable";
      EVT_AGED_OUT:      return "aged_out";
      EVT_SWEEP_PASS:    return "sweep_pass";
      default:           return $sformatf("event %0d", e);
    endcase
  endfunction

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures       = 0;
  int    phase_failures = 0;
  string phase_name     = "power-up";
  string phase_note     = "";

  function automatic void fail(input string message);
    failures++;
    phase_failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("MISMATCH %s, cycle %0d: %s", phase_name, cycle, message);
    end
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  int sweep_latency_min;
  int sweep_latency_max;
  int timed_latency_min;
  int timed_latency_max;

  task automatic set_interval(input int value);
    @(negedge clk);
    cfg_age_interval = 16'(value);
  endtask

  task automatic wait_requests(input int count);
    int waited;
    waited = 0;
    while (request_cycles.size() < count && waited < count * 65536) begin
      @(posedge clk);
      waited++;
    end
    if (request_cycles.size() < count) begin
      fail($sformatf("interval model reached %0d row-step requests of %0d", request_cycles.size(), count));
    end
  endtask

  // Every phase begins with a core reset to keep the phases independent. The
  // reset clears the interval, the sweep row and any waiting step.
  task automatic begin_phase(input string name);
    int waited;
    phase_name        = name;
    phase_failures    = 0;
    phase_note        = "";
    sweep_latency_min = 0;
    sweep_latency_max = 0;
    timed_latency_min = 0;
    timed_latency_max = 0;

    @(negedge clk);
    rst_n            = 1'b0;
    cfg_age_interval = '0;
    mnt_cmd_valid    = 1'b0;
    req_valid        = 1'b0;
    repeat (RESET_CLKS) @(negedge clk);
    rst_n = 1'b1;

    waited = 0;
    while (mnt_init_done !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (mnt_init_done !== 1'b1) begin
      fail($sformatf("mnt_init_done not set %0d cycles after the reset", INIT_LIMIT));
    end
    repeat (4) @(negedge clk);
    if (mnt_cmd_ready !== 1'b1) begin
      fail("mnt_cmd_ready not set after the init");
    end

    foreach (event_counts[e]) begin
      event_counts[e] = 0;
    end
    pass_cycles.delete();
    request_cycles.delete();
    lookup_count    = 0;
    response_count  = 0;
    response_faults = 0;
  endtask

  task automatic present_sweep(input string what);
    int waited;
    @(negedge clk);
    mnt_cmd_valid = 1'b1;
    waited = 0;
    while (mnt_cmd_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (mnt_cmd_ready !== 1'b1) begin
      fail($sformatf("%s: mnt_cmd_ready not set within %0d cycles", what, READY_LIMIT));
    end
    @(negedge clk);
    mnt_cmd_valid = 1'b0;
  endtask

  task automatic sweep(input string what, output int done_at);
    int done_before;
    done_before = done_count;
    done_at     = cycle;
    present_sweep(what);
    wait_done(what, done_before, done_at);
  endtask

  // The command buffer takes the SWEEP at the edge of a row-step request, so
  // the engine chooses the command one edge later with the step still
  // waiting. With stop set the interval port goes to 0 at the same edge.
  task automatic sweep_on_request(input string what, input bit stop, output int done_at);
    int waited;
    int done_before;
    int taken;
    done_before = done_count;
    done_at     = cycle;

    @(negedge clk);
    waited = 0;
    while (!request_next() && waited < 65536) begin
      @(negedge clk);
      waited++;
    end
    if (!request_next()) begin
      fail($sformatf("%s: no row-step request within %0d cycles", what, waited));
      return;
    end
    if (mnt_cmd_ready !== 1'b1) begin
      fail($sformatf("%s: mnt_cmd_ready not set at the row-step request", what));
    end
    mnt_cmd_valid = 1'b1;
    if (stop) begin
      cfg_age_interval = '0;
    end
    taken = cycle + 1;
    @(negedge clk);
    mnt_cmd_valid = 1'b0;
    if (request_cycles.size() == 0 || request_cycles[$] != taken) begin
      fail($sformatf("%s: SWEEP taken at cycle %0d, not at a row-step request", what, taken));
    end

    wait_done(what, done_before, done_at);
  endtask

  task automatic wait_done(input string what, input int done_before, inout int done_at);
    int waited;
    waited = 0;
    while (done_count == done_before && waited < DONE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (done_count == done_before) begin
      fail($sformatf("%s: no mnt_done within %0d cycles", what, DONE_LIMIT));
    end else if (done_count - done_before != 1) begin
      fail($sformatf("%s: %0d mnt_done pulses", what, done_count - done_before));
    end else begin
      done_at = done_cycle;
    end
  endtask

  function automatic int passes_between(input int first, input int last);
    passes_between = 0;
    foreach (pass_cycles[i]) begin
      if (pass_cycles[i] > first && pass_cycles[i] <= last) begin
        passes_between++;
      end
    end
  endfunction

  function automatic int first_pass_after(input int first);
    foreach (pass_cycles[i]) begin
      if (pass_cycles[i] > first) begin
        return pass_cycles[i];
      end
    end
    return -1;
  endfunction

  function automatic void note_latency(input bit timed, input int latency);
    if (timed) begin
      if (timed_latency_min == 0 || latency < timed_latency_min) begin
        timed_latency_min = latency;
      end
      timed_latency_max = (latency > timed_latency_max) ? latency : timed_latency_max;
    end else begin
      if (sweep_latency_min == 0 || latency < sweep_latency_min) begin
        sweep_latency_min = latency;
      end
      sweep_latency_max = (latency > sweep_latency_max) ? latency : sweep_latency_max;
    end
  endfunction

  // A SWEEP on an idle sweep gives exactly one full pass.
  task automatic sweep_runs_pass(input string what, input int window);
    int done_at;
    sweep(what, done_at);
    one_pass_after(what, done_at, window);
  endtask

  task automatic one_pass_after(input string what, input int done_at, input int window);
    int pass_at;
    int count;
    while (cycle < done_at + window) begin
      @(posedge clk);
    end

    count = passes_between(done_at, done_at + window);
    if (count != 1) begin
      fail($sformatf("%s: %0d sweep pass events in the %0d cycles after mnt_done, expected 1", what, count, window));
    end
    pass_at = first_pass_after(done_at);
    if (pass_at > 0 && pass_at <= done_at + window) begin
      note_latency(1'b0, pass_at - done_at);
      if (pass_at - done_at < PASS_MIN || pass_at - done_at > PASS_MAX) begin
        fail($sformatf("%s: pass event %0d cycles after mnt_done, expected %0d to %0d for 256 steps from row 0",
                       what, pass_at - done_at, PASS_MIN, PASS_MAX));
      end
    end
  endtask

  // The pass event of a timed pass follows the request of its row-255 step.
  task automatic timed_pass_at(input string what, input int request);
    int request_at;
    int count;
    wait_requests(request);
    if (request_cycles.size() < request) begin
      return;
    end
    request_at = request_cycles[request - 1];
    while (cycle < request_at + STEP_LATENCY_MAX) begin
      @(posedge clk);
    end
    count = passes_between(request_at + STEP_LATENCY_MIN - 1, request_at + STEP_LATENCY_MAX);
    if (count != 1) begin
      fail($sformatf("%s: %0d sweep pass events %0d to %0d cycles after row-step request %0d, expected 1",
                     what, count, STEP_LATENCY_MIN, STEP_LATENCY_MAX, request));
    end else begin
      note_latency(1'b1, first_pass_after(request_at) - request_at);
    end
  endtask

  task automatic no_pass_for(input string what, input int cycles);
    int start;
    start = cycle;
    repeat (cycles) @(posedge clk);
    if (passes_between(start, cycle) != 0) begin
      fail($sformatf("%s: %0d sweep pass events in %0d cycles", what, passes_between(start, cycle), cycles));
    end
  endtask

  // The table holds only the init word, and any event but the pass event is
  // a fault.
  task automatic end_phase(input int passes);
    string counts;
    int    total;
    total  = 0;
    counts = "";
    foreach (event_counts[e]) begin
      total += event_counts[e];
      if (event_counts[e] != 0) begin
        counts = {counts, $sformatf(", %s %0d", event_name(e), event_counts[e])};
      end
      if (e != EVT_SWEEP_PASS && event_counts[e] != 0) begin
        fail($sformatf("%0d %s events on an empty table", event_counts[e], event_name(e)));
      end
    end
    if (event_counts[EVT_SWEEP_PASS] != passes) begin
      fail($sformatf("%0d sweep pass events in the phase, expected %0d", event_counts[EVT_SWEEP_PASS], passes));
    end
    if (sweep_latency_max != 0) begin
      counts = {counts, $sformatf(", SWEEP pass %0d to %0d cycles", sweep_latency_min, sweep_latency_max)};
    end
    if (timed_latency_max != 0) begin
      counts = {counts, $sformatf(", timed pass end %0d to %0d cycles after the request", timed_latency_min, timed_latency_max)};
    end
    $display("%s: %0d events%s, %0d row-step requests%s, %0d failures",
             phase_name, total, counts, request_cycles.size(), phase_note, phase_failures);
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  // SWEEP after a timed pass has run and its interval went to 0
  task automatic full_interval_phase();
    begin_phase("sweep after a full interval");

    set_interval(TIMED_INTERVAL);
    repeat (ROWS * TIMED_INTERVAL + 2000) @(posedge clk);
    if (event_counts[EVT_SWEEP_PASS] != request_cycles.size() / ROWS) begin
      fail($sformatf("%0d sweep pass events after %0d row-step requests, expected %0d",
                     event_counts[EVT_SWEEP_PASS], request_cycles.size(), request_cycles.size() / ROWS));
    end
    timed_pass_at("timed pass", ROWS);

    set_interval(0);
    no_pass_for("interval 0 without SWEEP", 2000);

    for (int i = 1; i <= 3; i++) begin
      sweep_runs_pass($sformatf("SWEEP %0d after the interval went to 0", i), LONG_WINDOW);
    end
    end_phase(4);
  endtask

  // interval to 0 at row 128 of a timed pass
  task automatic half_way_phase();
    int stopped;
    begin_phase("sweep after a stop half way");

    set_interval(TIMED_INTERVAL);
    wait_requests(ROWS / 2);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    set_interval(0);
    stopped = request_cycles.size();
    no_pass_for("interval 0 at row 128", 200);

    for (int i = 1; i <= 2; i++) begin
      sweep_runs_pass($sformatf("SWEEP %0d after the interval went to 0 at row 128", i), SHORT_WINDOW);
    end

    // the SWEEP passes left the sweep at row 0
    set_interval(TIMED_INTERVAL);
    timed_pass_at("timed pass after the SWEEP passes", stopped + ROWS);
    end_phase(3);
  endtask

  // interval to 0 once the first step of the next pass has been taken
  task automatic pass_end_phase();
    begin_phase("sweep after a stop at a pass end");

    set_interval(TIMED_INTERVAL);
    timed_pass_at("timed pass", ROWS);
    wait_requests(ROWS + 1);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    set_interval(0);
    no_pass_for("interval 0 at row 1", 200);

    for (int i = 1; i <= 2; i++) begin
      sweep_runs_pass($sformatf("SWEEP %0d after the interval went to 0 at row 1", i), SHORT_WINDOW);
    end
    end_phase(3);
  endtask

  // interval 30 for a single row step, then 0
  task automatic single_step_phase();
    begin_phase("sweep after one step at thirty");

    set_interval(SHORT_INTERVAL);
    wait_requests(1);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    set_interval(0);
    no_pass_for("interval 0 after one step", 200);
    if (request_cycles.size() != 1) begin
      fail($sformatf("%0d row-step requests at interval 30, expected 1", request_cycles.size()));
    end

    for (int i = 1; i <= 2; i++) begin
      sweep_runs_pass($sformatf("SWEEP %0d after one step at interval 30", i), SHORT_WINDOW);
    end
    end_phase(2);
  endtask

  // Interval 60,000 keeps the timed pass at row 0 for the whole phase. The
  // second SWEEP comes while the pass of the first one runs and must leave
  // that pass alone.
  task automatic row_zero_phase();
    int first_done;
    int second_done;
    int pass_at;
    int count;
    begin_phase("sweep at row zero of a timed pass");

    set_interval(REMOTE_INTERVAL);
    repeat (20) @(posedge clk);
    sweep_runs_pass("SWEEP at interval 60000, row 0", SHORT_WINDOW);

    sweep("SWEEP at interval 60000 after a SWEEP pass", first_done);
    repeat (PASS_MIN / 2) @(posedge clk);
    sweep("SWEEP during a SWEEP pass", second_done);
    repeat (SHORT_WINDOW) @(posedge clk);
    count = passes_between(first_done, cycle);
    if (count != 1) begin
      fail($sformatf("SWEEP during a SWEEP pass: %0d sweep pass events, expected 1 of the running pass", count));
    end
    pass_at = first_pass_after(first_done);
    if (pass_at > 0) begin
      note_latency(1'b0, pass_at - first_done);
      if (pass_at - first_done < PASS_MIN || pass_at - first_done > PASS_MAX) begin
        fail($sformatf("SWEEP during a SWEEP pass: running pass ended %0d cycles after its own SWEEP, expected %0d to %0d",
                       pass_at - first_done, PASS_MIN, PASS_MAX));
      end
    end

    if (request_cycles.size() != 0) begin
      fail($sformatf("%0d row-step requests at interval 60000", request_cycles.size()));
    end
    end_phase(2);
  endtask

  // SWEEP at row 30 of a timed pass starts nothing, and the pass goes on
  task automatic running_pass_phase();
    int done_at;
    begin_phase("sweep during a timed pass");

    set_interval(TIMED_INTERVAL);
    wait_requests(30);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    sweep("SWEEP at row 30, interval 20", done_at);

    timed_pass_at("timed pass after the SWEEP", ROWS);
    if (request_cycles.size() >= ROWS && passes_between(done_at, request_cycles[ROWS - 1]) != 0) begin
      fail($sformatf("SWEEP at row 30: %0d sweep pass events before the timed pass ended",
                     passes_between(done_at, request_cycles[ROWS - 1])));
    end
    end_phase(1);
  endtask

  // A timed pass stopped at row 100 goes on from there with a new interval.
  task automatic resume_phase();
    int stopped;
    begin_phase("resume after a stop half way");

    set_interval(TIMED_INTERVAL);
    wait_requests(100);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    set_interval(0);
    stopped = request_cycles.size();
    no_pass_for("interval 0 at row 100", 1000);

    set_interval(TIMED_INTERVAL);
    timed_pass_at($sformatf("pass resumed after %0d rows", stopped), ROWS);
    no_pass_for("resumed pass", 2 * TIMED_INTERVAL);
    end_phase(1);
  endtask

  // SWEEP taken with the row-0 step waiting, interval 20 kept
  task automatic first_request_phase();
    int done_at;
    begin_phase("sweep at the first request");

    set_interval(TIMED_INTERVAL);
    sweep_on_request("SWEEP at the row-0 request, interval 20", 1'b0, done_at);
    one_pass_after("SWEEP at the row-0 request, interval 20", done_at, SHORT_WINDOW);
    end_phase(1);
  endtask

  // The same with the interval going to 0 at the request edge. The SWEEP
  // pass takes the step over, so the timed pass that follows starts at row 0.
  task automatic first_request_stop_phase();
    int done_at;
    int stopped;
    begin_phase("stop and sweep at the first request");

    set_interval(TIMED_INTERVAL);
    sweep_on_request("SWEEP at the row-0 request, interval to 0", 1'b1, done_at);
    one_pass_after("SWEEP at the row-0 request, interval to 0", done_at, SHORT_WINDOW);
    stopped = request_cycles.size();
    if (stopped != 1) begin
      fail($sformatf("%0d row-step requests before the interval went to 0, expected 1", stopped));
    end

    set_interval(TIMED_INTERVAL);
    timed_pass_at("timed pass after the SWEEP pass", stopped + ROWS);
    end_phase(2);
  endtask

  // Lookups hold the row-50 step and a request behind it, and the SWEEP
  // comes after the interval went to 0.
  task automatic held_step_phase();
    int done_before;
    int done_at;
    int start_at;
    int stop_at;
    begin_phase("sweep after steps held by lookups");

    set_interval(TIMED_INTERVAL);
    wait_requests(HELD_ROW);
    repeat (STEP_LATENCY_MAX) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b1;
    start_at  = cycle;

    wait_requests(HELD_ROW + 2);
    set_interval(0);
    done_before = done_count;
    done_at     = cycle;
    present_sweep("SWEEP with the steps held");
    repeat (HOLD_CLKS) @(posedge clk);
    if (done_count != done_before) begin
      fail("SWEEP ended while lookups took every slot");
    end

    @(negedge clk);
    req_valid = 1'b0;
    stop_at   = cycle;
    wait_done("SWEEP after the lookups stopped", done_before, done_at);
    one_pass_after("SWEEP after the lookups stopped", done_at, SHORT_WINDOW);
    if (passes_between(start_at, stop_at) != 0) begin
      fail($sformatf("%0d sweep pass events while the lookups ran", passes_between(start_at, stop_at)));
    end

    if (response_count != lookup_count || response_faults != 0) begin
      fail($sformatf("%0d lookups, %0d responses, %0d with a hit or error on an empty table",
                     lookup_count, response_count, response_faults));
    end
    phase_note = $sformatf(", %0d lookups, mnt_done %0d cycles after the last lookup",
                           lookup_count, done_at - stop_at);
    end_phase(1);
  endtask

  initial begin : run
    full_interval_phase();
    half_way_phase();
    pass_end_phase();
    single_step_phase();
    row_zero_phase();
    running_pass_phase();
    resume_phase();
    first_request_phase();
    first_request_stop_phase();
    held_step_phase();

    $display("group sweep: 10 phases, %0d cycles, %0d failures", cycle, failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_group_sweep");
    end
    $display("UNIT PASS uft_group_sweep");
    $finish;
  end

  initial begin : watchdog
    #(WATCHDOG_CLKS * CLK_NS);
    $fatal(1, "UNIT FAIL uft_group_sweep: watchdog");
  end

endmodule
