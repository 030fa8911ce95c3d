// Program data bank, 256 x 256 from two 256 x 128 macros

module spc_sram_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic high_clk;
  logic low_clk;

  // Clock each macro only in cycles that access the bank
  // The layout sizes the gate like a clock buffer, because it stands in for the tree's last buffer to the pin.
  spc_clock_gate u_clock_gate_high (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  spc_clock_gate u_clock_gate_low (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  // Upper half
  fakeram_256x128 u_macro_high (
    .clk     (high_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

  // Lower half
  fakeram_256x128 u_macro_low (
    .clk     (low_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

endmodule
