// ----------------------------------------------------------------------------
// uft_ahb_master.svh : AHB-Lite single transfer for the unit benches
// ----------------------------------------------------------------------------

// Included inside a bench module that declares hclk and the ahb_* signals.
task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
  @(negedge hclk);
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_haddr = address;
  ahb_hwrite = write;
  @(negedge hclk);
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwdata = wdata;
  while (ahb_hreadyout !== 1'b1) @(negedge hclk);
  rdata = ahb_hrdata;
  error = ahb_hresp;
  @(posedge hclk);
endtask
