// Fetch slot

module spc_miss_slot #(
  parameter int WINDOW = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Allocation from the lookup pipeline
  input  logic                    allocate,
  input  logic [7:0]              allocate_entry,
  input  logic [39:8]             allocate_addr,

  // Address channel and data beats
  input  logic                    issue,
  input  logic                    burst_start,
  input  logic                    beat_accept,
  input  logic                    beat_error,
  input  logic                    beat_last,
  input  logic                    drain,
  input  logic                    drain_complete,

  // Upload window
  input  logic [WINDOW-1:0]       window_valid,
  input  logic [WINDOW-1:0][31:0] window_addr,
  input  logic                    upload_start,
  input  logic [39:8]             upload_start_addr,

  // Slot state
  output logic                    busy,
  output logic                    issue_ready,
  output logic                    burst_open,
  output logic                    hold,
  output logic                    upload_hit,
  output logic                    marked,
  output logic [7:0]              entry,
  output logic [39:8]             addr,
  output logic [2:0]              beat_count,
  output logic                    error
);

  logic              busy_q;
  logic              issued_q;
  logic              burst_open_q;
  logic              marked_q;
  logic              hold_q;
  logic [2:0]        beat_q;
  logic              error_q;
  logic [7:0]        entry_q;
  logic [39:8]       addr_q;
  logic              slot_clk;
  logic              upload_match;
  logic [WINDOW-1:0] window_match;

  // Compare with the upload start and the window
  assign upload_match = upload_start & (upload_start_addr == addr_q);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_match[i] = window_valid[i] & (window_addr[i] == addr_q);
    end
  end

  // Register the hold for the next cycle, from a loaded address only.
  // The address register has no reset, so a slot that is being allocated would compare an unknown value.
  // Its first hold is therefore clear, and the armed check of the new address covers that cycle.
  always_ff @(posedge clk) begin
    hold_q <= busy_q & ((|window_match) | upload_match);
  end

  // Allocation, issue and drain never meet in one slot, so each flag has its own update
  // and the late issue decision reaches only the issued flag.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q <= 1'b0;
    end else if (allocate) begin
      busy_q <= 1'b1;
    end else if (drain_complete) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_q <= 1'b0;
    end else if (issue) begin
      issued_q <= 1'b1;
    end else if (drain) begin
      issued_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      marked_q <= 1'b0;
    end else if (drain) begin
      marked_q <= 1'b0;
    end else if (issued_q & upload_match) begin
      marked_q <= 1'b1;
    end
  end

  // Open the burst in the cycle after its AR transfer and close it with the last beat.
  // The slot stays issued until its fill drains, so only this flag tells its own beats from stray ones.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      burst_open_q <= 1'b0;
    end else if (beat_accept & beat_last) begin
      burst_open_q <= 1'b0;
    end else if (burst_start) begin
      burst_open_q <= 1'b1;
    end
  end

  // Count the beats of the burst and collect its error responses.
  // Both restart with the first beat, so they stay off the late issue and drain decisions.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_q  <= '0;
      error_q <= 1'b0;
    end else if (beat_accept) begin
      beat_q  <= beat_last ? 3'd0 : beat_q + 3'd1;
      error_q <= (beat_q == 3'd0) ? beat_error : (error_q | beat_error);
    end
  end

  // Gate the address and entry registers
  spc_clock_gate u_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    entry_q <= allocate_entry;
    addr_q  <= allocate_addr;
  end

  assign busy        = busy_q;
  assign issue_ready = busy_q & ~issued_q & ~hold_q;
  assign burst_open  = burst_open_q;
  assign hold        = hold_q;
  assign upload_hit  = upload_match;
  assign marked      = marked_q;
  assign entry       = entry_q;
  assign addr        = addr_q;
  assign beat_count  = beat_q;
  assign error       = error_q;

endmodule
