// Register-ring node

module spc_ring #(
  parameter int WINDOW = 16
) (
  // Core domain
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cache_ready,

  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [5:0]  ring_node_id,

  // Control register
  output logic        hint_enable,

  // Events and sticky errors
  input  logic        event_draw,
  input  logic        event_hint,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_hint_drop,
  input  logic        event_replay,
  input  logic        event_fetch,
  input  logic        event_refetch,
  input  logic        event_upload,
  input  logic        event_program,
  input  logic        event_retire,
  input  logic        error_stray_retire,
  input  logic        error_stray_ack,
  input  logic        error_axi,
  input  logic        error_stray_beat
);

  // Ring reset
  logic ring_rst_n_synced;
  logic ring_reset;

  spc_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n_synced;
  end

  // Handshake between the domains
  logic        request;
  logic        request_synced;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        core_busy;
  logic        core_busy_synced;
  logic        response_error;
  logic [31:0] response_data;

  spc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  spc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  spc_sync u_core_busy_sync (
    .clk (ring_clk),
    .d   (core_busy),
    .q   (core_busy_synced)
  );

  // Packet node
  spc_ring_node u_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_synced (acknowledge_synced),
    .core_busy_synced   (core_busy_synced),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  // Registers and event counters
  spc_ring_regs #(
    .WINDOW (WINDOW)
  ) u_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .cache_ready        (cache_ready),
    .request_synced     (request_synced),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .core_busy          (core_busy),
    .response_error     (response_error),
    .response_data      (response_data),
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

endmodule
