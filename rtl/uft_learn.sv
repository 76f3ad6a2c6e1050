// ----------------------------------------------------------------------------
// uft_learn.sv : learn port, learn FIFO and learn hash
// ----------------------------------------------------------------------------

module uft_learn
  import uft_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     init_done,
  input  logic [2*MAP_ENTRIES-1:0] map_groups,

  // learn port
  input  logic                     lrn_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LEARN_BITS-1:0]    lrn_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     lrn_ready,

  // to the dispatch
  output logic                     learn_valid,
  output logic [MAC_KEY_BITS-1:0]  learn_key,
  output logic [DEST_BITS-1:0]     learn_dest,
  output logic [1:0]               learn_group,
  output logic [8*PAIRS-1:0]       learn_rows,
  input  logic                     learn_accept
);

  localparam int DEPTH         = 4;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int ENTRY_BITS    = MAC_KEY_BITS + DEST_BITS;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic                  input_valid;
  logic [ENTRY_BITS-1:0] input_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lrn_valid & lrn_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_entry <= lrn_data[ENTRY_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [DEPTH-1:0]                 entry_clk;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS:0]            count;
  logic [POINTER_BITS:0]            count_next;
  logic                             fifo_empty;
  logic                             pop;

  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_load;

  assign fifo_empty = (count == '0);
  assign head_load  = ~head_valid | learn_accept;
  assign pop        = head_load & ~fifo_empty;
  assign count_next = count + input_valid - pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    uft_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (input_valid & (write_pointer == i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= input_entry;
    end

    assign entries[i] = entry;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + input_valid;
      read_pointer  <= read_pointer + pop;
      count         <= count_next;
    end
  end

  // Ready is registered, so it must leave room for the learn already in the
  // input register and for one more taken at the next edge. The core reset
  // is asserted asynchronously and takes ready down at once, so that no
  // learn is taken at the first edge of the reset.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done & (count_next + (POINTER_BITS+1)'(lrn_valid & lrn_ready) < (POINTER_BITS+1)'(DEPTH));
    end
  end

  assign lrn_ready = ready_q & rst_n;

  // ---------------------------------------------------------------------------
  // Learn hash, stages 2 and 3
  // ---------------------------------------------------------------------------

  // The head of the FIFO is registered ahead of the hash, so the read mux and
  // the CRC trees fall in different cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= ~fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= entries[read_pointer];
    end
  end

  uft_hash #(
    .KEY_WIDTH (MAC_KEY_BITS),
    .SIDE_BITS (DEST_BITS)
  ) u_hash (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (learn_accept),
    .in_valid   (head_valid),
    .in_type    (TYPE_MAC),
    .in_key     (head[MAC_KEY_BITS-1:0]),
    .in_side    (head[ENTRY_BITS-1:MAC_KEY_BITS]),
    .map_groups (map_groups),
    .out_valid  (learn_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_select (),
    .out_type   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_key    (learn_key),
    .out_side   (learn_dest),
    .out_group  (learn_group),
    .out_rows   (learn_rows)
  );

endmodule
