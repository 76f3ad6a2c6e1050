// ----------------------------------------------------------------------------
// uft_group.sv : bank-group partition of the forwarding table
// ----------------------------------------------------------------------------

module uft_group
  import uft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,

  // lookup
  input  logic                          req_valid,
  input  logic [1:0]                    req_type,
  input  logic                          req_source,
  input  logic [KEY_BITS-1:0]           req_key,
  input  logic [8*PAIRS-1:0]            req_rows,

  // response
  output logic                          rsp_valid,
  output logic                          rsp_hit,
  output logic                          rsp_error,
  output logic                          rsp_static,
  output logic                          rsp_age,
  output logic [BANK_BITS-1:0]          rsp_bank,
  output logic [ROW_BITS-1:0]           rsp_row,
  output logic [DEST_BITS-1:0]          rsp_payload,

  // learn
  input  logic                          mnt_learn_valid,
  output logic                          mnt_learn_ready,
  input  logic [MAC_KEY_BITS-1:0]       mnt_learn_key,
  input  logic [DEST_BITS-1:0]          mnt_learn_dest,
  input  logic [8*PAIRS-1:0]            mnt_learn_rows,

  // table command
  input  logic                          mnt_cmd_valid,
  output logic                          mnt_cmd_ready,
  input  logic [2:0]                    mnt_cmd_op,
  input  logic [BANK_BITS-1:0]          mnt_cmd_bank,
  input  logic [ROW_BITS-1:0]           mnt_cmd_row,
  input  logic                          mnt_cmd_double,
  input  logic [2*WORD_BITS-1:0]        mnt_cmd_data,
  output logic                          mnt_done,
  output logic [2*WORD_BITS-1:0]        mnt_rdata,
  output logic [2:0]                    mnt_status,
  output logic [EVENTS-1:0]             mnt_events,
  output logic                          mnt_init_done,

  // configuration
  input  logic [15:0]                   cfg_age_interval
);

  localparam int BANKS = BANKS_PER_GROUP;

  // The chains are stitched in layout, so the scan pins carry nothing here.
  assign scan_out = '0;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // The pin drives one flop, and that flop drives the group's reset net, so
  // the fan-out does not eat into the input budget of the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                      engine_request;
  logic                      engine_init;
  logic                      engine_write;
  logic [BANKS-1:0]          engine_banks;
  logic [PAIRS*ROW_BITS-1:0] engine_rows;
  logic [MAC_KEY_BITS-1:0]   engine_key;
  logic                      engine_grant;
  logic                      write_load;
  logic                      write_raw;
  logic [WORD_BITS-1:0]      write_even;
  logic [WORD_BITS-1:0]      write_odd;
  logic [BANKS-1:0]          bank_enable;
  logic                      bank_write;
  logic [PAIRS*ROW_BITS-1:0] bank_rows;
  logic [WORD_BITS-1:0]      bus_even;
  logic [WORD_BITS-1:0]      bus_odd;
  logic [KEY_BITS-1:0]       compare_key;
  logic [1:0]                compare_type;
  logic                      lookup_valid;
  logic                      lookup_read;
  logic                      lookup_source;

  uft_issue u_issue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_type       (req_type),
    .req_source     (req_source),
    .req_key        (req_key),
    .req_rows       (req_rows),
    .engine_request (engine_request),
    .engine_init    (engine_init),
    .engine_write   (engine_write),
    .engine_banks   (engine_banks),
    .engine_rows    (engine_rows),
    .engine_key     (engine_key),
    .engine_grant   (engine_grant),
    .write_load     (write_load),
    .write_raw      (write_raw),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_rows      (bank_rows),
    .bus_even       (bus_even),
    .bus_odd        (bus_odd),
    .compare_key    (compare_key),
    .compare_type   (compare_type),
    .lookup_valid   (lookup_valid),
    .lookup_read    (lookup_read),
    .lookup_source  (lookup_source)
  );

  // ==========================================================================
  // Bank pairs
  // ==========================================================================

  logic                          lane_raw;
  logic                          lane_odd;
  logic [PAIRS*LANE_BITS-1:0]    lanes;
  logic [BANKS-1:0]              bank_hit;
  logic [BANKS-1:0]              bank_static;
  logic [BANKS-1:0]              bank_age;
  logic [BANKS-1:0]              bank_error;
  logic [BANKS-1:0]              bank_corrected;
  logic [BANKS-1:0]              bank_free;
  logic [BANKS*DEST_BITS-1:0]    bank_payload;
  logic [PAIRS*ROW_BITS-1:0]     hit_rows;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    uft_bank_pair u_pair (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .bank_enable  (bank_enable[2*p +: 2]),
      .bank_write   (bank_write),
      .bank_row     (bank_rows[p*ROW_BITS +: ROW_BITS]),
      .write_even   (bus_even),
      .write_odd    (bus_odd),
      .compare_key  (compare_key),
      .compare_type (compare_type),
      .lane_raw     (lane_raw),
      .lane_odd     (lane_odd),
      .lane         (lanes[p*LANE_BITS +: LANE_BITS]),
      .hit          (bank_hit[2*p +: 2]),
      .entry_static (bank_static[2*p +: 2]),
      .age          (bank_age[2*p +: 2]),
      .error        (bank_error[2*p +: 2]),
      .corrected    (bank_corrected[2*p +: 2]),
      .free         (bank_free[2*p +: 2]),
      .payload      (bank_payload[2*p*DEST_BITS +: 2*DEST_BITS]),
      .hit_row      (hit_rows[p*ROW_BITS +: ROW_BITS])
    );
  end

  // ==========================================================================
  // Hit select
  // ==========================================================================

  logic refresh_request;

  uft_hit_select u_hit_select (
    .clk             (clk),
    .rst_n           (reset_n),
    .lookup_valid    (lookup_valid),
    .lookup_read     (lookup_read),
    .lookup_source   (lookup_source),
    .hit             (bank_hit),
    .entry_static    (bank_static),
    .age             (bank_age),
    .error           (bank_error),
    .payload         (bank_payload),
    .rows            (hit_rows),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_error       (rsp_error),
    .rsp_static      (rsp_static),
    .rsp_age         (rsp_age),
    .rsp_bank        (rsp_bank),
    .rsp_row         (rsp_row),
    .rsp_payload     (rsp_payload),
    .refresh_request (refresh_request)
  );

  // ==========================================================================
  // Maintenance engine
  // ==========================================================================

  uft_maint u_maint (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .mnt_learn_valid  (mnt_learn_valid),
    .mnt_learn_ready  (mnt_learn_ready),
    .mnt_learn_key    (mnt_learn_key),
    .mnt_learn_dest   (mnt_learn_dest),
    .mnt_learn_rows   (mnt_learn_rows),
    .mnt_cmd_valid    (mnt_cmd_valid),
    .mnt_cmd_ready    (mnt_cmd_ready),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     (mnt_cmd_bank),
    .mnt_cmd_row      (mnt_cmd_row),
    .mnt_cmd_double   (mnt_cmd_double),
    .mnt_cmd_data     (mnt_cmd_data),
    .mnt_done         (mnt_done),
    .mnt_rdata        (mnt_rdata),
    .mnt_status       (mnt_status),
    .mnt_events       (mnt_events),
    .mnt_init_done    (mnt_init_done),
    .cfg_age_interval (cfg_age_interval),
    .refresh_request  (refresh_request),
    .refresh_bank     (rsp_bank),
    .refresh_row      (rsp_row),
    .engine_request   (engine_request),
    .engine_init      (engine_init),
    .engine_write     (engine_write),
    .engine_banks     (engine_banks),
    .engine_rows      (engine_rows),
    .engine_key       (engine_key),
    .engine_grant     (engine_grant),
    .write_load       (write_load),
    .write_raw        (write_raw),
    .write_even       (write_even),
    .write_odd        (write_odd),
    .bus_even         (bus_even),
    .bus_odd          (bus_odd),
    .lane_raw         (lane_raw),
    .lane_odd         (lane_odd),
    .lanes            (lanes),
    .bank_hit         (bank_hit),
    .bank_static      (bank_static),
    .bank_error       (bank_error),
    .bank_corrected   (bank_corrected),
    .bank_free        (bank_free)
  );

endmodule
