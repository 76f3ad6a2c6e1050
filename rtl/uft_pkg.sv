// ----------------------------------------------------------------------------
// uft_pkg.sv : sizes, codes and entry layout of Twiner-UFT
// ----------------------------------------------------------------------------

package uft_pkg;

  // table size
  localparam int BANKS_PER_GROUP = 8;
  localparam int PAIRS           = BANKS_PER_GROUP / 2;
  localparam int GROUPS          = 4;
  localparam int BANK_BITS       = 4;
  localparam int ROW_BITS        = 8;
  localparam int ROWS            = 256;

  // words
  localparam int WORD_BITS  = 128;
  localparam int DATA_BITS  = 120;
  localparam int CHECK_BITS = 8;
  localparam logic [CHECK_BITS-1:0] CHECK_INVERT = 8'h03;
  localparam int LANE_BITS  = 2 * DATA_BITS;

  // keys
  localparam int KEY_BITS    = 144;
  localparam int TAG_BITS    = 8;
  localparam int RESULT_BITS = 64;
  localparam int LEARN_BITS  = 96;
  localparam int DEST_BITS   = 16;
  localparam int INDEX_BITS  = 10;
  localparam int MAC_SOURCE_BIT = 60;

  typedef enum logic [1:0] {
    TYPE_MAC  = 2'd0,
    TYPE_IPV4 = 2'd1,
    TYPE_IPV6 = 2'd2,
    TYPE_EXACT = 2'd3
  } key_type_e;

  localparam int MAC_KEY_BITS   = 60;
  localparam int IPV4_KEY_BITS  = 44;
  localparam int IPV6_KEY_BITS  = 140;
  localparam int EXACT_KEY_BITS = 144;

  // entry fields in the 120 data bits
  localparam int F_VALID  = 0;
  localparam int F_TYPE   = 1;
  localparam int F_STATIC = 3;
  localparam int F_HIT    = 4;
  localparam int F_HALF   = 5;
  localparam int F_KEY    = 6;
  localparam int F_MAC_DEST    = F_KEY + MAC_KEY_BITS;
  localparam int F_AGED        = F_MAC_DEST + DEST_BITS;
  localparam int F_IPV4_INDEX  = F_KEY + IPV4_KEY_BITS;
  localparam int LOW_KEY_BITS  = DATA_BITS - F_KEY;
  localparam int HIGH_KEY_BITS = KEY_BITS - LOW_KEY_BITS;
  localparam int F_HIGH_INDEX  = F_KEY + HIGH_KEY_BITS;

  // repartition map
  localparam int MAP_ENTRIES    = 64;
  localparam int GROUP_HASH_BITS = 4;

  // result table
  localparam int RESULT_ENTRIES = 1024;
  localparam int RESULT_BANKS   = 4;

  // lookup latency from key edge to result edge
  localparam int LOOKUP_LATENCY = 14;

  // maintenance requests into a group
  typedef enum logic [2:0] {
    MNT_READ      = 3'd0,
    MNT_READ_RAW  = 3'd1,
    MNT_WRITE     = 3'd2,
    MNT_WRITE_RAW = 3'd3,
    MNT_SWEEP     = 3'd4,
    MNT_WRITE_IF  = 3'd5
  } mnt_op_e;

  // group events, one pulse each
  localparam int EVT_LEARN_ADDED    = 0;
  localparam int EVT_LEARN_UPDATED  = 1;
  localparam int EVT_LEARN_STATIC   = 2;
  localparam int EVT_BUCKET_FULL    = 3;
  localparam int EVT_REFRESH_DONE   = 4;
  localparam int EVT_REFRESH_DROP   = 5;
  localparam int EVT_CORRECTED      = 6;
  localparam int EVT_UNCORRECTABLE  = 7;
  localparam int EVT_AGED_OUT       = 8;
  localparam int EVT_SWEEP_PASS     = 9;
  localparam int EVENTS             = 10;

  // check-bit column of data bit j: the 8-bit values of weight 3, 5 and 7 in rising order
  function automatic logic [CHECK_BITS-1:0] hsiao_column(input int j);
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (count == j) begin
            return value[CHECK_BITS-1:0];
          end
          count++;
        end
      end
    end
    return '0;
  endfunction

endpackage
