// Upload ordering window

module spc_upload #(
  parameter int WINDOW = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    cache_ready_next,

  // Upload port
  input  logic                    upl_req_valid,
  output logic                    upl_req_ready,
  input  logic [39:8]             upl_req_addr,
  input  logic                    upl_ack_valid,
  output logic                    upl_ack_ready,
  input  logic [39:8]             upl_ack_addr,

  // Window to the miss engine
  output logic [WINDOW-1:0]       window_valid,
  output logic [WINDOW-1:0][31:0] window_addr,
  output logic                    upload_start,
  output logic [39:8]             upload_start_addr,

  // Upload lookups into the pipeline
  output logic                    lookup_request,
  output logic [39:8]             lookup_addr,
  input  logic                    lookup_grant,
  output logic                    lookup_waiting,

  // Hint window match
  input  logic [39:8]             probe_addr,
  output logic                    probe_match,

  output logic                    error_stray_ack
);

  localparam int COUNT_WIDTH = $clog2(WINDOW + 1);

  logic                    request_valid;
  logic [39:8]             request_addr;
  logic                    request_accept;
  logic                    acknowledge_valid;
  logic [39:8]             acknowledge_addr;
  logic [WINDOW-1:0]       entry_done;
  logic [WINDOW-1:0]       entry_clock;
  logic [WINDOW-1:0]       entry_pending;
  logic [WINDOW-1:0]       free_first;
  logic [WINDOW-1:0]       allocate;
  logic [WINDOW-1:0]       granted;
  logic [WINDOW-1:0]       acknowledge_match;
  logic [WINDOW-1:0]       release_entry;
  logic [WINDOW-1:0]       probe_hit;
  logic [WINDOW-1:0]       pending_left;
  logic [WINDOW-1:0]       pending_next;
  logic                    offer_valid;
  logic [WINDOW-1:0]       offer_entry;
  logic [39:8]             offer_addr;
  logic [WINDOW-1:0]       follow_candidates;
  logic [WINDOW-1:0]       follow_entry;
  logic [39:8]             follow_addr;
  logic                    grant_request;
  logic [COUNT_WIDTH-1:0]  occupied;
  logic [COUNT_WIDTH-1:0]  occupied_next;
  logic [COUNT_WIDTH-1:0]  occupied_claimed;
  logic                    window_room;

  // Capture upload starts
  assign request_accept = upl_req_valid & upl_req_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_accept;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= upl_req_addr;
  end

  assign upload_start = request_valid;
  assign upload_start_addr = request_addr;

  // Capture acknowledgements
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge_valid <= 1'b0;
    end else begin
      acknowledge_valid <= upl_ack_valid & upl_ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_addr <= upl_ack_addr;
  end

  // Pick the lowest free entry
  always_comb begin
    free_first = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (!window_valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign entry_pending = window_valid & ~entry_done;
  assign grant_request = lookup_grant & ~offer_valid;
  assign granted = (lookup_grant & offer_valid) ? offer_entry : '0;
  assign allocate = request_valid ? free_first : '0;

  // Count lookups still waiting
  assign pending_left = entry_pending & ~granted;
  assign pending_next = pending_left | (grant_request ? '0 : allocate);
  assign lookup_waiting = |pending_next;

  // Pick the lookup that follows the one on offer
  // It comes from registers alone, so the grant of this cycle only chooses between it and the held offer.
  // An entry allocated now still has its address in the request register.
  assign follow_candidates = (offer_valid ? (entry_pending & ~offer_entry) : '0) | allocate;

  always_comb begin
    follow_entry = '0;
    follow_addr = request_addr;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (follow_candidates[entry]) begin
        follow_entry = '0;
        follow_entry[entry] = 1'b1;
        follow_addr = allocate[entry] ? request_addr : window_addr[entry];
      end
    end
  end

  // Register the lookup offer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= lookup_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!offer_valid || lookup_grant) begin
      offer_entry <= follow_entry;
      offer_addr <= follow_addr;
    end
  end

  // Offer waiting lookups first
  assign lookup_request = offer_valid | request_valid;
  assign lookup_addr = offer_valid ? offer_addr : request_addr;

  // Match acknowledgements against the window
  // An acknowledgement is taken only once every upload lookup has run, and entries with one address are then
  // interchangeable, so the lowest matching entry is freed.
  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      acknowledge_match[entry] = window_valid[entry] && (window_addr[entry] == acknowledge_addr);
      probe_hit[entry] = window_valid[entry] && (window_addr[entry] == probe_addr);
    end
    release_entry = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (acknowledge_valid && acknowledge_match[entry]) begin
        release_entry = '0;
        release_entry[entry] = 1'b1;
      end
    end
  end

  assign probe_match = |probe_hit;

  // Update entry flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (core_reset) begin
        window_valid[entry] <= 1'b0;
        entry_done[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        window_valid[entry] <= 1'b1;
        entry_done[entry] <= grant_request;
      end else begin
        if (release_entry[entry]) begin
          window_valid[entry] <= 1'b0;
        end
        if (granted[entry]) begin
          entry_done[entry] <= 1'b1;
        end
      end
    end
  end

  // Gate each entry address register
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    spc_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    logic [39:8] entry_addr;

    always_ff @(posedge entry_clock[entry]) begin
      entry_addr <= request_addr;
    end

    assign window_addr[entry] = entry_addr;
  end

  // Count occupied entries
  assign occupied_next = occupied + COUNT_WIDTH'(request_valid) - COUNT_WIDTH'(|release_entry);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

  // Drive the ready registers
  // An entry freed now counts one cycle later, to keep the acknowledgement compare off the ready path.
  assign occupied_claimed = occupied + COUNT_WIDTH'(request_valid);
  assign window_room = (occupied_claimed < COUNT_WIDTH'(WINDOW - 1)) | ((occupied_claimed == COUNT_WIDTH'(WINDOW - 1)) & ~request_accept);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      upl_req_ready <= 1'b0;
      upl_ack_ready <= 1'b0;
    end else begin
      upl_req_ready <= cache_ready_next & window_room;
      upl_ack_ready <= cache_ready_next & ~request_accept & ~lookup_waiting;
    end
  end

  // Flag stray acknowledgements
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_stray_ack <= 1'b0;
    end else begin
      error_stray_ack <= acknowledge_valid & ~|acknowledge_match;
    end
  end

endmodule
