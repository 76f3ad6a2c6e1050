// ----------------------------------------------------------------------------
// uft_ecc_encode.sv : Hsiao check byte for one table word
// ----------------------------------------------------------------------------

module uft_ecc_encode
  import uft_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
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

  logic [CHECK_BITS-1:0] check;

  always_comb begin
    for (int i = 0; i < CHECK_BITS; i++) begin
      check[i] = ^(data & CHECK_MASK[i]);
    end
  end

  assign word = {check ^ CHECK_INVERT, data};

endmodule
