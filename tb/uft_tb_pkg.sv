// ----------------------------------------------------------------------------
// uft_tb_pkg.sv : hash, code and entry formats for the bench
// ----------------------------------------------------------------------------

package uft_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int GROUPS         = 4;
  localparam int BANKS          = 8;
  localparam int PAIRS          = BANKS / 2;
  localparam int ROWS           = 256;
  localparam int RESULTS        = 1024;
  localparam int MAP_SIZE       = 64;
  localparam int LATENCY        = 14;
  localparam int COUNTER_COUNT  = 12;

  localparam logic [1:0] TYPE_MAC   = 2'd0;
  localparam logic [1:0] TYPE_IPV4  = 2'd1;
  localparam logic [1:0] TYPE_IPV6  = 2'd2;
  localparam logic [1:0] TYPE_EXACT = 2'd3;

  localparam int MAC_SOURCE_BIT = 60;
  localparam logic [7:0] CHECK_INVERT = 8'h03;

  // entry fields
  localparam int F_VALID      = 0;
  localparam int F_TYPE       = 1;
  localparam int F_STATIC     = 3;
  localparam int F_HIT        = 4;
  localparam int F_HALF       = 5;
  localparam int F_KEY        = 6;
  localparam int F_MAC_DEST   = 66;
  localparam int F_AGED       = 82;
  localparam int F_IPV4_INDEX = 50;
  localparam int F_HIGH_INDEX = 36;
  localparam int LOW_KEY_BITS  = 114;
  localparam int HIGH_KEY_BITS = 30;

  // registers
  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_STATUS     = 16'h004;
  localparam logic [15:0] REG_COMMAND    = 16'h008;
  localparam logic [15:0] REG_ADDRESS    = 16'h00C;
  localparam logic [15:0] REG_WDATA      = 16'h010;
  localparam logic [15:0] REG_RDATA      = 16'h030;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h050;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h054;
  localparam logic [31:0] ID_VALUE       = 32'h5546_5401;

  // STATUS bits
  localparam int ST_BUSY          = 0;
  localparam int ST_CORE_RESET    = 1;
  localparam int ST_INIT_DONE     = 2;
  localparam int ST_COMMAND_ERROR = 3;
  localparam int ST_CORRECTED     = 4;
  localparam int ST_UNCORRECTABLE = 5;
  localparam int ST_REFUSED       = 6;

  // commands
  localparam int CMD_TABLE_READ      = 4'h1;
  localparam int CMD_TABLE_WRITE     = 4'h2;
  localparam int CMD_TABLE_READ_RAW  = 4'h3;
  localparam int CMD_TABLE_WRITE_RAW = 4'h4;
  localparam int CMD_RESULT_READ     = 4'h5;
  localparam int CMD_RESULT_WRITE    = 4'h6;
  localparam int CMD_MAP_READ        = 4'h7;
  localparam int CMD_MAP_WRITE       = 4'h8;
  localparam int CMD_AGE_CONFIG      = 4'h9;
  localparam int CMD_SWEEP           = 4'hA;
  localparam int CMD_COUNTER_READ    = 4'hB;
  localparam int CMD_COUNTER_CLEAR   = 4'hC;
  localparam int CMD_TABLE_WRITE_IF  = 4'hD;

  // counters
  localparam int CNT_LEARN_ADDED     = 0;
  localparam int CNT_LEARN_UPDATED   = 1;
  localparam int CNT_LEARN_STATIC    = 2;
  localparam int CNT_BUCKET_FULL     = 3;
  localparam int CNT_REFRESH_DONE    = 4;
  localparam int CNT_REFRESH_DROPPED = 5;
  localparam int CNT_ECC_CORRECTED   = 6;
  localparam int CNT_UNCORRECTABLE   = 7;
  localparam int CNT_AGED_OUT        = 8;
  localparam int CNT_SWEEP_PASSES    = 9;
  localparam int CNT_LOOKUPS         = 10;
  localparam int CNT_HITS            = 11;

  typedef logic [143:0] key_t;
  typedef logic [119:0] data_t;
  typedef logic [127:0] word_t;

  // ==========================================================================
  // Keys and hash
  // ==========================================================================

  function automatic int key_width(input logic [1:0] key_type);
    case (key_type)
      TYPE_MAC:  return 60;
      TYPE_IPV4: return 44;
      TYPE_IPV6: return 140;
      default:   return 144;
    endcase
  endfunction

  function automatic key_t mask_key(input logic [1:0] key_type, input key_t key);
    key_t mask;
    mask = '0;
    for (int bit_index = 0; bit_index < 144; bit_index++) begin
      mask[bit_index] = bit_index < key_width(key_type);
    end
    return key & mask;
  endfunction

  function automatic bit is_double(input logic [1:0] key_type);
    return key_type == TYPE_IPV6 || key_type == TYPE_EXACT;
  endfunction

  function automatic logic [31:0] crc32(input logic [145:0] value);
    logic [31:0] register;
    register = 32'hFFFF_FFFF;
    for (int position = 145; position >= 0; position--) begin
      if (register[31] != value[position]) begin
        register = {register[30:0], 1'b0} ^ 32'h04C1_1DB7;
      end else begin
        register = {register[30:0], 1'b0};
      end
    end
    return register;
  endfunction

  function automatic logic [15:0] crc16(input logic [145:0] value);
    logic [15:0] register;
    register = 16'hFFFF;
    for (int position = 145; position >= 0; position--) begin
      if (register[15] != value[position]) begin
        register = {register[14:0], 1'b0} ^ 16'h1021;
      end else begin
        register = {register[14:0], 1'b0};
      end
    end
    return register;
  endfunction

  typedef struct packed {
    logic [31:0] crc32;
    logic [15:0] crc16;
  } hash_t;

  function automatic hash_t hash_key(input logic [1:0] key_type, input key_t key);
    hash_t result;
    logic [145:0] value;
    value = {key_type, mask_key(key_type, key)};
    result.crc32 = crc32(value);
    result.crc16 = crc16(value);
    return result;
  endfunction

  function automatic logic [7:0] pair_row(input hash_t hash, input int pair);
    return hash.crc32[8*pair +: 8];
  endfunction

  function automatic logic [5:0] map_index(input logic [1:0] key_type, input hash_t hash);
    return {key_type, hash.crc16[3:0]};
  endfunction

  // ==========================================================================
  // SEC-DED code
  // ==========================================================================

  function automatic logic [7:0] hsiao_column(input int data_bit);
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (count == data_bit) begin
            return value[7:0];
          end
          count++;
        end
      end
    end
    return 8'h00;
  endfunction

  // check-bit masks over the data bits, built once by build_code
  data_t check_mask [8];
  int    column_bit [256];

  function automatic void build_code();
    logic [7:0] column;
    for (int check = 0; check < 8; check++) begin
      check_mask[check] = '0;
    end
    for (int value = 0; value < 256; value++) begin
      column_bit[value] = -1;
    end
    for (int data_bit = 0; data_bit < 120; data_bit++) begin
      column = hsiao_column(data_bit);
      column_bit[column] = data_bit;
      for (int check = 0; check < 8; check++) begin
        check_mask[check][data_bit] = column[check];
      end
    end
  endfunction

  function automatic logic [7:0] check_byte(input data_t data);
    logic [7:0] check;
    for (int index = 0; index < 8; index++) begin
      check[index] = ^(data & check_mask[index]);
    end
    return check;
  endfunction

  function automatic word_t encode(input data_t data);
    return {check_byte(data) ^ CHECK_INVERT, data};
  endfunction

  typedef struct packed {
    data_t data;
    logic  corrected;
    logic  uncorrectable;
  } decoded_t;

  function automatic decoded_t decode(input word_t word);
    decoded_t result;
    logic [7:0] syndrome;
    result.data = word[119:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    syndrome = word[127:120] ^ CHECK_INVERT ^ check_byte(word[119:0]);
    if (syndrome != 8'h00) begin
      if (column_bit[syndrome] >= 0) begin
        result.data[column_bit[syndrome]] = ~result.data[column_bit[syndrome]];
        result.corrected = 1'b1;
      end else if ($countones(syndrome) == 1) begin
        result.corrected = 1'b1;
      end else begin
        result.uncorrectable = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic word_t invalid_word();
    return encode('0);
  endfunction

  // ==========================================================================
  // Entries and results
  // ==========================================================================

  function automatic data_t entry_header(input logic [1:0] key_type, input bit is_static,
                                         input bit hit, input bit half);
    data_t data;
    data = '0;
    data[F_VALID] = 1'b1;
    data[F_TYPE +: 2] = key_type;
    data[F_STATIC] = is_static;
    data[F_HIT] = hit;
    data[F_HALF] = half;
    return data;
  endfunction

  function automatic data_t mac_entry(input key_t key, input logic [15:0] dest,
                                      input bit is_static, input bit hit, input bit aged = 1'b0);
    data_t data;
    data = entry_header(TYPE_MAC, is_static, hit, 1'b0);
    data[F_KEY +: 60] = key[59:0];
    data[F_MAC_DEST +: 16] = dest;
    data[F_AGED] = aged;
    return data;
  endfunction

  // key bits that TABLE_WRITE_IF compares, by the type and half of the new word
  function automatic int key_field_width(input logic [1:0] key_type, input bit half);
    case (key_type)
      TYPE_MAC:  return 60;
      TYPE_IPV4: return 44;
      default:   return half ? HIGH_KEY_BITS : LOW_KEY_BITS;
    endcase
  endfunction

  function automatic data_t ipv4_entry(input key_t key, input logic [9:0] index,
                                       input bit is_static, input bit hit);
    data_t data;
    data = entry_header(TYPE_IPV4, is_static, hit, 1'b0);
    data[F_KEY +: 44] = key[43:0];
    data[F_IPV4_INDEX +: 10] = index;
    return data;
  endfunction

  function automatic data_t double_first(input logic [1:0] key_type, input key_t key,
                                         input bit is_static, input bit hit);
    data_t data;
    key_t masked;
    masked = mask_key(key_type, key);
    data = entry_header(key_type, is_static, hit, 1'b0);
    data[F_KEY +: LOW_KEY_BITS] = masked[LOW_KEY_BITS-1:0];
    return data;
  endfunction

  function automatic data_t double_second(input logic [1:0] key_type, input key_t key,
                                          input logic [9:0] index, input bit is_static, input bit hit);
    data_t data;
    key_t masked;
    masked = mask_key(key_type, key);
    data = entry_header(key_type, is_static, hit, 1'b1);
    data[F_KEY +: HIGH_KEY_BITS] = masked[143:LOW_KEY_BITS];
    data[F_HIGH_INDEX +: 10] = index;
    return data;
  endfunction

  function automatic logic [63:0] mac_result(input logic [15:0] dest, input bit is_static, input bit hit,
                                             input int group, input int bank, input logic [7:0] row);
    logic [63:0] result;
    result = '0;
    result[15:0] = dest;
    result[16] = is_static;
    result[17] = hit;
    result[19:18] = group[1:0];
    result[23:20] = bank[3:0];
    result[31:24] = row;
    return result;
  endfunction

endpackage
