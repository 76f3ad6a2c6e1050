// ----------------------------------------------------------------------------
// uft_ahb.sv : AHB-Lite slave and fabric-side registers
// ----------------------------------------------------------------------------

module uft_ahb
  import uft_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   fabric_reset_n,
  input  logic                   scan_en,

  // AHB-Lite slave
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq,

  // core side, asynchronous here
  input  logic                   core_in_reset,
  input  logic                   acknowledge_toggle,
  input  logic                   init_done,
  input  logic                   ecc_alarm,
  input  logic [2*WORD_BITS-1:0] read_data,
  input  logic                   status_error,
  input  logic                   status_corrected,
  input  logic                   status_uncorrectable,
  input  logic                   status_refused,

  // held command words
  output logic                   request_toggle,
  output logic [4:0]             held_command,
  output logic [13:0]            held_address,
  output logic [2*WORD_BITS-1:0] held_write_data
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [4:0] WORD_ID         = 5'd0;
  localparam logic [4:0] WORD_STATUS     = 5'd1;
  localparam logic [4:0] WORD_COMMAND    = 5'd2;
  localparam logic [4:0] WORD_ADDRESS    = 5'd3;
  localparam logic [4:0] WORD_WDATA      = 5'd4;
  localparam logic [4:0] WORD_RDATA      = 5'd12;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd20;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd21;
  localparam int         DATA_WORDS      = 8;

  localparam logic [31:0] ID_VALUE = 32'h5546_5401;

  // ---------------------------------------------------------------------------
  // Core status synchronizers
  // ---------------------------------------------------------------------------

  // The core's status levels are tracked through a fabric reset, so that the
  // first transfer after ahb_hresetn rises already sees the true state. The
  // core alone owns them.
  logic core_reset_seen;
  logic acknowledge_sync;
  logic acknowledge_late;
  logic acknowledge_seen;
  logic init_done_seen;
  logic ecc_alarm_seen;

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk      (hclk),
    .reset_n  (1'b1),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_acknowledge (
    .clk      (hclk),
    .reset_n  (hresetn),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_init_done (
    .clk      (hclk),
    .reset_n  (1'b1),
    .async_in (init_done),
    .sync_out (init_done_seen)
  );

  uft_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_ecc_alarm (
    .clk      (hclk),
    .reset_n  (1'b1),
    .async_in (ecc_alarm),
    .sync_out (ecc_alarm_seen)
  );

  // The acknowledge takes two stages more than the core reset status. rst_n
  // raises the status at once and clears the acknowledge at the next clk
  // edge, so with one edge of path skew and one late first stage the status
  // can still be two edges behind. An acknowledge that a core reset cleared
  // then arrives no earlier than the status, and command_done refuses it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge_late <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_late <= acknowledge_sync;
      acknowledge_seen <= acknowledge_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic        busy;
  logic        command_pending;
  logic        transfer;
  logic [4:0]  word;
  logic        mapped;
  logic        read_only;
  logic        held_word;
  logic        rdata_word;
  logic        refused;

  assign transfer   = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word       = ahb_haddr[6:2];
  assign mapped     = (ahb_haddr[15:7] == '0) & (word <= WORD_IRQ_ENABLE);
  assign rdata_word = (word >= WORD_RDATA) & (word < WORD_IRQ_STATUS);
  assign read_only  = (word == WORD_ID) | (word == WORD_STATUS) | rdata_word;
  assign held_word  = (word >= WORD_COMMAND) & (word < WORD_RDATA);

  // A COMMAND write in its data phase counts as busy already, because busy
  // is only set when that data phase ends.
  assign refused = (ahb_hsize != 3'b010)
                 | (ahb_haddr[1:0] != 2'b00)
                 | ~mapped
                 | (ahb_hwrite & read_only)
                 | ((busy | command_pending) & ((ahb_hwrite & held_word) | (~ahb_hwrite & rdata_word)))
                 | (core_reset_seen & ((ahb_hwrite & (word == WORD_COMMAND)) | (~ahb_hwrite & rdata_word)));

  // ---------------------------------------------------------------------------
  // Data phase and response
  // ---------------------------------------------------------------------------

  // Reads take one wait state, so the read data always reflects a write that
  // ends in the same cycle as the read address phase.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_ERROR
  } phase_e;

  phase_e      phase;
  logic        write_pending;
  logic [4:0]  phase_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase           <= PHASE_IDLE;
      write_pending   <= 1'b0;
      command_pending <= 1'b0;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
    end else begin
      write_pending   <= transfer & ~refused & ahb_hwrite;
      command_pending <= transfer & ~refused & ahb_hwrite & (word == WORD_COMMAND);
      if (phase == PHASE_ERROR) begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (phase == PHASE_READ) begin
        phase         <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end else if (transfer & refused) begin
        phase         <= PHASE_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (transfer & ~ahb_hwrite) begin
        phase         <= PHASE_READ;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_word <= word;
    end
  end

  // ---------------------------------------------------------------------------
  // Held command words
  // ---------------------------------------------------------------------------

  logic [DATA_WORDS-1:0] data_clk;

  for (genvar i = 0; i < DATA_WORDS; i++) begin : g_write_data

    uft_clock_gate u_gate_write_data (
      .clk       (hclk),
      .enable    (write_pending & (phase_word == WORD_WDATA + 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (data_clk[i])
    );

    logic [31:0] data_word;

    always_ff @(posedge data_clk[i]) begin
      data_word <= ahb_hwdata;
    end

    assign held_write_data[32*i +: 32] = data_word;

  end

  always_ff @(posedge hclk) begin
    if (command_pending) begin
      held_command <= ahb_hwdata[4:0];
    end
    if (write_pending & (phase_word == WORD_ADDRESS)) begin
      held_address <= ahb_hwdata[13:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Request toggle and busy
  // ---------------------------------------------------------------------------

  logic command_done;
  logic irq_done;
  logic [1:0] irq_enable;

  assign command_done = busy & ~core_reset_seen & (acknowledge_seen == request_toggle);

  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset_seen) begin
      busy <= 1'b0;
    end else if (command_pending) begin
      busy <= 1'b1;
    end else if (command_done) begin
      busy <= 1'b0;
    end
  end

  // A fabric reset clears the request one hclk edge after the registered
  // reset that crosses with it has left, so the cleared request reaches the
  // core at least 1.6 ns behind that reset, whatever the skew of the two
  // crossings. The request does not toggle at the edge where the reset starts.
  always_ff @(posedge hclk) begin
    if (!fabric_reset_n || core_reset_seen) begin
      request_toggle <= 1'b0;
    end else if (command_pending & hresetn) begin
      request_toggle <= ~request_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt registers
  // ---------------------------------------------------------------------------

  logic irq_status_write;
  logic irq_enable_write;

  assign irq_status_write = write_pending & (phase_word == WORD_IRQ_STATUS);
  assign irq_enable_write = write_pending & (phase_word == WORD_IRQ_ENABLE);

  // a completion in the same cycle as a clear is kept
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_done   <= 1'b0;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      if (command_done) begin
        irq_done <= 1'b1;
      end else if (irq_status_write & ahb_hwdata[0]) begin
        irq_done <= 1'b0;
      end
      if (irq_enable_write) begin
        irq_enable <= ahb_hwdata[1:0];
      end
      irq <= |({ecc_alarm_seen, irq_done} & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Core results are read only while no command runs and the core is out of
  // reset, when they are stable.
  logic        core_stable;
  logic [31:0] read_value;

  assign core_stable = ~busy & ~core_reset_seen;

  always_comb begin
    read_value = '0;
    unique case (phase_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = {25'd0,
                                         core_stable & status_refused,
                                         core_stable & status_uncorrectable,
                                         core_stable & status_corrected,
                                         core_stable & status_error,
                                         init_done_seen,
                                         core_reset_seen,
                                         busy};
      WORD_IRQ_STATUS: read_value = {30'd0, ecc_alarm_seen, irq_done};
      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      default: begin
        for (int i = 0; i < DATA_WORDS; i++) begin
          if (phase_word == WORD_RDATA + 5'(i)) begin
            read_value = read_data[32*i +: 32];
          end
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (phase == PHASE_READ) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
