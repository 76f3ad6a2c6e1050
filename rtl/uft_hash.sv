// ----------------------------------------------------------------------------
// uft_hash.sv : masked key CRC, repartition map and pair rows
// ----------------------------------------------------------------------------

module uft_hash
  import uft_pkg::*;
#(
  parameter int KEY_WIDTH = KEY_BITS,
  parameter int SIDE_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,

  input  logic                     in_valid,
  input  logic [1:0]               in_type,
  input  logic [KEY_WIDTH-1:0]     in_key,
  input  logic [SIDE_BITS-1:0]     in_side,

  input  logic [2*MAP_ENTRIES-1:0] map_groups,

  output logic                     out_valid,
  output logic [GROUPS-1:0]        out_select,
  output logic [1:0]               out_type,
  output logic [KEY_WIDTH-1:0]     out_key,
  output logic [SIDE_BITS-1:0]     out_side,
  output logic [1:0]               out_group,
  output logic [8*PAIRS-1:0]       out_rows
);

  localparam int MESSAGE_BITS = 2 + KEY_BITS;

  // ---------------------------------------------------------------------------
  // CRC matrices
  // ---------------------------------------------------------------------------

  typedef logic [31:0][MESSAGE_BITS-1:0] crc32_matrix_t;
  typedef logic [15:0][MESSAGE_BITS-1:0] crc16_matrix_t;

  function automatic logic [31:0] crc32(input logic [MESSAGE_BITS-1:0] message);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFF_FFFF;
    for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
      feedback = state[31] ^ message[i];
      state    = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ 32'h04C1_1DB7;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] crc16(input logic [MESSAGE_BITS-1:0] message);
    logic [15:0] state;
    logic        feedback;
    state = 16'hFFFF;
    for (int i = MESSAGE_BITS - 1; i >= 0; i--) begin
      feedback = state[15] ^ message[i];
      state    = {state[14:0], 1'b0};
      if (feedback) begin
        state = state ^ 16'h1021;
      end
    end
    return state;
  endfunction

  function automatic crc32_matrix_t crc32_matrix();
    logic [31:0] column;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      column = crc32(MESSAGE_BITS'(1) << i) ^ crc32('0);
      for (int j = 0; j < 32; j++) begin
        crc32_matrix[j][i] = column[j];
      end
    end
  endfunction

  function automatic crc16_matrix_t crc16_matrix();
    logic [15:0] column;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      column = crc16(MESSAGE_BITS'(1) << i) ^ crc16('0);
      for (int j = 0; j < 16; j++) begin
        crc16_matrix[j][i] = column[j];
      end
    end
  endfunction

  // The CRC is affine in the message, so each bit is written as the XOR of
  // its taps. The constant part comes from the start value.
  localparam crc32_matrix_t CRC32_TAPS = crc32_matrix();
  localparam crc16_matrix_t CRC16_TAPS = crc16_matrix();
  localparam logic [31:0]   CRC32_BASE = crc32('0);
  localparam logic [15:0]   CRC16_BASE = crc16('0);

  // ---------------------------------------------------------------------------
  // Stage 2 mask and CRC
  // ---------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0]    width_mask;
  logic [KEY_WIDTH-1:0]    masked_key;
  logic [MESSAGE_BITS-1:0] message;
  logic [31:0]             message_crc32;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]             message_crc16;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8*PAIRS-1:0]      rows;

  always_comb begin
    for (int i = 0; i < KEY_WIDTH; i++) begin
      unique case (in_type)
        TYPE_MAC:  width_mask[i] = (i < MAC_KEY_BITS);
        TYPE_IPV4: width_mask[i] = (i < IPV4_KEY_BITS);
        TYPE_IPV6: width_mask[i] = (i < IPV6_KEY_BITS);
        default:   width_mask[i] = (i < EXACT_KEY_BITS);
      endcase
    end
  end

  assign masked_key    = in_key & width_mask;
  assign message       = {in_type, {(KEY_BITS - KEY_WIDTH){1'b0}}, masked_key};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      message_crc32[j] = CRC32_BASE[j] ^ (^(message & CRC32_TAPS[j]));
    end
    for (int j = 0; j < 16; j++) begin
      message_crc16[j] = CRC16_BASE[j] ^ (^(message & CRC16_TAPS[j]));
    end
  end

  // a fifth pair, if ever built, takes its row from the CRC-16
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      if (p < 4) begin
        rows[8*p +: 8] = message_crc32[8*(p % 4) +: 8];
      end else begin
        rows[8*p +: 8] = message_crc16[15:8];
      end
    end
  end

  logic                       stage2_valid;
  logic [1:0]                 stage2_type;
  logic [KEY_WIDTH-1:0]       stage2_key;
  logic [SIDE_BITS-1:0]       stage2_side;
  logic [8*PAIRS-1:0]         stage2_rows;
  logic [GROUP_HASH_BITS-1:0] stage2_hash;
  logic                       stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= in_valid;
    end
  end

  uft_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (advance & in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_type <= in_type;
    stage2_key  <= masked_key;
    stage2_side <= in_side;
    stage2_rows <= rows;
    stage2_hash <= message_crc16[GROUP_HASH_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 3 repartition map
  // ---------------------------------------------------------------------------

  logic [1:0] group;
  logic       stage3_clk;

  // The entry index is doubled by a shift in the concatenation, so the
  // select keeps the same width in every tool that reads it.
  assign group = map_groups[{stage2_type, stage2_hash, 1'b0} +: 2];

  // The group is also kept one-hot, so a valid for each group leaves a
  // register with no decode behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_select <= '0;
    end else if (advance) begin
      out_valid <= stage2_valid;
      for (int g = 0; g < GROUPS; g++) begin
        out_select[g] <= stage2_valid & (group == g[1:0]);
      end
    end
  end

  uft_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (advance & stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    out_type  <= stage2_type;
    out_key   <= stage2_key;
    out_side  <= stage2_side;
    out_rows  <= stage2_rows;
    out_group <= group;
  end

endmodule
