// ----------------------------------------------------------------------------
// uft_ecc_decode_tb.sv : unit test of the SEC-DED decoder
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module uft_ecc_decode_tb;

  localparam int MAX_VECTORS = 2048;
  localparam int ROW_BITS    = 4 + 120 + 128;

  logic [127:0] word;
  logic [119:0] data;
  logic         corrected;
  logic         uncorrectable;

  uft_ecc_decode dut (
    .word          (word),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  logic [ROW_BITS-1:0] vectors [MAX_VECTORS];

  int count;
  int failures;
  int clean_words;
  int corrected_words;
  int uncorrectable_words;

  task automatic apply(input logic [127:0] stored, input logic [119:0] expected_data,
                       input logic expected_corrected, input logic expected_uncorrectable,
                       input string label);
    word = stored;
    #1;
    if (corrected !== expected_corrected || uncorrectable !== expected_uncorrectable ||
        (!expected_uncorrectable && data !== expected_data)) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH %s word %032h: data %030h corrected %b uncorrectable %b, expected %030h %b %b",
                 label, stored, data, corrected, uncorrectable,
                 expected_data, expected_corrected, expected_uncorrectable);
      end
    end
  endtask

  initial begin
    string path;
    logic [3:0] flags;

    // vector file
    path = "tests/cases/ecc_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = {4'hF, {(ROW_BITS - 4){1'b0}}};
    end
    $readmemh(path, vectors);

    // every vector
    count = 0;
    for (int i = 0; i < MAX_VECTORS; i++) begin
      flags = vectors[i][ROW_BITS-1 -: 4];
      if (flags == 4'hF) begin
        break;
      end
      apply(vectors[i][127:0], vectors[i][247:128], flags[0], flags[1], $sformatf("vector %0d", i));
      count++;
      case (flags)
        4'h0: clean_words++;
        4'h1: corrected_words++;
        default: uncorrectable_words++;
      endcase
    end

    // the two stuck words, whatever the file holds
    apply('0, '0, 1'b0, 1'b1, "all-zero");
    apply('1, '1, 1'b0, 1'b1, "all-one");

    if (count < 100 || clean_words == 0 || corrected_words == 0 || uncorrectable_words == 0) begin
      $display("MISMATCH vector file %s holds %0d usable vectors", path, count);
      failures++;
    end

    $display("ecc decode: %0d vectors (%0d clean, %0d corrected, %0d uncorrectable), %0d failures",
             count, clean_words, corrected_words, uncorrectable_words, failures);
    if (failures != 0) begin
      $fatal(1, "UNIT FAIL uft_ecc_decode");
    end
    $display("UNIT PASS uft_ecc_decode");
    $finish;
  end

endmodule
