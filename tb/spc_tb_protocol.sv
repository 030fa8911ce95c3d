// Port protocol assertions

`timescale 1ns/1ps

module spc_tb_protocol (
  input logic         clk,
  input logic         ring_clk,
  input logic         core_checks,
  input logic         known_checks,
  input logic         ring_known_checks,

  input logic         hdl_ready,
  input logic         dsp_valid,
  input logic         dsp_ready,
  input logic [255:0] dsp_data,
  input logic [63:0]  dsp_header,
  input logic [7:0]   dsp_entry,
  input logic         dsp_last,
  input logic         dsp_error,
  input logic         ret_ready,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [39:0]  axi_araddr,
  input logic [2:0]   axi_arid,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_rready,
  input logic         upl_req_ready,
  input logic         upl_ack_ready,
  input logic         ring_out_valid,
  input logic [47:0]  ring_out_data
);

  // Read address held until accepted
  ar_held: assert property (@(posedge clk) disable iff (!core_checks)
    axi_arvalid && !axi_arready |=> axi_arvalid && $stable({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}))
    else spc_model::fail("axi_arvalid dropped or the AR payload changed before axi_arready");

  // Read address fields fixed by the burst format
  ar_format: assert property (@(posedge clk) disable iff (!core_checks)
    axi_arvalid |-> axi_arlen == 8'd4 && axi_arsize == 3'd5 && axi_arburst == 2'd1 && axi_araddr[7:0] == 8'd0)
    else spc_model::fail("AR burst is not len 4, size 5, INCR at a 256-byte boundary");

  // Dispatch beat held until accepted
  dispatch_held: assert property (@(posedge clk) disable iff (!core_checks)
    dsp_valid && !dsp_ready |=> dsp_valid && $stable({dsp_data, dsp_header, dsp_entry, dsp_last, dsp_error}))
    else spc_model::fail("dsp_valid dropped or the dispatch payload changed before dsp_ready");

  // Control outputs known once reset has acted
  controls_known: assert property (@(posedge clk) disable iff (!known_checks)
    !$isunknown({hdl_ready, dsp_valid, ret_ready, axi_arvalid, axi_rready, upl_req_ready, upl_ack_ready}))
    else spc_model::fail("a control output is unknown after reset");

  dispatch_known: assert property (@(posedge clk) disable iff (!known_checks)
    dsp_valid |-> !$isunknown({dsp_data, dsp_header, dsp_entry, dsp_last, dsp_error}))
    else spc_model::fail("dispatch payload unknown while dsp_valid is high");

  ar_known: assert property (@(posedge clk) disable iff (!known_checks)
    axi_arvalid |-> !$isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst}))
    else spc_model::fail("AR payload unknown while axi_arvalid is high");

  ring_known: assert property (@(posedge ring_clk) disable iff (!ring_known_checks)
    !$isunknown(ring_out_valid) && (!ring_out_valid || !$isunknown(ring_out_data)))
    else spc_model::fail("ring output unknown after the ring reset");

endmodule
