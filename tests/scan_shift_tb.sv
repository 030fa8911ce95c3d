// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  pattern [MAX_CYCLES];
  string              pattern_file;
  int                 cycles;
  real                period_ns;

  // Functional inputs rest at zero, resets are held and scan_en stays high
  spc dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .hdl_valid      (1'b0),
    .hdl_ready      (),
    .hdl_addr       ('0),
    .hdl_prefetch   (1'b0),
    .dsp_valid      (),
    .dsp_ready      (1'b0),
    .dsp_data       (),
    .dsp_header     (),
    .dsp_entry      (),
    .dsp_last       (),
    .dsp_error      (),
    .ret_valid      (1'b0),
    .ret_ready      (),
    .ret_entry      ('0),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arid       (),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      ('0),
    .axi_rid        ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .upl_req_valid  (1'b0),
    .upl_req_ready  (),
    .upl_req_addr   ('0),
    .upl_ack_valid  (1'b0),
    .upl_ack_ready  (),
    .upl_ack_addr   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   ('0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift cycles of the given period
  // Within a cycle scan_in changes at 0, clk rises at 30%, ring_clk at 60% and scan_out is read at 90%. The two
  // clocks are apart, so a chain that crossed from one to the other would lose a stage and show a wrong length.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("period_ns=%f", period_ns)) begin
      $display("SHIFT ERROR missing +pattern, +cycles or +period_ns");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(0.3 * period_ns) clk = 1'b1;
      #(0.2 * period_ns) clk = 1'b0;
      #(0.1 * period_ns) ring_clk = 1'b1;
      #(0.2 * period_ns) ring_clk = 1'b0;
      #(0.1 * period_ns) $display("SHIFT %0d %b", cycle, scan_out);
      #(0.1 * period_ns);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
