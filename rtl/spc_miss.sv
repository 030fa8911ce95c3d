// Miss engine

module spc_miss #(
  parameter int WINDOW = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    cache_ready,

  // AXI4 read address channel
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [39:0]             axi_araddr,
  output logic [2:0]              axi_arid,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,

  // AXI4 read data channel
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [255:0]            axi_rdata,
  input  logic [2:0]              axi_rid,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,

  // Fetch requests and completions
  input  logic                    fetch_push,
  input  logic [7:0]              fetch_entry,
  input  logic [39:8]             fetch_addr,
  output logic [3:0]              fetch_free,
  output logic                    fill_done,
  output logic [7:0]              fill_entry,
  output logic [39:8]             fill_addr,
  output logic                    fill_error,

  // Upload window
  input  logic [WINDOW-1:0]       window_valid,
  input  logic [WINDOW-1:0][31:0] window_addr,
  input  logic                    upload_start,
  input  logic [39:8]             upload_start_addr,

  // Fill writes into the program memories
  output logic                    fill_write_valid,
  input  logic                    fill_write_ready,
  output logic [2:0]              fill_write_target,
  output logic [7:0]              fill_write_entry,
  output logic [255:0]            fill_write_data,
  output logic [63:0]             fill_write_header,
  output logic [255:0]            entry_error,

  // Events
  output logic                    event_fetch,
  output logic                    event_refetch,
  output logic                    error_axi,
  output logic                    error_stray_beat
);

  localparam int SLOTS = 8;
  localparam logic [2:0] TARGET_HEADER = 3'd4;

  // Slot state
  logic [SLOTS-1:0]        slot_busy;
  logic [SLOTS-1:0]        slot_issue_ready;
  logic [SLOTS-1:0]        slot_hold;
  logic [SLOTS-1:0]        slot_upload_hit;
  logic [SLOTS-1:0]        slot_marked;
  logic [SLOTS-1:0]        slot_error;
  logic [SLOTS-1:0][7:0]   slot_entry;
  logic [SLOTS-1:0][31:0]  slot_addr;
  logic [SLOTS-1:0][2:0]   slot_beat;
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0]        slot_allocate;
  logic [SLOTS-1:0]        slot_issue;
  logic [SLOTS-1:0]        slot_burst_start;
  logic [SLOTS-1:0]        slot_burst_open;
  logic [SLOTS-1:0]        slot_beat_accept;
  logic [SLOTS-1:0]        slot_drain;
  logic [SLOTS-1:0]        slot_drain_complete;

  // Address channel
  logic                    ar_armed_q;
  logic                    ar_valid_q;
  logic [39:8]             ar_addr_q;
  logic [2:0]              ar_id_q;
  logic [2:0]              issue_slot_q;
  logic [SLOTS-1:0]        issue_candidates;
  logic [SLOTS-1:0]        issue_candidates_high;
  logic [SLOTS-1:0]        issue_choice;
  logic [2:0]              issue_choice_id;
  logic [39:8]             issue_choice_addr;
  logic [SLOTS-1:0]        issue_high_mask;
  logic                    issue_select;
  logic                    issue_cancel;
  logic                    issue_raise;

  // Data channel registers at the pins
  logic                    r_ready_q;
  logic                    r_valid_q;
  logic [255:0]            r_data_q;
  logic [2:0]              r_id_q;
  logic                    r_error_q;
  logic                    r_last_q;
  logic                    r_clk;
  logic                    r_capture;
  logic                    beat_valid;
  logic                    beat_stray;

  // Beat decode
  logic [2:0]              beat_index;
  logic [2:0]              beat_target;
  logic                    beat_write;
  logic [7:0]              beat_entry;
  logic [63:0]             header_decoded;

  // Write register and skid register
  logic                    write_valid_q;
  logic                    write_enable_q;
  logic [2:0]              write_target_q;
  logic [7:0]              write_entry_q;
  logic [2:0]              write_slot_q;
  logic                    write_last_q;
  logic [255:0]            write_data_q;
  logic                    skid_valid_q;
  logic                    skid_enable_q;
  logic [2:0]              skid_target_q;
  logic [7:0]              skid_entry_q;
  logic [2:0]              skid_slot_q;
  logic                    skid_last_q;
  logic [255:0]            skid_data_q;
  logic                    write_fire;
  logic                    write_free;
  logic                    write_load;
  logic                    skid_load;
  logic                    skid_valid_next;
  logic                    write_clk;
  logic                    skid_clk;

  // Completion
  logic                    drain_complete;
  logic                    drain_refetch;
  logic [2:0]              drain_slot_q;
  logic                    fill_done_q;
  logic [7:0]              fill_entry_q;
  logic [39:8]             fill_addr_q;
  logic                    fill_error_q;
  logic [255:0]            entry_error_q;
  logic [3:0]              fetch_free_q;
  logic                    event_fetch_q;
  logic                    event_refetch_q;
  logic                    error_axi_q;

  // Claim the lowest free slot
  assign slot_free     = ~slot_busy;
  assign slot_allocate = fetch_push ? (slot_free & (~slot_free + 1'b1)) : '0;

  // Fetch slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    spc_miss_slot #(
      .WINDOW (WINDOW)
    ) u_slot (
      .clk               (clk),
      .core_reset        (core_reset),
      .scan_en           (scan_en),
      .allocate          (slot_allocate[s]),
      .allocate_entry    (fetch_entry),
      .allocate_addr     (fetch_addr),
      .issue             (slot_issue[s]),
      .burst_start       (slot_burst_start[s]),
      .beat_accept       (slot_beat_accept[s]),
      .beat_error        (r_error_q),
      .beat_last         (r_last_q),
      .drain             (slot_drain[s]),
      .drain_complete    (slot_drain_complete[s]),
      .window_valid      (window_valid),
      .window_addr       (window_addr),
      .upload_start      (upload_start),
      .upload_start_addr (upload_start_addr),
      .busy              (slot_busy[s]),
      .issue_ready       (slot_issue_ready[s]),
      .burst_open        (slot_burst_open[s]),
      .hold              (slot_hold[s]),
      .upload_hit        (slot_upload_hit[s]),
      .marked            (slot_marked[s]),
      .entry             (slot_entry[s]),
      .addr              (slot_addr[s]),
      .beat_count        (slot_beat[s]),
      .error             (slot_error[s])
    );
  end

  // Pick the next slot to issue, round robin from the last one chosen
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      issue_high_mask[s] = 3'(s) > issue_slot_q;
    end
  end

  assign issue_candidates      = slot_issue_ready;
  assign issue_candidates_high = issue_candidates & issue_high_mask;

  always_comb begin
    if (|issue_candidates_high) begin
      issue_choice = issue_candidates_high & (~issue_candidates_high + 1'b1);
    end else begin
      issue_choice = issue_candidates & (~issue_candidates + 1'b1);
    end
  end

  always_comb begin
    issue_choice_id   = '0;
    issue_choice_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      issue_choice_id   = issue_choice_id | ({3{issue_choice[s]}} & 3'(s));
      issue_choice_addr = issue_choice_addr | ({32{issue_choice[s]}} & slot_addr[s]);
    end
  end

  assign issue_select = cache_ready & ~ar_armed_q & ~ar_valid_q & (|issue_candidates);

  // Check the armed slot again against the window and an upload start in this cycle.
  // The address is loaded one cycle ahead of arvalid, so the slot choice stays off the path to arvalid.
  // The second check also covers a new slot, whose hold is clear in the cycle after its allocation.
  assign issue_cancel = slot_hold[issue_slot_q] | slot_upload_hit[issue_slot_q];
  assign issue_raise  = ar_armed_q & ~issue_cancel;

  always_comb begin
    slot_issue = '0;
    slot_issue[issue_slot_q] = issue_raise;
  end

  // Open the burst of the slot whose AR transferred in the cycle before.
  // The issue slot register still names that slot, because the next slot is chosen one cycle later at the earliest.
  always_comb begin
    slot_burst_start = '0;
    slot_burst_start[issue_slot_q] = event_fetch_q;
  end

  // Address channel registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ar_armed_q    <= 1'b0;
      ar_valid_q    <= 1'b0;
      issue_slot_q  <= 3'(SLOTS - 1);
      event_fetch_q <= 1'b0;
    end else begin
      ar_armed_q    <= issue_select;
      event_fetch_q <= ar_valid_q & axi_arready;
      if (issue_raise) begin
        ar_valid_q <= 1'b1;
      end else if (axi_arready) begin
        ar_valid_q <= 1'b0;
      end
      if (issue_select) begin
        issue_slot_q <= issue_choice_id;
      end
    end
  end

  // Keep the pin registers free of other loads
  always_ff @(posedge clk) begin
    if (issue_select) begin
      ar_addr_q <= issue_choice_addr;
      ar_id_q   <= issue_choice_id;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr  = {ar_addr_q, 8'h00};
  assign axi_arid    = ar_id_q;
  assign axi_arlen   = 8'd4;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // Data channel registers
  assign r_capture = axi_rvalid & r_ready_q;

  spc_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (r_capture),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q  <= axi_rdata;
    r_id_q    <= axi_rid;
    r_error_q <= axi_rresp[1];
    r_last_q  <= axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_capture;
    end
  end

  // EXOKAY needs no action on a normal read
  logic unused_rresp;
  assign unused_rresp = axi_rresp[0];

  // Take a beat only for an open burst
  // A stray beat goes no further than the R register. It changes no slot and is only flagged.
  assign beat_valid = r_valid_q & slot_burst_open[r_id_q];
  assign beat_stray = r_valid_q & ~slot_burst_open[r_id_q];

  // Find the beat's slot, macro and entry
  always_comb begin
    slot_beat_accept = '0;
    slot_beat_accept[r_id_q] = beat_valid;
  end

  assign beat_index  = slot_beat[r_id_q];
  assign beat_entry  = slot_entry[r_id_q];
  assign beat_write  = ~slot_marked[r_id_q];
  assign beat_target = (beat_index == 3'd0) ? TARGET_HEADER : beat_index - 3'd1;

  // Advance the write and skid registers.
  // The sequencer never reads one macro in two cycles in a row, so a held write always moves in the next
  // cycle and the skid register is free again before a second beat can arrive.
  assign write_fire      = write_valid_q & (~write_enable_q | fill_write_ready);
  assign write_free      = ~write_valid_q | write_fire;
  assign write_load      = write_free & (skid_valid_q | beat_valid);
  assign skid_load       = beat_valid & (skid_valid_q | ~write_free);
  assign skid_valid_next = skid_load | (skid_valid_q & ~write_free);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
      r_ready_q     <= 1'b0;
    end else begin
      if (write_free) begin
        write_valid_q <= skid_valid_q | beat_valid;
      end
      skid_valid_q <= skid_valid_next;
      r_ready_q    <= cache_ready & ~skid_valid_next;
    end
  end

  // Flag a beat that would find both registers full
  // The R register is loaded only from a capture at the edge before, so the check starts from that capture. A
  // random start state, before the reset has acted and with no beat offered, is never judged.
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
                   $past(r_capture) |-> !(skid_valid_q & ~write_free))
    else $error("miss engine lost a read beat");

  spc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (skid_valid_q) begin
      write_enable_q <= skid_enable_q;
      write_target_q <= skid_target_q;
      write_entry_q  <= skid_entry_q;
      write_slot_q   <= skid_slot_q;
      write_last_q   <= skid_last_q;
      write_data_q   <= skid_data_q;
    end else begin
      write_enable_q <= beat_write;
      write_target_q <= beat_target;
      write_entry_q  <= beat_entry;
      write_slot_q   <= r_id_q;
      write_last_q   <= r_last_q;
      write_data_q   <= r_data_q;
    end
  end

  spc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_enable_q <= beat_write;
    skid_target_q <= beat_target;
    skid_entry_q  <= beat_entry;
    skid_slot_q   <= r_id_q;
    skid_last_q   <= r_last_q;
    skid_data_q   <= r_data_q;
  end

  // Decode the raw header on its way to the header memory
  always_comb begin
    header_decoded[63]    = (write_data_q[7:0] != 8'hA5) | (write_data_q[11:8] > 4'd5) | (write_data_q[55:48] > 8'd16);
    header_decoded[62:60] = write_data_q[10:8];
    header_decoded[59:53] = 7'((9'(write_data_q[39:32]) + 9'd3) >> 2);
    header_decoded[52:45] = write_data_q[47:40];
    header_decoded[44:40] = (write_data_q[55:48] > 8'd16) ? 5'd16 : write_data_q[52:48];
    header_decoded[39:32] = write_data_q[63:56];
    header_decoded[31:16] = write_data_q[31:16];
    header_decoded[15:14] = 2'b00;
    header_decoded[13]    = write_data_q[31:16] <= 16'd32;
    header_decoded[12:0]  = write_data_q[78:66];
  end

  assign fill_write_valid  = write_valid_q & write_enable_q;
  assign fill_write_target = write_target_q;
  assign fill_write_entry  = write_entry_q;
  assign fill_write_data   = write_data_q;
  assign fill_write_header = header_decoded;

  // End the fill, or send a marked slot back to wait for its refetch
  assign drain_complete = write_fire & write_last_q & ~slot_marked[write_slot_q];
  assign drain_refetch  = write_fire & write_last_q & slot_marked[write_slot_q];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_done_q     <= 1'b0;
      event_refetch_q <= 1'b0;
      error_axi_q     <= 1'b0;
    end else begin
      fill_done_q     <= drain_complete;
      event_refetch_q <= drain_refetch;
      error_axi_q     <= beat_valid & r_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid_q & write_last_q) begin
      drain_slot_q <= write_slot_q;
    end
  end

  // Update the drained slot one cycle later, with the decision taken at the write.
  // The slot then stays issued for that cycle, so that a late write grant never reaches the slot state.
  always_comb begin
    slot_drain          = '0;
    slot_drain_complete = '0;
    slot_drain[drain_slot_q]          = fill_done_q | event_refetch_q;
    slot_drain_complete[drain_slot_q] = fill_done_q;
  end

  // Capture the completion while the last beat waits, so the late write grant reaches only fill_done
  always_ff @(posedge clk) begin
    if (write_valid_q & write_last_q) begin
      fill_entry_q <= write_entry_q;
      fill_addr_q  <= slot_addr[write_slot_q];
      fill_error_q <= slot_error[write_slot_q];
    end
  end

  // Error flag of the last completed fill per entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_error_q <= '0;
    end else if (fill_done_q) begin
      entry_error_q[fill_entry_q] <= fill_error_q;
    end
  end

  // Count free slots, returning a slot once its completion is sent
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_free_q <= 4'(SLOTS);
    end else begin
      fetch_free_q <= fetch_free_q - 4'(fetch_push) + 4'(fill_done_q);
    end
  end

  assign axi_rready    = r_ready_q;
  assign fetch_free    = fetch_free_q;
  assign fill_done     = fill_done_q;
  assign fill_entry    = fill_entry_q;
  assign fill_addr     = fill_addr_q;
  assign fill_error    = fill_error_q;
  assign entry_error   = entry_error_q;
  assign event_fetch   = event_fetch_q;
  assign event_refetch = event_refetch_q;
  assign error_axi     = error_axi_q;
  assign error_stray_beat = beat_stray;

endmodule
