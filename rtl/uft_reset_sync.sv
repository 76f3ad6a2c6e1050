// ----------------------------------------------------------------------------
// uft_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module uft_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  // the only asynchronous reset in the design; both stages stay off the scan chains
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode lets the pin release the logic directly, so capture controls
  // it. An OR is used in place of a mux because stage2 is already low
  // whenever the pin is, and a mux gains a consensus term that carries the
  // raw reset past the synchronizer with test_mode at 0.
  assign sync_reset_n = stage2 | (test_mode & async_reset_n);

endmodule
