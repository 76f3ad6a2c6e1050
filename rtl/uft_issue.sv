// ----------------------------------------------------------------------------
// uft_issue.sv : lookup registers, slot decision and write bus
// ----------------------------------------------------------------------------

module uft_issue
  import uft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lookup from the top
  input  logic                          req_valid,
  input  logic [1:0]                    req_type,
  input  logic                          req_source,
  input  logic [KEY_BITS-1:0]           req_key,
  input  logic [PAIRS*ROW_BITS-1:0]     req_rows,

  // engine slot request
  input  logic                          engine_request,
  input  logic                          engine_init,
  input  logic                          engine_write,
  input  logic [BANKS_PER_GROUP-1:0]    engine_banks,
  input  logic [PAIRS*ROW_BITS-1:0]     engine_rows,
  input  logic [MAC_KEY_BITS-1:0]       engine_key,
  output logic                          engine_grant,

  // engine write data
  input  logic                          write_load,
  input  logic                          write_raw,
  input  logic [WORD_BITS-1:0]          write_even,
  input  logic [WORD_BITS-1:0]          write_odd,

  // bank controls at stage 5
  output logic [BANKS_PER_GROUP-1:0]    bank_enable,
  output logic                          bank_write,
  output logic [PAIRS*ROW_BITS-1:0]     bank_rows,
  output logic [WORD_BITS-1:0]          bus_even,
  output logic [WORD_BITS-1:0]          bus_odd,

  // compare key at stage 7
  output logic [KEY_BITS-1:0]           compare_key,
  output logic [1:0]                    compare_type,

  // lookup at stage 8
  output logic                          lookup_valid,
  output logic                          lookup_read,
  output logic                          lookup_source
);

  // ==========================================================================
  // Stage 4: group edge registers
  // ==========================================================================

  logic                      edge_valid;
  logic [1:0]                edge_type;
  logic                      edge_source;
  logic [KEY_BITS-1:0]       edge_key;
  logic [PAIRS*ROW_BITS-1:0] edge_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_type   <= req_type;
    edge_source <= req_source;
    edge_key    <= req_key;
    edge_rows   <= req_rows;
  end

  // ==========================================================================
  // Stage 5: slot decision
  // ==========================================================================

  // The init sweep owns every slot, and a lookup in that time reads no bank.
  logic slot_lookup;
  logic slot_read;

  assign slot_lookup  = edge_valid & ~engine_init;
  assign engine_grant = engine_request & (engine_init | ~edge_valid);
  assign slot_read    = slot_lookup | (engine_grant & ~engine_write);

  assign bank_enable = {BANKS_PER_GROUP{slot_lookup}} | ({BANKS_PER_GROUP{engine_grant}} & engine_banks);
  assign bank_write  = engine_grant & engine_write;
  assign bank_rows   = slot_lookup ? edge_rows : engine_rows;

  // ==========================================================================
  // Write bus
  // ==========================================================================

  // The encoders sit behind the bus registers, which keeps the engine's source
  // select and the check-bit trees in different cycles. The reset leaves
  // all-zero data, whose code word is the invalid word that the init writes.
  logic [DATA_BITS-1:0]  bus_data_even;
  logic [DATA_BITS-1:0]  bus_data_odd;
  logic [CHECK_BITS-1:0] bus_check_even;
  logic [CHECK_BITS-1:0] bus_check_odd;
  logic                  bus_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_data_even <= '0;
      bus_data_odd  <= '0;
      bus_raw       <= 1'b0;
    end else if (write_load) begin
      bus_data_even <= write_even[DATA_BITS-1:0];
      bus_data_odd  <= write_odd[DATA_BITS-1:0];
      bus_raw       <= write_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      bus_check_even <= write_even[WORD_BITS-1:DATA_BITS];
      bus_check_odd  <= write_odd[WORD_BITS-1:DATA_BITS];
    end
  end

  logic [WORD_BITS-1:0] encoded_even;
  logic [WORD_BITS-1:0] encoded_odd;

  uft_ecc_encode u_encode_even (
    .data (bus_data_even),
    .word (encoded_even)
  );

  uft_ecc_encode u_encode_odd (
    .data (bus_data_odd),
    .word (encoded_odd)
  );

  assign bus_even = bus_raw ? {bus_check_even, bus_data_even} : encoded_even;
  assign bus_odd  = bus_raw ? {bus_check_odd, bus_data_odd} : encoded_odd;

  // ==========================================================================
  // Lookup control, stages 5 to 8
  // ==========================================================================

  logic [3:0] pipe_valid;
  logic [3:0] pipe_lookup;
  logic [3:0] pipe_source;
  logic [1:0] pipe_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid  <= '0;
      pipe_lookup <= '0;
      pipe_source <= '0;
      pipe_read   <= '0;
    end else begin
      pipe_valid  <= {pipe_valid[2:0], edge_valid};
      pipe_lookup <= {pipe_lookup[2:0], slot_lookup};
      pipe_source <= {pipe_source[2:0], slot_lookup & edge_source & (edge_type == TYPE_MAC)};
      pipe_read   <= {pipe_read[0], slot_read};
    end
  end

  assign lookup_valid  = pipe_valid[3];
  assign lookup_read   = pipe_lookup[3];
  assign lookup_source = pipe_source[3];

  // ==========================================================================
  // Compare key, stages 5 to 7
  // ==========================================================================

  // An engine read carries the learn key as a MAC key.
  logic [KEY_BITS-1:0] slot_key;
  logic [1:0]          slot_type;

  assign slot_key  = slot_lookup ? edge_key : KEY_BITS'(engine_key);
  assign slot_type = slot_lookup ? edge_type : TYPE_MAC;

  logic [2:0] key_clk;
  logic [2:0] key_enable;

  assign key_enable = {pipe_read, slot_read};

  for (genvar s = 0; s < 3; s++) begin : g_key
    uft_clock_gate u_gate (
      .clk       (clk),
      .enable    (key_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (key_clk[s])
    );
  end

  logic [KEY_BITS-1:0] key_raw;
  logic [KEY_BITS-1:0] key_decode;
  logic [1:0]          type_raw;
  logic [1:0]          type_decode;

  always_ff @(posedge key_clk[0]) begin
    key_raw  <= slot_key;
    type_raw <= slot_type;
  end

  always_ff @(posedge key_clk[1]) begin
    key_decode  <= key_raw;
    type_decode <= type_raw;
  end

  always_ff @(posedge key_clk[2]) begin
    compare_key  <= key_decode;
    compare_type <= type_decode;
  end


endmodule
