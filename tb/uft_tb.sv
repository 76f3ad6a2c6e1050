// ----------------------------------------------------------------------------
// uft_tb.sv : self-checking top-level testbench of Twiner-UFT
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_tb;

  import uft_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  // Clk cycles from the end of the COMMAND write to the STATUS read that shows busy clear,
  // with 81% of the group's slots taken by lookups, so a free slot comes at least every
  // sixth cycle. The command needs 6 cycles to reach the engine (5 edges and a missed
  // one), 20 for the operation in progress, 8 for a table read, 5 more for each of the at
  // most 6 slots of both operations (30), 14 for the acknowledge (5 hclk edges) and 9 for
  // one STATUS read. The sum of 87 is rounded up to 100, twice the longest service seen.
  localparam int CPU_SERVICE_BOUND = 100;
  localparam int INIT_CYCLES       = 256;
  localparam int INIT_SLACK        = 8;
  localparam int RESET_CLK_CYCLES  = 20;
  localparam int RESET_HCLK_CYCLES = 6;
  localparam int STATION_PERIOD    = 1100;
  localparam int FAIL_PRINT_LIMIT  = 60;

  // Copies run: a row step every 24 cycles gives a pass of T = 6144 cycles, and the stations
  // send every 0.9 T. Visits are located to within one lookup period, well inside the margin.
  localparam int COPY_AGE_INTERVAL = 24;
  localparam int COPY_PASS         = ROWS * COPY_AGE_INTERVAL;
  localparam int COPY_FRAME_PERIOD = COPY_PASS * 9 / 10;
  localparam int COPY_POLL         = 32;
  localparam int COPY_MARGIN       = 4 * COPY_AGE_INTERVAL;

  localparam int CHECK_NONE    = 0;
  localparam int CHECK_EXACT   = 1;
  localparam int CHECK_LOOSE   = 2;
  localparam int CHECK_STATION = 3;
  localparam int CHECK_ABSENT  = 4;

  localparam int TRAFFIC_OFF   = 0;
  localparam int TRAFFIC_MIX   = 1;
  localparam int TRAFFIC_GROUP = 2;

  // ==========================================================================
  // Clocks and run settings
  // ==========================================================================

  string test_name = "workload";
  string phase_name = "start";
  real   clk_period_ns = 0.909;
  real   hclk_period_ns = 2.5;
  real   hclk_phase_ns = -1.0;
  real   watchdog_us = 300.0;
  int    seed = 1;
  int    window_cycles = 4000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  function automatic real default_phase(input string name);
    int sum;
    sum = 0;
    for (int index = 0; index < name.len(); index++) begin
      sum = sum * 31 + name[index];
    end
    return ((sum & 32'h7fff_ffff) % 2300) / 1000.0 + 0.05;
  endfunction

  // Clocks are driven from module processes, which the DUT's combinational logic follows.
  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The phase against clk changes from run to run unless a plusarg sets it.
  initial begin : fabric_clock
    int period_ps;
    string name;
    int run_seed;
    real phase;
    name = "workload";
    run_seed = 1;
    phase = -1.0;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("hclk_phase_ns=%f", phase));
    if (phase < 0.0) begin
      phase = default_phase(name) + 0.137 * (run_seed % 7);
    end
    period_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
    #(phase);
    forever begin
      #((period_ps / 2) / 1000.0) hclk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) hclk = 1'b0;
    end
  end

  // Pins are written by module processes only, since class code does not wake static sensitivities.
  logic core_reset_n = 1'b0;
  logic fabric_reset_n = 1'b0;

  initial begin : core_reset_pin
    forever begin
      wait (rst_n !== core_reset_n);
      rst_n = core_reset_n;
    end
  end

  initial begin : fabric_reset_pin
    forever begin
      wait (ahb_hresetn !== fabric_reset_n);
      ahb_hresetn = fabric_reset_n;
    end
  end


  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         key_valid = 1'b0;
  logic [1:0]   key_type = '0;
  key_t         key_data = '0;
  logic [7:0]   key_tag = '0;
  logic         res_valid;
  logic         res_hit;
  logic         res_error;
  logic [7:0]   res_tag;
  logic [63:0]  res_data;
  logic         lrn_valid = 1'b0;
  logic [95:0]  lrn_data = '0;
  logic         lrn_ready;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [19:0]  scan_out;

  uft_top dut (
    .key_valid     (key_valid),
    .key_type      (key_type),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_error     (res_error),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .lrn_valid     (lrn_valid),
    .lrn_data      (lrn_data),
    .lrn_ready     (lrn_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT) begin
      $display("BENCH FAIL run %s, %0.3f ns, %s: %s", test_name, $realtime, phase_name, message);
    end
  endfunction

  function automatic string pick(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void expect_equal(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic key_t random_bits144();
    return {16'(random32()), random32(), random32(), random32(), random32()};
  endfunction

  function automatic key_t random_key(input logic [1:0] key_type);
    return mask_key(key_type, random_bits144());
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  word_t       model_word [GROUPS][BANKS][ROWS];
  bit          word_unknown [GROUPS][BANKS][ROWS];
  logic [63:0] model_result [RESULTS];
  bit          result_known [RESULTS];
  logic [1:0]  model_map [MAP_SIZE];
  longint      model_counter [COUNTER_COUNT];
  bit          model_alarm;

  typedef struct {
    int          bank;
    logic [7:0]  row;
  } refresh_t;

  refresh_t refresh_queue [GROUPS][$];

  function automatic void model_core_reset();
    for (int group = 0; group < GROUPS; group++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          model_word[group][bank][row] = invalid_word();
          word_unknown[group][bank][row] = 1'b0;
        end
      end
      refresh_queue[group].delete();
    end
    for (int index = 0; index < MAP_SIZE; index++) begin
      model_map[index] = index % GROUPS;
    end
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      model_counter[index] = 0;
    end
    model_alarm = 1'b0;
  endfunction

  function automatic int group_of(input logic [1:0] key_type, input key_t key);
    return model_map[map_index(key_type, hash_key(key_type, key))];
  endfunction

  function automatic bit single_match(input data_t data, input logic [1:0] key_type, input key_t key);
    key_t stored;
    if (!data[F_VALID] || data[F_HALF] || data[F_TYPE +: 2] != key_type) begin
      return 1'b0;
    end
    stored = '0;
    stored[59:0] = data[F_KEY +: 60];
    return mask_key(key_type, stored) == key;
  endfunction

  function automatic bit double_match(input data_t first, input data_t second,
                                      input logic [1:0] key_type, input key_t key);
    key_t stored;
    if (!first[F_VALID] || first[F_TYPE +: 2] != key_type || first[F_HALF]) begin
      return 1'b0;
    end
    if (!second[F_VALID] || second[F_TYPE +: 2] != key_type || !second[F_HALF]) begin
      return 1'b0;
    end
    stored = {second[F_KEY +: HIGH_KEY_BITS], first[F_KEY +: LOW_KEY_BITS]};
    return stored == key;
  endfunction

  typedef struct {
    bit          hit;
    bit          error;
    logic [63:0] data;
    int          group;
    int          bank;
    hash_t       hash;
  } outcome_t;

  function automatic logic [63:0] result_word(input logic [9:0] index);
    if (!result_known[index]) begin
      fail($sformatf("bench: result index %0d read before it was written", index));
      return '0;
    end
    return model_result[index];
  endfunction

  // Bank of the returned hit, the even bank for a pair, or -1 for a miss. The lowest-numbered
  // hit is returned. The static flags go unused in the base revision.
  function automatic int hit_choice(input logic [BANKS-1:0] hits, input logic [BANKS-1:0] statics);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (hits[bank]) begin
        return bank;
      end
    end
    return -1;
  endfunction

  function automatic outcome_t model_lookup(input logic [1:0] key_type, input key_t key_data,
                                            input bit side_effects);
    outcome_t outcome;
    key_t key;
    decoded_t word [BANKS];
    bit known [BANKS];
    logic [BANKS-1:0] hits;
    logic [BANKS-1:0] statics;
    int chosen;
    logic [7:0] row;
    key = mask_key(key_type, key_data);
    outcome.hash = hash_key(key_type, key);
    outcome.group = model_map[map_index(key_type, outcome.hash)];
    outcome.hit = 1'b0;
    outcome.error = 1'b0;
    outcome.data = '0;
    outcome.bank = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      row = pair_row(outcome.hash, bank / 2);
      word[bank] = decode(model_word[outcome.group][bank][row]);
      known[bank] = !word_unknown[outcome.group][bank][row];
      if (known[bank] && word[bank].uncorrectable) begin
        outcome.error = 1'b1;
      end
    end

    // hits and their static flags, a pair's on its even bank
    hits = '0;
    statics = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      statics[bank] = word[bank].data[F_STATIC];
      if (is_double(key_type)) begin
        hits[bank] = bank % 2 == 0 && known[bank] && known[bank + 1] && !word[bank].uncorrectable &&
                     !word[bank + 1].uncorrectable &&
                     double_match(word[bank].data, word[bank + 1].data, key_type, key);
      end else begin
        hits[bank] = known[bank] && !word[bank].uncorrectable && single_match(word[bank].data, key_type, key);
      end
    end

    chosen = hit_choice(hits, statics);
    if (chosen >= 0) begin
      row = pair_row(outcome.hash, chosen / 2);
      outcome.hit = 1'b1;
      outcome.bank = chosen;
      if (is_double(key_type)) begin
        outcome.data = result_word(word[chosen + 1].data[F_HIGH_INDEX +: 10]);
      end else if (key_type == TYPE_MAC) begin
        outcome.data = mac_result(word[chosen].data[F_MAC_DEST +: 16], word[chosen].data[F_STATIC],
                                  word[chosen].data[F_HIT], outcome.group, chosen, row);
        if (side_effects && key_data[MAC_SOURCE_BIT] && !word[chosen].data[F_STATIC] &&
            !word[chosen].data[F_HIT]) begin
          model_queue_refresh(outcome.group, chosen, row);
        end
      end else begin
        outcome.data = result_word(word[chosen].data[F_IPV4_INDEX +: 10]);
      end
    end
    if (side_effects) begin
      model_counter[CNT_LOOKUPS]++;
      if (outcome.hit) begin
        model_counter[CNT_HITS]++;
      end
    end
    return outcome;
  endfunction

  // An idle engine takes the first refresh as its operation even while lookups keep it from a
  // slot, so an idle, starved engine holds one refresh beside the four of the queue.
  function automatic void model_queue_refresh(input int group, input int bank, input logic [7:0] row);
    refresh_t entry;
    if (refresh_queue[group].size() >= 5) begin
      model_counter[CNT_REFRESH_DROPPED]++;
    end else begin
      entry.bank = bank;
      entry.row = row;
      refresh_queue[group].push_back(entry);
    end
  endfunction

  function automatic void model_drain_refresh();
    refresh_t entry;
    decoded_t word;
    for (int group = 0; group < GROUPS; group++) begin
      while (refresh_queue[group].size() > 0) begin
        entry = refresh_queue[group].pop_front();
        word = decode(model_word[group][entry.bank][entry.row]);
        if (word.uncorrectable) begin
          model_counter[CNT_UNCORRECTABLE]++;
          model_alarm = 1'b1;
        end else if (word.data[F_VALID] && word.data[F_TYPE +: 2] == TYPE_MAC && !word.data[F_STATIC]) begin
          word.data[F_HIT] = 1'b1;
          word.data[F_AGED] = 1'b0;
          model_word[group][entry.bank][entry.row] = encode(word.data);
          model_counter[CNT_REFRESH_DONE]++;
        end
      end
    end
  endfunction

  typedef enum int {LEARN_ADDED, LEARN_UPDATED, LEARN_STATIC, LEARN_FULL} learn_outcome_e;

  function automatic void model_invalidate(input int group, input int bank, input int row);
    model_word[group][bank][row] = invalid_word();
  endfunction

  // Every copy of the key in the bucket is found first. A static copy stays and every dynamic
  // one goes. Without a static copy the lowest dynamic one is rewritten and the others go.
  function automatic learn_outcome_e model_learn(input key_t key_data, input logic [15:0] dest,
                                                 output int group, output int bank);
    key_t key;
    hash_t hash;
    decoded_t word [BANKS];
    bit copy [BANKS];
    int first_static;
    int first_dynamic;
    logic [7:0] row;
    key = mask_key(TYPE_MAC, key_data);
    hash = hash_key(TYPE_MAC, key);
    group = model_map[map_index(TYPE_MAC, hash)];
    first_static = -1;
    first_dynamic = -1;
    for (int index = 0; index < BANKS; index++) begin
      word[index] = decode(model_word[group][index][pair_row(hash, index / 2)]);
      if (word[index].uncorrectable) begin
        model_counter[CNT_UNCORRECTABLE]++;
        model_alarm = 1'b1;
      end
      copy[index] = !word[index].uncorrectable && single_match(word[index].data, TYPE_MAC, key);
      if (copy[index] && word[index].data[F_STATIC] && first_static < 0) begin
        first_static = index;
      end else if (copy[index] && !word[index].data[F_STATIC] && first_dynamic < 0) begin
        first_dynamic = index;
      end
    end

    // copies
    if (first_static >= 0 || first_dynamic >= 0) begin
      for (int index = 0; index < BANKS; index++) begin
        row = pair_row(hash, index / 2);
        if (!copy[index] || word[index].data[F_STATIC]) begin
          continue;
        end
        if (first_static < 0 && index == first_dynamic) begin
          model_word[group][index][row] = encode(mac_entry(key, dest, 1'b0, 1'b1));
        end else begin
          model_invalidate(group, index, row);
        end
      end
      if (first_static >= 0) begin
        bank = first_static;
        model_counter[CNT_LEARN_STATIC]++;
        return LEARN_STATIC;
      end
      bank = first_dynamic;
      model_counter[CNT_LEARN_UPDATED]++;
      return LEARN_UPDATED;
    end

    // lowest free bank
    for (bank = 0; bank < BANKS; bank++) begin
      row = pair_row(hash, bank / 2);
      if (!word[bank].uncorrectable && !word[bank].data[F_VALID]) begin
        model_word[group][bank][row] = encode(mac_entry(key, dest, 1'b0, 1'b1));
        model_counter[CNT_LEARN_ADDED]++;
        return LEARN_ADDED;
      end
    end
    bank = -1;
    model_counter[CNT_BUCKET_FULL]++;
    return LEARN_FULL;
  endfunction

  function automatic void model_sweep_pass();
    decoded_t word;
    bit changed;
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          word = decode(model_word[group][bank][row]);
          if (word.uncorrectable) begin
            model_counter[CNT_UNCORRECTABLE]++;
            model_alarm = 1'b1;
            continue;
          end
          changed = word.corrected;
          if (word.corrected) begin
            model_counter[CNT_ECC_CORRECTED]++;
          end
          // two-bit age of a dynamic MAC entry, hit then aged
          if (word.data[F_VALID] && word.data[F_TYPE +: 2] == TYPE_MAC && !word.data[F_STATIC]) begin
            if (word.data[F_HIT]) begin
              word.data[F_HIT] = 1'b0;
              word.data[F_AGED] = 1'b0;
            end else if (!word.data[F_AGED]) begin
              word.data[F_AGED] = 1'b1;
            end else begin
              model_invalidate(group, bank, row);
              model_counter[CNT_AGED_OUT]++;
              continue;
            end
            changed = 1'b1;
          end
          if (changed) begin
            model_word[group][bank][row] = encode(word.data);
          end
        end
      end
      model_counter[CNT_SWEEP_PASSES]++;
    end
  endfunction

  // lowest free bank (single) or even bank of a free pair (double) in the key's bucket
  function automatic int model_free_bank(input logic [1:0] key_type, input key_t key, input int first_bank);
    hash_t hash;
    int group;
    decoded_t word;
    decoded_t other;
    hash = hash_key(key_type, key);
    group = model_map[map_index(key_type, hash)];
    for (int bank = first_bank; bank < BANKS; bank++) begin
      word = decode(model_word[group][bank][pair_row(hash, bank / 2)]);
      if (word.uncorrectable || word.data[F_VALID]) begin
        continue;
      end
      if (!is_double(key_type)) begin
        return bank;
      end
      if (bank % 2 == 0) begin
        other = decode(model_word[group][bank + 1][pair_row(hash, bank / 2)]);
        if (!other.uncorrectable && !other.data[F_VALID]) begin
          return bank;
        end
      end
    end
    return -1;
  endfunction

  // marks every word of the bucket that holds the key as unknown to the reference
  function automatic void forget_key(input logic [1:0] key_type, input key_t key);
    hash_t hash;
    int group;
    logic [7:0] row;
    hash = hash_key(key_type, key);
    group = model_map[map_index(key_type, hash)];
    for (int bank = 0; bank < BANKS; bank++) begin
      row = pair_row(hash, bank / 2);
      if (single_match(decode(model_word[group][bank][row]).data, key_type, mask_key(key_type, key))) begin
        word_unknown[group][bank][row] = 1'b1;
      end
    end
  endfunction

  function automatic key_t find_key(input logic [1:0] key_type, input int group);
    key_t key;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      key = random_key(key_type);
      if (group < 0 || group_of(key_type, key) == group) begin
        return key;
      end
    end
    fail($sformatf("bench: no key of type %0d found for group %0d", key_type, group));
    return key;
  endfunction

  // A key of the group whose row is free in the bank (both banks of the pair for a double
  // type). Bits set in fixed_mask are taken from fixed, the others are random.
  function automatic key_t find_slot_key(input logic [1:0] key_type, input int group, input int bank,
                                         input key_t fixed = '0, input key_t fixed_mask = '0);
    key_t key;
    logic [7:0] row;
    int first;
    int last;
    first = is_double(key_type) ? bank & ~1 : bank;
    last = is_double(key_type) ? first + 1 : bank;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      key = mask_key(key_type, (fixed & fixed_mask) | (random_bits144() & ~fixed_mask));
      if (group_of(key_type, key) != group) begin
        continue;
      end
      row = pair_row(hash_key(key_type, key), bank / 2);
      if (word_unknown[group][first][row] || word_unknown[group][last][row] ||
          decode(model_word[group][first][row]).data[F_VALID] || decode(model_word[group][last][row]).data[F_VALID]) begin
        continue;
      end
      return key;
    end
    fail($sformatf("bench: no free slot for type %0d in group %0d bank %0d", key_type, group, bank));
    return key;
  endfunction

  // ==========================================================================
  // Vector cross-check of the bench's hash and code
  // ==========================================================================

  localparam int HASH_VECTOR_BITS = 8 + 16 + 32 + 4 + 144;
  localparam int ECC_VECTOR_BITS  = 4 + 120 + 128;

  logic [HASH_VECTOR_BITS-1:0] hash_vector [512];
  logic [ECC_VECTOR_BITS-1:0]  ecc_vector [2048];

  // ==========================================================================
  // Key and result ports
  // ==========================================================================

  typedef struct {
    logic [1:0]  key_type;
    key_t        key;
    bit          dynamic;
    bit          is_static;
    bit          unsettled;
    logic [15:0] dest;
    int          group;
    int          bank;
  } pool_t;

  typedef struct {
    logic [1:0]  key_type;
    key_t        key_data;
    int          check;
    bit          record;
    logic [15:0] dest;
  } lookup_t;

  typedef struct {
    longint      due;
    logic [7:0]  tag;
    bit          optional;
    int          check;
    bit          record;
    bit          hit;
    bit          error;
    logic [63:0] data;
    bit          has_alternative;
    bit          alternative_hit;
    bit          alternative_error;
    logic [63:0] alternative_data;
    logic [1:0]  key_type;
    key_t        key_data;
    logic [15:0] dest;
    int          group;
    hash_t       hash;
  } expect_t;

  typedef struct {
    bit          hit;
    bit          error;
    logic [63:0] data;
  } observed_t;

  longint    cycle = 0;
  longint    keys_from_cycle = 64'h7fff_ffff_ffff_ffff;
  bit        monitor_on = 1'b0;
  lookup_t   lookup_queue [$];
  expect_t   expect_queue [$];
  observed_t observed_queue [$];
  logic [7:0] next_tag = 8'h00;

  pool_t  pool [$];
  int     traffic_mode = TRAFFIC_OFF;
  int     traffic_rate = 100;
  int     traffic_accumulator = 0;
  int     traffic_group = 0;
  int     traffic_miss_percent = 25;
  bit     traffic_source = 1'b1;
  key_t   group_miss_key [$];
  logic [1:0] group_miss_type [$];
  int     station_index = -1;
  longint station_last = 0;
  int     map_alternative_index = -1;
  logic [1:0] map_alternative_group;

  longint lookups_taken = 0;
  longint hits_seen = 0;
  longint results_seen = 0;
  bit     measuring = 1'b0;
  longint measured_results = 0;
  realtime measure_first = 0.0;
  realtime measure_last = 0.0;

  // rst_n as the last two edges saw it
  logic [1:0] reset_at_edge = 2'b00;
  longint     core_reset_cycle = -1;

  always @(posedge clk) begin : edge_count
    cycle = cycle + 1;
    reset_at_edge = {reset_at_edge[0], rst_n === 1'b1};
  end

  always @(negedge clk) begin : core_ports
    check_results();
    learn_port();
    drive_key();
  end

  function automatic lookup_t generate_lookup(output bit issue);
    lookup_t request;
    int choice;
    issue = 1'b0;
    request.record = 1'b0;
    request.dest = '0;
    request.check = CHECK_EXACT;
    if (traffic_mode == TRAFFIC_OFF) begin
      return request;
    end
    traffic_accumulator += traffic_rate;
    if (traffic_accumulator < 100) begin
      return request;
    end
    traffic_accumulator -= 100;
    issue = 1'b1;

    // station frames in the flood run
    if (station_index >= 0 && cycle - station_last >= STATION_PERIOD) begin
      station_last = cycle;
      request.key_type = TYPE_MAC;
      request.key_data = pool[station_index].key;
      request.key_data[MAC_SOURCE_BIT] = 1'b1;
      request.check = CHECK_STATION;
      request.dest = pool[station_index].dest;
      return request;
    end

    if (traffic_mode == TRAFFIC_GROUP) begin
      if (pool.size() > 0 && random_below(100) >= traffic_miss_percent) begin
        choice = random_below(pool.size());
        if (pool[choice].group == traffic_group) begin
          return pool_lookup(choice);
        end
      end
      choice = random_below(group_miss_key.size());
      request.key_data = group_miss_key[choice];
      request.key_type = group_miss_type[choice];
      return request;
    end

    if (pool.size() > 0 && random_below(100) >= traffic_miss_percent) begin
      return pool_lookup(random_below(pool.size()));
    end
    request.key_type = random_below(4);
    request.key_data = random_bits144();
    if (request.key_type == TYPE_MAC) begin
      request.key_data[MAC_SOURCE_BIT] = traffic_source && 1'(random32());
    end
    return request;
  endfunction

  // Bits above the key width are filled with noise, since a key must match whatever they hold.
  function automatic lookup_t pool_lookup(input int index);
    lookup_t request;
    key_t noise;
    request.record = 1'b0;
    request.key_type = pool[index].key_type;
    noise = random_bits144();
    request.key_data = pool[index].key | (noise & ~mask_key(request.key_type, '1));
    if (request.key_type == TYPE_MAC) begin
      request.key_data[MAC_SOURCE_BIT] = traffic_source && pool[index].dynamic && 1'(random32());
    end
    request.dest = pool[index].dest;
    request.check = pool[index].unsettled ? CHECK_LOOSE : CHECK_EXACT;
    return request;
  endfunction

  function automatic void drive_key();
    lookup_t request;
    bit issue;
    expect_t entry;
    outcome_t outcome;
    outcome_t alternative;
    longint taken_edge;
    logic [5:0] index;
    logic [1:0] saved_group;

    if (lookup_queue.size() > 0) begin
      request = lookup_queue.pop_front();
      issue = 1'b1;
    end else begin
      request = generate_lookup(issue);
    end
    key_valid = issue;
    if (!issue) begin
      key_type = 2'(random32());
      key_data = random_bits144();
      return;
    end
    key_type = request.key_type;
    key_data = request.key_data;
    key_tag = next_tag;
    next_tag++;

    taken_edge = cycle + 1;
    if (rst_n !== 1'b1 || taken_edge < keys_from_cycle) begin
      return;
    end
    lookups_taken++;
    outcome = model_lookup(request.key_type, request.key_data, request.check == CHECK_EXACT);
    entry.due = taken_edge + LATENCY;
    entry.tag = key_tag;
    entry.optional = 1'b0;
    entry.check = request.check;
    entry.record = request.record;
    entry.hit = outcome.hit;
    entry.error = outcome.error;
    entry.data = outcome.data;
    entry.has_alternative = 1'b0;
    entry.alternative_hit = 1'b0;
    entry.alternative_error = 1'b0;
    entry.alternative_data = '0;
    entry.key_type = request.key_type;
    entry.key_data = request.key_data;
    entry.dest = request.dest;
    entry.group = outcome.group;
    entry.hash = outcome.hash;

    // a map entry being rewritten may send the key to either group
    index = map_index(request.key_type, outcome.hash);
    if (map_alternative_index == index) begin
      saved_group = model_map[index];
      model_map[index] = map_alternative_group;
      alternative = model_lookup(request.key_type, request.key_data, 1'b0);
      model_map[index] = saved_group;
      entry.has_alternative = 1'b1;
      entry.alternative_hit = alternative.hit;
      entry.alternative_error = alternative.error;
      entry.alternative_data = alternative.data;
    end
    expect_queue.push_back(entry);
  endfunction

  function automatic bit loose_match(input expect_t entry, input bit must_hit);
    if (res_error !== 1'b0) begin
      return 1'b0;
    end
    if (res_hit !== 1'b1) begin
      return !must_hit && res_hit === 1'b0 && res_data === 64'h0;
    end
    if (res_data[15:0] !== entry.dest || res_data[16] !== 1'b0 || res_data[19:18] !== entry.group[1:0] ||
        res_data[63:32] !== 32'h0 || res_data[23:20] > 4'd7 || $isunknown(res_data[17])) begin
      return 1'b0;
    end
    return res_data[31:24] === pair_row(entry.hash, res_data[23:20] / 2);
  endfunction

  function automatic void check_results();
    expect_t entry;
    observed_t seen;
    bit match;
    longint edge_number;
    if (!monitor_on) begin
      return;
    end
    // the values on the port now are sampled at the next edge
    edge_number = cycle + 1;
    while (expect_queue.size() > 0 && expect_queue[0].due < edge_number) begin
      entry = expect_queue.pop_front();
      if (!entry.optional) begin
        fail($sformatf("no result for tag %02h due at edge %0d", entry.tag, entry.due));
      end
    end
    if (expect_queue.size() == 0 || expect_queue[0].due != edge_number) begin
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b at edge %0d with no lookup due", res_valid, edge_number));
      end
      return;
    end
    entry = expect_queue.pop_front();
    if (res_valid !== 1'b1) begin
      if (!entry.optional) begin
        fail($sformatf("no result for tag %02h (type %0d key %036h) at edge %0d",
                       entry.tag, entry.key_type, entry.key_data, edge_number));
      end
      return;
    end
    results_seen++;
    if (res_hit === 1'b1) begin
      hits_seen++;
    end
    if (measuring) begin
      if (measured_results == 0) begin
        measure_first = $realtime;
      end
      measured_results++;
      measure_last = $realtime;
    end
    if (res_tag !== entry.tag) begin
      fail($sformatf("res_tag: expected %02h, seen %02h", entry.tag, res_tag));
    end
    case (entry.check)
      CHECK_EXACT: begin
        match = res_hit === entry.hit && res_error === entry.error && res_data === entry.data;
        if (!match && entry.has_alternative) begin
          match = res_hit === entry.alternative_hit && res_error === entry.alternative_error &&
                  res_data === entry.alternative_data;
        end
      end
      CHECK_LOOSE:   match = loose_match(entry, 1'b0);
      CHECK_STATION: match = loose_match(entry, 1'b1);
      CHECK_ABSENT:  match = res_hit === 1'b0 && res_error === 1'b0 && res_data === 64'h0;
      default:       match = !$isunknown({res_hit, res_error});
    endcase
    if (!match) begin
      fail($sformatf("lookup tag %02h type %0d key %036h group %0d: expected hit %b error %b data %016h%s, seen hit %b error %b data %016h",
                     entry.tag, entry.key_type, mask_key(entry.key_type, entry.key_data), entry.group,
                     entry.hit, entry.error, entry.data,
                     pick(entry.check == CHECK_EXACT, "", pick(entry.check == CHECK_STATION, " (station, hit bit free)",
                          pick(entry.check == CHECK_ABSENT, " (a miss)", " (or a miss, hit bit free)"))),
                     res_hit, res_error, res_data));
    end
    if (entry.record) begin
      seen.hit = res_hit;
      seen.error = res_error;
      seen.data = res_data;
      observed_queue.push_back(seen);
    end
  endfunction

  // Results registered before the reset edge may still leave; later ones are dropped.
  function automatic void drop_lookups_in_flight();
    for (int index = 0; index < expect_queue.size(); index++) begin
      if (expect_queue[index].due > cycle + 1) begin
        expect_queue[index].optional = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Learn port
  // ==========================================================================

  typedef struct {
    key_t        key;
    logic [15:0] dest;
    bit          apply;
    int          pool_index;
  } learn_t;

  learn_t  learn_queue [$];
  learn_t  learn_current;
  bit      learn_flood = 1'b0;
  logic    lrn_ready_before = 1'b0;
  longint  learns_accepted = 0;
  longint  flood_learns = 0;
  bit      check_ready_low = 1'b0;
  longint  ready_rise_cycle = -1;

  function automatic void learn_port();
    int group;
    int bank;
    learn_outcome_e outcome;

    if (check_ready_low && reset_at_edge == 2'b00 && lrn_ready !== 1'b0) begin
      fail($sformatf("lrn_ready is %b while the core is in reset", lrn_ready));
      check_ready_low = 1'b0;
    end
    if (ready_rise_cycle < 0 && lrn_ready === 1'b1 && lrn_ready_before !== 1'b1) begin
      ready_rise_cycle = cycle;
    end

    // the learn held over the last edge
    if (lrn_valid && lrn_ready_before === 1'b1 && reset_at_edge[0]) begin
      learns_accepted++;
      // a learn taken at the last edge before a core reset is lost with the reset
      if (learn_current.apply && core_reset_cycle != cycle) begin
        outcome = model_learn(learn_current.key, learn_current.dest, group, bank);
      end
      lrn_valid = 1'b0;
    end
    lrn_ready_before = lrn_ready;

    if (!lrn_valid) begin
      if (learn_queue.size() > 0) begin
        learn_current = learn_queue.pop_front();
        lrn_valid = 1'b1;
        lrn_data = {20'(random32()), learn_current.dest, learn_current.key[59:0]};
      end else if (learn_flood) begin
        learn_current.key = random_key(TYPE_MAC);
        learn_current.dest = 16'(random32());
        learn_current.apply = 1'b0;
        flood_learns++;
        lrn_valid = 1'b1;
        lrn_data = {20'(random32()), learn_current.dest, learn_current.key[59:0]};
      end
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic ahb_data_phase = 1'b0;
  bit   ahb_lock = 1'b0;
  int   command_count = 0;
  longint service_max = 0;
  bit   service_check = 1'b1;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge hclk) begin : ahb_phase
    if (!ahb_hresetn) begin
      ahb_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  // One process runs every bus cycle, so callers only post a request and wait. A pipelined
  // request puts a write and a read back to back, the read's address in the write's data phase.
  bit          ahb_go = 1'b0;
  bit          ahb_request_write;
  bit          ahb_request_pipelined;
  logic [15:0] ahb_request_address;
  logic [31:0] ahb_request_wdata;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_response_data;
  bit          ahb_response_error;
  bit          ahb_response_first_error;

  initial begin : ahb_master
    forever begin
      wait (ahb_go);
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_request_address;
      ahb_hwrite = ahb_request_write || ahb_request_pipelined;
      ahb_hsize = ahb_request_size;
      while (ahb_hready !== 1'b1) @(negedge hclk);
      @(negedge hclk);
      ahb_hwdata = ahb_request_write || ahb_request_pipelined ? ahb_request_wdata : random32();
      ahb_response_first_error = 1'b0;
      if (ahb_request_pipelined) begin
        ahb_hwrite = 1'b0;
        while (ahb_hready !== 1'b1) @(negedge hclk);
        ahb_response_first_error = ahb_hresp;
        @(negedge hclk);
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      while (ahb_hreadyout !== 1'b1) @(negedge hclk);
      ahb_response_data = ahb_hrdata;
      ahb_response_error = ahb_hresp;
      if ($isunknown({ahb_hresp, ahb_request_write ? 32'h0 : ahb_hrdata})) begin
        fail($sformatf("AHB %s %03h: response or data unknown", pick(ahb_request_write, "write", "read"),
                       ahb_request_address));
      end
      @(posedge hclk);
      ahb_go = 1'b0;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic logic [31:0] table_address(input int group, input int bank, input int row);
    return {18'h0, group[1:0], bank[3:0], row[7:0]};
  endfunction

  // Commands run in one process too: held words, COMMAND, then STATUS polls and RDATA reads.
  bit           command_go = 1'b0;
  bit           command_lock = 1'b0;
  int           command_request_opcode;
  bit           command_request_double;
  logic [31:0]  command_request_address;
  logic [255:0] command_request_wdata;
  int           command_request_words;
  int           command_request_read_words;
  bit           command_request_wait;
  longint       command_started;
  logic [255:0] command_response_data;
  logic [31:0]  command_response_status;
  logic [255:0] last_table_read;

  // Read-back form of a word: its corrected data bits with the check byte stored for them.
  function automatic word_t read_back_form(input word_t stored);
    return encode(decode(stored).data);
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  function automatic logic [7:0] entry_row(input logic [1:0] kind, input key_t key, input int bank);
    return pair_row(hash_key(kind, key), bank / 2);
  endfunction

  // ==========================================================================
  // Sequence state
  // ==========================================================================

  localparam int PHASE_ODD_IDLE  = 0;
  localparam int PHASE_REQUESTED = 1;
  localparam int PHASE_EXECUTING = 2;
  localparam int PHASE_ACKED     = 3;
  localparam int PHASE_EVEN_IDLE = 4;

  int result_next = 0;
  int map_probe = 0;
  bit workload_running = 1'b0;
  bit workload_cpu_done = 1'b0;
  bit init_read_done = 1'b0;
  int init_probe [GROUPS];

  // station and issue cycle of each lookup of the copies run, in issue order
  int     copy_poll_station [$];
  longint copy_poll_cycle [$];

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Tasks live in a class so that the simulator compiles each one once.
  class uft_sequences;
    // ----------------------------------------------------------------------
    // Clocks and run settings
    // ----------------------------------------------------------------------

    task automatic read_settings();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", clk_period_ns));
      void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
      void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("cycles=%d", window_cycles));
      if (hclk_phase_ns < 0.0) begin
        hclk_phase_ns = default_phase(test_name) + 0.137 * (seed % 7);
      end
    endtask

    // ----------------------------------------------------------------------
    // Failures
    // ----------------------------------------------------------------------

    task automatic watchdog();
      #(watchdog_us * 1000.0);
      fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
      $display("BENCH FAIL run %s: %0d failures", test_name, failures);
      $error("bench watchdog");
      $finish;
    endtask

    // ----------------------------------------------------------------------
    // Vector cross-check of the bench's hash and code
    // ----------------------------------------------------------------------

    task automatic check_vectors();
      int hash_count;
      int ecc_count;
      hash_t hash;
      decoded_t decoded;
      logic [1:0] key_kind;
      logic [3:0] flags;
      for (int index = 0; index < 512; index++) begin
        hash_vector[index] = {8'hFF, {(HASH_VECTOR_BITS - 8){1'b0}}};
      end
      for (int index = 0; index < 2048; index++) begin
        ecc_vector[index] = {4'hF, {(ECC_VECTOR_BITS - 4){1'b0}}};
      end
      $readmemh("tests/cases/hash_vectors.hex", hash_vector);
      $readmemh("tests/cases/ecc_vectors.hex", ecc_vector);

      hash_count = 0;
      for (int index = 0; index < 512; index++) begin
        if (hash_vector[index][HASH_VECTOR_BITS-1 -: 8] == 8'hFF) begin
          break;
        end
        key_kind = hash_vector[index][145:144];
        hash = hash_key(key_kind, hash_vector[index][143:0]);
        if (hash.crc32 !== hash_vector[index][179:148] || hash.crc16 !== hash_vector[index][195:180] ||
            {2'b00, map_index(key_kind, hash)} !== hash_vector[index][203:196]) begin
          fail($sformatf("hash vector %0d: bench gives %08h %04h, file holds %08h %04h", index,
                         hash.crc32, hash.crc16, hash_vector[index][179:148], hash_vector[index][195:180]));
        end
        hash_count++;
      end

      ecc_count = 0;
      for (int index = 0; index < 2048; index++) begin
        flags = ecc_vector[index][ECC_VECTOR_BITS-1 -: 4];
        if (flags == 4'hF) begin
          break;
        end
        decoded = decode(ecc_vector[index][127:0]);
        if (decoded.corrected !== flags[0] || decoded.uncorrectable !== flags[1] ||
            (!flags[1] && decoded.data !== ecc_vector[index][247:128])) begin
          fail($sformatf("ecc vector %0d: bench decode disagrees with the file", index));
        end
        if (flags == 4'h0 && encode(ecc_vector[index][247:128]) !== ecc_vector[index][127:0]) begin
          fail($sformatf("ecc vector %0d: bench encode disagrees with the file", index));
        end
        ecc_count++;
      end
      if (hash_count < 16 || ecc_count < 100) begin
        fail($sformatf("vector files hold %0d hash and %0d ecc vectors", hash_count, ecc_count));
      end
    endtask

    // ----------------------------------------------------------------------
    // Key and result ports
    // ----------------------------------------------------------------------

    task automatic wait_lookups();
      while (lookup_queue.size() > 0 || expect_queue.size() > 0) begin
        @(negedge clk);
      end
    endtask

    task automatic lookup(input logic [1:0] kind, input key_t key, input int check = CHECK_EXACT,
                          input logic [15:0] dest = '0, input bit record = 1'b0);
      lookup_t request;
      request.key_type = kind;
      request.key_data = key;
      request.check = check;
      request.dest = dest;
      request.record = record;
      lookup_queue.push_back(request);
    endtask

    task automatic check_lookup(input logic [1:0] kind, input key_t key);
      lookup(kind, key);
      wait_lookups();
    endtask

    task automatic observe_lookup(input logic [1:0] kind, input key_t key, output observed_t seen);
      observed_queue.delete();
      lookup(kind, key, CHECK_NONE, '0, 1'b1);
      wait_lookups();
      if (observed_queue.size() != 1) begin
        fail("bench: observed lookup has no result");
        seen.hit = 1'b0;
        seen.error = 1'b0;
        seen.data = '0;
      end else begin
        seen = observed_queue.pop_front();
      end
      model_counter[CNT_LOOKUPS]++;
      if (seen.hit === 1'b1) begin
        model_counter[CNT_HITS]++;
      end
    endtask

    task automatic traffic_stop();
      traffic_mode = TRAFFIC_OFF;
      station_index = -1;
      @(negedge clk);
      wait_lookups();
    endtask

    task automatic traffic_to_group(input int group, input int rate = 100);
      group_miss_key.delete();
      group_miss_type.delete();
      for (int index = 0; index < 48; index++) begin
        group_miss_key.push_back(find_key(index % 4, group));
        group_miss_type.push_back(index % 4);
      end
      traffic_group = group;
      traffic_rate = rate;
      traffic_accumulator = 0;
      traffic_mode = TRAFFIC_GROUP;
    endtask

    // ----------------------------------------------------------------------
    // Learn port
    // ----------------------------------------------------------------------

    task automatic learn(input key_t key, input logic [15:0] dest, input bit apply = 1'b1);
      learn_t entry;
      entry.key = mask_key(TYPE_MAC, key);
      entry.dest = dest;
      entry.apply = apply;
      entry.pool_index = -1;
      learn_queue.push_back(entry);
    endtask

    task automatic wait_learns(input int limit = 4000);
      int waited;
      waited = 0;
      while ((learn_queue.size() > 0 || lrn_valid) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("learn port: %0d learns not taken within %0d cycles", learn_queue.size() + lrn_valid, limit));
      end
    endtask

    // Lets the engine finish what was queued, then applies queued refreshes to the reference.
    task automatic settle(input int cycles = 120);
      wait_learns();
      wait_lookups();
      repeat (cycles) @(negedge clk);
      model_drain_refresh();
    endtask

    // ----------------------------------------------------------------------
    // AHB-Lite master
    // ----------------------------------------------------------------------

    task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output bit error);
      while (ahb_lock) @(negedge hclk);
      ahb_lock = 1'b1;
      ahb_request_write = write;
      ahb_request_pipelined = 1'b0;
      ahb_request_address = address;
      ahb_request_wdata = wdata;
      ahb_request_size = size;
      ahb_go = 1'b1;
      wait (!ahb_go);
      rdata = ahb_response_data;
      error = ahb_response_error;
      ahb_lock = 1'b0;
    endtask

    task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
      logic [31:0] unused;
      bit error;
      ahb_transfer(1'b1, address, data, 3'd2, unused, error);
      if (error !== expect_error) begin
        fail($sformatf("AHB write %03h: expected %s, seen %s", address, pick(expect_error, "ERROR", "OKAY"),
                       pick(error, "ERROR", "OKAY")));
      end
    endtask

    task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
      bit error;
      ahb_transfer(1'b0, address, '0, 3'd2, data, error);
      if (error !== expect_error) begin
        fail($sformatf("AHB read %03h: expected %s, seen %s", address, pick(expect_error, "ERROR", "OKAY"),
                       pick(error, "ERROR", "OKAY")));
      end
    endtask

    task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] data;
      ahb_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("AHB read %03h: expected %08h (mask %08h), seen %08h", address, expected, mask, data));
      end
    endtask

    // ----------------------------------------------------------------------
    // Commands
    // ----------------------------------------------------------------------

    task automatic command_server();
      forever begin
        wait (command_go);
        ahb_write(REG_ADDRESS, command_request_address);
        for (int index = 0; index < command_request_words; index++) begin
          ahb_write(REG_WDATA + 16'(4 * index), command_request_wdata[32 * index +: 32]);
        end
        ahb_write(REG_COMMAND, {27'h0, command_request_double, command_request_opcode[3:0]});
        command_count++;
        command_started = cycle;
        command_response_data = '0;
        if (command_request_wait) begin
          command_wait(command_started, command_response_status);
          for (int index = 0; index < command_request_read_words; index++) begin
            ahb_read(REG_RDATA + 16'(4 * index), command_response_data[32 * index +: 32]);
          end
        end
        command_go = 1'b0;
      end
    endtask

    task automatic command_post(input int opcode, input bit double_entry, input logic [31:0] address,
                                input logic [255:0] wdata, input int words, input int read_words, input bit wait_done);
      while (command_lock) @(negedge hclk);
      command_lock = 1'b1;
      command_request_opcode = opcode;
      command_request_double = double_entry;
      command_request_address = address;
      command_request_wdata = wdata;
      command_request_words = words;
      command_request_read_words = read_words;
      command_request_wait = wait_done;
      command_go = 1'b1;
      wait (!command_go);
      command_lock = 1'b0;
    endtask

    task automatic command_start(input int opcode, input bit double_entry, input logic [31:0] address,
                                 input logic [255:0] wdata, input int words);
      command_post(opcode, double_entry, address, wdata, words, 0, 1'b0);
    endtask

    task automatic command_wait(input longint started, output logic [31:0] status, input int limit = 20000);
      longint service;
      do begin
        ahb_read(REG_STATUS, status);
      end while (status[ST_BUSY] === 1'b1 && cycle - started < limit);
      service = cycle - started;
      if (status[ST_BUSY] !== 1'b0) begin
        fail($sformatf("command still busy %0d cycles after its COMMAND write", service));
      end else if (service_check) begin
        if (service > service_max) begin
          service_max = service;
        end
        if (service > CPU_SERVICE_BOUND) begin
          fail($sformatf("command took %0d cycles, bound %0d", service, CPU_SERVICE_BOUND));
        end
      end
    endtask

    task automatic command(input int opcode, input bit double_entry, input logic [31:0] address,
                           input logic [255:0] wdata, input int words, input int read_words,
                           output logic [255:0] rdata, output logic [31:0] status);
      command_post(opcode, double_entry, address, wdata, words, read_words, 1'b1);
      rdata = command_response_data;
      status = command_response_status;
    endtask

    task automatic cpu_table_write(input int group, input int bank, input int row, input data_t data,
                                   input bit double_entry = 1'b0, input data_t second = '0);
      logic [255:0] wdata;
      logic [255:0] unused;
      logic [31:0] status;
      // the check byte positions carry noise, which the command must ignore
      wdata = {8'(random32()), second, 8'(random32()), data};
      command(CMD_TABLE_WRITE, double_entry, table_address(group, bank, row), wdata,
              double_entry ? 8 : 4, 0, unused, status);
      model_word[group][bank][row] = encode(data);
      word_unknown[group][bank][row] = 1'b0;
      if (double_entry) begin
        model_word[group][bank + 1][row] = encode(second);
        word_unknown[group][bank + 1][row] = 1'b0;
      end
    endtask

    task automatic cpu_raw_write(input int group, input int bank, input int row, input word_t word);
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_TABLE_WRITE_RAW, 1'b0, table_address(group, bank, row), {128'h0, word}, 4, 0, unused, status);
      model_word[group][bank][row] = word;
      word_unknown[group][bank][row] = 1'b0;
    endtask

    task automatic cpu_raw_read(input int group, input int bank, input int row, output word_t word);
      logic [255:0] rdata;
      logic [31:0] status;
      command(CMD_TABLE_READ_RAW, 1'b0, table_address(group, bank, row), '0, 0, 4, rdata, status);
      word = rdata[127:0];
    endtask

    task automatic check_table_read(input int group, input int bank, input int row, input bit double_entry = 1'b0);
      logic [255:0] rdata;
      logic [31:0] status;
      decoded_t first;
      decoded_t second;
      command(CMD_TABLE_READ, double_entry, table_address(group, bank, row), '0, 0, double_entry ? 8 : 4,
              rdata, status);
      last_table_read = rdata;
      first = decode(model_word[group][bank][row]);
      second = double_entry ? decode(model_word[group][bank + 1][row]) : '0;
      if (first.uncorrectable) begin
        model_counter[CNT_UNCORRECTABLE]++;
        model_alarm = 1'b1;
      end else begin
        expect_equal($sformatf("TABLE_READ g%0d b%0d r%02h", group, bank, row), rdata[127:0],
                     read_back_form(model_word[group][bank][row]));
      end
      if (double_entry) begin
        if (second.uncorrectable) begin
          model_counter[CNT_UNCORRECTABLE]++;
          model_alarm = 1'b1;
        end else begin
          expect_equal($sformatf("TABLE_READ g%0d b%0d r%02h", group, bank + 1, row), rdata[255:128],
                       read_back_form(model_word[group][bank + 1][row]));
        end
      end
      expect_equal($sformatf("STATUS after TABLE_READ g%0d b%0d r%02h", group, bank, row),
                   {status[ST_UNCORRECTABLE], status[ST_CORRECTED], status[ST_COMMAND_ERROR]},
                   {first.uncorrectable | second.uncorrectable,
                    (first.corrected | second.corrected) & !(first.uncorrectable | second.uncorrectable),
                    1'b0});
    endtask

    task automatic check_raw_read(input int group, input int bank, input int row);
      word_t word;
      cpu_raw_read(group, bank, row, word);
      expect_equal($sformatf("TABLE_READ_RAW g%0d b%0d r%02h", group, bank, row), word,
                   model_word[group][bank][row]);
    endtask

    task automatic cpu_result_write(input int index, input logic [63:0] value);
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_RESULT_WRITE, 1'b0, index, {192'h0, value}, 2, 0, unused, status);
      model_result[index] = value;
      result_known[index] = 1'b1;
    endtask

    task automatic check_result_read(input int index);
      logic [255:0] rdata;
      logic [31:0] status;
      command(CMD_RESULT_READ, 1'b0, index, '0, 0, 2, rdata, status);
      expect_equal($sformatf("RESULT_READ %0d", index), rdata[63:0], model_result[index]);
    endtask

    task automatic cpu_map_write(input int index, input int group);
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_MAP_WRITE, 1'b0, index, {224'h0, 30'(random32()), group[1:0]}, 1, 0, unused, status);
      model_map[index] = group;
    endtask

    task automatic check_map_read(input int index);
      logic [255:0] rdata;
      logic [31:0] status;
      command(CMD_MAP_READ, 1'b0, index, '0, 0, 1, rdata, status);
      expect_equal($sformatf("MAP_READ %0d", index), rdata[31:0], {30'h0, model_map[index]});
    endtask

    task automatic cpu_age_config(input int interval);
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_AGE_CONFIG, 1'b0, '0, {224'h0, 16'h0, interval[15:0]}, 1, 0, unused, status);
    endtask

    task automatic cpu_sweep();
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_SWEEP, 1'b0, '0, '0, 0, 0, unused, status);
    endtask

    task automatic cpu_counter_read(input int index, output logic [31:0] value);
      logic [255:0] rdata;
      logic [31:0] status;
      command(CMD_COUNTER_READ, 1'b0, index, '0, 0, 1, rdata, status);
      value = rdata[31:0];
    endtask

    task automatic cpu_counter_clear();
      logic [255:0] unused;
      logic [31:0] status;
      command(CMD_COUNTER_CLEAR, 1'b0, '0, '0, 0, 0, unused, status);
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        model_counter[index] = 0;
      end
      model_alarm = 1'b0;
    endtask

    task automatic check_counters(input string where);
      logic [31:0] value;
      for (int index = 0; index < COUNTER_COUNT; index++) begin
        cpu_counter_read(index, value);
        if (value !== model_counter[index][31:0]) begin
          fail($sformatf("%s: counter %0d expected %0d, seen %0d", where, index, model_counter[index], value));
        end
      end
      ahb_read(REG_IRQ_STATUS, value);
      expect_equal({where, ": ECC alarm in IRQ_STATUS"}, value[1], model_alarm);
    endtask

    // Starts a pass and waits until every group has counted it.
    task automatic sweep_pass(input int limit = 60000);
      logic [31:0] passes_before;
      logic [31:0] passes_now;
      longint started;
      cpu_counter_read(CNT_SWEEP_PASSES, passes_before);
      cpu_sweep();
      started = cycle;
      do begin
        repeat (150) @(negedge clk);
        cpu_counter_read(CNT_SWEEP_PASSES, passes_now);
      end while (passes_now - passes_before < GROUPS && cycle - started < limit);
      if (passes_now - passes_before < GROUPS) begin
        fail($sformatf("sweep pass not finished after %0d cycles (%0d of %0d groups)", limit, passes_now - passes_before, GROUPS));
      end
      $display("sweep pass ended within %0d cycles", cycle - started);
      model_sweep_pass();
    endtask

    // ----------------------------------------------------------------------
    // Entries
    // ----------------------------------------------------------------------

    task automatic place_entry(input logic [1:0] kind, input key_t key, input bit is_static, input bit hit,
                               input logic [15:0] value, output int group, output int bank);
      hash_t hash;
      logic [7:0] row;
      key = mask_key(kind, key);
      hash = hash_key(kind, key);
      group = model_map[map_index(kind, hash)];
      bank = model_free_bank(kind, key, 0);
      if (bank < 0) begin
        fail($sformatf("bench: no free slot for type %0d key %036h", kind, key));
        return;
      end
      row = pair_row(hash, bank / 2);
      case (kind)
        TYPE_MAC:  cpu_table_write(group, bank, row, mac_entry(key, value, is_static, hit));
        TYPE_IPV4: cpu_table_write(group, bank, row, ipv4_entry(key, value[9:0], is_static, hit));
        default:   cpu_table_write(group, bank, row, double_first(kind, key, is_static, hit), 1'b1,
                                   double_second(kind, key, value[9:0], is_static, hit));
      endcase
    endtask

    task automatic add_pool(input logic [1:0] kind, input key_t key, input bit dynamic, input bit is_static,
                            input logic [15:0] dest, input int group, input int bank);
      pool_t entry;
      entry.key_type = kind;
      entry.key = mask_key(kind, key);
      entry.dynamic = dynamic;
      entry.is_static = is_static;
      entry.unsettled = 1'b0;
      entry.dest = dest;
      entry.group = group;
      entry.bank = bank;
      pool.push_back(entry);
    endtask

    task automatic new_result(output int index);
      index = result_next;
      result_next = (result_next + 37) % RESULTS;
      cpu_result_write(index, {random32(), random32()});
    endtask

    // static MAC, IPv4, IPv6 and exact-match entries with their results, plus learned stations
    task automatic populate(input int macs, input int ipv4s, input int doubles, input int stations, input int group = -1);
      key_t key;
      int index;
      int placed_group;
      int bank;
      for (int count = 0; count < macs; count++) begin
        key = find_key(TYPE_MAC, group);
        index = 16'(random32());
        place_entry(TYPE_MAC, key, 1'b1, count % 2, index[15:0], placed_group, bank);
        add_pool(TYPE_MAC, key, 1'b0, 1'b1, index[15:0], placed_group, bank);
      end
      for (int count = 0; count < ipv4s; count++) begin
        key = find_key(TYPE_IPV4, group);
        new_result(index);
        place_entry(TYPE_IPV4, key, count % 3 == 0, 1'b0, index[15:0], placed_group, bank);
        add_pool(TYPE_IPV4, key, 1'b0, 1'b0, '0, placed_group, bank);
      end
      for (int count = 0; count < doubles; count++) begin
        key = find_key(count % 2 ? TYPE_EXACT : TYPE_IPV6, group);
        new_result(index);
        place_entry(count % 2 ? TYPE_EXACT : TYPE_IPV6, key, 1'b1, 1'b0, index[15:0], placed_group, bank);
        add_pool(count % 2 ? TYPE_EXACT : TYPE_IPV6, key, 1'b0, 1'b0, '0, placed_group, bank);
      end
      for (int count = 0; count < stations; count++) begin
        key = find_key(TYPE_MAC, group);
        index = 16'(random32());
        learn(key, index[15:0]);
        add_pool(TYPE_MAC, key, 1'b1, 1'b0, index[15:0], group_of(TYPE_MAC, key), -1);
      end
      settle(60);
    endtask

    task automatic check_pool();
      for (int index = 0; index < pool.size(); index++) begin
        lookup(pool[index].key_type, pool[index].key, pool[index].unsettled ? CHECK_LOOSE : CHECK_EXACT,
               pool[index].dest);
      end
      wait_lookups();
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Released half a cycle before an edge, so edges 1 and 2 ignore keys and edge 3 takes them.
    task automatic core_reset_assert(input real offset_ns = 0.2);
      #(offset_ns);
      core_reset_n = 1'b0;
      core_reset_cycle = cycle;
      keys_from_cycle = 64'h7fff_ffff_ffff_ffff;
      drop_lookups_in_flight();
      command_count = 0;
      model_core_reset();
    endtask

    task automatic core_reset_release();
      @(negedge clk);
      core_reset_n = 1'b1;
      keys_from_cycle = cycle + 3;
      ready_rise_cycle = -1;
    endtask

    task automatic fabric_reset_assert();
      @(negedge hclk);
      fabric_reset_n = 1'b0;
      command_count = 0;
    endtask

    task automatic fabric_reset_release();
      @(posedge hclk);
      #0.05;
      fabric_reset_n = 1'b1;
    endtask

    task automatic wait_init(input int limit = 2000);
      int waited;
      waited = 0;
      while (lrn_ready !== 1'b1 && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (lrn_ready !== 1'b1) begin
        fail($sformatf("lrn_ready still low %0d cycles after the core reset", limit));
      end
    endtask

    task automatic power_on();
      core_reset_n = 1'b0;
      fabric_reset_n = 1'b0;
      model_core_reset();
      for (int index = 0; index < RESULTS; index++) begin
        result_known[index] = 1'b0;
      end
      repeat (RESET_CLK_CYCLES) @(negedge clk);
      fabric_reset_release();
      core_reset_release();
      monitor_on = 1'b1;
      wait_init();
      repeat (4) @(negedge clk);
    endtask

    // ----------------------------------------------------------------------
    // Run: workload
    // ----------------------------------------------------------------------

    task automatic workload_learns();
      int index;
      key_t key;
      logic [15:0] dest;
      while (workload_running) begin
        repeat (24 + random_below(24)) @(negedge clk);
        if (!workload_running) begin
          break;
        end
        if (random_below(100) < 65 && pool.size() < 400) begin
          key = random_key(TYPE_MAC);
          dest = 16'(random32());
          add_pool(TYPE_MAC, key, 1'b1, 1'b0, dest, group_of(TYPE_MAC, key), -1);
          pool[pool.size() - 1].unsettled = 1'b1;
          learn(key, dest, 1'b0);
        end else begin
          index = random_below(pool.size());
          if (pool[index].dynamic) begin
            learn(pool[index].key, pool[index].dest, 1'b0);
          end
        end
      end
    endtask

    task automatic workload_cpu();
      int step;
      int index;
      logic [31:0] value;
      logic [31:0] last_lookups;
      step = 0;
      last_lookups = 0;
      cpu_age_config(3);
      while (workload_running) begin
        index = random_below(pool.size());
        case (step % 7)
          0: if (!pool[index].dynamic) begin
               check_table_read(pool[index].group, pool[index].bank,
                                entry_row(pool[index].key_type, pool[index].key, pool[index].bank),
                                is_double(pool[index].key_type));
             end
          1: begin
               value = RESULTS - 1 - random_below(8);
               cpu_result_write(value, {random32(), random32()});
               check_result_read(value);
             end
          2: check_map_read(random_below(MAP_SIZE));
          3: begin
               cpu_counter_read(CNT_LOOKUPS, value);
               if (value < last_lookups) begin
                 fail($sformatf("lookup counter went back from %0d to %0d", last_lookups, value));
               end
               last_lookups = value;
             end
          4: if (!pool[index].dynamic && !is_double(pool[index].key_type)) begin
               cpu_table_write(pool[index].group, pool[index].bank,
                               entry_row(pool[index].key_type, pool[index].key, pool[index].bank),
                               decode(model_word[pool[index].group][pool[index].bank]
                                      [entry_row(pool[index].key_type, pool[index].key, pool[index].bank)]).data);
             end
          5: if (step == 5) begin
               cpu_sweep();
             end
          default: if (!pool[index].dynamic) begin
               check_raw_read(pool[index].group, pool[index].bank,
                              entry_row(pool[index].key_type, pool[index].key, pool[index].bank));
             end
        endcase
        step++;
      end
      workload_cpu_done = 1'b1;
    endtask

    // An entry that aging or learning may have changed is looked up once, and its result is taken
    // into the reference after it is checked for plausibility and against the stored word. The
    // aged bit of an entry with hit 0 shows only in the word, so that word is always read.
    task automatic settle_pool(input int raw_checks);
      observed_t seen;
      int bank;
      logic [7:0] row;
      int checked;
      word_t word;
      checked = 0;
      for (int index = 0; index < pool.size(); index++) begin
        if (!pool[index].unsettled) begin
          continue;
        end
        observed_queue.delete();
        lookup(pool[index].key_type, pool[index].key, CHECK_LOOSE, pool[index].dest, 1'b1);
        wait_lookups();
        if (observed_queue.size() != 1) begin
          continue;
        end
        seen = observed_queue.pop_front();
        forget_key(TYPE_MAC, pool[index].key);
        if (seen.hit === 1'b1) begin
          bank = seen.data[23:20];
          row = seen.data[31:24];
          model_word[pool[index].group][bank][row] = encode(mac_entry(pool[index].key, pool[index].dest, 1'b0,
                                                                       seen.data[17]));
          word_unknown[pool[index].group][bank][row] = 1'b0;
          pool[index].bank = bank;
          if (seen.data[17] === 1'b0) begin
            cpu_raw_read(pool[index].group, bank, row, word);
            if (word === encode(mac_entry(pool[index].key, pool[index].dest, 1'b0, 1'b0, 1'b1))) begin
              model_word[pool[index].group][bank][row] = word;
            end
            expect_equal($sformatf("TABLE_READ_RAW g%0d b%0d r%02h", pool[index].group, bank, row), word,
                         model_word[pool[index].group][bank][row]);
          end else if (checked < raw_checks) begin
            check_raw_read(pool[index].group, bank, row);
            checked++;
          end
        end
        pool[index].unsettled = 1'b0;
      end
    endtask

    task automatic run_workload();
      logic [31:0] value;
      logic [31:0] previous;
      real mlps;
      longint window_start;

      power_on();

      phase_name = "setup";
      populate(16, 12, 8, 48);
      check_pool();

      // counters from here on are exact
      cpu_counter_clear();
      lookups_taken = 0;
      hits_seen = 0;

      phase_name = "window";
      for (int index = 0; index < pool.size(); index++) begin
        if (pool[index].dynamic) begin
          pool[index].unsettled = 1'b1;
          forget_key(TYPE_MAC, pool[index].key);
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int row = 0; row < ROWS; row++) begin
            if (!decode(model_word[group][bank][row]).data[F_VALID]) begin
              word_unknown[group][bank][row] = 1'b1;
            end
          end
        end
      end
      traffic_miss_percent = 20;
      traffic_rate = 100;
      traffic_mode = TRAFFIC_MIX;
      workload_running = 1'b1;
      window_start = cycle;
      fork
        workload_learns();
        workload_cpu();
      join_none
      repeat (LATENCY + 2) @(negedge clk);
      measuring = 1'b1;
      repeat (window_cycles) @(negedge clk);
      traffic_mode = TRAFFIC_OFF;
      repeat (LATENCY + 2) @(negedge clk);
      measuring = 1'b0;
      workload_running = 1'b0;
      wait_lookups();
      wait (workload_cpu_done);

      phase_name = "quiescence";
      wait_learns();
      cpu_age_config(0);
      previous = '1;
      for (int poll = 0; poll < 20; poll++) begin
        repeat (2500) @(negedge clk);
        cpu_counter_read(CNT_SWEEP_PASSES, value);
        if (value == previous) begin
          break;
        end
        previous = value;
      end
      $display("workload: %0d sweep passes counted, %0d learns taken", value, learns_accepted);

      phase_name = "settle";
      settle_pool(16);

      phase_name = "final";
      traffic_source = 1'b0;
      check_pool();
      for (int count = 0; count < 64; count++) begin
        lookup(count % 4, random_bits144());
      end
      wait_lookups();

      cpu_counter_read(CNT_LOOKUPS, value);
      expect_equal("lookups counter", value, lookups_taken[31:0]);
      cpu_counter_read(CNT_HITS, value);
      expect_equal("hits counter", value, hits_seen[31:0]);

      if (measured_results > 1) begin
        mlps = measured_results / ((measure_last - measure_first + clk_period_ns) / 1000.0);
      end else begin
        mlps = 0.0;
      end
      $display("FIGURE lookup_mlps %0.1f", mlps);
      $display("FIGURE cycles %0d", cycle);
      $display("workload: %0d results in the window, %0d lookups, %0d hits, command service max %0d cycles",
               measured_results, lookups_taken, hits_seen, service_max);
      // the target of 893 per us holds at 0.909 ns, so other periods are judged per cycle
      if (mlps * clk_period_ns < 893.0 * 0.909) begin
        fail($sformatf("lookup rate %0.1f per us at %0.3f ns, below 893 per us at 0.909 ns", mlps, clk_period_ns));
      end
    endtask

    // ----------------------------------------------------------------------
    // Run: core reset alone
    // ----------------------------------------------------------------------

    task automatic core_reset_in_traffic(input int group, input real offset_ns, input bit release_after_edge);
      logic [31:0] data;
      longint window_end;
      longint init_cycles;
      key_t key;

      // traffic to one group, a learn waiting and a table command running
      traffic_to_group(group);
      repeat (100 + random_below(100)) @(negedge clk);
      key = find_key(TYPE_MAC, -1);
      learn(key, 16'h1234);

      // The last reads of every group before the reset are hits, which a lookup during the
      // init must not see again.
      repeat (30) @(negedge clk);
      for (int round = 0; round < 3; round++) begin
        foreach (init_probe[probe_group]) begin
          lookup(pool[init_probe[probe_group]].key_type, pool[init_probe[probe_group]].key);
        end
      end
      while (lookup_queue.size() > 0) @(negedge clk);

      core_reset_assert(offset_ns);
      check_ready_low = 1'b1;
      repeat (3) @(negedge hclk);
      ahb_check(REG_STATUS, 32'h2, 32'h3);
      ahb_check(REG_ID, ID_VALUE);
      ahb_write(REG_COMMAND, CMD_MAP_READ, 1'b1);
      ahb_read(REG_RDATA, data, 1'b1);
      ahb_check(REG_STATUS, 32'h2, 32'h3);
      repeat (RESET_CLK_CYCLES) @(negedge clk);

      if (release_after_edge) begin
        @(posedge clk);
        #0.05;
        core_reset_n = 1'b1;
        keys_from_cycle = cycle + 3;
        ready_rise_cycle = -1;
      end else begin
        core_reset_release();
      end
      window_end = keys_from_cycle;
      fork
        for (int round = 0; round < 24; round++) begin
          repeat (10) @(negedge clk);
          foreach (init_probe[probe_group]) begin
            lookup(pool[init_probe[probe_group]].key_type, pool[init_probe[probe_group]].key);
          end
        end
      join_none

      // once STATUS shows the core out of reset, a table command waits for the init
      init_read_done = 1'b0;
      for (int poll = 0; poll < 20; poll++) begin
        ahb_read(REG_STATUS, data);
        if (!data[ST_CORE_RESET]) begin
          break;
        end
      end
      expect_equal("STATUS after the core reset", data[ST_CORE_RESET +: 2], 2'b00);
      fork
        begin
          service_check = 1'b0;
          check_table_read((group + 1) % GROUPS, 0, 0);
          service_check = 1'b1;
          init_read_done = 1'b1;
        end
      join_none
      wait_init(INIT_CYCLES + 200);
      check_ready_low = 1'b0;
      @(negedge clk);
      init_cycles = ready_rise_cycle - window_end;
      $display("core reset: lrn_ready rose %0d cycles after the first edge that takes keys", init_cycles);
      if (init_cycles < INIT_CYCLES || init_cycles > INIT_CYCLES + INIT_SLACK) begin
        fail($sformatf("init: lrn_ready rose %0d cycles after the key window, expected %0d to %0d",
                       init_cycles, INIT_CYCLES, INIT_CYCLES + INIT_SLACK));
      end
      wait (init_read_done);
      repeat (50) @(negedge clk);
      traffic_stop();
      settle(50);

      // the learn that waited went in after the init
      check_lookup(TYPE_MAC, key);
      ahb_check(REG_STATUS, 32'h4, 32'h7);
      for (int index = 0; index < MAP_SIZE; index++) begin
        check_map_read(index);
      end
    endtask

    // the newest entry of the pool in every group that no learn or sweep changes
    task automatic choose_init_probes();
      foreach (init_probe[group]) begin
        init_probe[group] = -1;
        foreach (pool[index]) begin
          if (pool[index].group == group && !pool[index].dynamic) begin
            init_probe[group] = index;
          end
        end
        if (init_probe[group] < 0) begin
          fail($sformatf("bench: no static entry in group %0d for the init probes", group));
          init_probe[group] = 0;
        end
      end
    endtask

    task automatic run_core_reset();
      int group;
      power_on();
      group = 1;
      phase_name = "power-on map";
      for (int index = 0; index < MAP_SIZE; index++) begin
        check_map_read(index);
      end

      phase_name = "setup";
      populate(12, 8, 4, 12, group);
      cpu_map_write(40, 3);
      cpu_map_write(3, 2);
      for (int other = 0; other < GROUPS; other++) begin
        if (other != group) begin
          populate(2, 2, 0, 0, other);
        end
      end
      choose_init_probes();
      check_pool();

      phase_name = "core reset 1";
      core_reset_in_traffic(group, 0.2, 1'b0);
      check_pool();

      phase_name = "core reset 2";
      cpu_map_write(17, 0);
      populate(4, 4, 2, 4, 2);
      for (int other = 0; other < GROUPS; other++) begin
        if (other != 2) begin
          populate(2, 2, 0, 0, other);
        end
      end
      choose_init_probes();
      core_reset_in_traffic(2, 0.61, 1'b1);
      check_pool();

      // every map entry takes a value other than its reset value and keeps it
      phase_name = "map write";
      for (int index = 0; index < MAP_SIZE; index++) begin
        cpu_map_write(index, (index + 2) % GROUPS);
      end
      for (int index = 0; index < MAP_SIZE; index++) begin
        check_map_read(index);
      end
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: fabric reset alone
    // ----------------------------------------------------------------------

    task automatic fabric_reset_in_traffic(input logic [1:0] enable_value, input real offset_ns);
      logic [31:0] read_data;
      bit write_error;
      bit read_error;

      traffic_mode = TRAFFIC_MIX;
      learn(find_key(TYPE_MAC, -1), 16'h0042, 1'b0);
      repeat (60 + random_below(60)) @(negedge clk);

      @(negedge hclk);
      #(offset_ns);
      fabric_reset_n = 1'b0;
      command_count = 0;
      for (int count = 0; count < RESET_HCLK_CYCLES; count++) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1) begin
          fail($sformatf("ahb_hreadyout is %b while ahb_hresetn is low", ahb_hreadyout));
        end
      end

      // write in the first cycle after the release, read in the second
      fabric_reset_release();
      while (ahb_lock) @(negedge hclk);
      ahb_lock = 1'b1;
      ahb_request_write = 1'b1;
      ahb_request_pipelined = 1'b1;
      ahb_request_address = REG_IRQ_ENABLE;
      ahb_request_wdata = {30'h0, enable_value};
      ahb_request_size = 3'd2;
      ahb_go = 1'b1;
      wait (!ahb_go);
      write_error = ahb_response_first_error;
      read_data = ahb_response_data;
      read_error = ahb_response_error;
      ahb_lock = 1'b0;
      if (write_error || read_error || read_data !== {30'h0, enable_value}) begin
        fail($sformatf("first transfers after ahb_hresetn: wrote IRQ_ENABLE %0h, read %0h (responses %b %b)",
                       enable_value, read_data, write_error, read_error));
      end

      ahb_check(REG_IRQ_STATUS, 32'h0, 32'h1);
      ahb_check(REG_STATUS, 32'h4, 32'h3f);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      traffic_stop();
    endtask

    task automatic run_fabric_reset();
      power_on();
      phase_name = "setup";
      populate(12, 8, 4, 0);
      cpu_map_write(9, 2);
      traffic_miss_percent = 30;

      for (int count = 0; count < 3; count++) begin
        phase_name = $sformatf("fabric reset %0d", count + 1);
        fabric_reset_in_traffic(count + 1, 0.37 * count);
        check_map_read(9);
        check_table_read(pool[count].group, pool[count].bank,
                         entry_row(pool[count].key_type, pool[count].key, pool[count].bank));
      end
      check_pool();
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: handshake phases
    // ----------------------------------------------------------------------

    task automatic handshake_trial(input bit core_domain, input int phase, input int offset);
      key_t key;
      int group;
      int bank;
      logic [7:0] row;
      logic [255:0] wdata;
      logic [31:0] status;
      logic [31:0] status_seen;
      observed_t seen;
      longint started;
      bit busy_at_reset;
      data_t first_value;
      string label;

      label = $sformatf("%s reset, phase %0d, offset %0d", pick(core_domain, "core", "fabric"), phase, offset);
      phase_name = label;
      group = 0;
      key = find_key(TYPE_MAC, group);
      bank = model_free_bank(TYPE_MAC, key, 0);
      row = entry_row(TYPE_MAC, key, bank);
      first_value = mac_entry(key, 16'hD1D1, 1'b0, 1'b0);

      // the last command writes D1, then a learn rewrites it with D2
      if (phase == PHASE_ODD_IDLE && command_count % 2 == 1 || phase == PHASE_EVEN_IDLE && command_count % 2 == 0) begin
        check_map_read(map_probe);
      end
      cpu_table_write(group, bank, row, first_value);
      learn(key, 16'hD2D2);
      settle(40);
      check_lookup(TYPE_MAC, key);
      ahb_write(REG_IRQ_STATUS, 32'h1);

      busy_at_reset = 1'b0;
      wdata = {136'h0, first_value};
      case (phase)
        PHASE_REQUESTED: begin
          command_start(CMD_TABLE_WRITE, 1'b0, table_address(group, bank, row), wdata, 4);
          #(offset * 1.3);
          busy_at_reset = 1'b1;
        end
        PHASE_EXECUTING, PHASE_ACKED: begin
          traffic_to_group(group);
          repeat (8) @(negedge clk);
          command_start(CMD_TABLE_WRITE, 1'b0, table_address(group, bank, row), wdata, 4);
          started = cycle;
          repeat (60) @(negedge clk);
          if (phase == PHASE_ACKED) begin
            traffic_mode = TRAFFIC_OFF;
            started = cycle;
            busy_at_reset = 1'b1;
            while (cycle - started < offset - offset % 4) begin
              ahb_read(REG_STATUS, status_seen);
              busy_at_reset = status_seen[ST_BUSY];
            end
            repeat (offset % 4) @(negedge clk);
          end else begin
            busy_at_reset = 1'b1;
          end
        end
        default: ;
      endcase

      // the reset
      if (core_domain) begin
        core_reset_assert(0.1);
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        traffic_mode = TRAFFIC_OFF;
        core_reset_release();
        wait_init();
      end else begin
        #0.1;
        fabric_reset_n = 1'b0;
        command_count = 0;
        repeat (RESET_HCLK_CYCLES) @(negedge hclk);
        fabric_reset_release();
        @(negedge hclk);
      end
      traffic_stop();
      settle(400);

      // no command runs unrequested or twice
      ahb_read(REG_STATUS, status);
      expect_equal({label, ": STATUS busy and command error"}, {status[ST_COMMAND_ERROR], status[ST_BUSY]}, 2'b00);
      if (phase == PHASE_ODD_IDLE || phase == PHASE_EVEN_IDLE) begin
        ahb_check(REG_IRQ_STATUS, 32'h0, 32'h1);
      end
      if (core_domain) begin
        check_lookup(TYPE_MAC, key);
      end else if (phase == PHASE_ODD_IDLE || phase == PHASE_EVEN_IDLE) begin
        check_lookup(TYPE_MAC, key);
      end else begin
        observe_lookup(TYPE_MAC, key, seen);
        if (seen.hit !== 1'b1 || !(seen.data[15:0] == 16'hD1D1 || seen.data[15:0] == 16'hD2D2)) begin
          fail($sformatf("%s: key lost or changed, result %016h", label, seen.data));
        end else if (seen.data[15:0] == 16'hD1D1) begin
          model_word[group][bank][row] = encode(first_value);
        end
        $display("%s: interrupted command %s, busy at reset %b", label,
                 pick(seen.data[15:0] == 16'hD1D1, "ran", "did not run"), busy_at_reset);
      end

      // the next command completes
      map_probe = (map_probe + 5) % MAP_SIZE;
      cpu_map_write(map_probe, (model_map[map_probe] + 1) % GROUPS);
      check_map_read(map_probe);
      check_table_read(group, bank, row);

      // a later replay would bring D1 back
      learn(key, 16'hD3D3);
      settle(300);
      check_lookup(TYPE_MAC, key);
      check_map_read((map_probe + 1) % MAP_SIZE);
      check_lookup(TYPE_MAC, key);
    endtask

    task automatic run_handshake();
      power_on();
      for (int domain = 1; domain >= 0; domain--) begin
        handshake_trial(domain, PHASE_ODD_IDLE, 0);
        handshake_trial(domain, PHASE_REQUESTED, 0);
        handshake_trial(domain, PHASE_REQUESTED, 1);
        handshake_trial(domain, PHASE_EXECUTING, 0);
        for (int offset = 2; offset <= 26; offset += 3) begin
          handshake_trial(domain, PHASE_ACKED, offset);
        end
        handshake_trial(domain, PHASE_EVEN_IDLE, 0);
      end
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: aging and refresh
    // ----------------------------------------------------------------------

    // A dynamic entry with hit 1 and one with hit 0 in every bank of every group. After the
    // pass the young ones are refreshed in bursts of three, so every refresh queue wraps.
    task automatic age_every_bank();
      key_t young [GROUPS][BANKS];
      key_t old [GROUPS][BANKS];
      key_t source;
      for (int group = 0; group < GROUPS; group++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          young[group][bank] = find_slot_key(TYPE_MAC, group, bank);
          cpu_table_write(group, bank, entry_row(TYPE_MAC, young[group][bank], bank),
                          mac_entry(young[group][bank], 16'(random32()), 1'b0, 1'b1));
          old[group][bank] = find_slot_key(TYPE_MAC, group, bank);
          cpu_table_write(group, bank, entry_row(TYPE_MAC, old[group][bank], bank),
                          mac_entry(old[group][bank], 16'(random32()), 1'b0, 1'b0));
        end
      end
      sweep_pass();
      for (int group = 0; group < GROUPS; group++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          lookup(TYPE_MAC, young[group][bank]);
          lookup(TYPE_MAC, old[group][bank]);
        end
      end
      wait_lookups();

      for (int group = 0; group < GROUPS; group++) begin
        for (int first = 0; first < BANKS; first += 3) begin
          for (int bank = first; bank < first + 3 && bank < BANKS; bank++) begin
            source = young[group][bank];
            source[MAC_SOURCE_BIT] = 1'b1;
            lookup(TYPE_MAC, source);
          end
          settle(60);
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          lookup(TYPE_MAC, young[group][bank]);
        end
      end
      wait_lookups();
    endtask

    // A MAC key of the group whose candidate rows are all at least the given row.
    task automatic find_high_key(input int group, input int lowest_row, output key_t key);
      hash_t hash;
      bit low;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        key = find_key(TYPE_MAC, group);
        hash = hash_key(TYPE_MAC, key);
        low = 1'b0;
        for (int pair = 0; pair < PAIRS; pair++) begin
          low |= pair_row(hash, pair) < lowest_row;
        end
        if (!low) begin
          return;
        end
      end
      fail($sformatf("bench: no MAC key in group %0d with every row at %0d or above", group, lowest_row));
    endtask

    // A SWEEP that meets a running pass, fast or at the age interval, starts nothing.
    task automatic sweep_over_pass();
      logic [31:0] previous;
      logic [31:0] value;
      longint started;
      key_t late [GROUPS];

      cpu_counter_read(CNT_SWEEP_PASSES, previous);
      fork
        sweep_pass();
        begin
          repeat (1000) @(negedge clk);
          cpu_sweep();
        end
      join
      repeat (3500) @(negedge clk);
      cpu_counter_read(CNT_SWEEP_PASSES, value);
      expect_equal("passes after a SWEEP during a fast pass", value - previous, GROUPS);

      // Entries learned now are only aged once more, and their rows lie beyond the part of
      // the next pass that runs before AGE_CONFIG 0 lands.
      foreach (late[group]) begin
        find_high_key(group, 64, late[group]);
        learn(late[group], 16'h0F00 + group);
      end
      settle(60);
      previous = value;
      cpu_age_config(24);
      started = cycle;
      repeat (500) @(negedge clk);
      cpu_sweep();
      repeat (3500) @(negedge clk);
      cpu_counter_read(CNT_SWEEP_PASSES, value);
      expect_equal("passes after a SWEEP during a pass at the age interval", value, previous);
      do begin
        repeat (400) @(negedge clk);
        cpu_counter_read(CNT_SWEEP_PASSES, value);
      end while (value - previous < GROUPS && cycle - started < 12000);
      cpu_age_config(0);
      $display("pass at age interval 24 ended within %0d cycles", cycle - started);
      expect_equal("passes at the age interval", value - previous, GROUPS);
      if (cycle - started < (ROWS - 4) * 24) begin
        fail($sformatf("pass at age interval 24 ended after %0d cycles, below %0d", cycle - started, (ROWS - 4) * 24));
      end
      model_sweep_pass();
      foreach (late[group]) begin
        lookup(TYPE_MAC, late[group]);
      end
      wait_lookups();
    endtask

    // Each refresh follows an engine read that met an uncorrectable word in the same bank.
    // The refresh must still set the hit bit, since its own read found a good entry.
    task automatic refresh_after_error(input int group);
      key_t key;
      key_t fixed;
      key_t source;
      logic [7:0] row;
      logic [7:0] fixed_row;
      logic [7:0] error_row;
      for (int bank = 0; bank < BANKS; bank++) begin
        key = find_slot_key(TYPE_MAC, group, bank);
        row = entry_row(TYPE_MAC, key, bank);
        cpu_table_write(group, bank, row, mac_entry(key, 16'(random32()), 1'b0, 1'b0));
        fixed = find_slot_key(TYPE_MAC, group, bank);
        fixed_row = entry_row(TYPE_MAC, fixed, bank);
        cpu_table_write(group, bank, fixed_row, mac_entry(fixed, 16'(random32()), 1'b1, 1'b0));
        error_row = row;
        for (int step = 1; step < ROWS; step++) begin
          error_row = row + step;
          if (error_row != fixed_row && !word_unknown[group][bank][error_row] &&
              model_word[group][bank][error_row] == invalid_word()) begin
            break;
          end
        end
        cpu_raw_write(group, bank, error_row, '0);
        check_table_read(group, bank, error_row);

        // only the dynamic entry is refreshed
        source = key;
        source[MAC_SOURCE_BIT] = 1'b1;
        lookup(TYPE_MAC, source);
        source = fixed;
        source[MAC_SOURCE_BIT] = 1'b1;
        lookup(TYPE_MAC, source);
        settle(60);
        check_lookup(TYPE_MAC, key);
        check_table_read(group, bank, row);
        check_raw_read(group, bank, fixed_row);
        cpu_raw_write(group, bank, error_row, invalid_word());
      end
    endtask

    // TABLE_READ of a MAC word against the reference and against its expected age, given as
    // {hit, aged}, or -1 for an invalidated word.
    task automatic check_age(input string label, input int group, input int bank, input logic [7:0] row,
                             input int expected);
      check_table_read(group, bank, row);
      if (expected < 0) begin
        expect_equal({label, ": valid"}, last_table_read[F_VALID], 1'b0);
      end else begin
        expect_equal({label, ": valid, hit and aged"},
                     {last_table_read[F_VALID], last_table_read[F_HIT], last_table_read[F_AGED]},
                     {1'b1, expected[1:0]});
      end
    endtask

    task automatic check_age_lookup(input string label, input key_t key, input int expected);
      observed_t seen;
      observe_lookup(TYPE_MAC, key, seen);
      if (expected < 0) begin
        expect_equal({label, ": lookup hit"}, seen.hit, 1'b0);
      end else begin
        expect_equal({label, ": lookup hit and res_data bit 17"}, {seen.hit, seen.data[17]}, {1'b1, expected[1]});
      end
      check_lookup(TYPE_MAC, key);
    endtask

    // Dynamic MAC entries in every age state, one of them learned, pass three SWEEPs, with a
    // source refresh and a learn before the first and the third. Static MAC entries with the
    // aged bit set and dynamic host and exact-match entries keep their words, while a dynamic
    // MAC entry written into the row of each of them ages out.
    task automatic age_table();
      key_t mac [8];
      int mac_group [8];
      int mac_bank [8];
      int start_age [8] = '{2, 3, 0, 1, 1, 1, 3, 1};
      bit mac_static [8] = '{0, 0, 0, 0, 0, 0, 1, 1};
      int age_after [3][8] = '{'{0, 0, 1, -1, 0, 0, 3, 1},
                                '{1, 1, -1, -1, 1, 1, 3, 1},
                                '{-1, -1, -1, -1, 0, 0, 3, 1}};
      logic [1:0] host_kind [6] = '{TYPE_IPV4, TYPE_IPV4, TYPE_IPV6, TYPE_IPV6, TYPE_EXACT, TYPE_EXACT};
      key_t host_key [6];
      int host_group [6];
      int host_bank [6];
      int neighbor_bank [6];
      int neighbor_after [3] = '{0, 1, -1};
      int index;
      logic [7:0] row;
      key_t source;
      string label;

      // MAC entries
      for (int entry = 0; entry < 8; entry++) begin
        mac_group[entry] = entry % GROUPS;
        mac[entry] = find_key(TYPE_MAC, mac_group[entry]);
        mac_bank[entry] = model_free_bank(TYPE_MAC, mac[entry], 0);
        if (entry == 0) begin
          learn(mac[entry], 16'h5A00);
          settle(60);
        end else begin
          cpu_table_write(mac_group[entry], mac_bank[entry], entry_row(TYPE_MAC, mac[entry], mac_bank[entry]),
                          mac_entry(mac[entry], 16'h5A00 + entry, mac_static[entry], start_age[entry] / 2,
                                    start_age[entry] % 2));
        end
        check_age($sformatf("MAC entry %0d as written", entry), mac_group[entry], mac_bank[entry],
                  entry_row(TYPE_MAC, mac[entry], mac_bank[entry]), start_age[entry]);
      end

      // host and exact-match entries, each with a MAC neighbour in its row
      for (int entry = 0; entry < 6; entry++) begin
        host_key[entry] = find_key(host_kind[entry], entry % GROUPS);
        new_result(index);
        place_entry(host_kind[entry], host_key[entry], 1'b0, entry % 2, index[15:0], host_group[entry],
                    host_bank[entry]);
        row = entry_row(host_kind[entry], host_key[entry], host_bank[entry]);
        neighbor_bank[entry] = -1;
        for (int bank = BANKS - 1; bank >= 0; bank--) begin
          if (bank / 2 != host_bank[entry] / 2 && !word_unknown[host_group[entry]][bank][row] &&
              model_word[host_group[entry]][bank][row] == invalid_word()) begin
            neighbor_bank[entry] = bank;
          end
        end
        if (neighbor_bank[entry] < 0) begin
          fail($sformatf("bench: no free bank in row %02h of group %0d", row, host_group[entry]));
          return;
        end
        cpu_table_write(host_group[entry], neighbor_bank[entry], row,
                        mac_entry(random_key(TYPE_MAC), 16'(random32()), 1'b0, 1'b1));
      end

      for (int pass = 1; pass <= 3; pass++) begin
        // a refresh and a learn make an aged entry fresh
        if (pass != 2) begin
          source = mac[4];
          source[MAC_SOURCE_BIT] = 1'b1;
          lookup(TYPE_MAC, source);
          learn(mac[5], 16'h5B00 + pass);
          settle(80);
          for (int entry = 4; entry <= 5; entry++) begin
            check_age($sformatf("MAC entry %0d before pass %0d", entry, pass), mac_group[entry], mac_bank[entry],
                      entry_row(TYPE_MAC, mac[entry], mac_bank[entry]), 2);
          end
        end
        sweep_pass();

        for (int entry = 0; entry < 8; entry++) begin
          label = $sformatf("MAC entry %0d after pass %0d", entry, pass);
          check_age(label, mac_group[entry], mac_bank[entry], entry_row(TYPE_MAC, mac[entry], mac_bank[entry]),
                    age_after[pass - 1][entry]);
          check_age_lookup(label, mac[entry], age_after[pass - 1][entry]);
        end
        for (int entry = 0; entry < 6; entry++) begin
          label = $sformatf("%s entry %0d after pass %0d", pick(is_double(host_kind[entry]), "double", "IPv4"), entry,
                           pass);
          row = entry_row(host_kind[entry], host_key[entry], host_bank[entry]);
          check_table_read(host_group[entry], host_bank[entry], row, is_double(host_kind[entry]));
          expect_equal({label, ": valid and hit"}, {last_table_read[F_VALID], last_table_read[F_HIT]},
                       {1'b1, 1'(entry % 2)});
          if (is_double(host_kind[entry])) begin
            expect_equal({label, ": valid and hit of the second word"},
                         {last_table_read[128 + F_VALID], last_table_read[128 + F_HIT]}, {1'b1, 1'(entry % 2)});
          end
          check_lookup(host_kind[entry], host_key[entry]);
          check_age({label, ", MAC neighbour"}, host_group[entry], neighbor_bank[entry], row,
                    neighbor_after[pass - 1]);
        end
      end
    endtask

    task automatic run_aging();
      key_t refreshed;
      key_t unrefreshed;
      key_t source;
      key_t station [6];
      int group;
      logic [31:0] value;
      logic [31:0] previous;

      power_on();
      phase_name = "setup";
      populate(6, 4, 2, 0);
      cpu_counter_clear();

      phase_name = "every bank";
      age_every_bank();
      check_counters("after aging every bank");

      // refresh learns keep an entry alive, without them it leaves at the third pass
      phase_name = "refresh learns";
      refreshed = find_key(TYPE_MAC, 2);
      unrefreshed = find_key(TYPE_MAC, 2);
      learn(refreshed, 16'h0A0A);
      learn(unrefreshed, 16'h0B0B);
      settle(60);
      check_lookup(TYPE_MAC, refreshed);
      check_lookup(TYPE_MAC, unrefreshed);
      for (int pass = 1; pass <= 3; pass++) begin
        sweep_pass();
        check_lookup(TYPE_MAC, refreshed);
        check_lookup(TYPE_MAC, unrefreshed);
        if (pass == 1) begin
          group = group_of(TYPE_MAC, unrefreshed);
          for (int bank = 0; bank < BANKS; bank++) begin
            if (single_match(decode(model_word[group][bank][entry_row(TYPE_MAC, unrefreshed, bank)]).data,
                             TYPE_MAC, unrefreshed)) begin
              check_table_read(group, bank, entry_row(TYPE_MAC, unrefreshed, bank));
              check_raw_read(group, bank, entry_row(TYPE_MAC, unrefreshed, bank));
            end
          end
        end
        if (pass < 3) begin
          learn(refreshed, 16'h0A0A);
          settle(60);
          check_lookup(TYPE_MAC, refreshed);
        end
      end
      check_pool();
      check_counters("after three passes");

      // a source hit with a clear hit bit queues a refresh
      phase_name = "source refresh";
      source = find_key(TYPE_MAC, 1);
      learn(source, 16'h0C0C);
      settle(60);
      sweep_pass();
      check_lookup(TYPE_MAC, source);
      source[MAC_SOURCE_BIT] = 1'b1;
      check_lookup(TYPE_MAC, source);
      settle(80);
      check_lookup(TYPE_MAC, source);
      check_lookup(TYPE_MAC, source);
      settle(80);
      check_counters("after a source refresh");

      phase_name = "age table";
      age_table();
      check_counters("after the age table");

      phase_name = "refresh after an error";
      refresh_after_error(1);
      check_counters("after refreshes behind uncorrectable reads");

      // the refresh queue holds four while lookups keep the engine busy
      phase_name = "refresh queue";
      group = 3;
      for (int index = 0; index < 6; index++) begin
        station[index] = find_key(TYPE_MAC, group);
        learn(station[index], 16'h0D00 + index);
      end
      settle(100);
      sweep_pass();
      traffic_to_group(group);
      repeat (40) @(negedge clk);
      for (int index = 0; index < 6; index++) begin
        source = station[index];
        source[MAC_SOURCE_BIT] = 1'b1;
        lookup(TYPE_MAC, source);
        repeat (3) @(negedge clk);
      end
      repeat (60) @(negedge clk);
      traffic_stop();
      settle(150);
      for (int index = 0; index < 6; index++) begin
        check_lookup(TYPE_MAC, station[index]);
      end
      check_counters("after a full refresh queue");

      phase_name = "sweep over a pass";
      sweep_over_pass();

      // AGE_CONFIG runs passes one after another until it is set to 0
      phase_name = "age interval";
      learn(find_key(TYPE_MAC, 0), 16'h0E0E, 1'b0);
      settle(40);
      cpu_counter_read(CNT_SWEEP_PASSES, previous);
      cpu_age_config(1);
      repeat (3000) @(negedge clk);
      cpu_counter_read(CNT_SWEEP_PASSES, value);
      if (value - previous < GROUPS) begin
        fail($sformatf("AGE_CONFIG 1: %0d passes counted in 3000 cycles", value - previous));
      end
      cpu_age_config(0);
      repeat (2500) @(negedge clk);
      cpu_counter_read(CNT_SWEEP_PASSES, previous);
      repeat (2500) @(negedge clk);
      cpu_counter_read(CNT_SWEEP_PASSES, value);
      expect_equal("passes after AGE_CONFIG 0", value, previous);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: entries and ECC
    // ----------------------------------------------------------------------

    // A double entry hits only with half 0 in the even bank and half 1 in the odd one.
    task automatic check_double_halves();
      key_t key;
      logic [1:0] kind;
      logic [7:0] row;
      int index;
      data_t first;
      data_t second;
      for (int group = 0; group < GROUPS; group++) begin
        new_result(index);
        for (int pair = 0; pair < PAIRS; pair++) begin
          kind = pair % 2 ? TYPE_EXACT : TYPE_IPV6;
          key = find_slot_key(kind, group, 2 * pair);
          row = entry_row(kind, key, 2 * pair);
          first = double_first(kind, key, 1'b1, 1'b0);
          second = double_second(kind, key, index[9:0], 1'b1, 1'b0);
          second[F_HALF] = 1'b0;
          cpu_table_write(group, 2 * pair, row, first, 1'b1, second);
          check_lookup(kind, key);
          first[F_HALF] = 1'b1;
          second[F_HALF] = 1'b1;
          cpu_table_write(group, 2 * pair, row, first, 1'b1, second);
          check_lookup(kind, key);
          first[F_HALF] = 1'b0;
          cpu_table_write(group, 2 * pair, row, first, 1'b1, second);
          check_lookup(kind, key);
          add_pool(kind, key, 1'b0, 1'b1, index[15:0], group, 2 * pair);
        end
      end
    endtask

    // Three MAC keys in every bank hold each key bit as 0 and as 1, and so do their
    // destinations. Two IPv4 entries in every bank do the same for the result index.
    task automatic fill_every_bank();
      key_t mac_key [3];
      key_t ipv4_key [2];
      key_t low_byte;
      logic [15:0] dest [3];
      logic [9:0] index [2];
      int first_pool;
      first_pool = pool.size();
      low_byte = key_t'(8'hFF);
      for (int group = 0; group < GROUPS; group++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          dest[0] = 16'(random32());
          dest[1] = ~dest[0];
          dest[2] = 16'(random32());
          for (int count = 0; count < 3; count++) begin
            case (count)
              0:       mac_key[0] = find_slot_key(TYPE_MAC, group, bank);
              1:       mac_key[1] = find_slot_key(TYPE_MAC, group, bank, ~mac_key[0], ~low_byte);
              default: mac_key[2] = find_slot_key(TYPE_MAC, group, bank, ~mac_key[0], low_byte);
            endcase
            cpu_table_write(group, bank, entry_row(TYPE_MAC, mac_key[count], bank),
                            mac_entry(mac_key[count], dest[count], count < 2, count > 0));
            add_pool(TYPE_MAC, mac_key[count], 1'b0, count < 2, dest[count], group, bank);
          end

          index[0] = 10'(random32());
          index[1] = ~index[0];
          for (int count = 0; count < 2; count++) begin
            ipv4_key[count] = count == 0 ? find_slot_key(TYPE_IPV4, group, bank)
                                         : find_slot_key(TYPE_IPV4, group, bank, ~ipv4_key[0], ~low_byte);
            if (!result_known[index[count]]) begin
              cpu_result_write(index[count], {random32(), random32()});
            end
            cpu_table_write(group, bank, entry_row(TYPE_IPV4, ipv4_key[count], bank),
                            ipv4_entry(ipv4_key[count], index[count], count == 0, 1'b0));
            add_pool(TYPE_IPV4, ipv4_key[count], 1'b0, count == 0, '0, group, bank);
          end
        end
      end
      for (int entry = first_pool; entry < pool.size(); entry++) begin
        lookup(pool[entry].key_type, pool[entry].key);
      end
      wait_lookups();
    endtask

    // A row is free in a pair when both banks hold a known, correctable invalid word.
    function automatic bit pair_free(input int group, input int pair, input int row);
      decoded_t word;
      for (int bank = 2 * pair; bank < 2 * pair + 2; bank++) begin
        word = decode(model_word[group][bank][row]);
        if (word_unknown[group][bank][row] || word.uncorrectable || word.data[F_VALID]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Every data and check bit is flipped once in every bank of the group, read back corrected
    // a pair at a time, and then scrubbed by one pass that corrects eight words in most rows.
    // The words are invalid entries with random data bits, the flipped one set.
    task automatic correct_every_bit(input int group);
      int rows [PAIRS][$];
      data_t data;
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int row = 0; row < ROWS && rows[pair].size() < 128; row++) begin
          if (pair_free(group, pair, row)) begin
            rows[pair].push_back(row);
          end
        end
        if (rows[pair].size() < 128) begin
          fail($sformatf("bench: %0d free rows in pair %0d of group %0d, 128 needed", rows[pair].size(), pair, group));
          return;
        end
      end

      for (int position = 0; position < 128; position++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          data = data_t'({random32(), random32(), random32(), random32()});
          data[F_VALID] = 1'b0;
          if (position > F_VALID && position < 120) begin
            data[position] = 1'b1;
          end
          cpu_raw_write(group, bank, rows[bank / 2][position], encode(data) ^ (word_t'(1) << position));
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
          check_table_read(group, 2 * pair, rows[pair][position], 1'b1);
        end
      end

      sweep_pass();
      check_counters("after scrubbing every bit");
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int position = bank; position < 128; position += 29) begin
          check_raw_read(group, bank, rows[bank / 2][position]);
        end
      end
    endtask

    task automatic run_entries();
      key_t key;
      int group;
      int bank;
      int index;
      logic [7:0] row;
      word_t word;
      logic [31:0] value;
      int error_group;
      int error_bank;
      logic [7:0] error_row;

      power_on();
      cpu_counter_clear();

      // write and read back every entry type
      phase_name = "read-back";
      for (int kind = 0; kind < 4; kind++) begin
        for (int count = 0; count < 3; count++) begin
          key = find_key(kind, count % GROUPS);
          if (kind == TYPE_MAC) begin
            index = 16'(random32());
          end else begin
            new_result(index);
          end
          place_entry(kind, key, count == 0, count == 1, index[15:0], group, bank);
          add_pool(kind, key, 1'b0, count == 0, index[15:0], group, bank);
          row = entry_row(kind, key, bank);
          check_table_read(group, bank, row, is_double(kind));
          check_raw_read(group, bank, row);
          if (is_double(kind)) begin
            check_raw_read(group, bank + 1, row);
          end
          check_lookup(kind, key);
        end
      end

      phase_name = "double halves";
      check_double_halves();

      phase_name = "every bank";
      fill_every_bank();

      // one upset is scrubbed, so a later one in the same word is still corrected
      phase_name = "scrub";
      error_group = pool[1].group;
      error_bank = pool[1].bank;
      error_row = entry_row(pool[1].key_type, pool[1].key, error_bank);
      word = model_word[error_group][error_bank][error_row];
      cpu_raw_write(error_group, error_bank, error_row, word ^ (128'h1 << 70));
      check_lookup(pool[1].key_type, pool[1].key);
      check_table_read(error_group, error_bank, error_row);
      key = pool[7].key;
      group = pool[7].group;
      bank = pool[7].bank + 1;
      row = entry_row(pool[7].key_type, key, pool[7].bank);
      cpu_raw_write(group, bank, row, model_word[group][bank][row] ^ (128'h1 << 123));
      check_lookup(pool[7].key_type, key);
      sweep_pass();
      check_raw_read(error_group, error_bank, error_row);
      check_raw_read(group, bank, row);
      cpu_raw_read(error_group, error_bank, error_row, word);
      cpu_raw_write(error_group, error_bank, error_row, word ^ (128'h1 << 9));
      check_lookup(pool[1].key_type, pool[1].key);
      check_table_read(error_group, error_bank, error_row);
      check_counters("after the scrub");

      // stuck words decode as uncorrectable
      phase_name = "stuck words";
      ahb_write(REG_IRQ_ENABLE, 32'h2);
      key = pool[0].key;
      group = pool[0].group;
      row = entry_row(TYPE_MAC, key, 7);
      cpu_raw_write(group, 7, row, '0);
      check_lookup(TYPE_MAC, key);
      check_table_read(group, 7, row);
      repeat (4) @(negedge hclk);
      ahb_check(REG_IRQ_STATUS, 32'h2, 32'h2);
      if (irq !== 1'b1) begin
        fail($sformatf("irq is %b with the ECC alarm enabled and set", irq));
      end
      key = find_key(TYPE_MAC, 2);
      row = entry_row(TYPE_MAC, key, 2);
      cpu_raw_write(2, 2, row, '1);
      cpu_raw_write(2, 0, entry_row(TYPE_MAC, key, 0), '1);
      check_lookup(TYPE_MAC, key);
      check_table_read(2, 2, row);
      learn(key, 16'h7777);
      settle(60);
      check_lookup(TYPE_MAC, key);
      key = find_key(TYPE_IPV6, 3);
      bank = model_free_bank(TYPE_IPV6, key, 0);
      new_result(index);
      cpu_table_write(3, bank, entry_row(TYPE_IPV6, key, bank), double_first(TYPE_IPV6, key, 1'b1, 1'b0), 1'b1,
                      double_second(TYPE_IPV6, key, index[9:0], 1'b1, 1'b0));
      check_lookup(TYPE_IPV6, key);
      cpu_raw_write(3, bank + 1, entry_row(TYPE_IPV6, key, bank), '1);
      check_lookup(TYPE_IPV6, key);
      check_table_read(3, bank, entry_row(TYPE_IPV6, key, bank), 1'b1);
      cpu_counter_read(CNT_UNCORRECTABLE, value);
      if (value == 0) begin
        fail("ecc_uncorrectable counter is 0 after uncorrectable reads");
      end
      cpu_counter_clear();
      repeat (4) @(negedge hclk);
      ahb_check(REG_IRQ_STATUS, 32'h0, 32'h2);
      if (irq !== 1'b0) begin
        fail($sformatf("irq is %b after COUNTER_CLEAR", irq));
      end
      ahb_write(REG_IRQ_ENABLE, 32'h0);

      phase_name = "every bit";
      correct_every_bit(0);
      check_pool();
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: learn flood
    // ----------------------------------------------------------------------

    // Every MAC key goes to the group, and its engine writes several pairs per operation while
    // lookups take 81% of its slots, so most pair writes wait for a later slot.
    task automatic starved_writes(input int group);
      localparam int SWEPT_ROWS = 32;
      localparam int LEARN_KEYS = 8;
      key_t learned [LEARN_KEYS];
      logic [7:0] row;
      int bank;
      int state;

      phase_name = $sformatf("starved writes g%0d", group);
      for (int index = 0; index < 16; index++) begin
        cpu_map_write(index, group);
      end

      // every word of the row changes at the step
      for (int index = 0; index < SWEPT_ROWS; index++) begin
        row = 8'(8 * index + 2 * group + 1);
        for (bank = 0; bank < BANKS; bank++) begin
          state = (index + bank) % 3;
          cpu_table_write(group, bank, row, mac_entry(random_key(TYPE_MAC), 16'(random32()), 1'b0,
                                                      state == 0, state == 2));
        end
      end

      // one dynamic copy in each pair, a static one in pair 3 for every fourth key
      for (int index = 0; index < LEARN_KEYS; index++) begin
        learned[index] = find_key(TYPE_MAC, group);
        for (int pair = 0; pair < PAIRS; pair++) begin
          bank = 2 * pair + index % 2;
          cpu_table_write(group, bank, entry_row(TYPE_MAC, learned[index], bank),
                          mac_entry(learned[index], 16'(random32()), pair == 3 && index % 4 == 3, 1'b0, 1'b1));
        end
      end

      // learns under traffic
      traffic_to_group(group, 81);
      for (int index = 0; index < LEARN_KEYS; index++) begin
        learn(learned[index], 16'(random32()));
      end
      wait_learns();
      repeat (600) @(negedge clk);
      traffic_stop();
      for (int index = 0; index < LEARN_KEYS; index++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          bank = 2 * pair + index % 2;
          check_raw_read(group, bank, entry_row(TYPE_MAC, learned[index], bank));
        end
      end

      // sweep pass under traffic
      traffic_to_group(group, 81);
      sweep_pass(60000);
      traffic_stop();
      for (int index = 0; index < SWEPT_ROWS; index++) begin
        for (bank = 0; bank < BANKS; bank++) begin
          check_raw_read(group, bank, 8'(8 * index + 2 * group + 1));
        end
      end
      for (int index = 0; index < LEARN_KEYS; index++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          bank = 2 * pair + index % 2;
          check_raw_read(group, bank, entry_row(TYPE_MAC, learned[index], bank));
        end
      end
    endtask

    task automatic run_flood();
      key_t station_key;
      key_t canary;
      int group;
      int bank;
      logic [31:0] status;

      power_on();
      phase_name = "setup";
      for (int index = 0; index < 16; index++) begin
        cpu_map_write(index, 0);
      end
      station_key = find_key(TYPE_MAC, 0);
      canary = find_key(TYPE_MAC, 0);
      learn(station_key, 16'h5A5A);
      learn(canary, 16'hCA11);
      settle(60);
      check_lookup(TYPE_MAC, station_key);
      check_lookup(TYPE_MAC, canary);
      add_pool(TYPE_MAC, station_key, 1'b1, 1'b0, 16'h5A5A, 0, -1);
      pool[0].unsettled = 1'b1;
      populate(1, 4, 2, 0, 0);

      // learns in every cycle, lookups in 81% of them, all MAC keys in group 0
      phase_name = "flood";
      for (int group_index = 0; group_index < GROUPS; group_index++) begin
        for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
          for (int row_index = 0; row_index < ROWS; row_index++) begin
            if (!decode(model_word[group_index][bank_index][row_index]).data[F_VALID]) begin
              word_unknown[group_index][bank_index][row_index] = 1'b1;
            end
          end
        end
      end
      station_last = cycle;
      traffic_to_group(0, 81);
      station_index = 0;
      learn_flood = 1'b1;
      for (int pass = 1; pass <= 3; pass++) begin
        sweep_pass(120000);
        check_map_read(pass);
        check_table_read(pool[1].group, pool[1].bank, entry_row(pool[1].key_type, pool[1].key, pool[1].bank));
      end
      learn_flood = 1'b0;
      traffic_stop();
      $display("flood: %0d learns offered, %0d taken, command service max %0d cycles (bound %0d)",
               flood_learns, learns_accepted, service_max, CPU_SERVICE_BOUND);

      // the station survived, the canary did not
      phase_name = "after flood";
      wait_learns();
      repeat (200) @(negedge clk);
      lookup(TYPE_MAC, station_key, CHECK_STATION, 16'h5A5A);
      lookup(TYPE_MAC, canary, CHECK_EXACT);
      wait_lookups();

      for (int group = 0; group < GROUPS; group++) begin
        starved_writes(group);
      end
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: learns, double hits and the double-write race
    // ----------------------------------------------------------------------

    task automatic fill_bucket(input logic [1:0] kind, input key_t key, input int first_bank, input int last_bank);
      int group;
      logic [7:0] row;
      group = group_of(kind, key);
      for (int bank = first_bank; bank <= last_bank; bank++) begin
        row = entry_row(kind, key, bank);
        cpu_table_write(group, bank, row, mac_entry(random_key(TYPE_MAC), 16'hF111, 1'b1, 1'b0));
      end
    endtask

    task automatic race_trial(input int offset);
      key_t key;
      key_t wide_key;
      int group;
      logic [7:0] row;
      logic [255:0] wdata;
      logic [255:0] rdata;
      logic [31:0] status;
      logic [31:0] added;
      logic [31:0] full;
      data_t first;
      data_t second;
      observed_t seen;
      int index;

      phase_name = $sformatf("double write race, offset %0d", offset);
      key = find_key(TYPE_MAC, offset % GROUPS);
      group = group_of(TYPE_MAC, key);
      fill_bucket(TYPE_MAC, key, 0, 5);
      row = entry_row(TYPE_MAC, key, 6);
      wide_key = random_key(TYPE_IPV6);
      new_result(index);
      first = double_first(TYPE_IPV6, wide_key, 1'b1, 1'b0);
      second = double_second(TYPE_IPV6, wide_key, index[9:0], 1'b1, 1'b0);
      cpu_counter_clear();

      // the learn lands around the single slot that writes both words
      wdata = {8'(random32()), second, 8'(random32()), first};
      fork
        command(CMD_TABLE_WRITE, 1'b1, table_address(group, 6, row), wdata, 8, 0, rdata, status);
        begin
          repeat (offset) @(negedge hclk);
          learn(key, 16'hBEEF, 1'b0);
        end
      join
      settle(200);
      model_word[group][6][row] = encode(first);
      model_word[group][7][row] = encode(second);

      check_table_read(group, 6, row, 1'b1);
      check_raw_read(group, 7, row);
      check_lookup(TYPE_MAC, key);
      cpu_counter_read(CNT_LEARN_ADDED, added);
      cpu_counter_read(CNT_BUCKET_FULL, full);
      if (added + full != 1) begin
        fail($sformatf("race: learn counted %0d added and %0d full", added, full));
      end
      $display("race offset %0d: learn %s", offset, pick(added == 1, "added before the write", "found the bucket full"));
    endtask

    // Lookups to the group hold a refresh at its read while a learn and then a table read
    // arrive, so the engine chooses the read with the learn still waiting.
    task automatic read_beside_learn(input int group);
      key_t station;
      key_t newcomer;
      key_t source;
      int placed_group;
      int bank;
      logic [7:0] row;
      logic [255:0] rdata;
      logic [31:0] status;
      longint started;

      station = find_key(TYPE_MAC, group);
      place_entry(TYPE_MAC, station, 1'b0, 1'b0, 16'h5100 + group, placed_group, bank);
      row = entry_row(TYPE_MAC, station, bank);
      newcomer = find_key(TYPE_MAC, group);
      traffic_to_group(group);
      repeat (10) @(negedge clk);
      source = station;
      source[MAC_SOURCE_BIT] = 1'b1;
      lookup(TYPE_MAC, source);
      repeat (30) @(negedge clk);
      learn(newcomer, 16'h5200 + group);
      repeat (30) @(negedge clk);
      command_start(CMD_TABLE_READ, 1'b0, table_address(group, bank, row), '0, 0);
      started = command_started;
      repeat (40) @(negedge clk);
      traffic_stop();
      service_check = 1'b0;
      command_wait(started, status);
      service_check = 1'b1;
      for (int word_index = 0; word_index < 4; word_index++) begin
        ahb_read(REG_RDATA + 16'(4 * word_index), rdata[32 * word_index +: 32]);
      end
      model_drain_refresh();
      expect_equal($sformatf("TABLE_READ g%0d b%0d r%02h behind a refresh, beside a learn", group, bank, row),
                   rdata[127:0], read_back_form(model_word[group][bank][row]));
      settle(60);
      check_lookup(TYPE_MAC, station);
      check_lookup(TYPE_MAC, newcomer);
    endtask

    // A key of the group whose bucket is free in every bank.
    function automatic key_t find_free_bucket(input int group, input logic [1:0] kind = TYPE_MAC);
      key_t key;
      hash_t hash;
      logic [7:0] row;
      bit taken;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        key = find_key(kind, group);
        hash = hash_key(kind, key);
        taken = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
          row = pair_row(hash, bank / 2);
          taken |= word_unknown[group][bank][row] || model_word[group][bank][row] != invalid_word();
        end
        if (!taken) begin
          return key;
        end
      end
      fail($sformatf("bench: no key of type %0d in group %0d with a free bucket", kind, group));
      return key;
    endfunction

    task automatic expect_copy(input string label, input key_t key, input int bank, input bit is_static,
                               input logic [15:0] dest);
      observed_t seen;
      observe_lookup(TYPE_MAC, key, seen);
      expect_equal({label, ": lookup hit, bank, static and destination"},
                   {seen.hit, seen.data[23:20], seen.data[16], seen.data[15:0]}, {1'b1, 4'(bank), is_static, dest});
      check_lookup(TYPE_MAC, key);
    endtask

    // TABLE_READ against the reference, then the fields that the learn rules set.
    task automatic expect_mac_word(input string label, input int group, input int bank, input key_t key,
                                   input bit valid, input logic [15:0] dest = '0, input bit check_fields = 1'b0);
      check_table_read(group, bank, entry_row(TYPE_MAC, key, bank));
      expect_equal($sformatf("%s: valid in bank %0d", label, bank), last_table_read[F_VALID], valid);
      if (check_fields) begin
        expect_equal($sformatf("%s: destination, hit and aged in bank %0d", label, bank),
                     {last_table_read[F_MAC_DEST +: 16], last_table_read[F_HIT], last_table_read[F_AGED]},
                     {dest, 1'b1, 1'b0});
      end
    endtask

    task automatic learn_counted(input string label, input key_t key, input logic [15:0] dest, input int counter);
      logic [31:0] first;
      logic [31:0] last;
      cpu_counter_read(counter, first);
      learn(key, dest);
      settle(60);
      cpu_counter_read(counter, last);
      expect_equal($sformatf("%s: counter %0d step", label, counter), last - first, 1);
    endtask

    // CPU writes put copies of a learned key into its bucket, and the next learn meets them. A
    // static copy stays and every dynamic one is invalidated. Without a static copy the lowest
    // dynamic copy is rewritten and the others are invalidated.
    task automatic learn_copies();
      key_t key;
      string label;
      int chosen;

      label = "learned copy under a static one";
      key = find_free_bucket(0);
      learn(key, 16'hA001);
      settle(60);
      cpu_table_write(0, 5, entry_row(TYPE_MAC, key, 5), mac_entry(key, 16'hA0F5, 1'b1, 1'b0));
      chosen = hit_choice(8'b0010_0001, 8'b0010_0000);
      expect_copy(label, key, chosen, chosen == 5, chosen == 5 ? 16'hA0F5 : 16'hA001);
      learn_counted(label, key, 16'hA002, CNT_LEARN_STATIC);
      expect_mac_word(label, 0, 0, key, 1'b0);
      expect_mac_word(label, 0, 5, key, 1'b1);
      expect_copy(label, key, 5, 1'b1, 16'hA0F5);
      learn_counted({label, ", learned again"}, key, 16'hA003, CNT_LEARN_STATIC);
      expect_copy({label, ", learned again"}, key, 5, 1'b1, 16'hA0F5);

      label = "learned copy over a static one";
      key = find_free_bucket(1);
      fill_bucket(TYPE_MAC, key, 0, 2);
      learn(key, 16'hB001);
      settle(60);
      cpu_table_write(1, 1, entry_row(TYPE_MAC, key, 1), mac_entry(key, 16'hB0F1, 1'b1, 1'b1));
      expect_copy(label, key, 1, 1'b1, 16'hB0F1);
      learn_counted(label, key, 16'hB002, CNT_LEARN_STATIC);
      expect_mac_word(label, 1, 3, key, 1'b0);
      expect_mac_word(label, 1, 1, key, 1'b1);
      expect_copy(label, key, 1, 1'b1, 16'hB0F1);

      label = "learned copy under a dynamic one";
      key = find_free_bucket(2);
      learn(key, 16'hC001);
      settle(60);
      cpu_table_write(2, 6, entry_row(TYPE_MAC, key, 6), mac_entry(key, 16'hC0F6, 1'b0, 1'b0, 1'b1));
      expect_copy(label, key, 0, 1'b0, 16'hC001);
      learn_counted(label, key, 16'hC002, CNT_LEARN_UPDATED);
      expect_mac_word(label, 2, 0, key, 1'b1, 16'hC002, 1'b1);
      expect_mac_word(label, 2, 6, key, 1'b0);
      expect_copy(label, key, 0, 1'b0, 16'hC002);
      learn_counted({label, ", learned again"}, key, 16'hC003, CNT_LEARN_UPDATED);
      expect_copy({label, ", learned again"}, key, 0, 1'b0, 16'hC003);

      label = "learned copy over a dynamic one";
      key = find_free_bucket(3);
      fill_bucket(TYPE_MAC, key, 0, 3);
      learn(key, 16'hD001);
      settle(60);
      cpu_table_write(3, 2, entry_row(TYPE_MAC, key, 2), mac_entry(key, 16'hD0F2, 1'b0, 1'b0, 1'b1));
      expect_copy(label, key, 2, 1'b0, 16'hD0F2);
      learn_counted(label, key, 16'hD002, CNT_LEARN_UPDATED);
      expect_mac_word(label, 3, 2, key, 1'b1, 16'hD002, 1'b1);
      expect_mac_word(label, 3, 4, key, 1'b0);
      expect_copy(label, key, 2, 1'b0, 16'hD002);

      label = "two dynamic copies and a static one";
      key = find_free_bucket(0);
      learn(key, 16'hE001);
      settle(60);
      cpu_table_write(0, 3, entry_row(TYPE_MAC, key, 3), mac_entry(key, 16'hE0F3, 1'b0, 1'b1));
      cpu_table_write(0, 6, entry_row(TYPE_MAC, key, 6), mac_entry(key, 16'hE0F6, 1'b1, 1'b0));
      chosen = hit_choice(8'b0100_1001, 8'b0100_0000);
      expect_copy(label, key, chosen, chosen == 6, chosen == 6 ? 16'hE0F6 : 16'hE001);
      learn_counted(label, key, 16'hE002, CNT_LEARN_STATIC);
      expect_mac_word(label, 0, 0, key, 1'b0);
      expect_mac_word(label, 0, 3, key, 1'b0);
      expect_mac_word(label, 0, 6, key, 1'b1);
      expect_copy(label, key, 6, 1'b1, 16'hE0F6);
    endtask

    // Copies of a MAC key written by TABLE_WRITE alone, since a learn would invalidate the
    // dynamic ones. A dynamic copy has hit 0 and aged 1, so a source hit that returns it
    // queues a refresh. Both lookups must return the copy that the hit choice names, and
    // refresh_done steps only when that copy is dynamic.
    task automatic mac_copies(input string label, input int group, input logic [BANKS-1:0] copies,
                              input logic [BANKS-1:0] statics);
      key_t key;
      key_t source;
      logic [15:0] dest [BANKS];
      int chosen;
      logic [31:0] refreshes_before;
      logic [31:0] refreshes_after;
      observed_t seen;

      key = find_free_bucket(group);
      for (int bank = 0; bank < BANKS; bank++) begin
        dest[bank] = {4'h7, 4'(group), 4'h0, 4'(bank)};
        if (copies[bank]) begin
          cpu_table_write(group, bank, entry_row(TYPE_MAC, key, bank),
                          mac_entry(key, dest[bank], statics[bank], 1'b0, !statics[bank]));
        end
      end
      chosen = hit_choice(copies, statics);
      $display("%s: copies %08b, static %08b, bank %0d expected", label, copies, statics, chosen);
      cpu_counter_read(CNT_REFRESH_DONE, refreshes_before);

      // destination lookup, then source lookup
      source = key;
      source[MAC_SOURCE_BIT] = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        observed_queue.delete();
        lookup(TYPE_MAC, pass ? source : key, CHECK_EXACT, '0, 1'b1);
        wait_lookups();
        if (observed_queue.size() != 1) begin
          fail({label, ": lookup has no result"});
          continue;
        end
        seen = observed_queue.pop_front();
        expect_equal($sformatf("%s, %s lookup: hit, bank, static and destination", label,
                               pick(pass, "source", "destination")),
                     {seen.hit, seen.data[23:20], seen.data[16], seen.data[15:0]},
                     {1'b1, 4'(chosen), statics[chosen], dest[chosen]});
      end
      settle(60);
      cpu_counter_read(CNT_REFRESH_DONE, refreshes_after);
      expect_equal({label, ": refresh_done step"}, refreshes_after - refreshes_before, !statics[chosen]);

      // only a returned dynamic copy is made fresh
      for (int bank = 0; bank < BANKS; bank++) begin
        if (copies[bank] && !statics[bank]) begin
          check_age($sformatf("%s, bank %0d", label, bank), group, bank, entry_row(TYPE_MAC, key, bank),
                    bank == chosen ? 2'b10 : 2'b01);
        end else if (copies[bank]) begin
          check_table_read(group, bank, entry_row(TYPE_MAC, key, bank));
        end
      end
    endtask

    // Pair copies of a double key, each with a result word of its own.
    task automatic double_copies(input string label, input logic [1:0] kind, input int group,
                                 input logic [BANKS-1:0] copies, input logic [BANKS-1:0] statics);
      key_t key;
      int index [BANKS];
      int chosen;
      observed_t seen;

      key = find_free_bucket(group, kind);
      for (int bank = 0; bank < BANKS; bank += 2) begin
        if (copies[bank]) begin
          new_result(index[bank]);
          cpu_table_write(group, bank, entry_row(kind, key, bank), double_first(kind, key, statics[bank], 1'b0),
                          1'b1, double_second(kind, key, index[bank][9:0], statics[bank], 1'b0));
        end
      end
      chosen = hit_choice(copies, statics);
      $display("%s: copies %08b, static %08b, pair %0d expected", label, copies, statics, chosen / 2);

      observed_queue.delete();
      lookup(kind, key, CHECK_EXACT, '0, 1'b1);
      wait_lookups();
      if (observed_queue.size() != 1) begin
        fail({label, ": lookup has no result"});
        return;
      end
      seen = observed_queue.pop_front();
      expect_equal($sformatf("%s: hit and result word of pair %0d", label, chosen / 2),
                   {seen.hit, seen.data}, {1'b1, model_result[index[chosen]]});
    endtask

    task automatic run_learn();
      key_t key;
      key_t other;
      int group;
      int bank;
      int index;
      logic [7:0] row;

      power_on();
      cpu_counter_clear();

      // add, update and a static entry
      phase_name = "learn add";
      for (int count = 0; count < 8; count++) begin
        key = find_key(TYPE_MAC, count % GROUPS);
        learn(key, 16'h1000 + count);
        add_pool(TYPE_MAC, key, 1'b1, 1'b0, 16'h1000 + count, count % GROUPS, -1);
      end
      settle(100);
      check_pool();
      phase_name = "learn update";
      for (int count = 0; count < 4; count++) begin
        learn(pool[count].key, 16'h2000 + count);
        pool[count].dest = 16'h2000 + count;
      end
      settle(100);
      check_pool();
      phase_name = "learn static";
      key = find_key(TYPE_MAC, 1);
      place_entry(TYPE_MAC, key, 1'b1, 1'b0, 16'h3333, group, bank);
      learn(key, 16'h4444);
      settle(60);
      check_lookup(TYPE_MAC, key);

      // full bucket, a double entry and an uncorrectable word are not free
      phase_name = "full bucket";
      key = find_key(TYPE_MAC, 2);
      fill_bucket(TYPE_MAC, key, 0, 7);
      learn(key, 16'h5555);
      settle(60);
      check_lookup(TYPE_MAC, key);
      phase_name = "double not free";
      key = find_key(TYPE_MAC, 3);
      group = 3;
      row = entry_row(TYPE_MAC, key, 0);
      other = random_key(TYPE_EXACT);
      new_result(index);
      cpu_table_write(group, 0, row, double_first(TYPE_EXACT, other, 1'b0, 1'b0), 1'b1,
                      double_second(TYPE_EXACT, other, index[9:0], 1'b0, 1'b0));
      cpu_raw_write(group, 2, entry_row(TYPE_MAC, key, 2), '0);
      learn(key, 16'h6666);
      settle(60);
      check_lookup(TYPE_MAC, key);
      check_counters("after learns");

      // two hits in one group
      phase_name = "two hits";
      key = find_key(TYPE_MAC, 0);
      cpu_table_write(0, 5, entry_row(TYPE_MAC, key, 5), mac_entry(key, 16'hAAAA, 1'b1, 1'b0));
      check_lookup(TYPE_MAC, key);
      cpu_table_write(0, 3, entry_row(TYPE_MAC, key, 3), mac_entry(key, 16'hBBBB, 1'b0, 1'b1));
      check_lookup(TYPE_MAC, key);
      key = find_key(TYPE_IPV6, 1);
      for (int pair = 3; pair >= 1; pair -= 2) begin
        new_result(index);
        cpu_table_write(1, 2 * pair, entry_row(TYPE_IPV6, key, 2 * pair), double_first(TYPE_IPV6, key, 1'b0, 1'b0),
                        1'b1, double_second(TYPE_IPV6, key, index[9:0], 1'b0, 1'b0));
        check_lookup(TYPE_IPV6, key);
      end
      key = find_key(TYPE_IPV4, 2);
      for (int bank_index = 6; bank_index >= 1; bank_index -= 5) begin
        new_result(index);
        cpu_table_write(2, bank_index, entry_row(TYPE_IPV4, key, bank_index),
                        ipv4_entry(key, index[9:0], 1'b0, 1'b0));
        check_lookup(TYPE_IPV4, key);
      end

      // copies beside a static one, written with no learn between
      phase_name = "static copies";
      mac_copies("dynamic copy under a static one", 0, 8'b0010_0001, 8'b0010_0000);
      mac_copies("dynamic copy under two static ones", 1, 8'b0100_1010, 8'b0100_1000);
      mac_copies("two static copies", 2, 8'b1001_0000, 8'b1001_0000);
      mac_copies("two dynamic copies", 3, 8'b0000_0101, 8'b0000_0000);
      double_copies("dynamic IPv6 pair under a static one", TYPE_IPV6, 2, 8'b0100_0100, 8'b0100_0000);
      double_copies("dynamic exact-match pair under a static one", TYPE_EXACT, 3, 8'b0001_0001, 8'b0001_0000);
      check_counters("after static copies");

      phase_name = "learn over copies";
      learn_copies();
      check_counters("after learns over copies");

      phase_name = "read beside a learn";
      for (int group_index = 0; group_index < GROUPS; group_index++) begin
        read_beside_learn(group_index);
      end
      check_counters("after reads beside learns");

      // a CPU double write against a learn to the same bucket
      for (int offset = 12; offset <= 27; offset += 3) begin
        race_trial(offset);
      end
      check_pool();
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: registers, result table, map changes and counters
    // ----------------------------------------------------------------------

    task automatic run_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [255:0] rdata;
      bit error;
      key_t key;
      key_t moved [8];
      int old_group;
      int new_group;
      int group;
      int bank;
      int index;
      int map_entry;
      hash_t hash;
      longint started;
      int walk [$];
      int walk_base [4] = '{10'h000, 10'h155, 10'h2AA, 10'h3FF};

      power_on();

      // ID, write-only registers and ERROR responses
      phase_name = "registers";
      ahb_check(REG_ID, ID_VALUE);
      ahb_check(REG_STATUS, 32'h4, 32'h7f);
      for (int offset = 'h008; offset < 'h030; offset += 4) begin
        ahb_check(offset, 32'h0);
      end
      for (int size = 0; size < 2; size++) begin
        ahb_transfer(1'b0, REG_ID, '0, size, data, error);
        expect_equal($sformatf("ERROR for a read of size %0d", size), error, 1'b1);
        ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h3, size, data, error);
        expect_equal($sformatf("ERROR for a write of size %0d", size), error, 1'b1);
      end
      ahb_check(REG_IRQ_ENABLE, 32'h0);
      ahb_read(16'h002, data, 1'b1);
      ahb_write(16'h056, 32'h1, 1'b1);
      ahb_read(16'h058, data, 1'b1);
      ahb_read(16'h100, data, 1'b1);
      ahb_write(16'hFFFC, 32'h1, 1'b1);
      ahb_write(REG_ID, 32'h1, 1'b1);
      ahb_write(REG_STATUS, 32'h1, 1'b1);
      ahb_write(REG_RDATA, 32'h1, 1'b1);
      ahb_check(REG_ID, ID_VALUE);

      // bad commands end at once with the command error bit
      phase_name = "command errors";
      check_map_read(5);
      for (int opcode = 0; opcode < 16; opcode++) begin
        if (opcode != 0 && opcode <= CMD_TABLE_WRITE_IF) begin
          continue;
        end
        command(opcode, 1'b0, 32'h5, {224'h0, 32'h3}, 1, 0, rdata, status);
        expect_equal($sformatf("STATUS after opcode %0h", opcode), status[ST_COMMAND_ERROR], 1'b1);
      end
      key = find_key(TYPE_IPV6, 0);
      command(CMD_TABLE_WRITE, 1'b1, table_address(0, 3, 7), {8'h0, double_second(TYPE_IPV6, key, 10'd1, 1'b0, 1'b0),
              8'h0, double_first(TYPE_IPV6, key, 1'b0, 1'b0)}, 8, 0, rdata, status);
      expect_equal("STATUS after a double write to an odd bank", status[ST_COMMAND_ERROR], 1'b1);
      check_table_read(0, 3, 7, 1'b0);
      check_raw_read(0, 4, 7);
      check_map_read(5);
      ahb_check(REG_STATUS, 32'h0, 32'h8);

      // a command waits behind lookups; while busy, writes and RDATA get ERROR
      phase_name = "busy";
      key = find_key(TYPE_MAC, 2);
      place_entry(TYPE_MAC, key, 1'b1, 1'b0, 16'h0777, group, bank);
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      ahb_write(REG_IRQ_STATUS, 32'h1);
      traffic_to_group(2);
      repeat (10) @(negedge clk);
      command_start(CMD_TABLE_READ, 1'b0, table_address(group, bank, entry_row(TYPE_MAC, key, bank)), '0, 0);
      started = command_started;
      repeat (40) @(negedge clk);
      ahb_check(REG_STATUS, 32'h1, 32'h1);
      ahb_write(REG_COMMAND, CMD_MAP_READ, 1'b1);
      ahb_write(REG_ADDRESS, table_address(0, 0, 0), 1'b1);
      ahb_write(REG_WDATA, 32'h1, 1'b1);
      ahb_read(REG_RDATA, data, 1'b1);
      ahb_check(REG_ID, ID_VALUE);
      if (irq !== 1'b0) begin
        fail("irq set while the command is busy");
      end
      traffic_stop();
      service_check = 1'b0;
      command_wait(started, status);
      service_check = 1'b1;
      for (int word_index = 0; word_index < 4; word_index++) begin
        ahb_read(REG_RDATA + 16'(4 * word_index), rdata[32 * word_index +: 32]);
      end
      expect_equal("TABLE_READ after the busy window", rdata[127:0],
                   read_back_form(model_word[group][bank][entry_row(TYPE_MAC, key, bank)]));
      ahb_check(REG_IRQ_STATUS, 32'h1, 32'h1);
      if (irq !== 1'b1) begin
        fail($sformatf("irq is %b with command done enabled and set", irq));
      end
      ahb_write(REG_IRQ_STATUS, 32'h1);
      ahb_check(REG_IRQ_STATUS, 32'h0, 32'h1);
      if (irq !== 1'b0) begin
        fail($sformatf("irq is %b after IRQ_STATUS was cleared", irq));
      end
      ahb_write(REG_IRQ_ENABLE, 32'h0);

      // result table in every bank, while lookups read it
      phase_name = "result table";
      populate(8, 16, 6, 0);
      traffic_miss_percent = 10;
      traffic_source = 1'b0;
      traffic_mode = TRAFFIC_MIX;
      for (int count = 0; count < 12; count++) begin
        index = (count % 4) * 256 + 3 * count + 1;
        while (result_known[index]) begin
          index = (index + 1) % RESULTS;
        end
        cpu_result_write(index, {random32(), random32()});
        check_result_read(index);
      end
      traffic_stop();

      // Every index bit flipped from four bases, all written before any is read back, then
      // read again through IPv4 hits.
      phase_name = "result index bits";
      walk.delete();
      foreach (walk_base[base]) begin
        for (int flip = -1; flip < 10; flip++) begin
          index = flip < 0 ? walk_base[base] : walk_base[base] ^ (1 << flip);
          if (!(index inside {walk})) begin
            walk.push_back(index);
          end
        end
      end
      foreach (walk[entry]) begin
        cpu_result_write(walk[entry], {random32(), 22'(random32()), walk[entry][9:0]});
      end
      foreach (walk[entry]) begin
        check_result_read(walk[entry]);
      end
      foreach (walk[entry]) begin
        key = find_key(TYPE_IPV4, entry % GROUPS);
        place_entry(TYPE_IPV4, key, 1'b1, 1'b0, walk[entry][15:0], group, bank);
        lookup(TYPE_IPV4, key);
      end
      wait_lookups();

      // map change under traffic: copy, switch, then remove from the old group
      phase_name = "map change";
      key = find_key(TYPE_IPV4, -1);
      hash = hash_key(TYPE_IPV4, key);
      map_entry = map_index(TYPE_IPV4, hash);
      old_group = model_map[map_entry];
      new_group = (old_group + 2) % GROUPS;
      pool.delete();
      for (int count = 0; count < 8; count++) begin
        do begin
          moved[count] = random_key(count < 4 ? TYPE_IPV4 : TYPE_MAC);
        end while (map_index(count < 4 ? TYPE_IPV4 : TYPE_MAC, hash_key(count < 4 ? TYPE_IPV4 : TYPE_MAC, moved[count]))
                   != (count < 4 ? map_entry : {2'b00, map_entry[3:0]}));
      end
      cpu_map_write(map_entry[3:0], old_group);
      for (int count = 0; count < 8; count++) begin
        if (count < 4) begin
          new_result(index);
          place_entry(TYPE_IPV4, moved[count], 1'b0, 1'b0, index[15:0], group, bank);
          model_map[map_entry] = new_group;
          place_entry(TYPE_IPV4, moved[count], 1'b0, 1'b0, index[15:0], group, bank);
          model_map[map_entry] = old_group;
          add_pool(TYPE_IPV4, moved[count], 1'b0, 1'b0, '0, old_group, bank);
        end else begin
          place_entry(TYPE_MAC, moved[count], 1'b1, 1'b0, 16'h0900 + count, group, bank);
          add_pool(TYPE_MAC, moved[count], 1'b0, 1'b1, 16'h0900 + count, old_group, bank);
        end
      end
      traffic_miss_percent = 0;
      traffic_mode = TRAFFIC_MIX;
      repeat (50) @(negedge clk);
      map_alternative_index = map_entry;
      map_alternative_group = new_group;
      cpu_map_write(map_entry, new_group);
      map_alternative_index = -1;
      repeat (200) @(negedge clk);
      map_alternative_index = {2'b00, map_entry[3:0]};
      map_alternative_group = new_group;
      cpu_map_write(map_entry[3:0], new_group);
      map_alternative_index = -1;
      repeat (200) @(negedge clk);
      traffic_stop();
      check_pool();

      // counters count exactly what the bench offered
      phase_name = "counters";
      cpu_counter_clear();
      lookups_taken = 0;
      hits_seen = 0;
      for (int count = 0; count < 40; count++) begin
        if (count % 3 == 0) begin
          lookup(count % 4, random_bits144());
        end else begin
          lookup(pool[count % pool.size()].key_type, pool[count % pool.size()].key);
        end
      end
      wait_lookups();
      learn(find_key(TYPE_MAC, 1), 16'h0101);
      settle(60);
      check_counters("after counted lookups");
      expect_equal("hits seen against the reference", hits_seen, model_counter[CNT_HITS]);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: conditional table writes
    // ----------------------------------------------------------------------

    // Reference of TABLE_WRITE_IF: the words are written only if every addressed word is free
    // or holds the key of its new word, compared in type, half and key bits.
    function automatic bit model_write_if(input int group, input int bank, input int row, input data_t data,
                                          input bit double_entry, input data_t second,
                                          output bit corrected, output bit uncorrectable);
      decoded_t word;
      data_t new_word;
      data_t key_mask;
      bit refused;
      corrected = 1'b0;
      uncorrectable = 1'b0;
      refused = 1'b0;
      for (int offset = 0; offset <= int'(double_entry); offset++) begin
        if (word_unknown[group][bank + offset][row]) begin
          fail($sformatf("bench: TABLE_WRITE_IF of g%0d b%0d r%02h, a word unknown to the reference", group,
                         bank + offset, row));
        end
        word = decode(model_word[group][bank + offset][row]);
        new_word = offset == 0 ? data : second;
        key_mask = ((data_t'(1) << key_field_width(new_word[F_TYPE +: 2], new_word[F_HALF])) - 1) << F_KEY;
        corrected |= word.corrected;
        if (word.uncorrectable) begin
          uncorrectable = 1'b1;
          refused = 1'b1;
          model_counter[CNT_UNCORRECTABLE]++;
          model_alarm = 1'b1;
        end else if (word.data[F_VALID] && (word.data[F_TYPE +: 2] != new_word[F_TYPE +: 2] ||
                     word.data[F_HALF] != new_word[F_HALF] || ((word.data ^ new_word) & key_mask) != '0)) begin
          refused = 1'b1;
        end
      end
      if (!refused) begin
        model_word[group][bank][row] = encode(data);
        if (double_entry) begin
          model_word[group][bank + 1][row] = encode(second);
        end
      end
      return refused;
    endfunction

    task automatic check_write_if_status(input string label, input logic [31:0] status, input bit refused,
                                         input bit corrected, input bit uncorrectable);
      expect_equal({label, ": STATUS write refused, uncorrectable, corrected and command error"},
                   {status[ST_REFUSED], status[ST_UNCORRECTABLE], status[ST_CORRECTED], status[ST_COMMAND_ERROR]},
                   {refused, uncorrectable, corrected & !uncorrectable, 1'b0});
    endtask

    task automatic cpu_write_if(input string label, input bit expect_refused, input int group, input int bank,
                                input int row, input data_t data, input bit double_entry = 1'b0,
                                input data_t second = '0);
      logic [255:0] unused;
      logic [31:0] status;
      bit refused;
      bit corrected;
      bit uncorrectable;
      command(CMD_TABLE_WRITE_IF, double_entry, table_address(group, bank, row),
              {8'(random32()), second, 8'(random32()), data}, double_entry ? 8 : 4, 0, unused, status);
      refused = model_write_if(group, bank, row, data, double_entry, second, corrected, uncorrectable);
      if (refused != expect_refused) begin
        fail($sformatf("bench: the reference has %s %s", label, pick(refused, "refused", "written")));
      end
      check_write_if_status(label, status, refused, corrected, uncorrectable);
      check_table_read(group, bank, row, double_entry);
    endtask

    // A learn and a TABLE_WRITE_IF meet on one free slot. Whichever reaches the engine first
    // decides, and STATUS bit 6 tells which it was.
    task automatic write_if_race(input int offset, inout int refusals, inout int writes);
      key_t learned;
      key_t other;
      int group;
      int bank;
      logic [7:0] row;
      logic [255:0] unused;
      logic [31:0] status;
      data_t entry;
      bit refused;
      bit corrected;
      bit uncorrectable;
      learn_outcome_e outcome;
      string label;

      label = $sformatf("TABLE_WRITE_IF against a learn, offset %0d", offset);
      phase_name = label;
      group = offset % GROUPS;
      learned = find_free_bucket(group);
      row = entry_row(TYPE_MAC, learned, 0);
      other = find_key(TYPE_MAC, -1);
      entry = mac_entry(other, 16'h0FF0 + offset, 1'b1, 1'b0);
      fork
        command(CMD_TABLE_WRITE_IF, 1'b0, table_address(group, 0, row), {136'h0, 8'(random32()), entry}, 4, 0,
                unused, status);
        begin
          repeat (offset) @(negedge hclk);
          learn(learned, 16'h1EA0 + offset, 1'b0);
        end
      join
      settle(100);
      if (status[ST_REFUSED]) begin
        outcome = model_learn(learned, 16'h1EA0 + offset, group, bank);
        refused = model_write_if(group, 0, row, entry, 1'b0, '0, corrected, uncorrectable);
        refusals++;
      end else begin
        refused = model_write_if(group, 0, row, entry, 1'b0, '0, corrected, uncorrectable);
        outcome = model_learn(learned, 16'h1EA0 + offset, group, bank);
        writes++;
      end
      check_write_if_status(label, status, refused, corrected, uncorrectable);
      check_table_read(group, 0, row);
      check_table_read(group, 1, row);
      check_lookup(TYPE_MAC, learned);
      $display("%s: %s, learn in bank %0d", label, pick(refused, "refused", "written"), bank);
    endtask

    task automatic run_write_if();
      key_t key;
      key_t mac_key;
      key_t other;
      key_t learned;
      int bank;
      int mac_bank;
      int index;
      int second_index;
      int refusals;
      int writes;
      logic [7:0] row;
      logic [7:0] mac_row;
      data_t entry;
      data_t first;
      data_t second;
      logic [255:0] rdata;
      logic [31:0] status;

      power_on();
      cpu_counter_clear();

      // free slot, then over its own key
      phase_name = "free slot";
      key = find_key(TYPE_IPV4, 0);
      bank = model_free_bank(TYPE_IPV4, key, 0);
      row = entry_row(TYPE_IPV4, key, bank);
      new_result(index);
      cpu_write_if("IPv4 into a free slot", 1'b0, 0, bank, row, ipv4_entry(key, index[9:0], 1'b0, 1'b0));
      check_lookup(TYPE_IPV4, key);
      mac_key = find_key(TYPE_MAC, 1);
      mac_bank = model_free_bank(TYPE_MAC, mac_key, 0);
      mac_row = entry_row(TYPE_MAC, mac_key, mac_bank);
      cpu_write_if("MAC into a free slot", 1'b0, 1, mac_bank, mac_row, mac_entry(mac_key, 16'h1111, 1'b0, 1'b1));
      check_lookup(TYPE_MAC, mac_key);

      phase_name = "same key";
      new_result(second_index);
      cpu_write_if("IPv4 over its own key", 1'b0, 0, bank, row, ipv4_entry(key, second_index[9:0], 1'b1, 1'b1));
      check_lookup(TYPE_IPV4, key);
      cpu_write_if("MAC over its own key", 1'b0, 1, mac_bank, mac_row, mac_entry(mac_key, 16'h2222, 1'b1, 1'b0, 1'b1));
      check_lookup(TYPE_MAC, mac_key);

      // another key, type or half leaves the slot as it is
      phase_name = "another key";
      other = find_key(TYPE_IPV4, 0);
      cpu_write_if("IPv4 over another key", 1'b1, 0, bank, row, ipv4_entry(other, index[9:0], 1'b0, 1'b0));
      command(CMD_MAP_READ, 1'b0, 32'h3, '0, 0, 1, rdata, status);
      expect_equal("STATUS write refused after the next command", status[ST_REFUSED], 1'b0);
      check_lookup(TYPE_IPV4, key);
      cpu_write_if("IPv4 over a MAC entry with the same low key bits", 1'b1, 1, mac_bank, mac_row,
                   ipv4_entry(mac_key, index[9:0], 1'b1, 1'b0));
      entry = mac_entry(mac_key, 16'h3333, 1'b1, 1'b0);
      entry[F_HALF] = 1'b1;
      cpu_write_if("MAC over its own key with half 1", 1'b1, 1, mac_bank, mac_row, entry);
      check_lookup(TYPE_MAC, mac_key);

      // software reads a slot free, a learn fills it, then the write is refused
      phase_name = "learn first";
      learned = find_free_bucket(2);
      check_table_read(2, 0, entry_row(TYPE_MAC, learned, 0));
      learn(learned, 16'h4E4E);
      settle(60);
      cpu_write_if("MAC into a slot that a learn filled", 1'b1, 2, 0, entry_row(TYPE_MAC, learned, 0),
                   mac_entry(find_key(TYPE_MAC, 2), 16'h0BAD, 1'b1, 1'b0));
      check_lookup(TYPE_MAC, learned);

      // valid 0 with the key deletes only that key
      phase_name = "delete";
      entry = mac_entry(find_key(TYPE_MAC, 2), 16'h0, 1'b0, 1'b0);
      entry[F_VALID] = 1'b0;
      cpu_write_if("MAC delete of another key", 1'b1, 2, 0, entry_row(TYPE_MAC, learned, 0), entry);
      check_lookup(TYPE_MAC, learned);
      entry = ipv4_entry(key, second_index[9:0], 1'b1, 1'b1);
      entry[F_VALID] = 1'b0;
      cpu_write_if("IPv4 delete of its own key", 1'b0, 0, bank, row, entry);
      check_lookup(TYPE_IPV4, key);
      entry = ipv4_entry(other, index[9:0], 1'b0, 1'b0);
      entry[F_VALID] = 1'b0;
      cpu_write_if("IPv4 delete of a free slot", 1'b0, 0, bank, row, entry);
      entry = mac_entry(learned, 16'h4E4E, 1'b0, 1'b0);
      entry[F_VALID] = 1'b0;
      cpu_write_if("MAC delete of a learned key", 1'b0, 2, 0, entry_row(TYPE_MAC, learned, 0), entry);
      check_lookup(TYPE_MAC, learned);

      // double entries, both words in one slot
      phase_name = "double";
      key = find_slot_key(TYPE_IPV6, 3, 2);
      row = entry_row(TYPE_IPV6, key, 2);
      new_result(index);
      cpu_write_if("IPv6 into a free pair", 1'b0, 3, 2, row, double_first(TYPE_IPV6, key, 1'b0, 1'b0), 1'b1,
                   double_second(TYPE_IPV6, key, index[9:0], 1'b0, 1'b0));
      check_lookup(TYPE_IPV6, key);
      new_result(second_index);
      cpu_write_if("IPv6 over its own key", 1'b0, 3, 2, row, double_first(TYPE_IPV6, key, 1'b1, 1'b1), 1'b1,
                   double_second(TYPE_IPV6, key, second_index[9:0], 1'b1, 1'b1));
      check_lookup(TYPE_IPV6, key);
      other = {~key[143:LOW_KEY_BITS], key[LOW_KEY_BITS-1:0]};
      cpu_write_if("IPv6 whose second word has another key", 1'b1, 3, 2, row, double_first(TYPE_IPV6, key, 1'b1, 1'b0),
                   1'b1, double_second(TYPE_IPV6, other, index[9:0], 1'b1, 1'b0));
      check_lookup(TYPE_IPV6, key);
      other = find_slot_key(TYPE_EXACT, 3, 4);
      cpu_table_write(3, 5, entry_row(TYPE_EXACT, other, 4), mac_entry(random_key(TYPE_MAC), 16'h5555, 1'b0, 1'b1));
      new_result(index);
      cpu_write_if("exact match into a pair whose second bank is taken", 1'b1, 3, 4, entry_row(TYPE_EXACT, other, 4),
                   double_first(TYPE_EXACT, other, 1'b1, 1'b0), 1'b1,
                   double_second(TYPE_EXACT, other, index[9:0], 1'b1, 1'b0));
      check_lookup(TYPE_EXACT, other);
      first = double_first(TYPE_IPV6, key, 1'b1, 1'b1);
      second = double_second(TYPE_IPV6, key, second_index[9:0], 1'b1, 1'b1);
      first[F_VALID] = 1'b0;
      second[F_VALID] = 1'b0;
      cpu_write_if("IPv6 delete of its own key", 1'b0, 3, 2, row, first, 1'b1, second);
      check_lookup(TYPE_IPV6, key);
      command(CMD_TABLE_WRITE_IF, 1'b1, table_address(3, 3, row), {8'h0, double_second(TYPE_IPV6, key, 10'd1, 1'b0, 1'b0),
              8'h0, double_first(TYPE_IPV6, key, 1'b0, 1'b0)}, 8, 0, rdata, status);
      expect_equal("STATUS command error and write refused after a double write to an odd bank",
                   {status[ST_COMMAND_ERROR], status[ST_REFUSED]}, 2'b10);
      check_table_read(3, 3, row);
      check_table_read(3, 4, row);

      // an uncorrectable word is never free, a corrected one holds its key
      phase_name = "ECC";
      key = find_slot_key(TYPE_MAC, 1, 4);
      row = entry_row(TYPE_MAC, key, 4);
      cpu_raw_write(1, 4, row, '0);
      cpu_write_if("MAC over an uncorrectable word", 1'b1, 1, 4, row, mac_entry(key, 16'h6666, 1'b0, 1'b1));
      check_raw_read(1, 4, row);
      cpu_raw_write(1, 4, row, invalid_word());
      key = find_slot_key(TYPE_IPV6, 1, 6);
      row = entry_row(TYPE_IPV6, key, 6);
      cpu_raw_write(1, 7, row, '1);
      cpu_write_if("IPv6 over an uncorrectable second word", 1'b1, 1, 6, row, double_first(TYPE_IPV6, key, 1'b1, 1'b0),
                   1'b1, double_second(TYPE_IPV6, key, index[9:0], 1'b1, 1'b0));
      check_raw_read(1, 6, row);
      check_raw_read(1, 7, row);
      cpu_raw_write(1, 7, row, invalid_word());
      cpu_raw_write(1, mac_bank, mac_row, model_word[1][mac_bank][mac_row] ^ (128'h1 << 70));
      cpu_write_if("MAC over its own key with a corrected error", 1'b0, 1, mac_bank, mac_row,
                   mac_entry(mac_key, 16'h4444, 1'b0, 1'b1));
      check_raw_read(1, mac_bank, mac_row);
      check_lookup(TYPE_MAC, mac_key);
      check_counters("after TABLE_WRITE_IF");

      // either order against a learn
      refusals = 0;
      writes = 0;
      for (int offset = 6; offset <= 30; offset += 2) begin
        write_if_race(offset, refusals, writes);
      end
      if (refusals == 0 || writes == 0) begin
        fail($sformatf("bench: the learn came first in %0d of %0d races", refusals, refusals + writes));
      end
      check_counters("after TABLE_WRITE_IF against learns");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run: aging across the copies of the block
    // ----------------------------------------------------------------------

    // The DUT stands for a copy that never sees the stations' frames. The bench models the copy
    // on whose pipeline they send: its own age of each entry, with its sweep half a pass behind
    // the DUT's, and a learn to every copy on each frame that finds the entry there not fresh.
    // Station 0 sends every 0.9 T throughout and must never miss in the DUT. Station 1 stops
    // after two frames and must leave at the DUT's third visit after its last learn.
    task automatic run_age_copies();
      key_t station [2];
      key_t key;
      logic [15:0] dest [2];
      logic [7:0] row;
      bit other_present [2];
      bit other_hit [2];
      bit other_aged [2];
      bit last_bit [2];
      longint last_learn [2];
      longint visit_after_learn [2];
      longint first_visit;
      longint first_frame;
      longint other_visit;
      longint next_frame;
      longint next_poll;
      longint end_cycle;
      longint removal;
      longint gap_max;
      longint frame_learn;
      longint visit_seen [$];
      longint distance;
      int frames;
      int learns;
      int check;
      int index;
      longint poll_cycle;
      observed_t seen;
      logic [31:0] value;
      word_t word;
      bit matched;

      power_on();
      cpu_counter_clear();
      lookups_taken = 0;
      hits_seen = 0;

      // two stations in one row of group 0, so the DUT visits both in one row step
      phase_name = "setup";
      station[0] = find_free_bucket(0);
      row = entry_row(TYPE_MAC, station[0], 0);
      station[1] = station[0];
      for (int attempt = 0; attempt < 20000 && station[1] == station[0]; attempt++) begin
        key = find_key(TYPE_MAC, 0);
        if (entry_row(TYPE_MAC, key, 0) == row) begin
          station[1] = key;
        end
      end
      if (station[1] == station[0]) begin
        fail($sformatf("bench: no second MAC key of group 0 in row %02h", row));
      end
      dest[0] = 16'h5701;
      dest[1] = 16'h5702;
      learn(station[0], dest[0]);
      learn(station[1], dest[1]);
      settle(60);
      check_table_read(0, 0, row);
      check_table_read(0, 1, row);
      check_lookup(TYPE_MAC, station[0]);
      check_lookup(TYPE_MAC, station[1]);

      // Until the DUT's first visit is seen only the lookups run. From then on the other copy
      // visits the row half a pass after the DUT, and the first frame comes 0.55 T after it.
      phase_name = "copies";
      cpu_age_config(COPY_AGE_INTERVAL);
      foreach (station[index]) begin
        other_present[index] = 1'b1;
        other_hit[index] = 1'b1;
        other_aged[index] = 1'b0;
        last_bit[index] = 1'b1;
        last_learn[index] = cycle;
        visit_after_learn[index] = -1;
      end
      first_visit = -1;
      first_frame = -1;
      other_visit = 0;
      next_frame = 0;
      removal = -1;
      gap_max = 0;
      frame_learn = -1;
      frames = 0;
      learns = 0;
      end_cycle = cycle + 3 * COPY_PASS;
      next_poll = cycle;
      copy_poll_station.delete();
      copy_poll_cycle.delete();
      observed_queue.delete();
      while (cycle < end_cycle) begin
        @(negedge clk);

        // hit bits seen by the destination lookups, which mark the DUT's visits
        while (observed_queue.size() > 0) begin
          seen = observed_queue.pop_front();
          index = copy_poll_station.pop_front();
          poll_cycle = copy_poll_cycle.pop_front();
          if (seen.hit !== 1'b1) begin
            continue;
          end
          if (last_bit[index] && !seen.data[17]) begin
            if (index == 0) begin
              visit_seen.push_back(poll_cycle);
            end
            if (first_visit < 0 && index == 0) begin
              first_visit = poll_cycle;
              other_visit = first_visit + COPY_PASS / 2;
              first_frame = first_visit + COPY_PASS * 55 / 100;
              next_frame = first_frame;
              end_cycle = first_frame + 5 * COPY_PASS;
            end
            if (poll_cycle > last_learn[index] && visit_after_learn[index] < 0) begin
              visit_after_learn[index] = poll_cycle;
            end
          end
          last_bit[index] = seen.data[17];
        end
        if (removal < 0 && frames >= 2 && visit_after_learn[1] >= 0) begin
          removal = visit_after_learn[1] + 2 * COPY_PASS;
        end

        // the other copy's sweep
        if (first_visit >= 0 && cycle >= other_visit) begin
          foreach (station[index]) begin
            if (other_present[index] && other_hit[index]) begin
              other_hit[index] = 1'b0;
              other_aged[index] = 1'b0;
            end else if (other_present[index] && !other_aged[index]) begin
              other_aged[index] = 1'b1;
            end else begin
              other_present[index] = 1'b0;
            end
          end
          other_visit += COPY_PASS;
        end

        // frames on the other copy's pipeline, each a learn when the entry there is not fresh
        if (first_visit >= 0 && cycle >= next_frame) begin
          foreach (station[index]) begin
            if (index == 1 && frames >= 2) begin
              continue;
            end
            if (!other_present[index] || !other_hit[index]) begin
              learn(station[index], dest[index], 1'b0);
              learns++;
              if (index == 0 && frame_learn >= 0 && cycle - frame_learn > gap_max) begin
                gap_max = cycle - frame_learn;
              end
              if (index == 0) begin
                frame_learn = cycle;
              end
              last_learn[index] = cycle;
              visit_after_learn[index] = -1;
              other_present[index] = 1'b1;
              other_hit[index] = 1'b1;
              other_aged[index] = 1'b0;
              $display("copies: learn of station %0d at %0.2f T after the first frame", index,
                       real'(cycle - first_frame) / COPY_PASS);
            end
          end
          frames++;
          next_frame += COPY_FRAME_PERIOD;
        end

        // destination lookups, which never refresh
        if (cycle >= next_poll) begin
          lookup(TYPE_MAC, station[0], CHECK_STATION, dest[0], 1'b1);
          copy_poll_station.push_back(0);
          copy_poll_cycle.push_back(cycle);
          if (removal < 0 || cycle < removal - COPY_MARGIN) begin
            check = CHECK_STATION;
          end else if (cycle <= removal + COPY_MARGIN) begin
            check = CHECK_LOOSE;
          end else begin
            check = CHECK_ABSENT;
          end
          lookup(TYPE_MAC, station[1], check, dest[1], 1'b1);
          copy_poll_station.push_back(1);
          copy_poll_cycle.push_back(cycle);
          next_poll += COPY_POLL;
        end
      end
      wait_lookups();
      observed_queue.delete();

      // the run covered what it was meant to
      if (first_visit < 0) begin
        fail($sformatf("no visit of the DUT's sweep seen in %0d cycles", 3 * COPY_PASS));
      end else begin
        foreach (visit_seen[index]) begin
          distance = (visit_seen[index] - first_visit + COPY_PASS / 2) % COPY_PASS - COPY_PASS / 2;
          if (distance > COPY_MARGIN || distance < -COPY_MARGIN) begin
            fail($sformatf("sweep visit seen at cycle %0d, %0d cycles off a pass of %0d cycles from cycle %0d",
                           visit_seen[index], distance, COPY_PASS, first_visit));
          end
        end
        if ((end_cycle - first_frame) / COPY_PASS < 4) begin
          fail("bench: fewer than four passes after the first frame");
        end
        if (gap_max < COPY_PASS * 3 / 2) begin
          fail($sformatf("bench: longest gap between learns %0d cycles, below 1.5 T", gap_max));
        end
        if (removal < 0) begin
          fail("bench: no visit of station 1 seen after its last learn");
        end
      end
      $display("copies: %0d frames, %0d learns, longest gap %0.2f T, %0d visits seen, station 1 due out %0.2f T after the first frame",
               frames, learns, real'(gap_max) / COPY_PASS, visit_seen.size(), real'(removal - first_frame) / COPY_PASS);

      // the words as the copies left them
      phase_name = "end";
      cpu_age_config(0);
      repeat (200) @(negedge clk);
      cpu_raw_read(0, 0, row, word);
      matched = 1'b0;
      for (int age = 0; age < 3; age++) begin
        if (word === encode(mac_entry(station[0], dest[0], 1'b0, age == 2, age == 1))) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("station 0 word %032h is not a live dynamic entry of its key", word));
      end
      model_word[0][0][row] = word;
      model_invalidate(0, 1, row);
      check_raw_read(0, 1, row);
      check_lookup(TYPE_MAC, station[0]);
      check_lookup(TYPE_MAC, station[1]);

      cpu_counter_read(CNT_SWEEP_PASSES, value);
      if (value < 5 * GROUPS) begin
        fail($sformatf("%0d sweep passes counted, at least %0d expected", value, 5 * GROUPS));
      end
      model_counter[CNT_SWEEP_PASSES] = value;
      model_counter[CNT_LEARN_UPDATED] += learns;
      model_counter[CNT_AGED_OUT]++;
      model_counter[CNT_LOOKUPS] = lookups_taken;
      model_counter[CNT_HITS] = hits_seen;
      check_counters("after the copies");
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ----------------------------------------------------------------------
    // Run selection
    // ----------------------------------------------------------------------

    task automatic main();
      read_settings();
      fork
        watchdog();
        command_server();
      join_none
      random_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
      build_code();
      phase_name = "vectors";
      check_vectors();
      $display("run %s: clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, seed %0d", test_name, clk_period_ns,
               hclk_period_ns, hclk_phase_ns, seed);
      case (test_name)
        "workload":     run_workload();
        "core_reset":   run_core_reset();
        "fabric_reset": run_fabric_reset();
        "handshake":    run_handshake();
        "aging":        run_aging();
        "entries":      run_entries();
        "flood":        run_flood();
        "learn":        run_learn();
        "registers":    run_registers();
        "write_if":     run_write_if();
        "age_copies":   run_age_copies();
        default:        fail($sformatf("unknown run %s", test_name));
      endcase
      phase_name = "end";
      traffic_mode = TRAFFIC_OFF;
      wait_lookups();
      repeat (LATENCY + 4) @(negedge clk);
      if (expect_queue.size() != 0) begin
        fail($sformatf("%0d results still outstanding", expect_queue.size()));
      end
      $display("run %s: %0d cycles, %0d lookups, %0d results, %0d failures", test_name, cycle, lookups_taken,
               results_seen, failures);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL run %s: %0d failures", test_name, failures);
        $error("bench failures");
      end
      $finish;
    endtask

  endclass

  uft_sequences sequences;

  initial begin : run
    sequences = new;
    sequences.main();
  end

endmodule
