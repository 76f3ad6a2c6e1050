// ----------------------------------------------------------------------------
// uft_top.sv : Twiner-UFT forwarding table top level
// ----------------------------------------------------------------------------

module uft_top
  import uft_pkg::*;
(
  // key
  input  logic                    key_valid,
  input  logic [1:0]              key_type,
  input  logic [KEY_BITS-1:0]     key_data,
  input  logic [TAG_BITS-1:0]     key_tag,

  // result
  output logic                    res_valid,
  output logic                    res_hit,
  output logic                    res_error,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic [RESULT_BITS-1:0]  res_data,

  // learn
  input  logic                    lrn_valid,
  input  logic [LEARN_BITS-1:0]   lrn_data,
  output logic                    lrn_ready,

  // AHB-Lite
  input  logic                    ahb_hsel,
  input  logic [15:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  // interrupt
  output logic                    irq,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]             scan_out,

  // clocks and resets
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    ahb_hresetn
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic [15:0] group_scan_in;
  logic [15:0] group_scan_out;
  logic fabric_rst_n;

  uft_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_rst_n)
  );

  // The fabric reset is registered on hclk before it crosses, so the crossing
  // starts at a flop and not at a pin that has spent 1.3 ns outside.
  always_ff @(posedge hclk) begin
    fabric_rst_n <= ahb_hresetn;
  end

  // ---------------------------------------------------------------------------
  // Stage 1 key registers
  // ---------------------------------------------------------------------------

  logic                key_valid_q;
  logic [1:0]          key_type_q;
  logic [KEY_BITS-1:0] key_data_q;
  logic [TAG_BITS-1:0] key_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_type_q <= key_type;
    key_data_q <= key_data;
    key_tag_q  <= key_tag;
  end

  // ---------------------------------------------------------------------------
  // Tag and type delay line, stages 2 to 13
  // ---------------------------------------------------------------------------

  localparam int LAST_LINE_STAGE = LOOKUP_LATENCY - 1;

  logic [LAST_LINE_STAGE:1]               line_valid;
  logic [11:1][1:0]                       line_type;
  logic [LAST_LINE_STAGE:1][TAG_BITS-1:0] line_tag;

  assign line_valid[1] = key_valid_q;
  assign line_type[1]  = key_type_q;
  assign line_tag[1]   = key_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_valid[LAST_LINE_STAGE:2] <= '0;
    end else begin
      line_valid[LAST_LINE_STAGE:2] <= line_valid[LAST_LINE_STAGE-1:1];
    end
  end

  always_ff @(posedge clk) begin
    line_type[11:2]             <= line_type[10:1];
    line_tag[LAST_LINE_STAGE:2] <= line_tag[LAST_LINE_STAGE-1:1];
  end

  // ---------------------------------------------------------------------------
  // Lookup hash, stages 2 and 3
  // ---------------------------------------------------------------------------

  // The stage-3 registers drive the broadcast bus across the die, and each
  // group registers it at its own edge as stage 4.
  logic [2*MAP_ENTRIES-1:0] map_groups;
  logic [GROUPS-1:0]        req_valid;
  logic [1:0]               req_type;
  logic [KEY_BITS-1:0]      req_key;
  logic                     req_source;
  logic [8*PAIRS-1:0]       req_rows;

  uft_hash #(
    .KEY_WIDTH (KEY_BITS),
    .SIDE_BITS (1)
  ) u_hash (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .advance    (1'b1),
    .in_valid   (key_valid_q),
    .in_type    (key_type_q),
    .in_key     (key_data_q),
    .in_side    ((key_type_q == TYPE_MAC) & key_data_q[MAC_SOURCE_BIT]),
    .map_groups (map_groups),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid  (),
    .out_group  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_select (req_valid),
    .out_type   (req_type),
    .out_key    (req_key),
    .out_side   (req_source),
    .out_rows   (req_rows)
  );

  // ---------------------------------------------------------------------------
  // Learn unit
  // ---------------------------------------------------------------------------

  logic                    init_done;
  logic                    learn_valid;
  logic [MAC_KEY_BITS-1:0] learn_key;
  logic [DEST_BITS-1:0]    learn_dest;
  logic [1:0]              learn_group;
  logic [8*PAIRS-1:0]      learn_rows;
  logic                    learn_accept;

  uft_learn u_learn (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .map_groups   (map_groups),
    .lrn_valid    (lrn_valid),
    .lrn_data     (lrn_data),
    .lrn_ready    (lrn_ready),
    .learn_valid  (learn_valid),
    .learn_key    (learn_key),
    .learn_dest   (learn_dest),
    .learn_group  (learn_group),
    .learn_rows   (learn_rows),
    .learn_accept (learn_accept)
  );

  // ---------------------------------------------------------------------------
  // Maintenance dispatch
  // ---------------------------------------------------------------------------

  logic                           command_start;
  logic [GROUPS-1:0]              command_groups;
  logic [2:0]                     command_op;
  logic [BANK_BITS-1:0]           command_bank;
  logic [ROW_BITS-1:0]            command_row;
  logic                           command_double;
  logic [2*WORD_BITS-1:0]         command_data;

  logic [GROUPS-1:0]              mnt_learn_valid;
  logic [GROUPS-1:0]              mnt_learn_ready;
  logic [MAC_KEY_BITS-1:0]        mnt_learn_key;
  logic [DEST_BITS-1:0]           mnt_learn_dest;
  logic [8*PAIRS-1:0]             mnt_learn_rows;
  logic [GROUPS-1:0]              mnt_cmd_valid;
  logic [GROUPS-1:0]              mnt_cmd_ready;
  logic [2:0]                     mnt_cmd_op;
  logic [BANK_BITS-1:0]           mnt_cmd_bank;
  logic [ROW_BITS-1:0]            mnt_cmd_row;
  logic                           mnt_cmd_double;
  logic [2*WORD_BITS-1:0]         mnt_cmd_data;

  uft_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .learn_valid     (learn_valid),
    .learn_key       (learn_key),
    .learn_dest      (learn_dest),
    .learn_group     (learn_group),
    .learn_rows      (learn_rows),
    .learn_accept    (learn_accept),
    .command_start   (command_start),
    .command_groups  (command_groups),
    .command_op      (command_op),
    .command_bank    (command_bank),
    .command_row     (command_row),
    .command_double  (command_double),
    .command_data    (command_data),
    .mnt_learn_valid (mnt_learn_valid),
    .mnt_learn_ready (mnt_learn_ready),
    .mnt_learn_key   (mnt_learn_key),
    .mnt_learn_dest  (mnt_learn_dest),
    .mnt_learn_rows  (mnt_learn_rows),
    .mnt_cmd_valid   (mnt_cmd_valid),
    .mnt_cmd_ready   (mnt_cmd_ready),
    .mnt_cmd_op      (mnt_cmd_op),
    .mnt_cmd_bank    (mnt_cmd_bank),
    .mnt_cmd_row     (mnt_cmd_row),
    .mnt_cmd_double  (mnt_cmd_double),
    .mnt_cmd_data    (mnt_cmd_data)
  );

  // ---------------------------------------------------------------------------
  // Bank groups, stages 4 to 9
  // ---------------------------------------------------------------------------

  logic [15:0]                        age_interval;

  logic [GROUPS-1:0]                  rsp_valid;
  logic [GROUPS-1:0]                  rsp_hit;
  logic [GROUPS-1:0]                  rsp_error;
  logic [GROUPS-1:0]                  rsp_static;
  logic [GROUPS-1:0]                  rsp_age;
  logic [GROUPS-1:0][BANK_BITS-1:0]   rsp_bank;
  logic [GROUPS-1:0][ROW_BITS-1:0]    rsp_row;
  logic [GROUPS-1:0][DEST_BITS-1:0]   rsp_payload;

  logic [GROUPS-1:0]                  mnt_done;
  logic [GROUPS-1:0][2*WORD_BITS-1:0] mnt_rdata;
  logic [GROUPS-1:0][2:0]             mnt_status;
  logic [GROUPS-1:0][EVENTS-1:0]      mnt_events;
  logic [GROUPS-1:0]                  mnt_init_done;

  uft_group u_group0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (group_scan_in[3:0]),
    .scan_out         (group_scan_out[3:0]),
    .req_valid        (req_valid[0]),
    .req_type         (req_type),
    .req_source       (req_source),
    .req_key          (req_key),
    .req_rows         (req_rows),
    .rsp_valid        (rsp_valid[0]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_error        (rsp_error[0]),
    .rsp_static       (rsp_static[0]),
    .rsp_age          (rsp_age[0]),
    .rsp_bank         (rsp_bank[0]),
    .rsp_row          (rsp_row[0]),
    .rsp_payload      (rsp_payload[0]),
    .mnt_learn_valid  (mnt_learn_valid[0]),
    .mnt_learn_ready  (mnt_learn_ready[0]),
    .mnt_learn_key    (mnt_learn_key),
    .mnt_learn_dest   (mnt_learn_dest),
    .mnt_learn_rows   (mnt_learn_rows),
    .mnt_cmd_valid    (mnt_cmd_valid[0]),
    .mnt_cmd_ready    (mnt_cmd_ready[0]),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     (mnt_cmd_bank),
    .mnt_cmd_row      (mnt_cmd_row),
    .mnt_cmd_double   (mnt_cmd_double),
    .mnt_cmd_data     (mnt_cmd_data),
    .mnt_done         (mnt_done[0]),
    .mnt_rdata        (mnt_rdata[0]),
    .mnt_status       (mnt_status[0]),
    .mnt_events       (mnt_events[0]),
    .mnt_init_done    (mnt_init_done[0]),
    .cfg_age_interval (age_interval)
  );

  uft_group u_group1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (group_scan_in[7:4]),
    .scan_out         (group_scan_out[7:4]),
    .req_valid        (req_valid[1]),
    .req_type         (req_type),
    .req_source       (req_source),
    .req_key          (req_key),
    .req_rows         (req_rows),
    .rsp_valid        (rsp_valid[1]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_error        (rsp_error[1]),
    .rsp_static       (rsp_static[1]),
    .rsp_age          (rsp_age[1]),
    .rsp_bank         (rsp_bank[1]),
    .rsp_row          (rsp_row[1]),
    .rsp_payload      (rsp_payload[1]),
    .mnt_learn_valid  (mnt_learn_valid[1]),
    .mnt_learn_ready  (mnt_learn_ready[1]),
    .mnt_learn_key    (mnt_learn_key),
    .mnt_learn_dest   (mnt_learn_dest),
    .mnt_learn_rows   (mnt_learn_rows),
    .mnt_cmd_valid    (mnt_cmd_valid[1]),
    .mnt_cmd_ready    (mnt_cmd_ready[1]),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     (mnt_cmd_bank),
    .mnt_cmd_row      (mnt_cmd_row),
    .mnt_cmd_double   (mnt_cmd_double),
    .mnt_cmd_data     (mnt_cmd_data),
    .mnt_done         (mnt_done[1]),
    .mnt_rdata        (mnt_rdata[1]),
    .mnt_status       (mnt_status[1]),
    .mnt_events       (mnt_events[1]),
    .mnt_init_done    (mnt_init_done[1]),
    .cfg_age_interval (age_interval)
  );

  uft_group u_group2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (group_scan_in[11:8]),
    .scan_out         (group_scan_out[11:8]),
    .req_valid        (req_valid[2]),
    .req_type         (req_type),
    .req_source       (req_source),
    .req_key          (req_key),
    .req_rows         (req_rows),
    .rsp_valid        (rsp_valid[2]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_error        (rsp_error[2]),
    .rsp_static       (rsp_static[2]),
    .rsp_age          (rsp_age[2]),
    .rsp_bank         (rsp_bank[2]),
    .rsp_row          (rsp_row[2]),
    .rsp_payload      (rsp_payload[2]),
    .mnt_learn_valid  (mnt_learn_valid[2]),
    .mnt_learn_ready  (mnt_learn_ready[2]),
    .mnt_learn_key    (mnt_learn_key),
    .mnt_learn_dest   (mnt_learn_dest),
    .mnt_learn_rows   (mnt_learn_rows),
    .mnt_cmd_valid    (mnt_cmd_valid[2]),
    .mnt_cmd_ready    (mnt_cmd_ready[2]),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     (mnt_cmd_bank),
    .mnt_cmd_row      (mnt_cmd_row),
    .mnt_cmd_double   (mnt_cmd_double),
    .mnt_cmd_data     (mnt_cmd_data),
    .mnt_done         (mnt_done[2]),
    .mnt_rdata        (mnt_rdata[2]),
    .mnt_status       (mnt_status[2]),
    .mnt_events       (mnt_events[2]),
    .mnt_init_done    (mnt_init_done[2]),
    .cfg_age_interval (age_interval)
  );

  uft_group u_group3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (group_scan_in[15:12]),
    .scan_out         (group_scan_out[15:12]),
    .req_valid        (req_valid[3]),
    .req_type         (req_type),
    .req_source       (req_source),
    .req_key          (req_key),
    .req_rows         (req_rows),
    .rsp_valid        (rsp_valid[3]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_error        (rsp_error[3]),
    .rsp_static       (rsp_static[3]),
    .rsp_age          (rsp_age[3]),
    .rsp_bank         (rsp_bank[3]),
    .rsp_row          (rsp_row[3]),
    .rsp_payload      (rsp_payload[3]),
    .mnt_learn_valid  (mnt_learn_valid[3]),
    .mnt_learn_ready  (mnt_learn_ready[3]),
    .mnt_learn_key    (mnt_learn_key),
    .mnt_learn_dest   (mnt_learn_dest),
    .mnt_learn_rows   (mnt_learn_rows),
    .mnt_cmd_valid    (mnt_cmd_valid[3]),
    .mnt_cmd_ready    (mnt_cmd_ready[3]),
    .mnt_cmd_op       (mnt_cmd_op),
    .mnt_cmd_bank     (mnt_cmd_bank),
    .mnt_cmd_row      (mnt_cmd_row),
    .mnt_cmd_double   (mnt_cmd_double),
    .mnt_cmd_data     (mnt_cmd_data),
    .mnt_done         (mnt_done[3]),
    .mnt_rdata        (mnt_rdata[3]),
    .mnt_status       (mnt_status[3]),
    .mnt_events       (mnt_events[3]),
    .mnt_init_done    (mnt_init_done[3]),
    .cfg_age_interval (age_interval)
  );

  // the top's own chains are stitched in layout
  assign scan_out[19:16] = '0;

  // Scan data to and from the groups crosses the die, so it is gated by
  // scan_en. In functional use these wires then carry a constant and leave
  // no path to time against the functional budget of the scan ports.
  assign group_scan_in   = scan_in[15:0] & {16{scan_en}};
  assign scan_out[15:0]  = group_scan_out & {16{scan_en}};

  // ---------------------------------------------------------------------------
  // Merge, stages 10 and 11
  // ---------------------------------------------------------------------------

  logic                  table_read;
  logic [INDEX_BITS-1:0] table_index;
  logic                  merged_hit;
  logic                  merged_error;
  logic                  merged_static;
  logic                  merged_age;
  logic [1:0]            merged_group;
  logic [BANK_BITS-1:0]  merged_bank;
  logic [ROW_BITS-1:0]   merged_row;
  logic [DEST_BITS-1:0]  merged_payload;

  uft_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_error      (rsp_error),
    .rsp_static     (rsp_static),
    .rsp_age        (rsp_age),
    .rsp_bank       (rsp_bank),
    .rsp_row        (rsp_row),
    .rsp_payload    (rsp_payload),
    .lookup_valid   (line_valid[10]),
    .lookup_type    (line_type[10]),
    .table_read     (table_read),
    .table_index    (table_index),
    .merged_hit     (merged_hit),
    .merged_error   (merged_error),
    .merged_static  (merged_static),
    .merged_age     (merged_age),
    .merged_group   (merged_group),
    .merged_bank    (merged_bank),
    .merged_row     (merged_row),
    .merged_payload (merged_payload)
  );

  // ---------------------------------------------------------------------------
  // Result table and outputs, stages 11 to 14
  // ---------------------------------------------------------------------------

  logic                   result_request;
  logic                   result_write;
  logic [INDEX_BITS-1:0]  result_index;
  logic [RESULT_BITS-1:0] result_write_data;
  logic                   result_done;
  logic [RESULT_BITS-1:0] result_read_data;

  uft_result u_result (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .table_read     (table_read),
    .table_index    (table_index),
    .lookup_type    (line_type[11]),
    .merged_hit     (merged_hit),
    .merged_error   (merged_error),
    .merged_static  (merged_static),
    .merged_age     (merged_age),
    .merged_group   (merged_group),
    .merged_bank    (merged_bank),
    .merged_row     (merged_row),
    .merged_payload (merged_payload),
    .lookup_valid   (line_valid[LAST_LINE_STAGE]),
    .lookup_tag     (line_tag[LAST_LINE_STAGE]),
    .cpu_request    (result_request),
    .cpu_write      (result_write),
    .cpu_index      (result_index),
    .cpu_write_data (result_write_data),
    .cpu_done       (result_done),
    .cpu_read_data  (result_read_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_error      (res_error),
    .res_tag        (res_tag),
    .res_data       (res_data)
  );

  // ---------------------------------------------------------------------------
  // Command unit, clk side of the handshake
  // ---------------------------------------------------------------------------

  logic                   request_toggle;
  logic                   acknowledge_toggle;
  logic [4:0]             held_command;
  logic [13:0]            held_address;
  logic [2*WORD_BITS-1:0] held_write_data;
  logic [2*WORD_BITS-1:0] read_data;
  logic                   status_error;
  logic                   status_corrected;
  logic                   status_uncorrectable;
  logic                   status_refused;
  logic                   ecc_alarm;

  uft_command u_command (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .fabric_reset_n       (fabric_rst_n),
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
    .mnt_events           (mnt_events),
    .mnt_init_done        (mnt_init_done),
    .result_request       (result_request),
    .result_write         (result_write),
    .result_index         (result_index),
    .result_write_data    (result_write_data),
    .result_done          (result_done),
    .result_read_data     (result_read_data),
    .lookup_taken         (key_valid_q),
    .lookup_hit           (merged_hit)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave, hclk side of the handshake
  // ---------------------------------------------------------------------------

  uft_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (ahb_hresetn),
    .fabric_reset_n       (fabric_rst_n),
    .scan_en              (scan_en),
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

endmodule
