// Lookup pipeline

module spc_lookup #(
  parameter int WINDOW = 16
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Handle port
  input  logic                    hdl_valid,
  output logic                    hdl_ready,
  input  logic [39:8]             hdl_addr,
  input  logic                    hdl_prefetch,

  // Retire port
  input  logic                    ret_valid,
  output logic                    ret_ready,
  input  logic [7:0]              ret_entry,

  // Upload port
  input  logic                    upl_req_valid,
  output logic                    upl_req_ready,
  input  logic [39:8]             upl_req_addr,
  input  logic                    upl_ack_valid,
  output logic                    upl_ack_ready,
  input  logic [39:8]             upl_ack_addr,

  // Cache state
  output logic                    cache_ready,
  output logic [255:0]            entry_pending,

  // Program queue
  output logic                    queue_push,
  output logic [7:0]              queue_entry,
  output logic                    queue_wait,
  input  logic [4:0]              queue_free,

  // Miss engine
  output logic                    fetch_push,
  output logic [7:0]              fetch_entry,
  output logic [39:8]             fetch_addr,
  input  logic [3:0]              fetch_free,
  input  logic                    fill_done,
  input  logic [7:0]              fill_entry,
  input  logic [39:8]             fill_addr,
  input  logic                    fill_error,
  output logic [WINDOW-1:0]       window_valid,
  output logic [WINDOW-1:0][31:0] window_addr,
  output logic                    upload_start,
  output logic [39:8]             upload_start_addr,

  // Control and events
  input  logic                    hint_enable,
  output logic                    event_draw,
  output logic                    event_hint,
  output logic                    event_hit,
  output logic                    event_miss,
  output logic                    event_hint_drop,
  output logic                    event_replay,
  output logic                    event_upload,
  output logic                    event_retire,
  output logic                    error_stray_retire,
  output logic                    error_stray_ack
);

  // Way order bits of a set, one per pair (0,1) (0,2) (0,3) (1,2) (1,3) (2,3).
  // A bit is 1 when the lower way was allocated before the higher one.
  localparam int PAIR_LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  // Mark a way newest
  function automatic logic [5:0] age_allocate(input logic [5:0] age, input logic [3:0] way_mask);
    logic [5:0] result;
    result = age;
    for (int pair = 0; pair < 6; pair++) begin
      if (way_mask[PAIR_LOW[pair]]) begin
        result[pair] = 1'b0;
      end
      if (way_mask[PAIR_HIGH[pair]]) begin
        result[pair] = 1'b1;
      end
    end
    return result;
  endfunction

  // Find the oldest way of a mask
  function automatic logic [3:0] age_oldest(input logic [5:0] age, input logic [3:0] mask);
    logic [3:0] result;
    result = mask;
    for (int pair = 0; pair < 6; pair++) begin
      if (age[pair]) begin
        result[PAIR_HIGH[pair]] = result[PAIR_HIGH[pair]] & ~mask[PAIR_LOW[pair]];
      end else begin
        result[PAIR_LOW[pair]] = result[PAIR_LOW[pair]] & ~mask[PAIR_HIGH[pair]];
      end
    end
    return result;
  endfunction

  // Keep the lowest set bit
  function automatic logic [3:0] first_way(input logic [3:0] mask);
    logic [3:0] result;
    result[0] = mask[0];
    result[1] = mask[1] & ~mask[0];
    result[2] = mask[2] & ~|mask[1:0];
    result[3] = mask[3] & ~|mask[2:0];
    return result;
  endfunction

  function automatic logic [1:0] way_number(input logic [3:0] way_mask);
    logic [1:0] result;
    result = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (way_mask[way]) begin
        result = result | 2'(way);
      end
    end
    return result;
  endfunction

  // Reset walk
  logic       walk_active;
  logic [5:0] walk_set;
  logic       cache_ready_next;

  // Handle register and replay queue
  logic             handle_valid;
  logic [39:8]      handle_addr;
  logic             handle_prefetch;
  logic             handle_accept;
  logic             handle_skid;
  logic             handle_valid_next;
  logic             handle_load;
  logic [1:0]       replay_valid;
  logic [1:0][39:8] replay_addr;
  logic [1:0]       replay_prefetch;
  logic [1:0]       replay_marked;
  logic [1:0]       replay_valid_next;
  logic [1:0]       replay_marked_next;
  logic [39:8]      replay_head_next;
  logic             replay_pending;
  logic             replay_squashed;
  logic [5:0]       read_set;

  // Fill completions and error writes
  logic             fill_valid_reg;
  logic             fill_error_reg;
  logic [7:0]       fill_entry_reg;
  logic [39:8]      fill_addr_reg;
  logic [3:0][1:0]  error_way;
  logic [3:0][39:8] error_addr;
  logic [1:0]       error_head;
  logic [1:0]       error_tail;
  logic [2:0]       error_count;
  logic [2:0]       error_count_next;
  logic             error_push;
  logic             error_write;

  // Tag port
  logic             c3_write;
  logic             port_free;
  logic             issue_upload;
  logic             issue_replay;
  logic             issue_handle;
  logic [3:0]       tag_ce;
  logic             tag_we;
  logic [5:0]       tag_set;
  logic [27:0]      tag_wdata;
  logic [3:0][27:0] tag_rdata;

  // C1
  logic             c1_valid;
  logic             c1_handle;
  logic [39:8]      c1_addr;
  logic [39:8]      lookup_addr;
  logic             lookup_request;
  logic             lookup_waiting;
  logic [39:8]      read_addr;
  logic             read_prefetch;
  logic [3:0][5:0]  read_count;
  logic [3:0]       read_pending;
  logic [5:0]       read_age;
  logic             read_same_c3;
  logic [3:0]       read_raise;
  logic             probe_match;

  // C2
  logic             c2_valid;
  logic             c2_upload;
  logic             c2_hint;
  logic             c2_hint_off;
  logic [39:8]      c2_addr;
  logic [3:0][5:0]  c2_count;
  logic [3:0]       c2_raised;
  logic [3:0]       c2_pending;
  logic [5:0]       c2_age;
  logic             c2_same_set;
  logic             c2_same_tag;
  logic [3:0]       forward;
  logic [3:0]       way_valid;
  logic [3:0]       way_stale;
  logic [3:0]       way_match;
  logic [3:0]       hit;
  logic [3:0]       candidate;
  logic [3:0]       pinned;
  logic [3:0]       count_full;
  logic [3:0]       count_near;
  logic [3:0]       full;
  logic [3:0]       pending;
  logic [3:0]       invalid_candidate;
  logic [3:0]       stale_candidate;
  logic [3:0]       victim;
  logic             hit_any;
  logic             victim_any;
  logic             queue_room;
  logic             fetch_room;
  logic             is_draw;
  logic             is_hint;
  logic             is_upload;
  logic             draw_hit;
  logic             draw_allocate;
  logic             hint_allocate;
  logic             hint_drop;
  logic             replay;

  // C3
  logic [3:0]       c3_write_mask;
  logic [3:0]       c3_allocate_mask;
  logic [3:0]       c3_busy_mask;
  logic [3:0]       c3_raise_mask;
  logic             c3_stale;
  logic [7:0]       c3_entry;
  logic [15:0]      c3_raise_row;
  logic [15:0]      c3_raise_column;
  logic [3:0]       c3_write_mask_next;
  logic [3:0]       c3_allocate_mask_next;
  logic [3:0]       c3_way_next;

  // Cache state
  logic [63:0][5:0] set_age;
  logic             replay_hold_next;
  logic             handle_wait_next;

  // Reset walk
  assign cache_ready_next = !core_reset && (cache_ready || (walk_active && walk_set == 6'd63));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_active <= 1'b1;
      walk_set <= '0;
      cache_ready <= 1'b0;
    end else begin
      cache_ready <= cache_ready_next;
      if (walk_active) begin
        walk_set <= walk_set + 6'd1;
        if (walk_set == 6'd63) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  // Capture fill completions
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid_reg <= 1'b0;
    end else begin
      fill_valid_reg <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    fill_error_reg <= fill_error;
    fill_entry_reg <= fill_entry;
    fill_addr_reg <= fill_addr;
  end

  // Queue error stale writes
  // At most two tag writes of the pipeline can pass an error write, so four slots never overflow.
  assign error_push = fill_valid_reg & fill_error_reg;
  assign c3_write = |c3_write_mask;
  assign error_write = (error_count != 3'd0) && !c3_write && !walk_active;
  assign error_count_next = error_count + 3'(error_push) - 3'(error_write);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_head <= '0;
      error_tail <= '0;
      error_count <= '0;
    end else begin
      error_count <= error_count_next;
      if (error_push) begin
        error_tail <= error_tail + 2'd1;
      end
      if (error_write) begin
        error_head <= error_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_way[error_tail] <= fill_entry_reg[1:0];
      error_addr[error_tail] <= fill_addr_reg;
    end
  end

  // Choose the tag port user
  assign port_free = cache_ready && !walk_active && !c3_write && (error_count == 3'd0);
  assign issue_upload = port_free & lookup_request;
  assign issue_replay = port_free & ~lookup_request & ~replay_pending & replay_valid[0];
  assign issue_handle = port_free & ~lookup_request & ~replay_pending & ~replay_valid[0] & handle_valid;
  assign c1_valid = issue_upload | issue_replay | issue_handle;
  assign c1_handle = issue_replay | issue_handle;

  // Select the next handle lookup
  assign read_addr = replay_valid[0] ? replay_addr[0] : handle_addr;
  assign read_prefetch = replay_valid[0] ? replay_prefetch[0] : handle_prefetch;
  assign c1_addr = issue_upload ? lookup_addr : read_addr;

  // Drive the tag macros
  always_comb begin
    tag_ce = 4'b0000;
    tag_we = 1'b0;
    tag_set = c1_addr[13:8];
    tag_wdata = {2'b11, fetch_addr[39:14]};
    if (walk_active) begin
      tag_ce = 4'b1111;
      tag_we = 1'b1;
      tag_set = walk_set;
      tag_wdata = '0;
    end else if (c3_write) begin
      tag_ce = c3_write_mask;
      tag_we = 1'b1;
      tag_set = fetch_addr[13:8];
      tag_wdata = {1'b1, c3_stale, fetch_addr[39:14]};
    end else if (error_write) begin
      tag_ce = 4'b0001 << error_way[error_head];
      tag_we = 1'b1;
      tag_set = error_addr[error_head][13:8];
      tag_wdata = {2'b11, error_addr[error_head][39:14]};
    end else if (c1_valid) begin
      tag_ce = 4'b1111;
    end
  end

  // Flag a tag read issued in a cycle that writes the tags
  // The macros have one port, so a read lost to a write shows at their pins as a plain write. The check is
  // made where the read is issued.
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(c1_valid & tag_we))
    else $error("tag read issued in a tag write cycle");

  spc_sram_tag u_tag_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[0]),
    .we      (tag_we),
    .addr    (tag_set),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[0])
  );

  spc_sram_tag u_tag_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[1]),
    .we      (tag_we),
    .addr    (tag_set),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[1])
  );

  spc_sram_tag u_tag_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[2]),
    .we      (tag_we),
    .addr    (tag_set),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[2])
  );

  spc_sram_tag u_tag_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_ce[3]),
    .we      (tag_we),
    .addr    (tag_set),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata[3])
  );

  // Reference counts and retire port
  spc_refcount u_refcount (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .cache_ready_next   (cache_ready_next),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_entry          (ret_entry),
    .raise_row          (c3_raise_row),
    .raise_column       (c3_raise_column),
    .read_set           (read_set),
    .read_count         (read_count),
    .event_retire       (event_retire),
    .error_stray_retire (error_stray_retire)
  );

  // Upload window
  spc_upload #(
    .WINDOW (WINDOW)
  ) u_upload (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cache_ready_next  (cache_ready_next),
    .upl_req_valid     (upl_req_valid),
    .upl_req_ready     (upl_req_ready),
    .upl_req_addr      (upl_req_addr),
    .upl_ack_valid     (upl_ack_valid),
    .upl_ack_ready     (upl_ack_ready),
    .upl_ack_addr      (upl_ack_addr),
    .window_valid      (window_valid),
    .window_addr       (window_addr),
    .upload_start      (upload_start),
    .upload_start_addr (upload_start_addr),
    .lookup_request    (lookup_request),
    .lookup_addr       (lookup_addr),
    .lookup_grant      (issue_upload),
    .lookup_waiting    (lookup_waiting),
    .probe_addr        (c2_addr),
    .probe_match       (probe_match),
    .error_stray_ack   (error_stray_ack)
  );

  assign event_upload = upload_start;

  // Read set flags in C1
  assign read_pending = entry_pending[{read_set, 2'b00} +: 4];
  assign read_age = set_age[read_set];

  // Merge the raise in C3
  // An allocation in C3 needs no merge here: it writes its tag, so no lookup reads in that cycle.
  assign read_same_c3 = (fetch_addr[13:8] == read_set);
  assign read_raise = read_same_c3 ? c3_raise_mask : 4'b0000;

  // Register C1 into C2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid & ~(replay & c1_handle);
    end
  end

  always_ff @(posedge clk) begin
    c2_upload <= issue_upload;
    c2_hint <= ~issue_upload & read_prefetch;
    c2_hint_off <= ~hint_enable;
    c2_addr <= c1_addr;
    c2_count <= read_count;
    c2_raised <= read_raise;
    c2_pending <= read_pending;
    c2_age <= read_age;
    c2_same_set <= c2_valid && (c2_addr[13:8] == c1_addr[13:8]);
    c2_same_tag <= c2_addr[39:14] == c1_addr[39:14];
  end

  // Forward the C3 tag write
  assign forward = c2_same_set ? c3_write_mask : 4'b0000;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = forward[way] | tag_rdata[way][27];
      way_stale[way] = forward[way] ? c3_stale : tag_rdata[way][26];
      way_match[way] = forward[way] ? c2_same_tag : (tag_rdata[way][25:0] == c2_addr[39:14]);
      hit[way] = way_valid[way] & ~way_stale[way] & way_match[way];
    end
  end

  // Derive pinned and count limits
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      pinned[way] = (c2_count[way] != 6'd0) | c2_raised[way];
      count_full[way] = c2_raised[way] ? (c2_count[way] == 6'd62) : (c2_count[way] == 6'd63);
      count_near[way] = c2_raised[way] ? (c2_count[way] == 6'd61) : (c2_count[way] == 6'd62);
    end
  end

  // Forward the C3 flags
  assign candidate = ~pinned & ~c2_pending & ~(c2_same_set ? c3_busy_mask : 4'b0000);
  assign full = count_full | (c2_same_set ? (c3_raise_mask & count_near) : 4'b0000);
  assign pending = c2_pending | (c2_same_set ? c3_allocate_mask : 4'b0000);

  // Select a victim
  assign invalid_candidate = candidate & ~way_valid;
  assign stale_candidate = candidate & way_valid & way_stale;
  assign victim_any = |candidate;

  always_comb begin
    if (|invalid_candidate) begin
      victim = first_way(invalid_candidate);
    end else if (|stale_candidate) begin
      victim = first_way(stale_candidate);
    end else begin
      victim = age_oldest(c2_age, candidate);
    end
  end

  // Check queue and fetch room
  assign queue_room = (queue_free > 5'd1) || ((queue_free == 5'd1) && !queue_push);
  assign fetch_room = (fetch_free > 4'd1) || ((fetch_free == 4'd1) && !fetch_push);

  // Decide the outcome in C2
  assign hit_any = |hit;
  assign is_upload = c2_valid & c2_upload;
  assign is_hint = c2_valid & ~c2_upload & c2_hint;
  assign is_draw = c2_valid & ~c2_upload & ~c2_hint;
  assign draw_hit = is_draw & hit_any & ~|(hit & full) & queue_room;
  assign draw_allocate = is_draw & ~hit_any & victim_any & fetch_room & queue_room;
  assign replay = is_draw & ~draw_hit & ~draw_allocate;
  assign hint_allocate = is_hint & ~c2_hint_off & ~probe_match & ~hit_any & victim_any & fetch_room;
  assign hint_drop = is_hint & (c2_hint_off | probe_match | (~hit_any & ~(victim_any & fetch_room)));

  assign c3_allocate_mask_next = (draw_allocate | hint_allocate) ? victim : 4'b0000;
  // An upload marks every way that still hits, pending or not; a way already stale stays so unwritten.
  assign c3_write_mask_next = c3_allocate_mask_next | (is_upload ? hit : 4'b0000);
  assign c3_way_next = draw_hit ? hit : victim;

  // Register C2 into C3
  // The raised entry also goes out as row and column, so the counter decode is one gate deep.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c3_write_mask <= '0;
      c3_allocate_mask <= '0;
      c3_busy_mask <= '0;
      c3_raise_mask <= '0;
      c3_raise_row <= '0;
      queue_push <= 1'b0;
      queue_wait <= 1'b0;
      fetch_push <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_hint_drop <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      c3_write_mask <= c3_write_mask_next;
      c3_allocate_mask <= c3_allocate_mask_next;
      c3_busy_mask <= (draw_hit ? hit : 4'b0000) | c3_allocate_mask_next;
      c3_raise_mask <= (draw_hit | draw_allocate) ? c3_way_next : 4'b0000;
      c3_raise_row <= (draw_hit | draw_allocate) ? (16'd1 << c2_addr[13:10]) : 16'd0;
      queue_push <= draw_hit | draw_allocate;
      queue_wait <= draw_allocate | (draw_hit & |(hit & pending));
      fetch_push <= draw_allocate | hint_allocate;
      event_hit <= draw_hit;
      event_miss <= draw_allocate;
      event_hint_drop <= hint_drop;
      event_replay <= replay;
    end
  end

  always_ff @(posedge clk) begin
    c3_stale <= is_upload;
    c3_entry <= {c2_addr[13:8], way_number(c3_way_next)};
    for (int quarter = 0; quarter < 4; quarter++) begin
      c3_raise_column[4 * quarter +: 4] <= (c2_addr[9:8] == 2'(quarter)) ? c3_way_next : 4'b0000;
    end
    fetch_addr <= c2_addr;
  end

  assign queue_entry = c3_entry;
  assign fetch_entry = c3_entry;

  // Update pending flags
  // An error fill clears its flag only in the cycle its stale tag is written.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 256; entry++) begin
      if (core_reset) begin
        entry_pending[entry] <= 1'b0;
      end else if (c3_allocate_mask[entry % 4] && (fetch_addr[13:8] == 6'(entry / 4))) begin
        entry_pending[entry] <= 1'b1;
      end else if (fill_valid_reg && !fill_error_reg && (fill_entry_reg == 8'(entry))) begin
        entry_pending[entry] <= 1'b0;
      end else if (error_write && ({error_addr[error_head][13:8], error_way[error_head]} == 8'(entry))) begin
        entry_pending[entry] <= 1'b0;
      end
    end
  end

  // Update allocation order
  // The order bits need no reset: a way is compared by age only after it has been allocated.
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if ((|c3_allocate_mask) && (fetch_addr[13:8] == 6'(set))) begin
        set_age[set] <= age_allocate(set_age[set], c3_allocate_mask);
      end
    end
  end

  // Replay queue
  // A replay is decided late in C2, so the queue takes the replayed addresses one cycle later from the C3 and C2
  // registers, and no handle lookup reads in that cycle. A waiting handle also moves here when an upload start
  // takes the port that hdl_ready had promised it.
  assign handle_accept = hdl_valid & hdl_ready;
  assign handle_skid = handle_valid & hdl_ready & ~issue_handle;
  assign handle_valid_next = handle_accept | (handle_valid & ~issue_handle & ~handle_skid);
  assign handle_load = ~handle_valid | issue_handle | handle_skid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= replay;
    end
  end

  always_ff @(posedge clk) begin
    replay_squashed <= c1_handle;
  end

  always_comb begin
    replay_valid_next = replay_valid;
    replay_marked_next = replay_marked;
    replay_head_next = replay_addr[0];
    if (replay_pending) begin
      replay_valid_next[0] = 1'b1;
      replay_marked_next[0] = 1'b1;
      replay_head_next = fetch_addr;
      replay_valid_next[1] = replay_squashed | replay_valid[0];
      replay_marked_next[1] = replay_squashed | replay_marked[0];
    end else if (issue_replay) begin
      replay_valid_next[0] = replay_valid[1];
      replay_marked_next[0] = replay_marked[1];
      replay_head_next = replay_addr[1];
      replay_valid_next[1] = 1'b0;
    end else if (handle_skid) begin
      replay_valid_next[0] = 1'b1;
      replay_marked_next[0] = 1'b0;
      replay_head_next = handle_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_valid <= '0;
      replay_marked <= '0;
    end else begin
      replay_valid <= replay_valid_next;
      replay_marked <= replay_marked_next;
    end
  end

  always_ff @(posedge clk) begin
    replay_addr[0] <= replay_head_next;
    if (replay_pending) begin
      replay_prefetch[0] <= 1'b0;
      if (replay_squashed) begin
        replay_addr[1] <= c2_addr;
        replay_prefetch[1] <= c2_hint;
      end else begin
        replay_addr[1] <= replay_addr[0];
        replay_prefetch[1] <= replay_prefetch[0];
      end
    end else if (issue_replay) begin
      replay_prefetch[0] <= replay_prefetch[1];
    end else if (handle_skid) begin
      replay_prefetch[0] <= handle_prefetch;
    end
  end

  // Register the next flag read set
  always_ff @(posedge clk) begin
    if (replay_valid_next[0]) begin
      read_set <= replay_head_next[13:8];
    end else if (handle_load) begin
      read_set <= hdl_addr[13:8];
    end else begin
      read_set <= handle_addr[13:8];
    end
  end

  // Handle register at the pin
  always_ff @(posedge clk) begin
    if (core_reset) begin
      handle_valid <= 1'b0;
    end else begin
      handle_valid <= handle_valid_next;
    end
  end

  // Load the handle register when it empties
  always_ff @(posedge clk) begin
    if (handle_load) begin
      handle_addr <= hdl_addr;
      handle_prefetch <= hdl_prefetch;
    end
  end

  // Drive hdl_ready from a register
  // It is low while a replayed lookup has not passed C2, and while a handle would wait for the tag port.
  assign replay_hold_next = replay | replay_pending | |(replay_valid_next & replay_marked_next) | (issue_replay & replay_marked[0]);
  assign handle_wait_next = (|c3_write_mask_next) | (error_count_next != 3'd0) | lookup_waiting | replay_valid_next[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hdl_ready <= 1'b0;
    end else begin
      hdl_ready <= cache_ready_next & ~replay_hold_next & ~(handle_valid_next & handle_wait_next);
    end
  end

  // Count accepted handles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_draw <= 1'b0;
      event_hint <= 1'b0;
    end else begin
      event_draw <= handle_accept & ~hdl_prefetch;
      event_hint <= handle_accept & hdl_prefetch;
    end
  end

endmodule
