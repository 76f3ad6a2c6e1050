// ----------------------------------------------------------------------------
// uft_merge.sv : merge of the four group responses
// ----------------------------------------------------------------------------

module uft_merge
  import uft_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // group response ports
  input  logic [GROUPS-1:0]                   rsp_valid,
  input  logic [GROUPS-1:0]                   rsp_hit,
  input  logic [GROUPS-1:0]                   rsp_error,
  input  logic [GROUPS-1:0]                   rsp_static,
  input  logic [GROUPS-1:0]                   rsp_age,
  input  logic [GROUPS-1:0][BANK_BITS-1:0]    rsp_bank,
  input  logic [GROUPS-1:0][ROW_BITS-1:0]     rsp_row,
  input  logic [GROUPS-1:0][DEST_BITS-1:0]    rsp_payload,

  // stage 10 of the delay line
  input  logic                                lookup_valid,
  input  logic [1:0]                          lookup_type,

  // result-table read, stage 11
  output logic                                table_read,
  output logic [INDEX_BITS-1:0]               table_index,

  // merged response, stage 11
  output logic                                merged_hit,
  output logic                                merged_error,
  output logic                                merged_static,
  output logic                                merged_age,
  output logic [1:0]                          merged_group,
  output logic [BANK_BITS-1:0]                merged_bank,
  output logic [ROW_BITS-1:0]                 merged_row,
  output logic [DEST_BITS-1:0]                merged_payload
);

  // ---------------------------------------------------------------------------
  // Stage 10 return registers
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]                return_valid;
  logic [GROUPS-1:0]                return_hit;
  logic [GROUPS-1:0]                return_error;
  logic [GROUPS-1:0]                return_static;
  logic [GROUPS-1:0]                return_age;
  logic [GROUPS-1:0][BANK_BITS-1:0] return_bank;
  logic [GROUPS-1:0][ROW_BITS-1:0]  return_row;
  logic [GROUPS-1:0][DEST_BITS-1:0] return_payload;
  logic [GROUPS-1:0]                return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= rsp_valid;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_return

    uft_clock_gate u_gate_return (
      .clk       (clk),
      .enable    (rsp_valid[g]),
      .scan_en   (scan_en),
      .gated_clk (return_clk[g])
    );

    logic                 hit;
    logic                 error;
    logic                 entry_static;
    logic                 age;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [DEST_BITS-1:0] payload;

    always_ff @(posedge return_clk[g]) begin
      hit          <= rsp_hit[g];
      error        <= rsp_error[g];
      entry_static <= rsp_static[g];
      age          <= rsp_age[g];
      bank         <= rsp_bank[g];
      row          <= rsp_row[g];
      payload      <= rsp_payload[g];
    end

    assign return_hit[g]     = hit;
    assign return_error[g]   = error;
    assign return_static[g]  = entry_static;
    assign return_age[g]     = age;
    assign return_bank[g]    = bank;
    assign return_row[g]     = row;
    assign return_payload[g] = payload;

  end

  // ---------------------------------------------------------------------------
  // Stage 11 merge
  // ---------------------------------------------------------------------------

  // Only the group that took the lookup answers, so the merge is an AND-OR of
  // the four returns qualified by their own valid.
  logic                 hit;
  logic                 error;
  logic                 entry_static;
  logic                 age;
  logic [1:0]           group;
  logic [BANK_BITS-1:0] bank;
  logic [ROW_BITS-1:0]  row;
  logic [DEST_BITS-1:0] payload;

  always_comb begin
    hit          = 1'b0;
    error        = 1'b0;
    entry_static = 1'b0;
    age          = 1'b0;
    group        = '0;
    bank         = '0;
    row          = '0;
    payload      = '0;
    for (int g = 0; g < GROUPS; g++) begin
      hit          = hit          | (return_valid[g] & return_hit[g]);
      error        = error        | (return_valid[g] & return_error[g]);
      entry_static = entry_static | (return_valid[g] & return_static[g]);
      age          = age          | (return_valid[g] & return_age[g]);
      group        = group        | ({2{return_valid[g]}} & g[1:0]);
      bank         = bank         | ({BANK_BITS{return_valid[g]}} & return_bank[g]);
      row          = row          | ({ROW_BITS{return_valid[g]}} & return_row[g]);
      payload      = payload      | ({DEST_BITS{return_valid[g]}} & return_payload[g]);
    end
  end

  // result-table address
  assign table_read  = lookup_valid & hit & (lookup_type != TYPE_MAC);
  assign table_index = payload[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_hit   <= 1'b0;
      merged_error <= 1'b0;
    end else begin
      merged_hit   <= lookup_valid & hit;
      merged_error <= lookup_valid & error;
    end
  end

  always_ff @(posedge clk) begin
    merged_static  <= entry_static;
    merged_age     <= age;
    merged_group   <= group;
    merged_bank    <= bank;
    merged_row     <= row;
    merged_payload <= payload;
  end

endmodule
