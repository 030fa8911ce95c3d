// Four-state reset harness

`timescale 1ns/1ps

module four_state_tb;

  localparam int FUNCTIONAL = 0;
  localparam int SHIFT = 1;

  // Clocks, resets and scan
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Control outputs
  logic         hdl_ready;
  logic         dsp_valid;
  logic         dsp_last;
  logic         dsp_error;
  logic         ret_ready;
  logic         axi_arvalid;
  logic         axi_rready;
  logic         upl_req_ready;
  logic         upl_ack_ready;
  logic         ring_out_valid;

  // Data outputs
  logic [255:0] dsp_data;
  logic [63:0]  dsp_header;
  logic [7:0]   dsp_entry;
  logic [39:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [47:0]  ring_out_data;

  real clk_half_ns;
  real ring_half_ns;
  real shift_period_ns;
  int  reset_cycles;
  int  ring_reset_cycles;
  int  run_cycles;
  int  shift_cycles;
  int  phase = FUNCTIONAL;
  int  ring_cycle = 0;
  bit  running = 1'b0;

  // Every input rests at a legal idle value
  spc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdl_valid      (1'b0),
    .hdl_ready      (hdl_ready),
    .hdl_addr       ('0),
    .hdl_prefetch   (1'b0),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (1'b1),
    .dsp_data       (dsp_data),
    .dsp_header     (dsp_header),
    .dsp_entry      (dsp_entry),
    .dsp_last       (dsp_last),
    .dsp_error      (dsp_error),
    .ret_valid      (1'b0),
    .ret_ready      (ret_ready),
    .ret_entry      ('0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (),
    .axi_arsize     (),
    .axi_arburst    (),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      ('0),
    .axi_rid        ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .upl_req_valid  (1'b0),
    .upl_req_ready  (upl_req_ready),
    .upl_req_addr   ('0),
    .upl_ack_valid  (1'b0),
    .upl_ack_ready  (upl_ack_ready),
    .upl_ack_addr   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd5),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    wait (running);
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    wait (running);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // Count ring edges
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Report the ring output once each edge has settled
  always @(negedge ring_clk) begin
    if (phase == FUNCTIONAL && ring_cycle > 0) begin
      $display("RING %0d ring_rst_n=%b ring_out_valid=%b data_known=%b", ring_cycle, ring_rst_n, ring_out_valid,
               !$isunknown(ring_out_data));
    end
  end

  // Reset each domain, run idle, then shift
  initial begin
    real clk_period_ns;
    real ring_period_ns;
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || !$value$plusargs("ring_period_ns=%f", ring_period_ns)
        || !$value$plusargs("shift_period_ns=%f", shift_period_ns)
        || !$value$plusargs("reset_cycles=%d", reset_cycles)
        || !$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)
        || !$value$plusargs("run_cycles=%d", run_cycles) || !$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("FOUR ERROR a plusarg is missing");
      $finish;
    end
    clk_half_ns = clk_period_ns / 2.0;
    ring_half_ns = ring_period_ns / 2.0;
    running = 1'b1;

    fork
      begin
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
      end
    join_none

    // Report the core outputs once each edge has settled
    for (int cycle = 1; cycle <= reset_cycles + run_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $display("CORE %0d rst_n=%b hdl_ready=%b dsp_valid=%b dsp_last=%b dsp_error=%b ret_ready=%b axi_arvalid=%b axi_rready=%b upl_req_ready=%b upl_ack_ready=%b data_known=%b",
               cycle, rst_n, hdl_ready, dsp_valid, dsp_last, dsp_error, ret_ready, axi_arvalid, axi_rready,
               upl_req_ready, upl_ack_ready, !$isunknown({dsp_data, dsp_header, dsp_entry, axi_araddr, axi_arid}));
      if (cycle == reset_cycles) begin
        rst_n = 1'b1;
      end
    end

    // Shift with both clocks at the shift period
    phase = SHIFT;
    scan_en = 1'b1;
    clk_half_ns = shift_period_ns / 2.0;
    ring_half_ns = shift_period_ns / 2.0;
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d scan_out=%b", cycle, scan_out);
    end
    $display("FOUR DONE");
    $finish;
  end

endmodule
