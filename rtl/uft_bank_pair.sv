// ----------------------------------------------------------------------------
// uft_bank_pair.sv : two table banks with correction and compare
// ----------------------------------------------------------------------------

module uft_bank_pair
  import uft_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // stage 5, bit 0 is the even bank
  input  logic [1:0]               bank_enable,
  input  logic                     bank_write,
  input  logic [ROW_BITS-1:0]      bank_row,
  input  logic [WORD_BITS-1:0]     write_even,
  input  logic [WORD_BITS-1:0]     write_odd,

  // stage 8 compare
  input  logic [KEY_BITS-1:0]      compare_key,
  input  logic [1:0]               compare_type,

  // read-back lane
  input  logic                     lane_raw,
  input  logic                     lane_odd,
  output logic [LANE_BITS-1:0]     lane,

  // stage 8 flags, bit 0 is the even bank
  output logic [1:0]               hit,
  output logic [1:0]               entry_static,
  output logic [1:0]               age,
  output logic [1:0]               error,
  output logic [1:0]               corrected,
  output logic [1:0]               free,
  output logic [2*DEST_BITS-1:0]   payload,
  output logic [ROW_BITS-1:0]      hit_row
);

  localparam int MID_KEY_BITS  = MAC_KEY_BITS - IPV4_KEY_BITS;
  localparam int HIGH_KEY_BITS_FIRST = LOW_KEY_BITS - MAC_KEY_BITS;
  localparam int F_KEY_MID     = F_KEY + IPV4_KEY_BITS;
  localparam int F_KEY_HIGH    = F_KEY + MAC_KEY_BITS;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [WORD_BITS-1:0] read_data [2];

  uft_sram_256x128 u_bank_even (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write),
    .address    (bank_row),
    .write_data (write_even),
    .read_data  (read_data[0])
  );

  uft_sram_256x128 u_bank_odd (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write),
    .address    (bank_row),
    .write_data (write_odd),
    .read_data  (read_data[1])
  );

  // ==========================================================================
  // Read strobes and row
  // ==========================================================================

  logic [1:0] read_raw;
  logic [1:0] read_decode;
  logic [1:0] read_compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_raw     <= '0;
      read_decode  <= '0;
      read_compare <= '0;
    end else begin
      read_raw     <= bank_enable & ~{2{bank_write}};
      read_decode  <= read_raw;
      read_compare <= read_decode;
    end
  end

  logic [ROW_BITS-1:0] row_raw;
  logic [ROW_BITS-1:0] row_decode;
  logic [ROW_BITS-1:0] row_compare;

  always_ff @(posedge clk) begin
    row_raw     <= bank_row;
    row_decode  <= row_raw;
    row_compare <= row_decode;
  end

  // ==========================================================================
  // Stages 6 and 7: raw word, correction
  // ==========================================================================

  logic [WORD_BITS-1:0] raw_word [2];
  logic [DATA_BITS-1:0] word_data [2];
  logic [1:0]           word_corrected;
  logic [1:0]           word_uncorrectable;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    logic                 raw_clk;
    logic                 decode_clk;
    logic [WORD_BITS-1:0] raw;
    logic [DATA_BITS-1:0] data;
    logic                 data_corrected;
    logic                 data_uncorrectable;
    logic [DATA_BITS-1:0] decoded_data;
    logic                 decoded_corrected;
    logic                 decoded_uncorrectable;

    uft_clock_gate u_gate_raw (
      .clk       (clk),
      .enable    (read_raw[b]),
      .scan_en   (scan_en),
      .gated_clk (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw <= read_data[b];
    end

    assign raw_word[b] = raw;

    uft_ecc_decode u_decode (
      .word          (raw),
      .data          (decoded_data),
      .corrected     (decoded_corrected),
      .uncorrectable (decoded_uncorrectable)
    );

    uft_clock_gate u_gate_decode (
      .clk       (clk),
      .enable    (read_decode[b]),
      .scan_en   (scan_en),
      .gated_clk (decode_clk)
    );

    always_ff @(posedge decode_clk) begin
      data               <= decoded_data;
      data_corrected     <= decoded_corrected;
      data_uncorrectable <= decoded_uncorrectable;
    end

    assign word_data[b]          = data;
    assign word_corrected[b]     = data_corrected;
    assign word_uncorrectable[b] = data_uncorrectable;

  end

  // ==========================================================================
  // Stage 8: compare
  // ==========================================================================

  logic [DATA_BITS-1:0] even;
  logic [DATA_BITS-1:0] odd;
  logic                 double_lookup;
  logic                 mac_lookup;

  assign even          = word_data[0];
  assign odd           = word_data[1];
  assign double_lookup = compare_type[1];
  assign mac_lookup    = (compare_type == TYPE_MAC);

  // entry head checks
  logic even_head;
  logic odd_head_single;
  logic odd_head_second;

  assign even_head       = even[F_VALID] & (even[F_TYPE +: 2] == compare_type) & ~even[F_HALF] & ~word_uncorrectable[0];
  assign odd_head_single = odd[F_VALID] & (odd[F_TYPE +: 2] == compare_type) & ~odd[F_HALF] & ~word_uncorrectable[1];
  assign odd_head_second = odd[F_VALID] & (odd[F_TYPE +: 2] == compare_type) & odd[F_HALF] & ~word_uncorrectable[1];

  // key slices
  logic even_key_low;
  logic even_key_mid;
  logic even_key_high;
  logic odd_key_low;
  logic odd_key_mid;
  logic odd_key_tail;

  assign even_key_low  = (even[F_KEY +: IPV4_KEY_BITS] == compare_key[0 +: IPV4_KEY_BITS]);
  assign even_key_mid  = (even[F_KEY_MID +: MID_KEY_BITS] == compare_key[IPV4_KEY_BITS +: MID_KEY_BITS]);
  assign even_key_high = (even[F_KEY_HIGH +: HIGH_KEY_BITS_FIRST] == compare_key[MAC_KEY_BITS +: HIGH_KEY_BITS_FIRST]);
  assign odd_key_low   = (odd[F_KEY +: IPV4_KEY_BITS] == compare_key[0 +: IPV4_KEY_BITS]);
  assign odd_key_mid   = (odd[F_KEY_MID +: MID_KEY_BITS] == compare_key[IPV4_KEY_BITS +: MID_KEY_BITS]);
  assign odd_key_tail  = (odd[F_KEY +: HIGH_KEY_BITS] == compare_key[LOW_KEY_BITS +: HIGH_KEY_BITS]);

  // hits
  logic single_even;
  logic single_odd;
  logic double_pair;

  assign single_even = even_head & even_key_low & (even_key_mid | ~mac_lookup);
  assign single_odd  = odd_head_single & odd_key_low & (odd_key_mid | ~mac_lookup);
  assign double_pair = even_head & even_key_low & even_key_mid & even_key_high & odd_head_second & odd_key_tail;

  // payloads
  logic [DEST_BITS-1:0] payload_even;
  logic [DEST_BITS-1:0] payload_odd;

  always_comb begin
    if (double_lookup) begin
      payload_even = DEST_BITS'(odd[F_HIGH_INDEX +: INDEX_BITS]);
    end else if (mac_lookup) begin
      payload_even = even[F_MAC_DEST +: DEST_BITS];
    end else begin
      payload_even = DEST_BITS'(even[F_IPV4_INDEX +: INDEX_BITS]);
    end
  end

  always_comb begin
    if (mac_lookup) begin
      payload_odd = odd[F_MAC_DEST +: DEST_BITS];
    end else begin
      payload_odd = DEST_BITS'(odd[F_IPV4_INDEX +: INDEX_BITS]);
    end
  end

  // flag registers
  logic compare_clk;

  uft_clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (|read_compare),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    hit[0]       <= double_lookup ? double_pair : single_even;
    hit[1]       <= ~double_lookup & single_odd;
    entry_static <= {odd[F_STATIC], even[F_STATIC]};
    age          <= {odd[F_HIT], even[F_HIT]};
    error        <= word_uncorrectable;
    corrected    <= word_corrected;
    free         <= {~odd[F_VALID], ~even[F_VALID]} & ~word_uncorrectable;
    payload      <= {payload_odd, payload_even};
    hit_row      <= row_compare;
  end

  // ==========================================================================
  // Read-back lane
  // ==========================================================================

  // A raw read returns the stage-6 word, one cycle ahead of the corrected data.
  always_comb begin
    if (lane_raw) begin
      lane = LANE_BITS'(lane_odd ? raw_word[1] : raw_word[0]);
    end else begin
      lane = {word_data[1], word_data[0]};
    end
  end

endmodule
