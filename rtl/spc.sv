// Shader program cache

module spc #(
  parameter int UPLOAD_WINDOW_ENTRIES = 32
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Handle port
  input  logic         hdl_valid,
  output logic         hdl_ready,
  input  logic [39:8]  hdl_addr,
  input  logic         hdl_prefetch,

  // Dispatch port
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [255:0] dsp_data,
  output logic [63:0]  dsp_header,
  output logic [7:0]   dsp_entry,
  output logic         dsp_last,
  output logic         dsp_error,

  // Retire port
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [7:0]   ret_entry,

  // AXI4 read address channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [2:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI4 read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [2:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Upload port
  input  logic         upl_req_valid,
  output logic         upl_req_ready,
  input  logic [39:8]  upl_req_addr,
  input  logic         upl_ack_valid,
  output logic         upl_ack_ready,
  input  logic [39:8]  upl_ack_addr,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WINDOW = UPLOAD_WINDOW_ENTRIES;

  // Core reset
  logic rst_n_synced;
  logic core_reset;

  spc_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n_synced;
  end

  // Lookup to output and miss engine
  logic                  cache_ready;
  logic [255:0]          entry_pending;
  logic                  queue_push;
  logic [7:0]            queue_entry;
  logic                  queue_wait;
  logic [4:0]            queue_free;
  logic                  fetch_push;
  logic [7:0]            fetch_entry;
  logic [39:8]           fetch_addr;
  logic [3:0]            fetch_free;
  logic                  fill_done;
  logic [7:0]            fill_entry;
  logic [39:8]           fill_addr;
  logic                  fill_error;
  logic [WINDOW-1:0]     window_valid;
  logic [WINDOW-1:0][31:0] window_addr;
  logic                  upload_start;
  logic [39:8]           upload_start_addr;

  // Miss engine to output
  logic                  fill_write_valid;
  logic                  fill_write_ready;
  logic [2:0]            fill_write_target;
  logic [7:0]            fill_write_entry;
  logic [255:0]          fill_write_data;
  logic [63:0]           fill_write_header;
  logic [255:0]          entry_error;

  // Events and registers
  logic                  hint_enable;
  logic                  event_draw;
  logic                  event_hint;
  logic                  event_hit;
  logic                  event_miss;
  logic                  event_hint_drop;
  logic                  event_replay;
  logic                  event_upload;
  logic                  event_retire;
  logic                  event_fetch;
  logic                  event_refetch;
  logic                  event_program;
  logic                  error_stray_retire;
  logic                  error_stray_ack;
  logic                  error_axi;
  logic                  error_stray_beat;

  // Lookup pipeline, reference counts and upload window
  spc_lookup #(
    .WINDOW (WINDOW)
  ) u_lookup (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .hdl_valid          (hdl_valid),
    .hdl_ready          (hdl_ready),
    .hdl_addr           (hdl_addr),
    .hdl_prefetch       (hdl_prefetch),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_entry          (ret_entry),
    .upl_req_valid      (upl_req_valid),
    .upl_req_ready      (upl_req_ready),
    .upl_req_addr       (upl_req_addr),
    .upl_ack_valid      (upl_ack_valid),
    .upl_ack_ready      (upl_ack_ready),
    .upl_ack_addr       (upl_ack_addr),
    .cache_ready        (cache_ready),
    .entry_pending      (entry_pending),
    .queue_push         (queue_push),
    .queue_entry        (queue_entry),
    .queue_wait         (queue_wait),
    .queue_free         (queue_free),
    .fetch_push         (fetch_push),
    .fetch_entry        (fetch_entry),
    .fetch_addr         (fetch_addr),
    .fetch_free         (fetch_free),
    .fill_done          (fill_done),
    .fill_entry         (fill_entry),
    .fill_addr          (fill_addr),
    .fill_error         (fill_error),
    .window_valid       (window_valid),
    .window_addr        (window_addr),
    .upload_start       (upload_start),
    .upload_start_addr  (upload_start_addr),
    .hint_enable        (hint_enable),
    .event_draw         (event_draw),
    .event_hint         (event_hint),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_hint_drop    (event_hint_drop),
    .event_replay       (event_replay),
    .event_upload       (event_upload),
    .event_retire       (event_retire),
    .error_stray_retire (error_stray_retire),
    .error_stray_ack    (error_stray_ack)
  );

  // Miss engine
  spc_miss #(
    .WINDOW (WINDOW)
  ) u_miss (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cache_ready       (cache_ready),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .fetch_push        (fetch_push),
    .fetch_entry       (fetch_entry),
    .fetch_addr        (fetch_addr),
    .fetch_free        (fetch_free),
    .fill_done         (fill_done),
    .fill_entry        (fill_entry),
    .fill_addr         (fill_addr),
    .fill_error        (fill_error),
    .window_valid      (window_valid),
    .window_addr       (window_addr),
    .upload_start      (upload_start),
    .upload_start_addr (upload_start_addr),
    .fill_write_valid  (fill_write_valid),
    .fill_write_ready  (fill_write_ready),
    .fill_write_target (fill_write_target),
    .fill_write_entry  (fill_write_entry),
    .fill_write_data   (fill_write_data),
    .fill_write_header (fill_write_header),
    .entry_error       (entry_error),
    .event_fetch       (event_fetch),
    .event_refetch     (event_refetch),
    .error_axi         (error_axi),
    .error_stray_beat  (error_stray_beat)
  );

  // Program queue, read sequencer, memories and output pipeline
  spc_output u_output (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cache_ready       (cache_ready),
    .dsp_valid         (dsp_valid),
    .dsp_ready         (dsp_ready),
    .dsp_data          (dsp_data),
    .dsp_header        (dsp_header),
    .dsp_entry         (dsp_entry),
    .dsp_last          (dsp_last),
    .dsp_error         (dsp_error),
    .queue_push        (queue_push),
    .queue_entry       (queue_entry),
    .queue_wait        (queue_wait),
    .queue_free        (queue_free),
    .entry_pending     (entry_pending),
    .entry_error       (entry_error),
    .fill_write_valid  (fill_write_valid),
    .fill_write_ready  (fill_write_ready),
    .fill_write_target (fill_write_target),
    .fill_write_entry  (fill_write_entry),
    .fill_write_data   (fill_write_data),
    .fill_write_header (fill_write_header),
    .event_program     (event_program)
  );

  // Register-ring node and registers
  spc_ring #(
    .WINDOW (WINDOW)
  ) u_ring (
    .clk                (clk),
    .core_reset         (core_reset),
    .cache_ready        (cache_ready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .hint_enable        (hint_enable),
    .event_draw         (event_draw),
    .event_hint         (event_hint),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_hint_drop    (event_hint_drop),
    .event_replay       (event_replay),
    .event_fetch        (event_fetch),
    .event_refetch      (event_refetch),
    .event_upload       (event_upload),
    .event_program      (event_program),
    .event_retire       (event_retire),
    .error_stray_retire (error_stray_retire),
    .error_stray_ack    (error_stray_ack),
    .error_axi          (error_axi),
    .error_stray_beat   (error_stray_beat)
  );

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
