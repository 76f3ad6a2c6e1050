// ----------------------------------------------------------------------------
// uft_ecc_decode.sv : Hsiao syndrome and single-bit correction
// ----------------------------------------------------------------------------

module uft_ecc_decode
  import uft_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  // data bits feeding each check bit
  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] check_masks();
    logic [CHECK_BITS-1:0] column;
    check_masks = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      column = hsiao_column(j);
      for (int i = 0; i < CHECK_BITS; i++) begin
        check_masks[i][j] = column[i];
      end
    end
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] CHECK_MASK = check_masks();

  // check column of each data bit
  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] data_columns();
    for (int j = 0; j < DATA_BITS; j++) begin
      data_columns[j] = hsiao_column(j);
    end
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMN = data_columns();

  logic [DATA_BITS-1:0]  stored_data;
  logic [CHECK_BITS-1:0] stored_check;
  logic [CHECK_BITS-1:0] syndrome;

  assign stored_data  = word[DATA_BITS-1:0];
  assign stored_check = word[WORD_BITS-1:DATA_BITS] ^ CHECK_INVERT;

  // syndrome
  always_comb begin
    for (int i = 0; i < CHECK_BITS; i++) begin
      syndrome[i] = stored_check[i] ^ (^(stored_data & CHECK_MASK[i]));
    end
  end

  // flip the data bit whose column matches
  always_comb begin
    for (int j = 0; j < DATA_BITS; j++) begin
      data[j] = stored_data[j] ^ (syndrome == COLUMN[j]);
    end
  end

  // Every odd-weight syndrome is a data column (weight 3, 5, 7) or a single
  // check bit (weight 1), so parity alone tells a correctable error.
  assign corrected     = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
