// Program data bank, 256 x 256 from two 256 x 128 macros

module spc_sram_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Upper half
  fakeram_256x128 u_macro_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

  // Lower half
  fakeram_256x128 u_macro_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

endmodule
