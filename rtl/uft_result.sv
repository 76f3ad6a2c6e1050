// ----------------------------------------------------------------------------
// uft_result.sv : result table, result format and output registers
// ----------------------------------------------------------------------------

module uft_result
  import uft_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lookup read, stage 11
  input  logic                      table_read,
  input  logic [INDEX_BITS-1:0]     table_index,
  input  logic [1:0]                lookup_type,

  // merged response, stage 11 registers
  input  logic                      merged_hit,
  input  logic                      merged_error,
  input  logic                      merged_static,
  input  logic                      merged_age,
  input  logic [1:0]                merged_group,
  input  logic [BANK_BITS-1:0]      merged_bank,
  input  logic [ROW_BITS-1:0]       merged_row,
  input  logic [DEST_BITS-1:0]      merged_payload,

  // stage 13 of the delay line
  input  logic                      lookup_valid,
  input  logic [TAG_BITS-1:0]       lookup_tag,

  // command access
  input  logic                      cpu_request,
  input  logic                      cpu_write,
  input  logic [INDEX_BITS-1:0]     cpu_index,
  input  logic [RESULT_BITS-1:0]    cpu_write_data,
  output logic                      cpu_done,
  output logic [RESULT_BITS-1:0]    cpu_read_data,

  // result port
  output logic                      res_valid,
  output logic                      res_hit,
  output logic                      res_error,
  output logic [TAG_BITS-1:0]       res_tag,
  output logic [RESULT_BITS-1:0]    res_data
);

  localparam int BANK_ROW_BITS = $clog2(RESULT_ENTRIES / RESULT_BANKS);

  // ---------------------------------------------------------------------------
  // Stage 11 result-table access
  // ---------------------------------------------------------------------------

  // A command waits for a cycle without a lookup read, and one access at a
  // time is in flight until its data has been returned.
  logic                     cpu_grant;
  logic                     cpu_granted;
  logic [1:0]               access_bank;
  logic [BANK_ROW_BITS-1:0] access_row;

  assign cpu_grant   = cpu_request & ~table_read & ~cpu_granted & ~cpu_done;
  assign access_bank = cpu_grant ? cpu_index[INDEX_BITS-1 -: 2] : table_index[INDEX_BITS-1 -: 2];
  assign access_row  = cpu_grant ? cpu_index[BANK_ROW_BITS-1:0] : table_index[BANK_ROW_BITS-1:0];

  logic [RESULT_BANKS-1:0][RESULT_BITS-1:0] bank_data;

  for (genvar i = 0; i < RESULT_BANKS; i++) begin : g_bank
    uft_sram_256x64 u_bank (
      .clk        (clk),
      .enable     ((table_read | cpu_grant) & (access_bank == i)),
      .write      (cpu_grant & cpu_write),
      .address    (access_row),
      .write_data (cpu_write_data),
      .read_data  (bank_data[i])
    );
  end

  logic       read_pending;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      cpu_granted  <= 1'b0;
      cpu_done     <= 1'b0;
    end else begin
      read_pending <= table_read | (cpu_grant & ~cpu_write);
      cpu_granted  <= cpu_grant;
      cpu_done     <= cpu_granted;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= access_bank;
  end

  // ---------------------------------------------------------------------------
  // Stage 12 read register
  // ---------------------------------------------------------------------------

  // The macro drives unknown data after a cycle without a read, so the read
  // register loads only in the cycle after a read.
  logic [RESULT_BITS-1:0] read_word;
  logic                   read_clk;

  uft_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= bank_data[read_bank];
  end

  assign cpu_read_data = read_word;

  logic                 hit_12;
  logic                 error_12;
  logic                 mac_12;
  logic [DEST_BITS-1:0] dest_12;
  logic                 static_12;
  logic                 age_12;
  logic [1:0]           group_12;
  logic [BANK_BITS-1:0] bank_12;
  logic [ROW_BITS-1:0]  row_12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_12   <= 1'b0;
      error_12 <= 1'b0;
    end else begin
      hit_12   <= merged_hit;
      error_12 <= merged_error;
    end
  end

  always_ff @(posedge clk) begin
    mac_12    <= (lookup_type == TYPE_MAC);
    dest_12   <= merged_payload;
    static_12 <= merged_static;
    age_12    <= merged_age;
    group_12  <= merged_group;
    bank_12   <= merged_bank;
    row_12    <= merged_row;
  end

  // ---------------------------------------------------------------------------
  // Stage 13 format
  // ---------------------------------------------------------------------------

  logic [RESULT_BITS-1:0] mac_word;
  logic                   hit_13;
  logic                   error_13;
  logic [RESULT_BITS-1:0] data_13;

  assign mac_word = {32'd0, row_12, bank_12, group_12, age_12, static_12, dest_12};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_13   <= 1'b0;
      error_13 <= 1'b0;
    end else begin
      hit_13   <= hit_12;
      error_13 <= error_12;
    end
  end

  always_ff @(posedge clk) begin
    if (!hit_12) begin
      data_13 <= '0;
    end else if (mac_12) begin
      data_13 <= mac_word;
    end else begin
      data_13 <= read_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 14 output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
      res_error <= 1'b0;
    end else begin
      res_valid <= lookup_valid;
      res_hit   <= hit_13;
      res_error <= error_13;
    end
  end

  always_ff @(posedge clk) begin
    res_tag  <= lookup_tag;
    res_data <= data_13;
  end

endmodule
