// ----------------------------------------------------------------------------
// uft_hit_select.sv : bank priority and response registers
// ----------------------------------------------------------------------------

module uft_hit_select
  import uft_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // lookup at stage 8
  input  logic                             lookup_valid,
  input  logic                             lookup_read,
  input  logic                             lookup_source,

  // bank flags at stage 8
  input  logic [BANKS_PER_GROUP-1:0]       hit,
  input  logic [BANKS_PER_GROUP-1:0]       entry_static,
  input  logic [BANKS_PER_GROUP-1:0]       age,
  input  logic [BANKS_PER_GROUP-1:0]       error,
  input  logic [BANKS_PER_GROUP*DEST_BITS-1:0] payload,
  input  logic [PAIRS*ROW_BITS-1:0]        rows,

  // response
  output logic                             rsp_valid,
  output logic                             rsp_hit,
  output logic                             rsp_error,
  output logic                             rsp_static,
  output logic                             rsp_age,
  output logic [BANK_BITS-1:0]             rsp_bank,
  output logic [ROW_BITS-1:0]              rsp_row,
  output logic [DEST_BITS-1:0]             rsp_payload,

  // MAC source hit on a dynamic entry with hit bit 0
  output logic                             refresh_request
);

  // lowest-numbered hit
  logic [BANKS_PER_GROUP-1:0] candidate;
  logic [BANKS_PER_GROUP-1:0] select;

  assign candidate = hit & {BANKS_PER_GROUP{lookup_read}};

  always_comb begin
    for (int b = 0; b < BANKS_PER_GROUP; b++) begin
      select[b] = candidate[b];
      for (int lower = 0; lower < b; lower++) begin
        select[b] = select[b] & ~candidate[lower];
      end
    end
  end

  // one-hot mux
  logic                 any_hit;
  logic                 selected_static;
  logic                 selected_age;
  logic [BANK_BITS-1:0] selected_bank;
  logic [ROW_BITS-1:0]  selected_row;
  logic [DEST_BITS-1:0] selected_payload;

  always_comb begin
    any_hit          = |candidate;
    selected_static  = |(select & entry_static);
    selected_age     = |(select & age);
    selected_bank    = '0;
    selected_row     = '0;
    selected_payload = '0;
    for (int b = 0; b < BANKS_PER_GROUP; b++) begin
      selected_bank    = selected_bank | ({BANK_BITS{select[b]}} & BANK_BITS'(b));
      selected_row     = selected_row | ({ROW_BITS{select[b]}} & rows[(b/2)*ROW_BITS +: ROW_BITS]);
      selected_payload = selected_payload | ({DEST_BITS{select[b]}} & payload[b*DEST_BITS +: DEST_BITS]);
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid       <= 1'b0;
      rsp_hit         <= 1'b0;
      rsp_error       <= 1'b0;
      refresh_request <= 1'b0;
    end else begin
      rsp_valid       <= lookup_valid;
      rsp_hit         <= lookup_valid & any_hit;
      rsp_error       <= lookup_valid & lookup_read & (|error);
      refresh_request <= lookup_valid & lookup_source & any_hit & ~selected_static & ~selected_age;
    end
  end

  always_ff @(posedge clk) begin
    rsp_static  <= selected_static;
    rsp_age     <= selected_age;
    rsp_bank    <= selected_bank;
    rsp_row     <= selected_row;
    rsp_payload <= selected_payload;
  end

endmodule
