// Shader program cache testbench

`timescale 1ns/1ps

module spc_tb;

  import spc_model::*;

  // Run options
  string  test_name = "workload";
  int     seed = 1;
  real    clk_period_ns = 1.111;
  real    ring_phase_ns = 1.3;
  bit     options_ready = 0;
  longint watchdog_cycles = 120000;
  int     progress_limit = 4000;
  bit     stall_expected = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Handle port
  logic         hdl_valid = 1'b0;
  logic         hdl_ready;
  logic [39:8]  hdl_addr = '0;
  logic         hdl_prefetch = 1'b0;

  // Dispatch port
  logic         dsp_valid;
  logic         dsp_ready = 1'b0;
  logic [255:0] dsp_data;
  logic [63:0]  dsp_header;
  logic [7:0]   dsp_entry;
  logic         dsp_last;
  logic         dsp_error;

  // Retire port
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [7:0]   ret_entry = '0;

  // AXI read channels
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [2:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [2:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;

  // Upload port
  logic         upl_req_valid = 1'b0;
  logic         upl_req_ready;
  logic [39:8]  upl_req_addr = '0;
  logic         upl_ack_valid = 1'b0;
  logic         upl_ack_ready;
  logic [39:8]  upl_ack_addr = '0;

  // Register ring
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = 6'd21;

  // Scan
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  spc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .hdl_valid      (hdl_valid),
    .hdl_ready      (hdl_ready),
    .hdl_addr       (hdl_addr),
    .hdl_prefetch   (hdl_prefetch),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_data       (dsp_data),
    .dsp_header     (dsp_header),
    .dsp_entry      (dsp_entry),
    .dsp_last       (dsp_last),
    .dsp_error      (dsp_error),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_entry      (ret_entry),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .upl_req_valid  (upl_req_valid),
    .upl_req_ready  (upl_req_ready),
    .upl_req_addr   (upl_req_addr),
    .upl_ack_valid  (upl_ack_valid),
    .upl_ack_ready  (upl_ack_ready),
    .upl_ack_addr   (upl_ack_addr),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core reset state seen at the ports
  longint  cycle = 0;
  int      reset_low_edges = 0;
  int      edges_since_fall = 0;
  int      since_release = 0;
  bit      walk_done = 0;
  longint  walk_done_cycle = 0;
  realtime walk_done_time = 0.0;
  realtime reset_fall_time = 0.0;
  int      core_resets = 0;
  int      core_zone = 2;
  bit      core_checks = 0;
  bit      known_checks = 0;
  bit      quiet_failed = 0;
  bit      agents_hold = 1;
  bit      ring_known_checks = 0;
  longint  first_handle_after_reset = -1;
  longint  first_retire_after_reset = -1;
  longint  first_upload_after_reset = -1;
  longint  first_ack_after_reset = -1;
  longint  first_r_offer_after_reset = -1;
  longint  first_r_taken_after_reset = -1;

  spc_tb_protocol u_protocol (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .core_checks       (core_checks),
    .known_checks      (known_checks),
    .ring_known_checks (ring_known_checks),
    .hdl_ready         (hdl_ready),
    .dsp_valid         (dsp_valid),
    .dsp_ready         (dsp_ready),
    .dsp_data          (dsp_data),
    .dsp_header        (dsp_header),
    .dsp_entry         (dsp_entry),
    .dsp_last          (dsp_last),
    .dsp_error         (dsp_error),
    .ret_ready         (ret_ready),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rready        (axi_rready),
    .upl_req_ready     (upl_req_ready),
    .upl_ack_ready     (upl_ack_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data)
  );

  spc_reference model;

  // Parser state
  typedef struct {
    logic [31:0] address;
    bit          prefetch;
    longint      not_before;
  } handle_request_t;

  handle_request_t handle_queue[$];
  int      handle_stall_run = 0;
  longint  handles_accepted = 0;
  longint  last_accept_cycle_of[logic [31:0]];

  // Dispatcher state
  int          dispatch_ready_percent = 100;
  bit          dispatch_stall = 0;
  bit          dispatch_bursts = 0;
  int          dispatch_burst_left = 0;
  bit          dispatch_burst_ready = 1;
  int          dispatch_beat = 0;
  draw_t       current_draw;
  logic [63:0] current_header;
  logic [7:0]  current_entry;
  logic        current_error;
  int          candidates[$];
  longint      program_valid_cycle[int];
  longint      program_start_cycles[$];
  bit          record_program_starts = 0;
  longint      programs_seen = 0;
  longint      last_dispatch_cycle = 0;
  int          last_entry_of[logic [31:0]];
  int          last_version_of[logic [31:0]];
  bit          last_error_of[logic [31:0]];

  // Retire state
  typedef struct {
    logic [7:0]  entry;
    logic [31:0] address;
    longint      release_cycle;
  } retire_t;

  retire_t    retire_queue[$];
  logic [7:0] stray_retire_queue[$];
  int         retire_delay_min = 0;
  int         retire_delay_max = 16;
  bit         retire_hold_all = 0;
  bit         retire_hold[logic [31:0]];
  int         retire_allow[logic [31:0]];
  bit         retire_busy = 0;
  bit         collision_mode = 0;
  int         collision_delay_max = 4;
  int         collision_delay = -1;
  retire_t    timed_retires[$];
  longint     retires_accepted = 0;
  longint     last_retire_cycle_of[int];

  // Uploader state
  typedef struct {
    logic [31:0] address;
    longint      not_before;
  } port_request_t;

  typedef struct {
    logic [31:0] address;
    int          target;
    longint      next_cycle;
    bit [4:0]    written;
    bit          manual;
  } upload_job_t;

  port_request_t upload_request_queue[$];
  port_request_t upload_ack_queue[$];
  upload_job_t   upload_jobs[$];
  int            upload_write_delay_max = 12;
  int            upload_beat_gap_max = 3;
  int            upload_ack_delay_max = 12;
  bit            upload_manual = 0;
  bit            upload_instant = 0;
  longint        uploads_accepted = 0;
  longint        acks_accepted = 0;
  longint        last_upload_cycle_of[logic [31:0]];
  int            last_target_of[logic [31:0]];

  // Memory state
  typedef struct {
    bit          busy;
    logic [31:0] address;
    int          beat;
    longint      ready_cycle;
    int          error_beat;
    bit [1:0]    error_response;
  } burst_t;

  burst_t bursts[8];
  int     arready_percent = 100;
  bit     arready_block = 0;
  int     rvalid_percent = 100;
  int     latency_min = 2;
  int     latency_max = 8;
  bit     r_hold_all = 0;
  bit     r_hold[logic [31:0]];
  bit     r_taken = 0;
  bit     ar_valid_previous = 0;
  bit     ar_taken_previous = 0;
  int     fetch_count_of[logic [31:0]];
  int     refetch_due[logic [31:0]];
  longint same_cycle_fetches = 0;
  longint ar_transfers = 0;
  longint r_beats = 0;
  longint last_ar_cycle = -1;
  longint last_beat_cycle = -1;
  longint last_beat_at[logic [31:0]];

  // Stray beats, offered for IDs with no burst open
  // An ID of -1 is chosen when the beat is offered, and the offer cycle 0 offers it at once.
  typedef struct {
    int       id;
    bit [1:0] response;
    bit       last;
    longint   offer_cycle;
  } stray_beat_t;

  stray_beat_t stray_beat_queue[$];
  bit          r_offer_stray = 0;
  bit          stray_with_ar = 0;
  int          stray_after_last_id = -1;
  int          stray_after_last_gap = 0;
  bit          stray_after_last_final = 0;
  longint      stray_beats_taken = 0;
  longint      last_stray_cycle = -1;
  longint      first_rready_after_reset = -1;

  // Ring master state
  typedef struct {
    bit          valid;
    logic [47:0] data;
    int          serial;
    longint      not_before;
  } ring_packet_t;

  typedef struct {
    bit          done;
    bit          taken;
    bit          lost;
    logic [1:0]  op;
    logic [31:0] data;
    longint      sent_cycle;
    int          sample_edge;
    int          edges_after_fall;
    realtime     sample_time;
  } ring_result_t;

  longint       ring_cycle = 0;
  ring_packet_t ring_send_queue[$];
  ring_packet_t ring_sent[2];
  ring_result_t ring_results[int];
  int           ring_serial_next = 0;
  int           ring_background_percent = 25;
  int           ring_low_run = 0;
  int           ring_edges_since_low = 100;
  bit           ring_lenient = 1;
  bit           ring_quiet = 0;
  int           core_zone_ring = 2;
  bit           open_valid = 0;
  bit           open_certain = 0;
  bit           open_reset_seen = 0;
  bit           open_before_reset = 0;
  ring_packet_t open_packet;
  longint       ring_responses = 0;
  longint       ring_forwards = 0;
  longint       sent_core_cycle[int];

  // Requests sent while the ring node is in reset go to an unused register, so any answer to one is seen
  localparam logic [7:0] PROBE_ADDRESS = 8'h05;
  bit           ring_reset_probes = 0;
  longint       probes_sent = 0;

  // Sets from PRISTINE_FIRST up are kept for directed victim cases
  localparam int PRISTINE_FIRST = 56;

  // Addresses used so far
  bit used_addresses[logic [31:0]];

  // Seeded generator shared by every agent, so that a seed selects the whole run
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned bound_a, int unsigned bound_b = 0);
    int unsigned low;
    int unsigned high;
    low = (bound_a < bound_b) ? bound_a : bound_b;
    high = (bound_a < bound_b) ? bound_b : bound_a;
    return low + random32() % (high - low + 1);
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin : core_clock
    int period_ps;
    int high_ps;
    wait (options_ready);
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (options_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  //--------------------------------------------------------------------------
  // Core domain agents and scoreboard
  //--------------------------------------------------------------------------

  always @(posedge clk) begin : core_agents
    track_core_reset();
    if (!agents_hold) begin
      sample_uploads();
      sample_handles();
      sample_axi();
      sample_dispatch();
      sample_retires();
      check_progress();
    end else begin
      ar_valid_previous = 0;
      ar_taken_previous = 0;
      r_taken = 0;
      last_dispatch_cycle = cycle;
    end
    drive_parser();
    drive_dispatcher();
    drive_retires();
    drive_uploads();
    drive_memory();
    cycle <= cycle + 1;
  end

  task automatic check_ports_quiet(string when);
    if (quiet_failed) begin
      return;
    end
    if (hdl_ready !== 1'b0 || ret_ready !== 1'b0 || upl_req_ready !== 1'b0 || upl_ack_ready !== 1'b0 ||
        axi_rready !== 1'b0 || axi_arvalid !== 1'b0 || dsp_valid !== 1'b0) begin
      quiet_failed = 1;
      fail($sformatf("core port active %s: hdl_ready %b ret_ready %b upl_req_ready %b upl_ack_ready %b axi_rready %b axi_arvalid %b dsp_valid %b",
                     when, hdl_ready, ret_ready, upl_req_ready, upl_ack_ready, axi_rready, axi_arvalid, dsp_valid));
    end
  endtask

  task automatic track_core_reset();
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        model.core_reset();
        core_resets++;
        edges_since_fall = 0;
        reset_fall_time = $realtime;
        first_handle_after_reset = -1;
        first_retire_after_reset = -1;
        first_upload_after_reset = -1;
        first_ack_after_reset = -1;
        first_r_offer_after_reset = -1;
        first_r_taken_after_reset = -1;
        first_rready_after_reset = -1;
        dispatch_beat = 0;
        candidates.delete();
        quiet_failed = 0;
      end
      walk_done = 0;
      reset_low_edges++;
      since_release = 0;
      core_checks = 0;
    end else begin
      reset_low_edges = 0;
      if (!walk_done) begin
        since_release++;
      end
    end

    // Ports stay quiet from the reset until the end of the tag walk
    if (!walk_done) begin
      edges_since_fall++;
      if (edges_since_fall >= 5) begin
        known_checks = 1;
      end
      if (rst_n && edges_since_fall >= 5 &&
          (hdl_ready === 1'b1 || ret_ready === 1'b1 || upl_req_ready === 1'b1 || upl_ack_ready === 1'b1)) begin
        walk_done = 1;
        walk_done_cycle = cycle;
        walk_done_time = $realtime;
        if (since_release < WALK_CYCLES) begin
          fail($sformatf("a core port is ready %0d cycles after rst_n rose, before a %0d-cycle tag walk can end",
                         since_release, WALK_CYCLES));
        end else if (since_release > WALK_CYCLES + 8) begin
          fail($sformatf("core ports ready only %0d cycles after rst_n rose", since_release));
        end
        $display("[%0t] core reset %0d ended, ports ready %0d cycles after rst_n rose", $time, core_resets, since_release);
      end else if (edges_since_fall >= 5) begin
        check_ports_quiet(rst_n ? "during the tag walk" : "while rst_n is low");
      end
    end else if (ret_ready !== 1'b1) begin
      fail("ret_ready is low after the tag walk");
    end
    if (rst_n && (walk_done || since_release >= 4)) begin
      core_checks = 1;
    end

    // Bench agents wait out the reset synchronizer after a short pulse
    agents_hold = !rst_n || (!walk_done && edges_since_fall < 6);

    // Core state as the ring node may see it
    if (!rst_n || !walk_done) begin
      core_zone = ($realtime - reset_fall_time < 30.0) ? 1 : 2;
    end else begin
      core_zone = ($realtime - walk_done_time < 30.0) ? 1 : 0;
    end
  endtask

  task automatic sample_uploads();
    logic [31:0] address;
    int          target;
    if (upl_req_valid && upl_req_ready) begin
      address = upl_req_addr;
      target = model.upload_start(address, cycle);
      uploads_accepted++;
      if (first_upload_after_reset < 0) begin
        first_upload_after_reset = cycle;
      end
      last_upload_cycle_of[address] = cycle;
      last_target_of[address] = target;
      if (upload_instant && model.version_of(address) == target - 1 && model.torn_of(address) == '0) begin
        for (int beat = 0; beat < 5; beat++) begin
          model.write_beat(address, beat);
        end
        upload_ack_queue.push_back('{address, cycle});
      end else begin
        upload_jobs.push_back('{address, target, cycle + longint'(random_range(upload_write_delay_max, 0)), 5'b0, upload_manual});
      end
    end
    if (upl_ack_valid && upl_ack_ready) begin
      acks_accepted++;
      if (first_ack_after_reset < 0) begin
        first_ack_after_reset = cycle;
      end
      void'(model.upload_ack(upl_ack_addr, cycle));
    end
    model.prune_uploads(cycle);
  endtask

  task automatic sample_handles();
    if (hdl_valid && hdl_ready) begin
      model.handle_accept(hdl_addr, hdl_prefetch, cycle);
      handles_accepted++;
      if (!hdl_prefetch) begin
        last_accept_cycle_of[hdl_addr] = cycle;
        if (collision_mode) begin
          schedule_collision(hdl_addr);
        end
      end
      if (first_handle_after_reset < 0) begin
        first_handle_after_reset = cycle;
      end
      handle_stall_run = 0;
    end else if (hdl_valid && !hdl_ready) begin
      handle_stall_run++;
    end else begin
      handle_stall_run = 0;
    end
  endtask

  // Move one held retire of the address to a cycle near the count raise of the draw just accepted
  // A collision delay of 0 or more fixes the distance, and -1 draws it up to the maximum.
  task automatic schedule_collision(logic [31:0] address);
    int delay;
    delay = (collision_delay >= 0) ? collision_delay : int'(random_range(collision_delay_max));
    foreach (retire_queue[index]) begin
      if (retire_queue[index].address == address) begin
        timed_retires.push_back('{retire_queue[index].entry, address, cycle + longint'(delay)});
        retire_queue.delete(index);
        return;
      end
    end
  endtask

  task automatic sample_axi();
    logic [31:0] address;
    int          id;
    bit          beat_open;
    r_taken = 0;

    // Judge the beat before an AR of the same cycle opens its burst
    beat_open = 1;
    if (axi_rvalid && axi_rready) begin
      beat_open = model.beat_taken(int'(axi_rid), axi_rlast);
    end

    // New read addresses wait for every overlapping upload, and one raised at the edge of the upload start is issued again
    if (axi_arvalid === 1'b1 && (!ar_valid_previous || ar_taken_previous)) begin
      address = axi_araddr[39:8];
      if (model.fetch_blocked(address, cycle)) begin
        fail($sformatf("AR for 0x%08h00 raised in cycle %0d while an upload of that program is open (%s)",
                       address, cycle, model.describe_uploads(address)));
      end else if (model.upload_started_at(address, cycle - 1)) begin
        refetch_due[address] = refetch_due.exists(address) ? refetch_due[address] + 1 : 1;
        same_cycle_fetches++;
      end else if (refetch_due.exists(address)) begin
        refetch_due.delete(address);
      end
    end
    ar_valid_previous = axi_arvalid;
    ar_taken_previous = axi_arvalid && axi_arready;

    if (axi_arvalid && axi_arready) begin
      id = int'(axi_arid);
      address = axi_araddr[39:8];
      if (bursts[id].busy) begin
        fail($sformatf("AR with ID %0d while the burst of that ID is still outstanding", id));
      end
      bursts[id].busy = 1;
      bursts[id].address = address;
      bursts[id].beat = 0;
      bursts[id].ready_cycle = cycle + longint'(random_range(latency_max, latency_min));
      bursts[id].error_beat = model.error_mode(address) ? model.error_beat[address] : -1;
      bursts[id].error_response = model.error_mode(address) ? model.error_response[address] : 2'd0;
      model.count[REG_FETCHES]++;
      model.read_address(id);
      last_ar_cycle = cycle;
      ar_transfers++;
      fetch_count_of[address] = fetch_count_of.exists(address) ? fetch_count_of[address] + 1 : 1;
    end

    if (axi_rvalid && first_r_offer_after_reset < 0) begin
      first_r_offer_after_reset = cycle;
    end
    if (axi_rready === 1'b1 && first_rready_after_reset < 0) begin
      first_rready_after_reset = cycle;
    end
    if (axi_rvalid && axi_rready) begin
      r_taken = 1;
      r_beats++;
      if (first_r_taken_after_reset < 0) begin
        first_r_taken_after_reset = cycle;
      end
      if (r_offer_stray) begin
        stray_beats_taken++;
        last_stray_cycle = cycle;
        if (beat_open) begin
          fail($sformatf("bench: a beat offered as stray was taken in cycle %0d while the burst of ID %0d is open",
                         cycle, axi_rid));
        end
      end else begin
        if (!beat_open) begin
          fail($sformatf("bench: a memory beat of ID %0d was taken in cycle %0d with no burst open", axi_rid, cycle));
        end
        if (axi_rresp[1]) begin
          model.axi_error = 1;
        end
        bursts[axi_rid].beat++;
        if (axi_rlast) begin
          bursts[axi_rid].busy = 0;
          last_beat_cycle = cycle;
          if (stray_after_last_id == int'(axi_rid)) begin
            stray_beat_queue.push_back('{int'(axi_rid), 2'd0, stray_after_last_final,
                                         cycle + longint'(stray_after_last_gap)});
            stray_after_last_id = -1;
          end
        end
      end
    end
  endtask

  function automatic string describe_program(draw_t draw, int beat, logic [63:0] header, logic [255:0] data);
    string text;
    bit    matched;
    text = $sformatf("program 0x%08h00 (draw accepted in cycle %0d, version %0d or later, memory at version %0d, torn %b), beat %0d:",
                     draw.address, draw.cycle, draw.version_min, model.version_of(draw.address),
                     model.torn_of(draw.address), beat);
    matched = 0;
    for (int version = 0; version <= model.version_of(draw.address) + 1; version++) begin
      if (memory_beat(draw.address, version, beat + 1) == data) begin
        text = {text, $sformatf(" data is beat %0d of version %0d", beat, version)};
        matched = 1;
      end
      if (beat == 0 && decode_header(memory_beat(draw.address, version, 0)) == header) begin
        text = {text, $sformatf(" header is that of version %0d", version)};
      end
    end
    if (!matched) begin
      text = {text, " data matches no version of the program"};
    end
    if (beat == 0) begin
      text = {text, $sformatf(" (header seen %016h, expected %016h for version %0d)", header,
                               decode_header(memory_beat(draw.address, draw.version_min, 0)), draw.version_min)};
    end
    return text;
  endfunction

  task automatic sample_dispatch();
    int    kept[$];
    int    version;
    string message;

    // First cycle in which the head program is offered
    if (dsp_valid === 1'b1 && dispatch_beat == 0) begin
      if (model.draws.size() == 0) begin
        fail("dsp_valid with no draw outstanding");
      end else if (!program_valid_cycle.exists(model.draws[0].serial)) begin
        program_valid_cycle[model.draws[0].serial] = cycle;
      end
    end

    if (!(dsp_valid && dsp_ready)) begin
      return;
    end
    last_dispatch_cycle = cycle;

    if (dispatch_beat == 0) begin
      if (model.draws.size() == 0) begin
        fail("dispatch beat with no draw outstanding");
        return;
      end
      current_draw = model.draws.pop_front();
      current_header = dsp_header;
      current_entry = dsp_entry;
      current_error = dsp_error;
      candidates.delete();
      if (record_program_starts) begin
        program_start_cycles.push_back(cycle);
      end
      if (dsp_entry[7:2] != current_draw.address[5:0]) begin
        fail($sformatf("program 0x%08h00 streamed from entry %0d, which is not in set %0d",
                       current_draw.address, dsp_entry, current_draw.address[5:0]));
      end
      if (dsp_error !== current_draw.error_expected) begin
        fail($sformatf("program 0x%08h00 has dsp_error %b, expected %b", current_draw.address, dsp_error,
                       current_draw.error_expected));
      end
      if (!current_draw.error_expected) begin
        for (int v = current_draw.version_min; v <= model.version_of(current_draw.address); v++) begin
          if (decode_header(memory_beat(current_draw.address, v, 0)) == dsp_header &&
              memory_beat(current_draw.address, v, 1) == dsp_data) begin
            candidates.push_back(v);
          end
        end
        if (candidates.size() == 0) begin
          fail(describe_program(current_draw, 0, dsp_header, dsp_data));
        end
      end
    end else begin
      if (dsp_header !== current_header || dsp_entry !== current_entry || dsp_error !== current_error) begin
        fail($sformatf("program 0x%08h00 changed header, entry or error flag at beat %0d", current_draw.address,
                       dispatch_beat));
      end
      if (!current_error && candidates.size() > 0) begin
        foreach (candidates[index]) begin
          if (memory_beat(current_draw.address, candidates[index], dispatch_beat + 1) == dsp_data) begin
            kept.push_back(candidates[index]);
          end
        end
        if (kept.size() == 0) begin
          fail(describe_program(current_draw, dispatch_beat, dsp_header, dsp_data));
        end
        candidates = kept;
      end
    end

    if (dsp_last !== (dispatch_beat == 3)) begin
      fail($sformatf("dsp_last is %b on beat %0d of program 0x%08h00", dsp_last, dispatch_beat, current_draw.address));
    end

    if (dispatch_beat == 3) begin
      version = (candidates.size() > 0) ? candidates[0] : -1;
      message = model.program_done(current_draw.address, current_entry, version, current_error);
      if (message != "") begin
        fail(message);
      end
      last_entry_of[current_draw.address] = int'(current_entry);
      last_version_of[current_draw.address] = version;
      last_error_of[current_draw.address] = current_error;
      programs_seen++;
      retire_queue.push_back('{current_entry, current_draw.address,
                               cycle + longint'(random_range(retire_delay_max, retire_delay_min))});
    end
    dispatch_beat = (dispatch_beat + 1) % 4;
  endtask

  task automatic sample_retires();
    if (ret_valid && ret_ready) begin
      retires_accepted++;
      if (first_retire_after_reset < 0) begin
        first_retire_after_reset = cycle;
      end
      last_retire_cycle_of[int'(ret_entry)] = cycle;
      void'(model.retire(ret_entry));
    end
  endtask

  task automatic check_progress();
    if (model.draws.size() == 0 || stall_expected) begin
      last_dispatch_cycle = cycle;
    end
    if (cycle - last_dispatch_cycle > longint'(progress_limit)) begin
      fail($sformatf("no program beat dispatched for %0d cycles with %0d draws outstanding (head 0x%08h00)",
                     progress_limit, model.draws.size(), model.draws[0].address));
      last_dispatch_cycle = cycle;
    end
  endtask

  // Watchdog
  always @(posedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      $finish;
    end
    if (failures > 20) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  end

  task automatic drive_parser();
    if (agents_hold) begin
      hdl_valid <= 1'b0;
      if (!rst_n) begin
        handle_queue.delete();
      end
      return;
    end
    if (hdl_valid && hdl_ready) begin
      void'(handle_queue.pop_front());
    end
    if (handle_queue.size() > 0 && handle_queue[0].not_before <= cycle) begin
      hdl_valid <= 1'b1;
      hdl_addr <= handle_queue[0].address;
      hdl_prefetch <= handle_queue[0].prefetch;
    end else begin
      hdl_valid <= 1'b0;
      hdl_addr <= random32();
      hdl_prefetch <= 1'(random32());
    end
  endtask

  task automatic drive_dispatcher();
    if (agents_hold) begin
      dsp_ready <= 1'b0;
      return;
    end
    if (dispatch_bursts) begin
      if (dispatch_burst_left == 0) begin
        dispatch_burst_ready = !dispatch_burst_ready;
        dispatch_burst_left = dispatch_burst_ready ? random_range(12, 1) : random_range(60, 1);
      end
      dispatch_burst_left--;
      dsp_ready <= !dispatch_stall && dispatch_burst_ready;
      return;
    end
    dsp_ready <= !dispatch_stall && (random_range(99) < dispatch_ready_percent);
  endtask

  function automatic bit retire_held(logic [31:0] address);
    if (retire_hold_all) begin
      return 1;
    end
    if (retire_hold.exists(address) && retire_hold[address]) begin
      return !(retire_allow.exists(address) && retire_allow[address] > 0);
    end
    return 0;
  endfunction

  task automatic drive_retires();
    int pick;
    if (agents_hold) begin
      ret_valid <= 1'b0;
      retire_busy = 0;
      if (!rst_n) begin
        retire_queue.delete();
        stray_retire_queue.delete();
        timed_retires.delete();
      end
      return;
    end
    if (ret_valid && ret_ready) begin
      retire_busy = 0;
    end
    if (retire_busy) begin
      return;
    end
    pick = -1;
    for (int index = 0; index < retire_queue.size(); index++) begin
      if (retire_queue[index].release_cycle <= cycle && !retire_held(retire_queue[index].address)) begin
        pick = index;
        break;
      end
    end
    if (timed_retires.size() > 0 && timed_retires[0].release_cycle <= cycle) begin
      ret_valid <= 1'b1;
      ret_entry <= timed_retires[0].entry;
      void'(timed_retires.pop_front());
      retire_busy = 1;
    end else if (stray_retire_queue.size() > 0) begin
      ret_valid <= 1'b1;
      ret_entry <= stray_retire_queue.pop_front();
      retire_busy = 1;
    end else if (pick >= 0) begin
      ret_valid <= 1'b1;
      ret_entry <= retire_queue[pick].entry;
      if (retire_hold.exists(retire_queue[pick].address) && retire_hold[retire_queue[pick].address]) begin
        retire_allow[retire_queue[pick].address]--;
      end
      retire_queue.delete(pick);
      retire_busy = 1;
    end else begin
      ret_valid <= 1'b0;
      ret_entry <= 8'(random32());
    end
  endtask

  task automatic drive_uploads();
    int         beat;
    int         index;
    bit [4:0]   left;
    if (agents_hold) begin
      upl_req_valid <= 1'b0;
      upl_ack_valid <= 1'b0;
      if (!rst_n) begin
        upload_request_queue.delete();
        upload_ack_queue.delete();
        upload_jobs.delete();
      end
      return;
    end

    // Request channel
    if (upl_req_valid && upl_req_ready) begin
      void'(upload_request_queue.pop_front());
    end
    if (upload_request_queue.size() > 0 && upload_request_queue[0].not_before <= cycle) begin
      upl_req_valid <= 1'b1;
      upl_req_addr <= upload_request_queue[0].address;
    end else begin
      upl_req_valid <= 1'b0;
      upl_req_addr <= random32();
    end

    // Acknowledge channel
    if (upl_ack_valid && upl_ack_ready) begin
      void'(upload_ack_queue.pop_front());
    end
    if (upload_ack_queue.size() > 0 && upload_ack_queue[0].not_before <= cycle) begin
      upl_ack_valid <= 1'b1;
      upl_ack_addr <= upload_ack_queue[0].address;
    end else begin
      upl_ack_valid <= 1'b0;
      upl_ack_addr <= random32();
    end

    // Memory writes, one beat at a time in random order
    index = 0;
    while (index < upload_jobs.size()) begin
      if (!upload_jobs[index].manual && upload_jobs[index].next_cycle <= cycle &&
          model.version_of(upload_jobs[index].address) == upload_jobs[index].target - 1) begin
        left = ~upload_jobs[index].written;
        do begin
          beat = random_range(4);
        end while (!left[beat]);
        model.write_beat(upload_jobs[index].address, beat);
        upload_jobs[index].written = upload_jobs[index].written | 5'(1 << beat);
        upload_jobs[index].next_cycle = cycle + longint'(random_range(upload_beat_gap_max, 0));
        if (upload_jobs[index].written == 5'b11111) begin
          upload_ack_queue.push_back('{upload_jobs[index].address, cycle + longint'(random_range(upload_ack_delay_max, 0))});
          upload_jobs.delete(index);
          continue;
        end
      end
      index++;
    end
  endtask

  task automatic drive_memory();
    int          eligible[$];
    int          id;
    int          beat;
    int          closed[$];
    bit          stray_due;
    bit          stray_next;
    bit          ar_ready_next;
    stray_beat_t stray;
    if (agents_hold) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      r_offer_stray = 0;
      for (int slot = 0; slot < 8; slot++) begin
        bursts[slot].busy = 0;
      end
      refetch_due.delete();
      if (!rst_n) begin
        stray_beat_queue.delete();
        last_beat_at.delete();
        stray_after_last_id = -1;
      end
      return;
    end

    // Keep an AR from opening the burst of a stray beat on offer, unless the case puts both in one cycle
    stray_due = stray_beat_queue.size() > 0 && stray_beat_queue[0].offer_cycle <= cycle + 1;
    stray_next = (axi_rvalid && !r_taken) ? r_offer_stray : stray_due;
    ar_ready_next = !arready_block && (random_range(99) < arready_percent);
    if (stray_next) begin
      ar_ready_next = stray_with_ar;
    end
    axi_arready <= ar_ready_next;
    if (axi_rvalid && !r_taken) begin
      return;
    end

    // Offer a stray beat when it is due
    r_offer_stray = 0;
    if (stray_due) begin
      stray = stray_beat_queue[0];
      if (stray.id < 0) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (!model.burst_open[slot]) begin
            closed.push_back(slot);
          end
        end
        stray.id = (closed.size() > 0) ? closed[random_range(closed.size() - 1)] : -1;
      end
      if (stray.id >= 0) begin
        void'(stray_beat_queue.pop_front());
        axi_rvalid <= 1'b1;
        axi_rid <= 3'(stray.id);
        axi_rdata <= {8{random32()}};
        axi_rresp <= stray.response;
        axi_rlast <= stray.last;
        r_offer_stray = 1;
        return;
      end
    end

    // Hold a last beat back to its given cycle
    for (int slot = 0; slot < 8; slot++) begin
      if (bursts[slot].busy && bursts[slot].ready_cycle <= cycle && !r_hold_all &&
          !(r_hold.exists(bursts[slot].address) && r_hold[bursts[slot].address]) &&
          !(bursts[slot].beat == 4 && last_beat_at.exists(bursts[slot].address) &&
            cycle + 1 < last_beat_at[bursts[slot].address])) begin
        eligible.push_back(slot);
      end
    end
    if (eligible.size() > 0 && random_range(99) < rvalid_percent) begin
      id = eligible[random_range(eligible.size() - 1)];
      beat = bursts[id].beat;
      axi_rvalid <= 1'b1;
      axi_rid <= 3'(id);
      axi_rdata <= model.read_beat(bursts[id].address, beat);
      axi_rresp <= (beat == bursts[id].error_beat) ? bursts[id].error_response : 2'd0;
      axi_rlast <= (beat == 4);
    end else begin
      axi_rvalid <= 1'b0;
      axi_rid <= 3'(random32());
      axi_rdata <= {8{random32()}};
      axi_rresp <= 2'(random32());
      axi_rlast <= 1'(random32());
    end
  endtask

  //--------------------------------------------------------------------------
  // Ring master and checker
  //--------------------------------------------------------------------------

  always @(posedge ring_clk) begin : ring_agent
    track_ring_reset();
    stamp_ring_sample();
    check_ring_output();
    drive_ring();
    if (open_valid && core_zone != 0) begin
      open_reset_seen = 1;
    end
    core_zone_ring = core_zone;
    ring_cycle <= ring_cycle + 1;
  end

  function automatic bit own_request(logic [47:0] packet);
    return packet[45:40] == ring_node_id && (packet[47:46] == OP_READ || packet[47:46] == OP_WRITE);
  endfunction

  task automatic close_open(bit lost);
    if (open_valid && open_packet.serial >= 0 && lost) begin
      ring_results[open_packet.serial].lost = 1;
    end
    open_valid = 0;
    open_certain = 0;
    open_before_reset = 0;
  endtask

  task automatic track_ring_reset();
    if (!ring_rst_n) begin
      if (ring_edges_since_low > 0) begin
        ring_low_run = 0;
        if (open_valid) begin
          open_before_reset = 1;
        end
      end
      ring_low_run++;
      ring_edges_since_low = 0;
      if (ring_low_run >= 5) begin
        ring_known_checks = 1;
      end
    end else begin
      ring_edges_since_low++;
      if (ring_edges_since_low == 8 && open_valid && open_before_reset) begin
        close_open(1);
      end
    end
    ring_lenient = !ring_rst_n || ring_edges_since_low <= 6;
    ring_quiet = !ring_rst_n && ring_low_run >= 6;
  endtask

  // Note when the node samples each request, counted in ring edges since the ring reset was released
  task automatic stamp_ring_sample();
    if (ring_sent[0].valid && ring_sent[0].serial >= 0) begin
      ring_results[ring_sent[0].serial].sample_edge = ring_rst_n ? ring_edges_since_low : 0;
      ring_results[ring_sent[0].serial].edges_after_fall = ring_low_run + (ring_rst_n ? ring_edges_since_low : 0);
      ring_results[ring_sent[0].serial].sample_time = $realtime;
    end
  endtask

  task automatic record_ring_result(int serial, logic [1:0] op, logic [31:0] data);
    if (serial >= 0) begin
      ring_results[serial].done = 1;
      ring_results[serial].op = op;
      ring_results[serial].data = data;
    end
  endtask

  task automatic check_ring_output();
    ring_packet_t sent;
    logic         out_valid;
    logic [47:0]  out_data;
    logic [1:0]   out_op;
    logic [31:0]  code;
    sent = ring_sent[1];
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    out_op = out_data[47:46];
    code = out_data[31:0];
    if (!ring_known_checks) begin
      return;
    end
    if (ring_quiet) begin
      if (out_valid !== 1'b0) begin
        fail($sformatf("ring output %b while the ring node is in reset", out_valid));
      end
      return;
    end
    if (out_valid === 1'bx || out_valid === 1'bz) begin
      fail("ring_out_valid unknown");
      return;
    end

    // Packets for others pass unchanged one ring cycle later
    if (sent.valid && !own_request(sent.data)) begin
      if (out_valid && out_data === sent.data) begin
        ring_forwards++;
      end else if (!(ring_lenient && !out_valid)) begin
        fail($sformatf("ring packet %012h not forwarded unchanged: out valid %b data %012h", sent.data, out_valid,
                       out_data));
      end
      return;
    end

    // Own requests are taken off or answered at once
    if (sent.valid) begin
      if (!out_valid) begin
        if (!ring_lenient && open_valid && open_certain && core_zone_ring == 0) begin
          fail($sformatf("ring access to 0x%02h taken off while another access is open (expected retry)",
                         sent.data[39:32]));
        end
        if (!ring_lenient && core_zone_ring == 2) begin
          fail($sformatf("ring access to 0x%02h taken off while the core is in reset (expected ERROR 2 at once)",
                         sent.data[39:32]));
        end
        if (open_valid) begin
          close_open(1);
        end
        open_valid = 1;
        open_certain = !ring_lenient;
        open_packet = sent;
        open_reset_seen = (core_zone_ring != 0);
        open_before_reset = 0;
        if (sent.serial >= 0) begin
          ring_results[sent.serial].taken = 1;
        end
        return;
      end
      if (sent.data[39:32] == PROBE_ADDRESS && sent.serial < 0) begin
        fail($sformatf("ring request %012h sent while the node was in reset was answered with %012h", sent.data,
                       out_data));
      end else if (out_op != OP_ERROR || out_data[45:40] != ring_node_id || out_data[39:32] != sent.data[39:32]) begin
        fail($sformatf("ring access %012h answered at once with %012h, not an error packet for it", sent.data,
                       out_data));
      end else if (code == CODE_RETRY) begin
        if (!open_valid && !ring_lenient) begin
          fail($sformatf("ring access %012h answered with retry while no access is open", sent.data));
        end
        open_certain = 1;
      end else if (code == CODE_CORE_RESET) begin
        if (core_zone_ring == 0 && !ring_lenient) begin
          fail($sformatf("ring access %012h answered with ERROR 2 while the core is running", sent.data));
        end
      end else begin
        fail($sformatf("ring access %012h answered at once with error code %0d", sent.data, code));
      end
      record_ring_result(sent.serial, out_op, code);
      return;
    end

    // Responses go into empty slots
    if (out_valid) begin
      if (out_data[45:40] == ring_node_id && out_data[39:32] == PROBE_ADDRESS && probes_sent > 0) begin
        fail($sformatf("ring packet %012h answers a request sent while the node was in reset", out_data));
      end
      if (!open_valid) begin
        fail($sformatf("ring packet %012h appeared in an empty slot with no access open", out_data));
        return;
      end
      if (out_data[45:40] != ring_node_id || out_data[39:32] != open_packet.data[39:32]) begin
        fail($sformatf("ring response %012h does not match the open access %012h", out_data, open_packet.data));
      end else if (out_op == OP_RESPONSE) begin
        if (!register_exists(open_packet.data[39:32])) begin
          fail($sformatf("access to unused register 0x%02h answered with a response, expected ERROR 3",
                         open_packet.data[39:32]));
        end else if (open_packet.data[47:46] == OP_WRITE && code != open_packet.data[31:0]) begin
          fail($sformatf("write to %s echoed %08h, expected %08h", register_name(open_packet.data[39:32]), code,
                         open_packet.data[31:0]));
        end else if (open_packet.data[47:46] == OP_READ && open_packet.data[39:32] == REG_ID && code != ID_VALUE) begin
          fail($sformatf("ID read %08h, expected %08h", code, ID_VALUE));
        end else if (open_packet.data[47:46] == OP_READ && open_packet.data[39:32] == REG_CONFIG &&
                     code != CONFIG_VALUE) begin
          fail($sformatf("CONFIG read %08h, expected %08h", code, CONFIG_VALUE));
        end
      end else if (out_op == OP_ERROR) begin
        if (code == CODE_NO_REGISTER) begin
          if (register_exists(open_packet.data[39:32])) begin
            fail($sformatf("access to %s answered with ERROR 3", register_name(open_packet.data[39:32])));
          end
        end else if (code == CODE_CORE_RESET) begin
          if (!open_reset_seen) begin
            fail($sformatf("access %012h answered with ERROR 2 although the core was not reset", open_packet.data));
          end
        end else begin
          fail($sformatf("open access %012h answered with error code %0d", open_packet.data, code));
        end
      end else begin
        fail($sformatf("ring packet %012h with a request op sent in answer to %012h", out_data, open_packet.data));
      end
      ring_responses++;
      record_ring_result(open_packet.serial, out_op, code);
      open_valid = 0;
      open_certain = 0;
      open_before_reset = 0;
    end
  endtask

  function automatic logic [47:0] background_packet();
    logic [5:0] node;
    logic [1:0] op;
    if (random_range(99) < 20) begin
      node = ring_node_id;
      op = 2'(random_range(3, 2));
    end else begin
      do begin
        node = 6'(random32());
      end while (node == ring_node_id);
      op = 2'(random32());
    end
    return {op, node, 8'(random32()), 32'(random32())};
  endfunction

  task automatic drive_ring();
    ring_packet_t next;
    next.valid = 0;
    next.data = '0;
    next.serial = -1;
    next.not_before = 0;
    ring_sent[1] = ring_sent[0];
    if (ring_reset_probes && !ring_rst_n && ring_low_run >= 3) begin
      next.valid = 1;
      next.data = {OP_READ, ring_node_id, PROBE_ADDRESS, 32'(random32())};
      probes_sent++;
    end else if (ring_send_queue.size() > 0 && ring_send_queue[0].not_before <= ring_cycle) begin
      next = ring_send_queue.pop_front();
      ring_results[next.serial].sent_cycle = ring_cycle;
      sent_core_cycle[next.serial] = cycle;
    end else if (ring_background_percent > 0 && random_range(99) < ring_background_percent) begin
      next.valid = 1;
      next.data = background_packet();
    end
    ring_sent[0] = next;
    ring_in_valid <= next.valid;
    ring_in_data <= next.valid ? next.data : {16'(random32()), 32'(random32())};
  endtask

  // Test sequences run as class methods, which the simulator builds once instead of at every call
  class spc_tests;

    //--------------------------------------------------------------------------
    // Test helpers
    //--------------------------------------------------------------------------

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    function automatic logic [31:0] fresh_address(int set = -1);
      logic [31:0] address;
      do begin
        address = random32();
        address[5:0] = (set >= 0) ? 6'(set) : 6'(random_range(PRISTINE_FIRST - 1));
      end while (used_addresses.exists(address));
      used_addresses[address] = 1;
      return address;
    endfunction

    function automatic void push_handle(logic [31:0] address, bit prefetch, longint not_before = 0);
      handle_queue.push_back('{address, prefetch, not_before});
    endfunction

    function automatic void draw(logic [31:0] address, longint not_before = 0);
      push_handle(address, 1'b0, not_before);
    endfunction

    function automatic void hint(logic [31:0] address, longint not_before = 0);
      push_handle(address, 1'b1, not_before);
    endfunction

    function automatic void upload(logic [31:0] address, longint not_before = 0);
      upload_request_queue.push_back('{address, not_before});
    endfunction

    function automatic bit memory_idle();
      for (int slot = 0; slot < 8; slot++) begin
        if (bursts[slot].busy) begin
          return 0;
        end
      end
      return !axi_rvalid && axi_arvalid !== 1'b1 && stray_beat_queue.size() == 0;
    endfunction

    task automatic wait_dispatched(string what, int limit = 6000);
      int waited;
      waited = 0;
      while (handle_queue.size() != 0 || hdl_valid || model.draws.size() != 0 || dispatch_beat != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d handles queued and %0d draws outstanding after %0d cycles", what,
                         handle_queue.size(), model.draws.size(), limit));
          return;
        end
      end
    endtask

    // Wait until nothing is in flight, leaving held retires out unless asked for
    task automatic wait_quiet(string what, int limit = 8000, bit include_retires = 1);
      int waited;
      int calm;
      waited = 0;
      calm = 0;
      while (calm < 12) begin
        @(posedge clk);
        waited++;
        if (handle_queue.size() == 0 && !hdl_valid && model.draws.size() == 0 && dispatch_beat == 0 && memory_idle() &&
            upload_jobs.size() == 0 && upload_request_queue.size() == 0 && upload_ack_queue.size() == 0 &&
            !upl_req_valid && !upl_ack_valid && dsp_valid !== 1'b1 &&
            (!include_retires || (retire_queue.size() == 0 && !ret_valid && stray_retire_queue.size() == 0 &&
                                  timed_retires.size() == 0))) begin
          calm++;
        end else begin
          calm = 0;
        end
        if (waited > limit) begin
          fail($sformatf("%s: not quiet after %0d cycles (queued handles %0d, draws %0d, uploads %0d/%0d/%0d, retires %0d, memory idle %b)",
                         what, limit, handle_queue.size(), model.draws.size(), upload_request_queue.size(),
                         upload_jobs.size(), upload_ack_queue.size(), retire_queue.size(), memory_idle()));
          return;
        end
      end
      foreach (refetch_due[address]) begin
        fail($sformatf("%s: AR for 0x%08h00 raised at the edge that took its upload start was never issued again", what,
                       address));
      end
      refetch_due.delete();
    endtask

    // Uploads driven step by step
    function automatic int upload_job_index(logic [31:0] address);
      foreach (upload_jobs[index]) begin
        if (upload_jobs[index].address == address) begin
          return index;
        end
      end
      return -1;
    endfunction

    task automatic upload_begin(logic [31:0] address, output int target, input int limit = 400);
      longint accepted_before;
      int     waited;
      upload_manual = 1;
      accepted_before = uploads_accepted;
      upload(address);
      waited = 0;
      while (!(last_upload_cycle_of.exists(address) && uploads_accepted > accepted_before &&
               upload_job_index(address) >= 0)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("upload start for 0x%08h00 not accepted within %0d cycles", address, limit));
          target = -1;
          upload_manual = 0;
          return;
        end
      end
      target = last_target_of[address];
      upload_manual = 0;
    endtask

    task automatic upload_write(logic [31:0] address, bit [4:0] beats);
      int index;
      index = upload_job_index(address);
      if (index < 0) begin
        fail($sformatf("bench: no upload job for 0x%08h00", address));
        return;
      end
      for (int beat = 0; beat < 5; beat++) begin
        if (beats[beat] && !upload_jobs[index].written[beat]) begin
          model.write_beat(address, beat);
          upload_jobs[index].written = upload_jobs[index].written | 5'(1 << beat);
        end
      end
    endtask

    task automatic upload_finish(logic [31:0] address, input int limit = 600);
      int     index;
      longint acks_before;
      int     waited;
      upload_write(address, 5'b11111);
      index = upload_job_index(address);
      if (index < 0) begin
        return;
      end
      upload_jobs.delete(index);
      acks_before = acks_accepted;
      upload_ack_queue.push_back('{address, 0});
      waited = 0;
      while (acks_accepted == acks_before) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("upload acknowledgement for 0x%08h00 not accepted within %0d cycles", address, limit));
          return;
        end
      end
    endtask

    // Ring access helpers
    function automatic int ring_enqueue(logic [1:0] op, logic [7:0] address, logic [31:0] data, longint not_before = 0);
      ring_packet_t packet;
      packet.valid = 1;
      packet.data = {op, ring_node_id, address, data};
      packet.serial = ring_serial_next++;
      packet.not_before = not_before;
      ring_results[packet.serial] = '{0, 0, 0, 2'd0, 32'd0, -1, -1, -1, 0.0};
      ring_send_queue.push_back(packet);
      return packet.serial;
    endfunction

    task automatic ring_wait(int serial, string what, int limit_ring_cycles = 600);
      int waited;
      waited = 0;
      while (!ring_results[serial].done && !ring_results[serial].lost) begin
        @(posedge ring_clk);
        waited++;
        if (waited > limit_ring_cycles) begin
          fail($sformatf("%s: no ring answer within %0d ring cycles", what, limit_ring_cycles));
          return;
        end
      end
    endtask

    task automatic register_access(logic [1:0] op, logic [7:0] address, logic [31:0] data, output logic [1:0] result_op,
                                   output logic [31:0] result_data);
      int serial;
      result_op = OP_ERROR;
      result_data = '1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        serial = ring_enqueue(op, address, data);
        ring_wait(serial, $sformatf("%s of %s", op == OP_READ ? "read" : "write", register_name(address)));
        if (ring_results[serial].lost) begin
          fail($sformatf("access to %s lost without a ring reset", register_name(address)));
          return;
        end
        result_op = ring_results[serial].op;
        result_data = ring_results[serial].data;
        // Retry a busy node, and a core-reset answer just after the walk, before the ring side has seen it end
        if (!(result_op == OP_ERROR && (result_data == CODE_RETRY || (result_data == CODE_CORE_RESET && core_zone != 0)))) begin
          return;
        end
        repeat (4) @(posedge ring_clk);
      end
      fail($sformatf("access to %s answered with retry or core reset eight times", register_name(address)));
    endtask

    task automatic register_read(logic [7:0] address, output logic [31:0] value);
      logic [1:0] op;
      register_access(OP_READ, address, 32'd0, op, value);
      if (op != OP_RESPONSE) begin
        fail($sformatf("read of %s answered with op %0d code %0d", register_name(address), op, value));
      end
    endtask

    task automatic register_write(logic [7:0] address, logic [31:0] value);
      logic [1:0]  op;
      logic [31:0] echo;
      register_access(OP_WRITE, address, value, op, echo);
      if (op != OP_RESPONSE) begin
        fail($sformatf("write of %s answered with op %0d code %0d", register_name(address), op, echo));
      end
    endtask

    task automatic register_expect(logic [7:0] address, logic [31:0] expected, string what = "");
      logic [31:0] value;
      register_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s %s reads %0d (0x%08h), expected %0d (0x%08h)", what, register_name(address), value, value,
                       expected, expected));
      end
    endtask

    task automatic read_counter(logic [7:0] address, output longint value);
      logic [31:0] data;
      register_read(address, data);
      value = longint'(data);
    endtask

    // Compare the counters that the ports fix exactly, and the sticky status
    task automatic check_counters(string what);
      longint draws_value;
      longint hits_value;
      longint misses_value;
      logic [31:0] status;
      register_expect(REG_DRAWS, 32'(model.count[REG_DRAWS]), what);
      register_expect(REG_HINTS, 32'(model.count[REG_HINTS]), what);
      register_expect(REG_UPLOADS, 32'(model.count[REG_UPLOADS]), what);
      register_expect(REG_PROGRAMS, 32'(model.count[REG_PROGRAMS]), what);
      register_expect(REG_RETIRES, 32'(model.count[REG_RETIRES]), what);
      register_expect(REG_FETCHES, 32'(model.count[REG_FETCHES]), what);
      read_counter(REG_DRAWS, draws_value);
      read_counter(REG_HITS, hits_value);
      read_counter(REG_MISSES, misses_value);
      if (hits_value + misses_value != draws_value) begin
        fail($sformatf("%s HITS %0d + MISSES %0d differ from DRAWS %0d", what, hits_value, misses_value, draws_value));
      end
      register_read(REG_STATUS, status);
      if (status !== model.status_value()) begin
        fail($sformatf("%s STATUS reads 0x%08h, expected 0x%08h", what, status, model.status_value()));
      end
      $display("[%0t] %s: counters match (draws %0d, hints %0d, uploads %0d, programs %0d, retires %0d, fetches %0d, hits %0d, misses %0d)",
               $time, what, model.count[REG_DRAWS], model.count[REG_HINTS], model.count[REG_UPLOADS],
               model.count[REG_PROGRAMS], model.count[REG_RETIRES], model.count[REG_FETCHES], hits_value, misses_value);
    endtask

    task automatic clear_counters();
      for (int address = int'(REG_DRAWS); address <= REG_RETIRES; address++) begin
        register_write(8'(address), 32'hFFFF_FFFF);
        model.count[8'(address)] = 0;
      end
      register_write(REG_STATUS, 32'hF);
      model.stray_retire = 0;
      model.stray_ack = 0;
      model.axi_error = 0;
      model.stray_beat = 0;
    endtask

    // Counter deltas for directed cases
    longint snapshot[logic [7:0]];

    task automatic take_snapshot();
      longint value;
      for (int address = int'(REG_DRAWS); address <= REG_RETIRES; address++) begin
        read_counter(8'(address), value);
        snapshot[8'(address)] = value;
      end
    endtask

    task automatic expect_delta(logic [7:0] address, longint expected, string what, bit at_least = 0);
      longint value;
      read_counter(address, value);
      if (at_least ? (value - snapshot[address] < expected) : (value - snapshot[address] != expected)) begin
        fail($sformatf("%s: %s rose by %0d, expected %s%0d", what, register_name(address), value - snapshot[address],
                       at_least ? "at least " : "", expected));
      end
      snapshot[address] = value;
    endtask

    task automatic expect_version(logic [31:0] address, int version, string what);
      if (!last_version_of.exists(address) || last_version_of[address] != version) begin
        fail($sformatf("%s: program 0x%08h00 streamed version %0d, expected %0d", what, address,
                       last_version_of.exists(address) ? last_version_of[address] : -2, version));
      end
    endtask

    task automatic release_retires();
      retire_hold_all = 0;
      retire_hold.delete();
      retire_allow.delete();
    endtask

    task automatic hold_retires(logic [31:0] address);
      retire_hold[address] = 1;
      retire_allow[address] = 0;
    endtask

    task automatic allow_retires(logic [31:0] address, int count);
      retire_allow[address] = retire_allow.exists(address) ? retire_allow[address] + count : count;
    endtask

    // Bring a list of programs into the cache and let them retire
    task automatic load_programs(logic [31:0] addresses[$], string what);
      foreach (addresses[index]) begin
        draw(addresses[index]);
      end
      wait_quiet(what);
    endtask

    // Entry of an idle set, whose count is zero
    function automatic int idle_entry();
      int set;
      for (int attempt = 0; attempt < 256; attempt++) begin
        set = random_range(63);
        if (model.set_idle(set)) begin
          return set * 4 + random_range(3);
        end
      end
      return -1;
    endfunction

    task automatic stray_retire(string what);
      int entry;
      entry = idle_entry();
      if (entry < 0) begin
        fail({what, ": bench found no idle set for a stray retire"});
        return;
      end
      stray_retire_queue.push_back(8'(entry));
    endtask

    function automatic void stray_ack();
      logic [31:0] address;
      address = fresh_address();
      upload_ack_queue.push_back('{address, 0});
    endfunction


    // Retire every entry once while no program is unretired, and expect each to be dropped as stray
    task automatic sweep_retires(string what);
      longint retires_before;
      longint retires_after;
      logic [31:0] status;
      register_write(REG_STATUS, 32'h1);
      model.stray_retire = 0;
      read_counter(REG_RETIRES, retires_before);
      for (int entry = 0; entry < 256; entry++) begin
        stray_retire_queue.push_back(8'(entry));
      end
      wait_quiet({what, " retire sweep"});
      read_counter(REG_RETIRES, retires_after);
      register_read(REG_STATUS, status);
      if (retires_after != retires_before) begin
        fail($sformatf("%s: %0d of 256 retires of idle entries were applied, so reference counts leaked", what,
                       retires_after - retires_before));
      end
      if (status[0] !== 1'b1) begin
        fail($sformatf("%s: retires of idle entries did not set STATUS bit 0", what));
      end
      register_write(REG_STATUS, 32'h1);
      model.stray_retire = 0;
    endtask

    // Fill every entry with a new program, half of them failing when errors are asked for, and stream them twice
    task automatic case_full_cache(bit with_errors, output logic [31:0] programs[$]);
      bit          failing[logic [31:0]];
      int          owner[int];
      int          entry_of[logic [31:0]];
      int          good;
      logic [31:0] address;
      programs.delete();
      take_snapshot();
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 4; way++) begin
          address = fresh_address(set);
          programs.push_back(address);
          if (with_errors && random_range(1) == 1) begin
            model.set_error(address, 2'(random_range(3, 2)), random_range(4));
            failing[address] = 1;
          end
        end
      end

      // First pass: every program misses and takes its own entry
      retire_hold_all = 1;
      foreach (programs[index]) begin
        draw(programs[index]);
      end
      wait_dispatched("full cache fill", 20000);
      retire_hold_all = 0;
      wait_quiet("full cache fill");
      foreach (programs[index]) begin
        entry_of[programs[index]] = last_entry_of[programs[index]];
        if (owner.exists(entry_of[programs[index]])) begin
          fail($sformatf("full cache: programs %0d and %0d share entry %0d", owner[entry_of[programs[index]]], index,
                         entry_of[programs[index]]));
        end
        owner[entry_of[programs[index]]] = index;
      end
      expect_delta(REG_MISSES, 256, "full cache fill");
      expect_delta(REG_FETCHES, 256, "full cache fill");

      // Second pass: good programs hit where they are, failing ones are stale and fetched again
      good = 0;
      foreach (programs[index]) begin
        draw(programs[index]);
        good += failing.exists(programs[index]) ? 0 : 1;
      end
      wait_quiet("full cache second pass", 20000);
      expect_delta(REG_HITS, longint'(good), "full cache second pass");
      expect_delta(REG_FETCHES, 64'd256 - longint'(good), "full cache second pass");
      foreach (programs[index]) begin
        if (!failing.exists(programs[index]) && last_entry_of[programs[index]] != entry_of[programs[index]]) begin
          fail($sformatf("full cache: program %0d moved from entry %0d to %0d on a hit", index,
                         entry_of[programs[index]], last_entry_of[programs[index]]));
        end
        model.clear_error(programs[index]);
      end
      if (with_errors) begin
        register_write(REG_STATUS, 32'h4);
        model.axi_error = 0;
      end
    endtask

    // Draws whose count raise meets a retire of the same entry in one cycle leave the count unchanged
    task automatic case_count_collisions(logic [31:0] programs[$]);
      retire_hold_all = 1;
      foreach (programs[index]) begin
        for (int copy = 0; copy < 4; copy++) begin
          draw(programs[index]);
        end
      end
      wait_dispatched("collision set-up", 30000);
      collision_mode = 1;
      collision_delay_max = 5;
      foreach (programs[index]) begin
        for (int copy = 0; copy < 4; copy++) begin
          draw(programs[index]);
        end
      end
      wait_dispatched("collisions", 30000);
      collision_mode = 0;
      retire_hold_all = 0;
      wait_quiet("collisions", 20000);
      check_counters("after raise and retire collisions");
      sweep_retires("after raise and retire collisions");
    endtask

    // A reply waits while every ring slot is taken, then leaves with its data intact
    task automatic case_held_replies();
      logic [7:0] targets[$];
      int         serial;
      targets = '{REG_ID, REG_CONFIG, REG_CONTROL, REG_STATUS, REG_DRAWS};
      foreach (targets[index]) begin
        ring_background_percent = 0;
        serial = ring_enqueue(OP_READ, targets[index], 32'd0);
        while (!ring_results[serial].taken && !ring_results[serial].done) begin
          @(posedge ring_clk);
        end
        ring_background_percent = 100;
        repeat (20 + 10 * index) @(posedge ring_clk);
        if (ring_results[serial].done) begin
          fail($sformatf("reply for %s sent while every ring slot was taken", register_name(targets[index])));
        end
        ring_background_percent = 0;
        ring_wait(serial, "held reply");
        if (ring_results[serial].op != OP_RESPONSE ||
            (targets[index] == REG_CONTROL && ring_results[serial].data != 32'h1) ||
            (targets[index] == REG_STATUS && ring_results[serial].data != model.status_value()) ||
            (targets[index] == REG_DRAWS && ring_results[serial].data != 32'(model.count[REG_DRAWS]))) begin
          fail($sformatf("held reply for %s: op %0d data %08h", register_name(targets[index]), ring_results[serial].op,
                         ring_results[serial].data));
        end
      end

      // A core reset while the reply waits: the answer is the register's value or ERROR 2
      for (int round = 0; round < 2; round++) begin
        ring_background_percent = 0;
        serial = ring_enqueue(OP_READ, round == 0 ? REG_ID : REG_CONFIG, 32'd0);
        while (!ring_results[serial].taken && !ring_results[serial].done) begin
          @(posedge ring_clk);
        end
        ring_background_percent = 100;
        repeat (6) @(posedge ring_clk);
        core_reset_pulse(3 + 5 * round);
        repeat (30) @(posedge ring_clk);
        ring_background_percent = 0;
        ring_wait(serial, "reply held across a core reset");
        $display("[%0t] reply held across a core reset: op %0d data %08h", $time, ring_results[serial].op,
                 ring_results[serial].data);
        wait_walk("core reset during a held reply");
        repeat (10) @(posedge ring_clk);
        register_expect(REG_ID, ID_VALUE, "after a core reset during a held reply");
      end
      ring_background_percent = 25;
    endtask

    //--------------------------------------------------------------------------
    // Random traffic
    //--------------------------------------------------------------------------

    typedef struct {
      int handle_percent;
      int fresh_percent;
      int hint_percent;
      int upload_permille;
      int stray_permille;
      int working_size;
      int sets;
    } traffic_t;

    logic [31:0] working_set[$];
    int          traffic_first_set = 0;
    bit          traffic_stop = 0;

    function automatic logic [31:0] traffic_fresh(traffic_t profile);
      return fresh_address((traffic_first_set + random_range(profile.sets - 1)) % 64);
    endfunction

    task automatic run_traffic(traffic_t profile, int cycles);
      logic [31:0] address;
      int          choice;
      for (int step = 0; step < cycles && !traffic_stop; step++) begin
        @(posedge clk);
        if (!rst_n) begin
          continue;
        end
        if (handle_queue.size() < 4 && random_range(99) < profile.handle_percent) begin
          choice = random_range(99);
          if (working_set.size() == 0 || choice < profile.fresh_percent) begin
            address = traffic_fresh(profile);
            if (working_set.size() < profile.working_size) begin
              working_set.push_back(address);
            end else begin
              working_set[random_range(working_set.size() - 1)] = address;
            end
            draw(address);
          end else if (choice < profile.fresh_percent + profile.hint_percent) begin
            if (random_range(1) == 0) begin
              address = traffic_fresh(profile);
              working_set[random_range(working_set.size() - 1)] = address;
            end else begin
              address = working_set[random_range(working_set.size() - 1)];
            end
            hint(address);
          end else begin
            draw(working_set[random_range(working_set.size() - 1)]);
          end
        end
        if (working_set.size() > 0 && random_range(999) < profile.upload_permille &&
            upload_request_queue.size() < 2 && model.open_uploads() < 12) begin
          upload(working_set[random_range(working_set.size() - 1)]);
        end
        if (random_range(999) < profile.stray_permille) begin
          stray_retire("random traffic");
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // Run set-up and end
    //--------------------------------------------------------------------------

    task automatic start_run();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      wait_walk("initial reset");
      repeat (12) @(posedge ring_clk);
      register_expect(REG_ID, ID_VALUE, "after reset");
    endtask

    task automatic wait_walk(string what);
      int waited;
      waited = 0;
      @(posedge clk);
      while (!walk_done || !rst_n) begin
        @(posedge clk);
        waited++;
        if (waited > 400) begin
          fail({what, ": core ports never became ready"});
          $finish;
        end
      end
    endtask

    task automatic finish_run();
      traffic_stop = 1;
      release_retires();
      r_hold_all = 0;
      r_hold.delete();
      arready_block = 0;
      dispatch_stall = 0;
      stall_expected = 0;
      wait_quiet("end of run");
      check_counters("end of run");
      if (model.unretired() != 0) begin
        fail($sformatf("%0d programs left unretired at the end", model.unretired()));
      end
      sweep_retires("end of run");
      $display("[%0t] run %s: %0d handles, %0d programs, %0d AR (%0d raised with an upload start and issued again), %0d R beats, %0d uploads, %0d retires, %0d ring responses, %0d forwarded, %0d requests sent into a ring reset",
               $time, test_name, handles_accepted, programs_seen, ar_transfers, same_cycle_fetches, r_beats,
               uploads_accepted, retires_accepted, ring_responses, ring_forwards, probes_sent);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", failures);
      end
      $finish;
    endtask

    //--------------------------------------------------------------------------
    // Workload with sustained hits, misses, hints and uploads, measuring hit latency and program interval
    //--------------------------------------------------------------------------

    task automatic measure_hit_latency(output int worst);
      logic [31:0] address;
      longint      hits_before;
      longint      hits_after;
      int          serial;
      int          latency;
      worst = 0;
      for (int probe = 0; probe < 3; probe++) begin
        address = working_set[random_range(working_set.size() - 1)];
        draw(address);
        wait_quiet("latency warm-up");
        read_counter(REG_HITS, hits_before);
        serial = model.draw_serial;
        draw(address);
        wait_dispatched("latency probe");
        read_counter(REG_HITS, hits_after);
        if (hits_after != hits_before + 1) begin
          fail("hit latency probe was not counted as a hit, so the figure is not a hit latency");
        end
        if (!program_valid_cycle.exists(serial)) begin
          fail("hit latency probe: no dispatch seen");
          continue;
        end
        latency = int'(program_valid_cycle[serial] - last_accept_cycle_of[address]);
        $display("[%0t] hit latency probe %0d on 0x%08h00: %0d cycles", $time, probe, address, latency);
        if (latency > worst) begin
          worst = latency;
        end
        wait_quiet("latency probe");
      end
    endtask

    task automatic measure_program_interval(output real interval);
      logic [31:0] addresses[$];
      longint      hits_before;
      longint      hits_after;
      int          count;
      for (int set = 0; set < 16; set++) begin
        addresses.push_back(fresh_address(set * 4 + 1));
      end
      load_programs(addresses, "interval warm-up");
      read_counter(REG_HITS, hits_before);
      dispatch_ready_percent = 100;
      retire_delay_min = 8;
      retire_delay_max = 40;
      program_start_cycles.delete();
      record_program_starts = 1;
      count = 400;
      for (int index = 0; index < count; index++) begin
        draw(addresses[index % 16]);
      end
      wait_dispatched("interval run");
      record_program_starts = 0;
      read_counter(REG_HITS, hits_after);
      if (hits_after - hits_before != longint'(count)) begin
        fail($sformatf("interval run: %0d of %0d draws were hits", hits_after - hits_before, count));
      end
      if (program_start_cycles.size() != count) begin
        fail($sformatf("interval run: %0d program starts recorded for %0d draws", program_start_cycles.size(), count));
        interval = 99.0;
        return;
      end
      interval = real'(program_start_cycles[count - 1] - program_start_cycles[0]) / real'(count - 1);
    endtask

    task automatic test_workload();
      traffic_t profile;
      int       latency;
      real      interval;

      // Warm up a working set
      arready_percent = 85;
      rvalid_percent = 90;
      latency_min = 6;
      latency_max = 40;
      dispatch_ready_percent = 95;
      retire_delay_min = 0;
      retire_delay_max = 48;
      profile = '{handle_percent: 60, fresh_percent: 4, hint_percent: 6, upload_permille: 6, stray_permille: 0,
                  working_size: 48, sets: 64};
      for (int index = 0; index < 48; index++) begin
        working_set.push_back(fresh_address());
        if (index % 3 == 0) begin
          hint(working_set[index]);
        end
      end
      foreach (working_set[index]) begin
        draw(working_set[index]);
      end
      wait_quiet("workload warm-up");

      // Hit latency on an idle cache
      measure_hit_latency(latency);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (latency > 6) begin
        fail($sformatf("hit latency %0d cycles exceeds 6", latency));
      end

      // Mixed traffic
      $display("[%0t] workload: mixed traffic", $time);
      run_traffic(profile, 9000);
      wait_quiet("workload mixed traffic");
      check_counters("after mixed traffic");

      // Back-to-back hits
      measure_program_interval(interval);
      $display("FIGURE program_interval_cycles %0.2f", interval);
      if (interval > 4.0) begin
        fail($sformatf("program interval %0.2f cycles exceeds 4.0", interval));
      end

      // More mixed traffic after the burst
      dispatch_ready_percent = 95;
      run_traffic(profile, 3000);
    endtask

    //--------------------------------------------------------------------------
    // Misses and fills
    //--------------------------------------------------------------------------

    // Check that a burst of handles left every program intact (DR-5)
    task automatic burst_same_set(int set, string what);
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      logic [31:0] other;
      logic [31:0] list[$];
      longint      start;
      first = fresh_address(set);
      second = fresh_address(set);
      third = fresh_address(set);
      other = fresh_address(set + 1);
      list.push_back(other);
      load_programs(list, {what, " set-up"});
      start = cycle + 2;
      draw(first, start);
      draw(second, start);
      draw(first, start);
      draw(other, start);
      draw(third, start);
      draw(first, start);
      draw(second, start);
      draw(other, start);
      draw(third, start);
      wait_dispatched(what);
      wait_quiet(what);
    endtask

    // Least recently allocated victim in every set, with allocations of other sets between the misses of one set
    // Set s starts s % 4 steps late, so that the sets of one step allocate different ways.
    localparam int PROGRAMS_PER_SET = 10;

    task automatic case_victim_order_all_sets();
      logic [31:0] programs[64 * PROGRAMS_PER_SET];
      int          entries[64 * PROGRAMS_PER_SET];
      int          log_set[$];
      int          log_way[$];
      int          covered[64];
      int          number;
      int          index;
      int          later;
      bit          differs;
      logic [31:0] address;
      take_snapshot();
      for (int set = 0; set < 64; set++) begin
        covered[set] = 0;
        for (int program_number = 0; program_number < PROGRAMS_PER_SET; program_number++) begin
          programs[set * PROGRAMS_PER_SET + program_number] = fresh_address(set);
        end
      end

      // Each step draws the next program of every set, and every program misses and retires before the next step
      for (int step = 0; step < PROGRAMS_PER_SET + 3; step++) begin
        for (int set = 0; set < 64; set++) begin
          number = step - set % 4;
          if (number >= 0 && number < PROGRAMS_PER_SET) begin
            draw(programs[set * PROGRAMS_PER_SET + number]);
          end
        end
        wait_quiet($sformatf("victim order step %0d", step), 12000);
        $display("[%0t] victim order: step %0d of %0d done", $time, step + 1, PROGRAMS_PER_SET + 3);
        for (int set = 0; set < 64; set++) begin
          number = step - set % 4;
          if (number < 0 || number >= PROGRAMS_PER_SET) begin
            continue;
          end
          address = programs[set * PROGRAMS_PER_SET + number];
          if (!last_entry_of.exists(address) || !fetch_count_of.exists(address) || fetch_count_of[address] != 1) begin
            fail($sformatf("victim order: program %0d of set %0d was not fetched exactly once", number, set));
            continue;
          end
          entries[set * PROGRAMS_PER_SET + number] = last_entry_of[address];
          log_set.push_back(set);
          log_way.push_back(last_entry_of[address] % 4);
          if (number >= 4 && entries[set * PROGRAMS_PER_SET + number] != entries[set * PROGRAMS_PER_SET + number - 4]) begin
            fail($sformatf("victim order: program %0d of set %0d took entry %0d, expected entry %0d of program %0d, the least recently allocated",
                           number, set, entries[set * PROGRAMS_PER_SET + number], entries[set * PROGRAMS_PER_SET + number - 4], number - 4));
          end
          for (int earlier = 0; earlier < number && number < 4; earlier++) begin
            if (entries[set * PROGRAMS_PER_SET + earlier] == entries[set * PROGRAMS_PER_SET + number]) begin
              fail($sformatf("victim order: programs %0d and %0d of set %0d share entry %0d among the first four",
                             earlier, number, set, entries[set * PROGRAMS_PER_SET + number]));
            end
          end
        end
      end

      // Every set must have seen another set allocate a different way between two of its misses
      for (index = 0; index < log_set.size(); index++) begin
        differs = 0;
        for (later = index + 1; later < log_set.size() && log_set[later] != log_set[index]; later++) begin
          differs |= (log_way[later] != log_way[index]);
        end
        if (differs && later < log_set.size()) begin
          covered[log_set[index]]++;
        end
      end
      foreach (covered[set]) begin
        if (covered[set] == 0) begin
          fail($sformatf("victim order: no other set allocated a different way between two misses of set %0d, so the case was not reached",
                         set));
        end
      end

      // The last four programs of every set are still cached where they were allocated
      for (int set = 0; set < 64; set++) begin
        for (int number_left = PROGRAMS_PER_SET - 4; number_left < PROGRAMS_PER_SET; number_left++) begin
          draw(programs[set * PROGRAMS_PER_SET + number_left]);
        end
      end
      wait_quiet("victim order hits", 12000);
      for (int set = 0; set < 64; set++) begin
        for (int number_left = PROGRAMS_PER_SET - 4; number_left < PROGRAMS_PER_SET; number_left++) begin
          if (last_entry_of[programs[set * PROGRAMS_PER_SET + number_left]] != entries[set * PROGRAMS_PER_SET + number_left]) begin
            fail($sformatf("victim order: program %0d of set %0d moved from entry %0d to %0d on a hit", number_left, set,
                           entries[set * PROGRAMS_PER_SET + number_left], last_entry_of[programs[set * PROGRAMS_PER_SET + number_left]]));
          end
        end
      end
      expect_delta(REG_MISSES, 64 * PROGRAMS_PER_SET, "victim order in every set");
      expect_delta(REG_HITS, 64 * 4, "victim order in every set");
      expect_delta(REG_FETCHES, 64 * PROGRAMS_PER_SET, "victim order in every set");
      $display("[%0t] victim order: %0d misses in 64 sets took the least recently allocated way", $time, 64 * PROGRAMS_PER_SET);
    endtask

    task automatic test_misses();
      traffic_t    profile;
      logic [31:0] addresses[$];
      logic [31:0] behind;
      int          entries[$];
      longint      ar_before;
      int          busy;

      // Misses under AXI back-pressure and interleaving
      arready_percent = 40;
      rvalid_percent = 55;
      latency_min = 4;
      latency_max = 90;
      dispatch_ready_percent = 70;
      retire_delay_max = 60;
      profile = '{handle_percent: 40, fresh_percent: 55, hint_percent: 5, upload_permille: 0, stray_permille: 0,
                  working_size: 40, sets: 24};
      $display("[%0t] misses: random misses", $time);
      run_traffic(profile, 5000);
      wait_quiet("random misses");
      check_counters("after random misses");

      // All eight fetch slots busy, a ninth miss waits
      $display("[%0t] misses: eight fetch slots", $time);
      behind = fresh_address();
      addresses.push_back(behind);
      load_programs(addresses, "eight slots set-up");
      addresses.delete();
      take_snapshot();
      arready_percent = 100;
      r_hold_all = 1;
      stall_expected = 1;
      ar_before = ar_transfers;
      for (int index = 0; index < 9; index++) begin
        addresses.push_back(fresh_address(index * 7));
        draw(addresses[index]);
      end
      for (int index = 0; index < 4; index++) begin
        draw(behind);
      end
      wait_cycles(150);
      busy = 0;
      for (int slot = 0; slot < 8; slot++) begin
        busy += bursts[slot].busy;
      end
      if (ar_transfers - ar_before != 8 || busy != 8) begin
        fail($sformatf("eight slots: %0d AR transfers and %0d bursts outstanding with nine misses waiting, expected 8",
                       ar_transfers - ar_before, busy));
      end
      if (handle_stall_run < 100) begin
        fail($sformatf("eight slots: handle port accepted a handle %0d cycles ago while a miss had no fetch slot",
                       handle_stall_run));
      end
      if (model.draws.size() < 9 || model.draws.size() > 12 || handle_queue.size() == 0) begin
        fail($sformatf("eight slots: %0d draws accepted and %0d handles waiting while a miss has no fetch slot",
                       model.draws.size(), handle_queue.size()));
      end
      r_hold_all = 0;
      stall_expected = 0;
      wait_quiet("eight slots");
      expect_delta(REG_MISSES, 9, "eight slots", 1);
      expect_delta(REG_FETCHES, 9, "eight slots");
      expect_delta(REG_REPLAYS, 1, "eight slots", 1);

      // Back-to-back handles around a tag write (DR-5)
      $display("[%0t] misses: handles around tag writes (DR-5)", $time);
      arready_percent = 70;
      latency_min = 2;
      latency_max = 12;
      dispatch_ready_percent = 100;
      for (int round = 0; round < 6; round++) begin
        burst_same_set(random_range(47, 24), "DR-5 burst");
      end

      // Invalid ways first, then the least recently allocated
      $display("[%0t] misses: victim order", $time);
      addresses.delete();
      for (int index = 0; index < 6; index++) begin
        addresses.push_back(fresh_address(PRISTINE_FIRST));
      end
      for (int index = 0; index < 4; index++) begin
        draw(addresses[index]);
        wait_quiet("victim order set-up");
        entries.push_back(last_entry_of[addresses[index]]);
      end
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (entries[first] == entries[second]) begin
            fail($sformatf("victim order: programs %0d and %0d share entry %0d while a way was invalid", first, second,
                           entries[first]));
          end
        end
      end
      draw(addresses[4]);
      wait_quiet("victim order");
      if (last_entry_of[addresses[4]] != entries[0]) begin
        fail($sformatf("victim order: fifth program took entry %0d, expected the oldest allocation %0d",
                       last_entry_of[addresses[4]], entries[0]));
      end
      draw(addresses[5]);
      wait_quiet("victim order");
      if (last_entry_of[addresses[5]] != entries[1]) begin
        fail($sformatf("victim order: sixth program took entry %0d, expected %0d", last_entry_of[addresses[5]],
                       entries[1]));
      end

      $display("[%0t] misses: victim order in every set", $time);
      case_victim_order_all_sets();

      // Back-pressure from both sides
      $display("[%0t] misses: dispatcher and AXI back-pressure", $time);
      dispatch_ready_percent = 25;
      run_traffic(profile, 1500);
      dispatch_bursts = 1;
      arready_percent = 30;
      rvalid_percent = 40;
      latency_max = 120;
      profile.fresh_percent = 30;
      run_traffic(profile, 3000);

      // Beats with a slot's ID while its burst is not open
      prepare_stray_cases("misses");
      case_stray_in_ar_cycle();
      case_stray_while_ar_waits();
      case_stray_after_last_beat();
    endtask

    //--------------------------------------------------------------------------
    // Prefetch hints
    //--------------------------------------------------------------------------

    task automatic test_hints();
      traffic_t    profile;
      logic [31:0] address;
      logic [31:0] other;
      logic [31:0] held[$];
      logic [31:0] pinned[$];
      int          target;

      latency_min = 4;
      latency_max = 20;
      take_snapshot();

      // A hint that misses fetches the program, and the draw hits
      $display("[%0t] hints: hint then draw", $time);
      address = fresh_address();
      hint(address);
      wait_quiet("hint miss");
      if (!fetch_count_of.exists(address) || fetch_count_of[address] != 1) begin
        fail("hint miss: the program was not fetched exactly once");
      end
      expect_delta(REG_HINTS, 1, "hint miss");
      expect_delta(REG_FETCHES, 1, "hint miss");
      draw(address);
      wait_quiet("draw after hint");
      expect_delta(REG_HITS, 1, "draw after hint");
      if (fetch_count_of[address] != 1) begin
        fail("draw after hint fetched the program again");
      end

      // A hint that hits does nothing
      hint(address);
      wait_quiet("hint hit");
      expect_delta(REG_HINTS, 1, "hint hit");
      expect_delta(REG_HINT_DROPS, 0, "hint hit");
      expect_delta(REG_FETCHES, 0, "hint hit");

      // Hints while hint_enable is clear are dropped
      $display("[%0t] hints: hint_enable clear", $time);
      register_write(REG_CONTROL, 32'd0);
      register_expect(REG_CONTROL, 32'd0);
      other = fresh_address();
      hint(other);
      hint(fresh_address());
      wait_quiet("hints disabled");
      expect_delta(REG_HINT_DROPS, 2, "hints disabled");
      expect_delta(REG_FETCHES, 0, "hints disabled");
      register_write(REG_CONTROL, 32'd1);
      register_expect(REG_CONTROL, 32'd1);
      draw(other);
      wait_quiet("draw after dropped hint");
      expect_delta(REG_MISSES, 1, "draw after dropped hint");

      // Hints with every fetch slot busy are dropped without stalling
      $display("[%0t] hints: no free fetch slot", $time);
      r_hold_all = 1;
      stall_expected = 1;
      for (int index = 0; index < 8; index++) begin
        held.push_back(fresh_address(index));
        draw(held[index]);
      end
      wait_cycles(40);
      for (int index = 0; index < 4; index++) begin
        hint(fresh_address(20 + index));
      end
      wait_cycles(60);
      if (handle_queue.size() != 0 || hdl_valid) begin
        fail("hints were not accepted while every fetch slot was busy");
      end
      r_hold_all = 0;
      stall_expected = 0;
      wait_quiet("no free fetch slot");
      expect_delta(REG_HINT_DROPS, 4, "no free fetch slot");

      // Hints to a set whose ways are all pinned are dropped
      $display("[%0t] hints: pinned set", $time);
      for (int index = 0; index < 4; index++) begin
        pinned.push_back(fresh_address(PRISTINE_FIRST + 6));
        hold_retires(pinned[index]);
        draw(pinned[index]);
      end
      wait_quiet("pinned set", 8000, 0);
      take_snapshot();
      hint(fresh_address(PRISTINE_FIRST + 6));
      wait_quiet("hint to pinned set", 8000, 0);
      expect_delta(REG_HINT_DROPS, 1, "hint to pinned set");
      expect_delta(REG_FETCHES, 0, "hint to pinned set");
      release_retires();
      wait_quiet("pinned set released");

      // Upload start, hint, two draws, acknowledgement, draw, second upload (DR-2)
      $display("[%0t] hints: hint during an upload (DR-2)", $time);
      address = fresh_address(40);
      draw(address);
      wait_quiet("DR-2 set-up");
      take_snapshot();
      upload_begin(address, target);
      hint(address);
      draw(address);
      draw(address);
      wait_cycles(30);
      upload_finish(address);
      draw(address);
      wait_quiet("DR-2 first upload");
      expect_version(address, target, "DR-2 after acknowledgement");
      expect_delta(REG_HINT_DROPS, 1, "DR-2 hint matching the window");
      expect_delta(REG_MISSES, 1, "DR-2 draws during the upload");
      expect_delta(REG_HITS, 2, "DR-2 draws during and after the upload");
      expect_delta(REG_FETCHES, 1, "DR-2 single fetch after the acknowledgement");
      upload_begin(address, target);
      upload_finish(address);
      draw(address);
      wait_quiet("DR-2 second upload");
      expect_version(address, target, "DR-2 after second upload");
      draw(address);
      wait_quiet("DR-2 last draw");
      expect_version(address, target, "DR-2 last draw");

      // Hints ahead of draws in random traffic
      $display("[%0t] hints: random hints ahead of draws", $time);
      latency_max = 60;
      arready_percent = 70;
      profile = '{handle_percent: 50, fresh_percent: 15, hint_percent: 35, upload_permille: 3, stray_permille: 0,
                  working_size: 32, sets: 20};
      run_traffic(profile, 4000);
    endtask

    //--------------------------------------------------------------------------
    // Uploads racing fetches and draws
    //--------------------------------------------------------------------------

    // Miss, upload start while the burst is outstanding, acknowledgement, draws before and after the fill (DR-3)
    task automatic case_dr3();
      logic [31:0] address;
      int          target;
      int          waited;
      address = fresh_address();
      take_snapshot();
      r_hold[address] = 1;
      stall_expected = 1;
      draw(address);
      waited = 0;
      while (!fetch_count_of.exists(address)) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("DR-3: miss never issued its AR");
          break;
        end
      end
      upload_begin(address, target);
      model.require_version(address, target);
      draw(address);
      upload_write(address, 5'b00101);
      r_hold[address] = 0;
      wait_cycles(25);
      upload_write(address, 5'b01010);
      wait_cycles(5);
      upload_finish(address);
      draw(address);
      stall_expected = 0;
      wait_dispatched("DR-3");
      draw(address);
      wait_quiet("DR-3");
      expect_version(address, target, "DR-3 draw after the fill");
      expect_delta(REG_REFETCHES, 1, "DR-3");
      expect_delta(REG_MISSES, 2, "DR-3");
      if (fetch_count_of[address] != 3) begin
        fail($sformatf("DR-3: %0d AR transfers for the program, expected 3 (miss, refetch, new way)",
                       fetch_count_of[address]));
      end
    endtask

    // Upload start in the same cycle as a missing draw, or one or two cycles after, with axi_arready low (DR-4)
    task automatic case_dr4(int offset);
      logic [31:0] address;
      int          target;
      longint      start;
      int          waited;
      address = fresh_address();
      arready_block = 1;
      upload_manual = 1;
      start = cycle + 3;
      draw(address, start);
      upload(address, start + longint'(offset));
      waited = 0;
      while (!(last_upload_cycle_of.exists(address) && last_accept_cycle_of.exists(address))) begin
        @(posedge clk);
        if (++waited > 100) begin
          fail($sformatf("DR-4 offset %0d: draw or upload start not accepted", offset));
          upload_manual = 0;
          arready_block = 0;
          return;
        end
      end
      upload_manual = 0;
      if (last_upload_cycle_of[address] - last_accept_cycle_of[address] != longint'(offset)) begin
        fail($sformatf("DR-4 offset %0d: upload start accepted %0d cycles after the draw, so the case was not reached",
                       offset, last_upload_cycle_of[address] - last_accept_cycle_of[address]));
      end
      target = last_target_of[address];
      model.require_version(address, target);
      wait_cycles(12);
      upload_write(address, 5'b10010);
      arready_block = 0;
      wait_cycles(20);
      upload_finish(address);
      wait_dispatched($sformatf("DR-4 offset %0d", offset));
      expect_version(address, target, $sformatf("DR-4 offset %0d", offset));
      wait_quiet("DR-4");
    endtask

    // Upload start while a fetch holds axi_arvalid with axi_arready low
    task automatic case_held_ar();
      logic [31:0] address;
      int          target;
      int          waited;
      address = fresh_address();
      take_snapshot();
      arready_block = 1;
      latency_min = 2;
      latency_max = 4;
      draw(address);
      waited = 0;
      while (!(axi_arvalid === 1'b1 && axi_araddr[39:8] == address)) begin
        @(posedge clk);
        if (++waited > 100) begin
          fail("held AR: the miss never raised axi_arvalid");
          arready_block = 0;
          return;
        end
      end
      upload_begin(address, target);
      if (axi_arvalid !== 1'b1 || axi_araddr[39:8] != address) begin
        fail("held AR: axi_arvalid for the program dropped before axi_arready");
      end
      model.require_version(address, target);
      wait_cycles(10);
      upload_write(address, 5'b01001);
      arready_block = 0;
      wait_cycles(20);
      upload_finish(address);
      wait_quiet("held AR");
      expect_version(address, target, "held AR");
      expect_delta(REG_REFETCHES, 1, "held AR");
      if (fetch_count_of[address] != 2) begin
        fail($sformatf("held AR: %0d AR transfers for the program, expected 2 (first fetch and refetch)",
                       fetch_count_of[address]));
      end
    endtask

    // Saturating handles with an upload start and acknowledgement on consecutive cycles (DR-6)
    task automatic case_dr6();
      logic [31:0] targets[$];
      logic [31:0] address;
      longint      start;
      address = fresh_address();
      targets.push_back(address);
      for (int index = 0; index < 5; index++) begin
        targets.push_back(fresh_address());
      end
      load_programs(targets, "DR-6 set-up");
      dispatch_ready_percent = 100;
      upload_instant = 1;
      start = cycle + 3;
      for (int index = 0; index < 80; index++) begin
        draw(targets[index % 6], start);
      end
      upload(address, start + 10);
      wait_dispatched("DR-6");
      upload_instant = 0;
      wait_quiet("DR-6");
      if (!last_upload_cycle_of.exists(address) || last_upload_cycle_of[address] > start + 40) begin
        fail("DR-6: upload start starved by saturating handle traffic");
      end
      draw(address);
      wait_quiet("DR-6 final draw");
      expect_version(address, last_target_of[address], "DR-6 draw after the acknowledgement");
    endtask

    // Upload starts on consecutive cycles while misses write tags, so several upload lookups wait at once
    task automatic case_upload_burst();
      logic [31:0] uploaded[$];
      logic [31:0] missing[$];
      longint      start;
      for (int index = 0; index < 10; index++) begin
        uploaded.push_back(fresh_address());
      end
      load_programs(uploaded, "upload burst set-up");
      for (int round = 0; round < 3; round++) begin
        missing.delete();
        for (int index = 0; index < 12; index++) begin
          missing.push_back(fresh_address());
        end
        upload_instant = (round == 1);
        start = cycle + 3;
        foreach (missing[index]) begin
          draw(missing[index], start);
          draw(uploaded[index % 10], start);
        end
        foreach (uploaded[index]) begin
          upload(uploaded[index], start + longint'(round));
        end
        wait_quiet("upload burst");
        upload_instant = 0;
        foreach (uploaded[index]) begin
          draw(uploaded[index]);
        end
        wait_quiet("upload burst draws");
        foreach (uploaded[index]) begin
          expect_version(uploaded[index], last_target_of[uploaded[index]], "upload burst");
        end
      end
    endtask

    // Stale ways are preferred over the least recently allocated
    task automatic case_stale_victim();
      logic [31:0] addresses[$];
      int          target;
      for (int index = 0; index < 5; index++) begin
        addresses.push_back(fresh_address(PRISTINE_FIRST + 1));
      end
      for (int index = 0; index < 4; index++) begin
        draw(addresses[index]);
        wait_quiet("stale victim set-up");
      end
      upload_begin(addresses[2], target);
      upload_finish(addresses[2]);
      wait_quiet("stale victim upload");
      draw(addresses[4]);
      wait_quiet("stale victim");
      if (last_entry_of[addresses[4]] != last_entry_of[addresses[2]]) begin
        fail($sformatf("stale victim: new program took entry %0d, expected the stale entry %0d",
                       last_entry_of[addresses[4]], last_entry_of[addresses[2]]));
      end
    endtask

    task automatic test_uploads();
      traffic_t profile;

      // Uploads racing random traffic
      $display("[%0t] uploads: random uploads", $time);
      arready_percent = 60;
      rvalid_percent = 70;
      latency_min = 3;
      latency_max = 50;
      dispatch_ready_percent = 80;
      upload_write_delay_max = 30;
      upload_beat_gap_max = 5;
      upload_ack_delay_max = 25;
      profile = '{handle_percent: 55, fresh_percent: 10, hint_percent: 10, upload_permille: 40, stray_permille: 0,
                  working_size: 24, sets: 8};
      run_traffic(profile, 5000);
      wait_quiet("random uploads");
      check_counters("after random uploads");

      $display("[%0t] uploads: DR-3", $time);
      arready_percent = 100;
      rvalid_percent = 100;
      latency_min = 2;
      latency_max = 6;
      dispatch_ready_percent = 100;
      case_dr3();
      for (int offset = 0; offset < 3; offset++) begin
        $display("[%0t] uploads: DR-4 offset %0d", $time, offset);
        case_dr4(offset);
      end
      $display("[%0t] uploads: upload start against a held AR", $time);
      case_held_ar();
      $display("[%0t] uploads: DR-6", $time);
      case_dr6();
      $display("[%0t] uploads: stale victim", $time);
      case_stale_victim();
      $display("[%0t] uploads: upload starts back to back", $time);
      case_upload_burst();

      // More racing with slow memory
      arready_percent = 50;
      latency_max = 80;
      dispatch_ready_percent = 70;
      run_traffic(profile, 2500);

      // Stray beats among uploads, fetches and hits
      case_stray_mid_traffic(profile);
    endtask

    //--------------------------------------------------------------------------
    // Upload window
    //--------------------------------------------------------------------------

    // A full window of uploads with a hint for each, and draws to other programs that must not stall (DR-9)
    task automatic case_full_window();
      logic [31:0] uploaded[$];
      logic [31:0] others[$];
      int          targets[$];
      int          target;
      logic [31:0] extra;
      longint      start;
      int          waited;
      take_snapshot();
      for (int index = 0; index < WINDOW_ENTRIES; index++) begin
        uploaded.push_back(index < 8 ? working_set[index] : fresh_address());
      end
      foreach (uploaded[index]) begin
        upload_begin(uploaded[index], target);
        targets.push_back(target);
      end
      if (model.open_uploads() != WINDOW_ENTRIES) begin
        fail($sformatf("full window: %0d uploads open, expected %0d", model.open_uploads(), WINDOW_ENTRIES));
      end

      // One upload more than the window waits
      extra = fresh_address();
      upload_manual = 1;
      upload(extra);
      wait_cycles(40);
      if (!upl_req_valid || model.open_uploads() != WINDOW_ENTRIES) begin
        fail("full window: an upload start beyond the window was accepted");
      end

      // Hints to uploaded programs are dropped
      foreach (uploaded[index]) begin
        hint(uploaded[index]);
      end
      wait_dispatched("full window hints");
      wait_cycles(20);
      expect_delta(REG_HINT_DROPS, longint'(WINDOW_ENTRIES), "DR-9 hints matching the window");

      // Draws to other programs go on
      start = cycle;
      for (int index = 0; index < 12; index++) begin
        others.push_back(fresh_address(index * 5 + 2));
        draw(others[index]);
      end
      wait_dispatched("DR-9 draws with a full window", 800);
      $display("[%0t] DR-9: twelve misses served in %0d cycles with %0d uploads open", $time, cycle - start,
               model.open_uploads());
      if (model.open_uploads() != WINDOW_ENTRIES) begin
        fail("DR-9: the window changed while the draws ran");
      end

      // Finish the uploads, the waiting one enters
      foreach (uploaded[index]) begin
        upload_finish(uploaded[index]);
      end
      waited = 0;
      while (!last_upload_cycle_of.exists(extra)) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("full window: the waiting upload start was never accepted");
          break;
        end
      end
      upload_manual = 0;
      upload_finish(extra);
      foreach (uploaded[index]) begin
        draw(uploaded[index]);
      end
      wait_quiet("full window");
      foreach (uploaded[index]) begin
        expect_version(uploaded[index], targets[index], "full window draw after the upload");
      end
    endtask

    // Upload start while a draw is replayed for a full program queue whose head waits for its fill
    task automatic case_queue_replay();
      logic [31:0] address;
      logic [31:0] others[$];
      int          target;
      int          waited;
      address = fresh_address();
      for (int index = 0; index < 4; index++) begin
        others.push_back(fresh_address());
      end
      load_programs(others, "queue replay set-up");
      take_snapshot();
      r_hold[address] = 1;
      stall_expected = 1;
      draw(address);
      waited = 0;
      while (!fetch_count_of.exists(address)) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("queue replay: the miss never issued its AR");
          break;
        end
      end
      for (int index = 0; index < 40; index++) begin
        draw(others[index % 4]);
      end
      waited = 0;
      while (handle_stall_run < 30) begin
        @(posedge clk);
        if (++waited > 400) begin
          fail("queue replay: the handle port never stalled on a full program queue");
          break;
        end
      end
      if (model.draws.size() < QUEUE_DEPTH) begin
        fail($sformatf("queue replay: only %0d draws accepted before the stall", model.draws.size()));
      end
      upload_begin(address, target, 60);
      model.require_version(address, target);
      upload_write(address, 5'b00011);
      r_hold[address] = 0;
      wait_cycles(20);
      upload_finish(address, 200);
      stall_expected = 0;
      wait_quiet("queue replay");
      expect_version(address, target, "queue replay");
      expect_delta(REG_REFETCHES, 1, "queue replay");
      expect_delta(REG_REPLAYS, 1, "queue replay", 1);
    endtask

    // Draws of four programs take every way of a set, a fifth is replayed for want of a victim, and an upload of
    // the first program starts while it is replayed (R2-1)
    task automatic case_victim_replay();
      logic [31:0] ways[$];
      logic [31:0] fifth;
      int          target;
      int          waited;
      for (int way = 0; way < 4; way++) begin
        ways.push_back(fresh_address(PRISTINE_FIRST));
      end
      fifth = fresh_address(PRISTINE_FIRST);
      take_snapshot();
      r_hold[ways[0]] = 1;
      stall_expected = 1;
      foreach (ways[way]) begin
        draw(ways[way]);
      end
      waited = 0;
      while (!fetch_count_of.exists(ways[0])) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("no-victim replay: the first miss never issued its AR");
          break;
        end
      end
      draw(fifth);
      waited = 0;
      while (!last_accept_cycle_of.exists(fifth)) begin
        @(posedge clk);
        if (++waited > 200) begin
          fail("no-victim replay: the fifth draw was never accepted");
          break;
        end
      end
      upload_begin(ways[0], target);
      model.require_version(ways[0], target);
      upload_write(ways[0], 5'b11111);
      r_hold[ways[0]] = 0;
      upload_finish(ways[0], 200);
      if (fetch_count_of.exists(fifth)) begin
        fail("no-victim replay: the fifth program was fetched while every way of its set was pinned");
      end
      stall_expected = 0;
      wait_quiet("no-victim replay");
      expect_version(ways[0], target, "no-victim replay");
      expect_delta(REG_REFETCHES, 1, "no-victim replay");
      expect_delta(REG_REPLAYS, 1, "no-victim replay", 1);
      expect_delta(REG_FETCHES, 6, "no-victim replay");
    endtask

    // Every fetch slot holds a burst, a ninth miss is replayed for want of a slot, and an upload of one of the
    // held programs frees its slot through the refetch (R2-1)
    task automatic case_slot_replay();
      logic [31:0] held[$];
      logic [31:0] ninth;
      int          target;
      int          waited;
      take_snapshot();
      stall_expected = 1;
      for (int index = 0; index < FETCH_SLOTS; index++) begin
        held.push_back(fresh_address(index * 6 + 1));
        r_hold[held[index]] = 1;
        draw(held[index]);
      end
      waited = 0;
      while (!fetch_count_of.exists(held[FETCH_SLOTS - 1])) begin
        @(posedge clk);
        if (++waited > 300) begin
          fail("no-slot replay: the eighth miss never issued its AR");
          break;
        end
      end
      ninth = fresh_address(50);
      draw(ninth);
      wait_cycles(30);
      if (fetch_count_of.exists(ninth)) begin
        fail("no-slot replay: the ninth miss was fetched while every slot held a burst");
      end
      upload_begin(held[0], target);
      model.require_version(held[0], target);
      upload_write(held[0], 5'b11111);
      r_hold[held[0]] = 0;
      upload_finish(held[0], 200);

      // The refetched slot frees while the other seven still hold their bursts
      waited = 0;
      while (!fetch_count_of.exists(ninth)) begin
        @(posedge clk);
        if (++waited > 400) begin
          fail("no-slot replay: the ninth miss was not fetched after the refetch freed its slot");
          break;
        end
      end
      if (fetch_count_of[held[0]] != 2) begin
        fail($sformatf("no-slot replay: %0d AR transfers for the uploaded program, expected 2", fetch_count_of[held[0]]));
      end
      r_hold.delete();
      stall_expected = 0;
      wait_quiet("no-slot replay");
      expect_version(held[0], target, "no-slot replay");
      expect_delta(REG_REFETCHES, 1, "no-slot replay");
      expect_delta(REG_REPLAYS, 1, "no-slot replay", 1);
    endtask

    // A draw replayed at a count of 63, an upload of its program starts, and the replay ends by a miss without
    // any retire (R2-1)
    task automatic case_count_replay();
      logic [31:0] address;
      int          entry;
      int          target;
      longint      programs_before;
      address = fresh_address(PRISTINE_FIRST + 1);
      hold_retires(address);
      for (int copy = 0; copy < COUNT_MAX; copy++) begin
        draw(address);
      end
      wait_dispatched("count replay set-up", 8000);
      entry = last_entry_of[address];
      take_snapshot();
      programs_before = programs_seen;
      stall_expected = 1;
      draw(address);
      wait_cycles(40);
      if (programs_seen != programs_before) begin
        fail("count replay: a draw passed a count of 63");
      end
      upload_begin(address, target);
      model.require_version(address, target);
      upload_finish(address, 200);
      wait_dispatched("count replay", 600);
      if (last_entry_of[address] == entry) begin
        fail($sformatf("count replay: the draw streamed from entry %0d, which holds %0d unretired programs", entry,
                       model.outstanding[entry]));
      end
      expect_version(address, target, "count replay");
      stall_expected = 0;
      release_retires();
      wait_quiet("count replay", 8000);
      expect_delta(REG_REFETCHES, 0, "count replay");
      expect_delta(REG_FETCHES, 1, "count replay");
      expect_delta(REG_REPLAYS, 1, "count replay", 1);
    endtask

    // Open uploads added one at a time until the window is full. At each size, an upload that is acknowledged at
    // once must let its program be fetched, and an upload whose lookup waits for a draw's tag write must let its
    // acknowledgement and the next handles through.
    task automatic case_window_sweep(output logic [31:0] last_opened);
      logic [31:0] opened[$];
      logic [31:0] address;
      logic [31:0] missing;
      int          target;
      int          waited;
      longint      start;
      for (int open = 0; open < WINDOW_ENTRIES; open++) begin
        // Upload acknowledged as soon as the port allows, then a draw of its program
        address = fresh_address();
        upload_begin(address, target);
        upload_finish(address, 200);
        draw(address);
        wait_dispatched($sformatf("draw after an acknowledgement with %0d uploads open", open), 400);
        if (!fetch_count_of.exists(address) || fetch_count_of[address] != 1) begin
          fail($sformatf("window sweep: program acknowledged with %0d uploads open was fetched %0d times, expected once",
                         open, fetch_count_of.exists(address) ? fetch_count_of[address] : 0));
        end

        // Upload of a cached program two, three and four cycles after a missing draw
        for (int offset = 2; offset <= 4; offset++) begin
          address = fresh_address();
          missing = fresh_address();
          draw(address);
          wait_dispatched("window sweep caching", 400);
          wait_cycles(4);
          start = cycle + 3;
          upload_manual = 1;
          draw(missing, start);
          upload(address, start + longint'(offset));
          waited = 0;
          while (!(last_upload_cycle_of.exists(address) && last_accept_cycle_of.exists(missing))) begin
            @(posedge clk);
            if (++waited > 100) begin
              fail($sformatf("window sweep: draw or upload start not accepted with %0d uploads open", open));
              break;
            end
          end
          upload_manual = 0;
          if (!last_upload_cycle_of.exists(address) || !last_accept_cycle_of.exists(missing)) begin
            return;
          end
          if (last_upload_cycle_of[address] - last_accept_cycle_of[missing] != longint'(offset)) begin
            fail($sformatf("window sweep: upload start %0d cycles after the missing draw, expected %0d, so the case was not reached",
                           last_upload_cycle_of[address] - last_accept_cycle_of[missing], offset));
          end
          target = last_target_of[address];
          upload_finish(address, 200);
          draw(address);
          wait_dispatched($sformatf("draw after an upload %0d cycles after a miss, with %0d uploads open", offset, open), 400);
          expect_version(address, target, $sformatf("upload %0d cycles after a miss with %0d uploads open", offset, open));
          if (!fetch_count_of.exists(address) || fetch_count_of[address] != 2) begin
            fail($sformatf("window sweep: uploaded program fetched %0d times, expected twice",
                           fetch_count_of.exists(address) ? fetch_count_of[address] : 0));
          end
        end
        $display("[%0t] window sweep: %0d uploads open, acknowledgement at once and uploads 2 to 4 cycles after a miss served",
                 $time, open);

        // One more upload stays open
        address = fresh_address();
        upload_begin(address, target);
        opened.push_back(address);
      end
      $display("[%0t] window sweep: acknowledgements with 0 to %0d uploads open, %0d open now", $time,
               WINDOW_ENTRIES - 1, model.open_uploads());
      last_opened = opened[WINDOW_ENTRIES - 1];
      foreach (opened[index]) begin
        upload_finish(opened[index]);
      end
      wait_quiet("window sweep");
    endtask

    // The program of the upload that filled the window is fetched with 0 to 7 fetch slots holding bursts, after the
    // window has emptied and the program has been uploaded again
    task automatic case_window_slots(logic [31:0] address);
      logic [31:0] held[$];
      int          target;
      int          waited;
      int          fetches_before;
      int          slot;
      for (int busy = 0; busy < FETCH_SLOTS; busy++) begin
        upload_begin(address, target);
        upload_finish(address, 200);
        stall_expected = 1;
        held.delete();
        for (int index = 0; index < busy; index++) begin
          held.push_back(fresh_address());
          r_hold[held[index]] = 1;
          draw(held[index]);
        end
        waited = 0;
        while (busy > 0 && !fetch_count_of.exists(held[busy - 1])) begin
          @(posedge clk);
          if (++waited > 300) begin
            fail($sformatf("window slots: %0d held misses never issued their read addresses", busy));
            break;
          end
        end
        fetches_before = fetch_count_of.exists(address) ? fetch_count_of[address] : 0;
        draw(address);
        waited = 0;
        while (!fetch_count_of.exists(address) || fetch_count_of[address] == fetches_before) begin
          @(posedge clk);
          if (++waited > 200) begin
            fail($sformatf("window slots: read address of 0x%08h00 not accepted with %0d fetch slots holding bursts",
                           address, busy));
            break;
          end
        end
        slot = -1;
        for (int id = 0; id < FETCH_SLOTS; id++) begin
          if (bursts[id].busy && bursts[id].address == address) begin
            slot = id;
          end
        end
        $display("[%0t] window slots: 0x%08h00 fetched with ID %0d while %0d bursts are held", $time, address, slot, busy);
        r_hold.delete();
        stall_expected = 0;
        wait_dispatched("window slots");
        expect_version(address, target, "window slots");
        wait_quiet("window slots");
      end
    endtask

    // A draw held at a count of 63 with handles waiting behind it, while upload lookups of other programs take the
    // tag port in three consecutive cycles
    task automatic case_count_hold_uploads();
      logic [31:0] address;
      longint      accepted;
      longint      retires_before;
      int          ready_cycles;
      int          waited;
      int          lead;
      address = fresh_address(PRISTINE_FIRST + 3);
      hold_retires(address);
      for (int copy = 0; copy < COUNT_MAX; copy++) begin
        draw(address);
      end
      wait_dispatched("count hold set-up", 8000);
      for (int round = 0; round < 6; round++) begin
        stall_expected = 1;
        accepted = handles_accepted;
        draw(address);

        // From round 3 on, a younger draw is replayed with the held one. The waiting handle comes once
        // hdl_ready is low, so that it is not taken into the handle register.
        if (round >= 3) begin
          draw(fresh_address());
        end
        draw(fresh_address(), cycle + 12);
        wait_cycles(30);
        if (!hdl_valid || handle_queue.size() != 1 || handles_accepted != accepted + 1 + (round >= 3)) begin
          fail("count hold: the held draw has no handle waiting behind it on the port, so the case was not reached");
        end

        // Upload starts in three consecutive cycles, while hdl_ready must stay low until a retire
        accepted = handles_accepted;
        lead = 2 + round % 3;
        for (int index = 0; index < 3; index++) begin
          upload(fresh_address(), cycle + longint'(lead));
        end
        ready_cycles = 0;
        for (int step = 0; step < 40; step++) begin
          @(posedge clk);
          ready_cycles += (hdl_ready === 1'b1);
        end
        retires_before = retires_accepted;
        allow_retires(address, 1);
        waited = 0;
        while (retires_accepted == retires_before && waited < 100) begin
          @(posedge clk);
          ready_cycles += (hdl_ready === 1'b1);
          waited++;
        end
        if (ready_cycles != 0 || handles_accepted != accepted) begin
          fail($sformatf("count hold: hdl_ready high in %0d cycles and %0d handles taken while a draw waited at a count of 63",
                         ready_cycles, handles_accepted - accepted));
        end
        stall_expected = 0;
        wait_dispatched("count hold");
        $display("[%0t] count hold round %0d: hdl_ready low through three upload lookups until the retire", $time, round);
      end
      release_retires();
      wait_quiet("count hold", 8000);
    endtask

    task automatic test_window();
      traffic_t    profile;
      logic [31:0] last_opened;
      latency_min = 2;
      latency_max = 10;
      for (int index = 0; index < 8; index++) begin
        working_set.push_back(fresh_address());
      end
      load_programs(working_set, "window set-up");
      $display("[%0t] window: every entry taken (DR-9)", $time);
      case_full_window();
      $display("[%0t] window: upload start during a queue replay (R2-1)", $time);
      case_queue_replay();
      $display("[%0t] window: upload start during a no-victim replay (R2-1)", $time);
      case_victim_replay();
      $display("[%0t] window: upload start during a no-slot replay (R2-1)", $time);
      case_slot_replay();
      $display("[%0t] window: upload start during a count-63 replay (R2-1)", $time);
      case_count_replay();
      $display("[%0t] window: upload lookups during a count-63 hold", $time);
      case_count_hold_uploads();
      $display("[%0t] window: acknowledgements with 0 to 31 uploads open", $time);
      case_window_sweep(last_opened);
      $display("[%0t] window: program of the last window entry in every fetch slot", $time);
      case_window_slots(last_opened);

      // Many uploads with random traffic, window often full
      $display("[%0t] window: random uploads", $time);
      arready_percent = 60;
      latency_max = 40;
      upload_write_delay_max = 80;
      upload_ack_delay_max = 80;
      profile = '{handle_percent: 50, fresh_percent: 10, hint_percent: 15, upload_permille: 120, stray_permille: 0,
                  working_size: 30, sets: 10};
      run_traffic(profile, 3000);
    endtask

    //--------------------------------------------------------------------------
    // Pinning, counts and queue
    //--------------------------------------------------------------------------

    // Hit, unrelated handle, miss to the same set with the other three ways pinned (DR-1)
    task automatic case_forwarded_pin(int set);
      logic [31:0] ways[$];
      logic [31:0] unrelated;
      logic [31:0] newcomer;
      logic [31:0] list[$];
      longint      start;
      for (int index = 0; index < 4; index++) begin
        ways.push_back(fresh_address(set));
      end
      unrelated = fresh_address();
      newcomer = fresh_address(set);
      list.push_back(unrelated);
      list.push_back(ways[0]);
      load_programs(list, "DR-1 set-up");
      for (int index = 1; index < 4; index++) begin
        hold_retires(ways[index]);
        draw(ways[index]);
      end
      wait_quiet("DR-1 pins", 8000, 0);
      hold_retires(ways[0]);
      stall_expected = 1;
      start = cycle + 2;
      draw(ways[0], start);
      draw(unrelated, start);
      draw(newcomer, start);
      wait_cycles(200);
      if (model.draws.size() != 1 || model.draws[0].address != newcomer) begin
        fail($sformatf("DR-1: %0d draws outstanding; the miss to a set with every way pinned should wait",
                       model.draws.size()));
      end
      allow_retires(ways[1], 1);
      stall_expected = 0;
      wait_dispatched("DR-1");
      if (last_entry_of[newcomer] != last_entry_of[ways[1]]) begin
        fail($sformatf("DR-1: new program took entry %0d, expected the entry %0d freed by the retire",
                       last_entry_of[newcomer], last_entry_of[ways[1]]));
      end
      release_retires();
      wait_quiet("DR-1");
    endtask

    // Count at 62 and two hits back to back (DR-1), then count 63 holds the next draw
    task automatic case_count_limit();
      logic [31:0] address;
      logic [31:0] behind;
      int          entry;
      longint      start;
      address = fresh_address();
      behind = fresh_address();
      draw(behind);
      wait_quiet("count limit set-up");
      take_snapshot();
      hold_retires(address);
      for (int index = 0; index < COUNT_MAX - 1; index++) begin
        draw(address);
      end
      wait_dispatched("count 62");
      entry = last_entry_of[address];
      stall_expected = 1;
      start = cycle + 2;
      draw(address, start);
      draw(address, start);
      draw(behind, start);
      wait_cycles(200);
      if (model.outstanding[entry] != COUNT_MAX || model.draws.size() != 2) begin
        fail($sformatf("count limit: %0d unretired programs on entry %0d and %0d draws waiting, expected %0d and 2",
                       model.outstanding[entry], entry, model.draws.size(), COUNT_MAX));
      end
      allow_retires(address, 1);
      stall_expected = 0;
      wait_dispatched("count limit");
      if (last_entry_of[address] != entry) begin
        fail($sformatf("count limit: draw after the retire streamed from entry %0d, expected %0d",
                       last_entry_of[address], entry));
      end
      release_retires();
      wait_quiet("count limit");
      expect_delta(REG_REPLAYS, 1, "count limit", 1);
    endtask

    // Every way of a set held at a count of 63: hits and allocations wait, a hint is dropped
    task automatic case_count_limit_set();
      logic [31:0] ways[$];
      logic [31:0] newcomer;
      int          entries[$];
      int          set;
      longint      programs_before;
      set = PRISTINE_FIRST + 7;
      for (int way = 0; way < 4; way++) begin
        ways.push_back(fresh_address(set));
        hold_retires(ways[way]);
      end
      for (int copy = 0; copy < COUNT_MAX; copy++) begin
        foreach (ways[way]) begin
          draw(ways[way]);
        end
      end
      wait_dispatched("four ways at 63", 8000);
      foreach (ways[way]) begin
        entries.push_back(last_entry_of[ways[way]]);
        if (model.outstanding[entries[way]] != COUNT_MAX) begin
          fail($sformatf("four ways at 63: entry %0d holds %0d unretired programs", entries[way],
                         model.outstanding[entries[way]]));
        end
      end
      take_snapshot();

      // A hint finds no victim and is dropped
      newcomer = fresh_address(set);
      hint(newcomer);
      wait_dispatched("hint to a set at 63");
      wait_cycles(20);
      expect_delta(REG_HINT_DROPS, 1, "hint to a set at 63");
      expect_delta(REG_FETCHES, 0, "hint to a set at 63");

      // A hit at 63 and a miss behind it wait for retires
      stall_expected = 1;
      programs_before = programs_seen;
      draw(ways[1]);
      draw(newcomer);
      wait_cycles(150);
      if (programs_seen != programs_before || fetch_count_of.exists(newcomer)) begin
        fail($sformatf("four ways at 63: %0d programs dispatched and %0d fetches of the new program, expected none",
                       programs_seen - programs_before, fetch_count_of.exists(newcomer) ? fetch_count_of[newcomer] : 0));
      end

      // One retire lets the hit through, and the miss waits until a count falls to zero
      allow_retires(ways[1], 1);
      wait_cycles(150);
      if (programs_seen != programs_before + 1 || last_entry_of[ways[1]] != entries[1] || fetch_count_of.exists(newcomer)) begin
        fail($sformatf("four ways at 63: after one retire %0d programs dispatched, hit from entry %0d (expected one, from %0d)",
                       programs_seen - programs_before, last_entry_of[ways[1]], entries[1]));
      end
      allow_retires(ways[2], COUNT_MAX);
      stall_expected = 0;
      wait_dispatched("allocation in a set at 63");
      if (last_entry_of[newcomer] != entries[2]) begin
        fail($sformatf("four ways at 63: new program took entry %0d, expected entry %0d whose count fell to zero",
                       last_entry_of[newcomer], entries[2]));
      end
      release_retires();
      wait_quiet("four ways at 63", 8000);
      expect_delta(REG_REPLAYS, 1, "four ways at 63", 1);
      expect_delta(REG_FETCHES, 1, "four ways at 63");
    endtask

    // Every entry raised to a count of 17, so that each count loses bit 4 on its first retire, then one hit of every
    // entry at each of five distances from a retire of that entry, one of which puts both into the same cycle
    task automatic case_count_seventeen(logic [31:0] programs[$]);
      int          copies;
      int          spacing;
      int          total;
      longint      start;
      logic [31:0] status;
      copies = 17;
      spacing = 5;
      total = 256 * (copies + 5);
      take_snapshot();
      retire_hold_all = 1;
      for (int copy = 0; copy < copies; copy++) begin
        foreach (programs[index]) begin
          draw(programs[index]);
        end
      end
      wait_dispatched("count 17 on every entry", 40000);
      for (int entry = 0; entry < 256; entry++) begin
        if (model.outstanding[entry] != copies) begin
          fail($sformatf("count 17: entry %0d holds %0d unretired programs, expected %0d", entry,
                         model.outstanding[entry], copies));
        end
      end
      $display("[%0t] count 17: every entry holds 17 unretired programs", $time);

      // Hits spaced so that no queue replay moves their count raise, each with a retire at a fixed distance
      collision_mode = 1;
      for (int delay = 0; delay < 5; delay++) begin
        collision_delay = delay;
        start = cycle + 3;
        foreach (programs[index]) begin
          draw(programs[index], start + longint'(spacing * index));
        end
        wait_dispatched($sformatf("count collisions at distance %0d", delay), 8000);
        $display("[%0t] count collisions: one hit of every entry with a retire transferred %0d cycles after the handle",
                 $time, delay + 1);
      end
      collision_mode = 0;
      collision_delay = -1;
      retire_hold_all = 0;
      wait_quiet("count 17 retired", 20000);
      expect_delta(REG_HITS, longint'(total), "count 17 on every entry");
      expect_delta(REG_FETCHES, 0, "count 17 on every entry");
      expect_delta(REG_RETIRES, longint'(total), "count 17 retired");
      register_read(REG_STATUS, status);
      if (status[0] !== 1'b0) begin
        fail("count 17: retires of entries at counts 22 to 1 set STATUS.STRAY_RETIRE");
      end
      $display("[%0t] count 17: %0d programs on 256 entries retired, STATUS 0x%08h", $time, total, status);
      sweep_retires("after count 17 and collisions");
    endtask

    // Program queue full behind a waiting fill
    task automatic case_full_queue();
      logic [31:0] address;
      logic [31:0] others[$];
      longint      accepted_before;
      address = fresh_address();
      for (int index = 0; index < 3; index++) begin
        others.push_back(fresh_address());
      end
      load_programs(others, "full queue set-up");
      r_hold[address] = 1;
      stall_expected = 1;
      accepted_before = handles_accepted;
      draw(address);
      for (int index = 0; index < 40; index++) begin
        draw(others[index % 3]);
      end
      wait_cycles(300);
      if (handles_accepted - accepted_before > longint'(QUEUE_DEPTH) + 64'd8 ||
          handles_accepted - accepted_before < longint'(QUEUE_DEPTH)) begin
        fail($sformatf("full queue: %0d draws accepted while the head waited, expected about %0d",
                       handles_accepted - accepted_before, QUEUE_DEPTH));
      end
      if (handle_stall_run < 200) begin
        fail("full queue: the handle port did not stall");
      end
      r_hold[address] = 0;
      stall_expected = 0;
      wait_quiet("full queue");
    endtask

    // Stray retires set STATUS bit 0 and are not counted
    task automatic case_stray_retire();
      logic [31:0] status;
      take_snapshot();
      stray_retire("stray retire");
      wait_quiet("stray retire");
      register_read(REG_STATUS, status);
      if (status[0] !== 1'b1) begin
        fail("stray retire: STATUS bit 0 not set");
      end
      expect_delta(REG_RETIRES, 0, "stray retire");
      register_write(REG_STATUS, 32'h1);
      model.stray_retire = 0;
      register_expect(REG_STATUS, model.status_value(), "after clearing STATUS bit 0");
    endtask

    task automatic test_pinning();
      traffic_t    profile;
      logic [31:0] programs[$];
      latency_min = 2;
      latency_max = 12;
      dispatch_ready_percent = 100;
      for (int round = 0; round < 3; round++) begin
        $display("[%0t] pinning: forwarded pin round %0d (DR-1)", $time, round);
        case_forwarded_pin(PRISTINE_FIRST + 2 + round);
      end
      $display("[%0t] pinning: count limit (DR-1)", $time);
      case_count_limit();
      $display("[%0t] pinning: every way of a set at the count limit", $time);
      case_count_limit_set();
      $display("[%0t] pinning: full program queue", $time);
      case_full_queue();
      $display("[%0t] pinning: stray retires", $time);
      case_stray_retire();
      $display("[%0t] pinning: full cache and count collisions", $time);
      case_full_cache(0, programs);
      case_count_collisions(programs);
      $display("[%0t] pinning: count 17 on every entry", $time);
      case_count_seventeen(programs);

      // Retire hold-back and dispatcher back-pressure in a small set range
      $display("[%0t] pinning: hold-back and back-pressure", $time);
      dispatch_bursts = 1;
      retire_delay_min = 20;
      retire_delay_max = 400;
      arready_percent = 70;
      latency_max = 40;
      profile = '{handle_percent: 60, fresh_percent: 20, hint_percent: 10, upload_permille: 0, stray_permille: 2,
                  working_size: 20, sets: 3};
      run_traffic(profile, 5000);
    endtask

    //--------------------------------------------------------------------------
    // AXI error responses
    //--------------------------------------------------------------------------

    // The stale way of an error fill is the only victim of its set, while the other three ways are pinned
    task automatic case_error_victim(int set);
      logic [31:0] failing;
      logic [31:0] pinned[$];
      logic [31:0] newcomer;
      longint      fetches_before;
      failing = fresh_address(set);
      model.set_error(failing, 2'd2, 0);
      draw(failing);
      wait_quiet("error victim set-up");
      model.clear_error(failing);
      if (last_error_of[failing] !== 1'b1) begin
        fail($sformatf("error victim: program 0x%08h00 was not streamed as an error program", failing));
      end
      for (int index = 0; index < 3; index++) begin
        pinned.push_back(fresh_address(set));
        hold_retires(pinned[index]);
        draw(pinned[index]);
      end
      wait_quiet("error victim pins", 8000, 0);

      // With every retire held, the new program can only take the stale way of the error fill
      newcomer = fresh_address(set);
      fetches_before = ar_transfers;
      draw(newcomer);
      wait_dispatched($sformatf("error victim in set %0d with three ways pinned", set), 400);
      if (ar_transfers != fetches_before + 1 || !last_entry_of.exists(newcomer) ||
          last_entry_of[newcomer] != last_entry_of[failing]) begin
        fail($sformatf("error victim: new program took entry %0d with %0d fetches, expected entry %0d of the error fill",
                       last_entry_of.exists(newcomer) ? last_entry_of[newcomer] : -1, ar_transfers - fetches_before,
                       last_entry_of[failing]));
      end
      $display("[%0t] error victim in set %0d: new program took entry %0d of the error fill", $time, set,
               last_entry_of.exists(newcomer) ? last_entry_of[newcomer] : -1);
      release_retires();
      wait_quiet("error victim");
      register_write(REG_STATUS, 32'h4);
      model.axi_error = 0;
    endtask

    // An error fill in every entry, each then the only victim of its set while the other three ways are pinned
    // Four programs fill each set first. Each round's error fill takes the way allocated longest ago, so four rounds
    // reach all four ways. The error fills of a round complete one at a time, so that each takes the next error
    // queue slot, and the second pass takes the sets in pairs swapped, so that every entry's error fill meets both
    // an even and an odd slot.
    task automatic case_error_victim_every_entry();
      logic [31:0] resident[256];
      logic [31:0] failing[64];
      logic [31:0] newcomer[64];
      bit          reached[256];
      int          entry;
      int          shuffled;
      int          missed;
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 4; way++) begin
          resident[set * 4 + way] = '0;
        end
      end
      for (entry = 0; entry < 256; entry++) begin
        reached[entry] = 0;
      end

      // Four good programs in every set
      for (int index = 0; index < 4; index++) begin
        for (int set = 0; set < 64; set++) begin
          draw(fresh_address(set));
        end
      end
      wait_quiet("error victim fill", 12000);
      foreach (last_entry_of[program_address]) begin
        if (model.owner[last_entry_of[program_address]] == program_address && !last_error_of[program_address]) begin
          resident[last_entry_of[program_address]] = program_address;
        end
      end
      for (entry = 0; entry < 256; entry++) begin
        if (resident[entry] == '0) begin
          fail($sformatf("error victim fill: entry %0d holds none of the programs just drawn", entry));
          return;
        end
      end

      for (int round = 0; round < 8; round++) begin
        // An error fill in every set, each streamed before the next is drawn
        for (int position = 0; position < 64; position++) begin
          shuffled = (round < 4) ? position : (position ^ 1);
          failing[shuffled] = fresh_address(shuffled);
          model.set_error(failing[shuffled], 2'(random_range(3, 2)), random_range(4));
          draw(failing[shuffled]);
          wait_dispatched("error victim error fill", 400);
        end
        wait_quiet("error victim error fills", 12000);

        // The other three ways of each set pinned by held hits
        for (int set = 0; set < 64; set++) begin
          model.clear_error(failing[set]);
          entry = last_entry_of[failing[set]];
          reached[entry] = 1;
          for (int way = 0; way < 4; way++) begin
            if (set * 4 + way != entry) begin
              hold_retires(resident[set * 4 + way]);
              draw(resident[set * 4 + way]);
            end
          end
        end
        wait_quiet("error victim pins", 12000, 0);
        for (int set = 0; set < 64; set++) begin
          for (int way = 0; way < 4; way++) begin
            if (set * 4 + way != last_entry_of[failing[set]] && last_entry_of[resident[set * 4 + way]] != set * 4 + way) begin
              fail($sformatf("error victim: program of entry %0d streamed from entry %0d", set * 4 + way,
                             last_entry_of[resident[set * 4 + way]]));
            end
          end
        end

        // With every retire held, each new program can only take the stale way of its set's error fill
        for (int set = 0; set < 64; set++) begin
          newcomer[set] = fresh_address(set);
          draw(newcomer[set]);
        end
        wait_dispatched($sformatf("error victims of round %0d with three ways of every set pinned", round), 2000);
        for (int set = 0; set < 64; set++) begin
          entry = last_entry_of[failing[set]];
          if (!last_entry_of.exists(newcomer[set]) || last_entry_of[newcomer[set]] != entry) begin
            fail($sformatf("error victim: new program of set %0d took entry %0d, expected entry %0d of the error fill", set,
                           last_entry_of.exists(newcomer[set]) ? last_entry_of[newcomer[set]] : -1, entry));
          end
          resident[entry] = newcomer[set];
        end
        release_retires();
        wait_quiet("error victim round", 12000);
        $display("[%0t] error victim round %0d: 64 new programs took the stale ways of 64 error fills", $time, round);
      end

      missed = 0;
      for (entry = 0; entry < 256; entry++) begin
        missed += !reached[entry];
      end
      if (missed != 0) begin
        fail($sformatf("error victim: %0d entries never took an error fill, so the case was not reached for them", missed));
      end
      register_write(REG_STATUS, 32'h4);
      model.axi_error = 0;
    endtask

    task automatic test_errors();
      traffic_t    profile;
      logic [31:0] address;
      logic [31:0] hinted;
      logic [31:0] fills[$];
      logic [31:0] programs[$];
      logic [31:0] status;
      latency_min = 2;
      latency_max = 16;

      // The first three error fills since the reset, each the only victim of its set
      for (int round = 0; round < 3; round++) begin
        $display("[%0t] errors: error way as the only victim, error fill %0d since the reset", $time, round + 1);
        case_error_victim(10 + 13 * round);
      end

      // Error fills give dsp_error on every program streamed from them
      for (int round = 0; round < 5; round++) begin
        $display("[%0t] errors: error on beat %0d", $time, round);
        take_snapshot();
        address = fresh_address();
        model.set_error(address, (round % 2 == 0) ? 2'd2 : 2'd3, round);
        draw(address);
        draw(address);
        draw(address);
        wait_quiet("error fill");
        register_read(REG_STATUS, status);
        if (status[2] !== 1'b1) begin
          fail("error fill: STATUS bit 2 not set");
        end
        register_write(REG_STATUS, 32'h4);
        model.axi_error = 0;
        model.clear_error(address);
        draw(address);
        wait_quiet("refill after error");
        if (last_error_of[address] !== 1'b0) begin
          fail("refill after error: program still flagged");
        end
        expect_delta(REG_MISSES, 2, "refill after error");
      end

      // Error fill of a hint, then a draw
      $display("[%0t] errors: hint with an error fill", $time);
      hinted = fresh_address();
      model.set_error(hinted, 2'd2, 4);
      hint(hinted);
      wait_quiet("hint error fill");
      model.clear_error(hinted);
      draw(hinted);
      wait_quiet("draw after hint error");

      // The stale error entry is the next victim and its flag clears with a good fill
      $display("[%0t] errors: error entry reused", $time);
      address = fresh_address(PRISTINE_FIRST + 5);
      model.set_error(address, 2'd2, 2);
      draw(address);
      wait_quiet("error entry");
      model.clear_error(address);
      for (int index = 0; index < 4; index++) begin
        fills.push_back(fresh_address(PRISTINE_FIRST + 5));
      end
      for (int index = 0; index < 3; index++) begin
        draw(fills[index]);
        wait_quiet("error entry fills");
      end
      draw(fills[3]);
      wait_quiet("error entry reuse");
      if (last_entry_of[fills[3]] != last_entry_of[address]) begin
        fail($sformatf("error entry reuse: new program took entry %0d, expected the stale entry %0d",
                       last_entry_of[fills[3]], last_entry_of[address]));
      end
      register_write(REG_STATUS, 32'h4);
      model.axi_error = 0;

      // Error fills in every entry
      $display("[%0t] errors: error way as the only victim in every entry", $time);
      case_error_victim_every_entry();

      // Every entry filled, half of them by failing bursts
      $display("[%0t] errors: full cache with failing fills", $time);
      case_full_cache(1, programs);
      case_full_cache(1, programs);

      // Errors among random traffic
      $display("[%0t] errors: random traffic with failing programs", $time);
      arready_percent = 70;
      latency_max = 40;
      dispatch_ready_percent = 80;
      profile = '{handle_percent: 50, fresh_percent: 20, hint_percent: 10, upload_permille: 0, stray_permille: 0,
                  working_size: 24, sets: 16};
      for (int index = 0; index < 4; index++) begin
        address = fresh_address();
        model.set_error(address, 2'(random_range(3, 2)), random_range(4));
        working_set.push_back(address);
      end
      run_traffic(profile, 3000);

      // Stray beats with error responses during a fill
      prepare_stray_cases("errors");
      case_stray_error_response();
    endtask

    //--------------------------------------------------------------------------
    // Core reset alone in mid-traffic
    //--------------------------------------------------------------------------

    task automatic core_reset_pulse(int length);
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (length) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
    endtask

    // Access in the first cycle after the walk on every port, stray retire and acknowledgement (DR-7)
    task automatic after_core_reset(string what);
      logic [31:0] address;
      logic [31:0] status;
      int          serial;
      int          latency_min_before;
      int          latency_max_before;
      int          arready_before;
      address = working_set.size() > 0 ? working_set[0] : fresh_address();
      draw(address);
      upload(fresh_address());
      stray_retire_queue.push_back({6'(address[5:0] + 6'(random_range(62, 1))), 2'(random32())});
      stray_ack();

      // The first miss gets its read address and data as early as the memory can give them
      latency_min_before = latency_min;
      latency_max_before = latency_max;
      arready_before = arready_percent;
      latency_min = 0;
      latency_max = 0;
      arready_percent = 100;

      // Register access during the walk is refused at once
      repeat (6) @(posedge ring_clk);
      if (!walk_done) begin
        serial = ring_enqueue(OP_READ, REG_ID, 32'd0);
        ring_wait(serial, {what, ": read during the tag walk"});
        if (!walk_done && (ring_results[serial].op != OP_ERROR || ring_results[serial].data != CODE_CORE_RESET)) begin
          fail($sformatf("%s: read during the tag walk answered with op %0d data %0h, expected ERROR 2", what,
                         ring_results[serial].op, ring_results[serial].data));
        end
      end
      wait_walk(what);
      first_access_after_walk(what);
      wait_quiet({what, " first accesses"});
      latency_min = latency_min_before;
      latency_max = latency_max_before;
      arready_percent = arready_before;

      // Every core port took its first transfer in the first cycle after the walk
      if (first_handle_after_reset != walk_done_cycle) begin
        fail($sformatf("%s: first handle accepted in cycle %0d, the walk ended in cycle %0d", what,
                       first_handle_after_reset, walk_done_cycle));
      end
      if (first_retire_after_reset != walk_done_cycle) begin
        fail($sformatf("%s: first retire accepted in cycle %0d, the walk ended in cycle %0d", what,
                       first_retire_after_reset, walk_done_cycle));
      end
      if (first_upload_after_reset != walk_done_cycle) begin
        fail($sformatf("%s: first upload start accepted in cycle %0d, the walk ended in cycle %0d", what,
                       first_upload_after_reset, walk_done_cycle));
      end
      if (first_ack_after_reset != walk_done_cycle) begin
        fail($sformatf("%s: first acknowledgement accepted in cycle %0d, the walk ended in cycle %0d", what,
                       first_ack_after_reset, walk_done_cycle));
      end
      if (first_r_offer_after_reset < 0 || first_r_taken_after_reset != first_r_offer_after_reset) begin
        fail($sformatf("%s: first R beat after the reset offered in cycle %0d and taken in cycle %0d", what,
                       first_r_offer_after_reset, first_r_taken_after_reset));
      end
      $display("[%0t] %s: handle, retire, upload start and acknowledgement taken in cycle %0d, first R beat in cycle %0d",
               $time, what, walk_done_cycle, first_r_taken_after_reset);

      register_read(REG_STATUS, status);
      if (status !== 32'h3) begin
        fail($sformatf("%s: STATUS 0x%08h after a stray retire and a stray acknowledgement, expected 0x3", what,
                       status));
      end
      register_write(REG_STATUS, 32'h3);
      model.stray_retire = 0;
      model.stray_ack = 0;
      check_counters({what, " after the reset"});
    endtask

    // Stream reads from the end of the walk and check that the node serves them once it sees the reset end
    // The core-reset status clears one clk cycle after the walk, and the node sees that within three ring edges.
    task automatic first_access_after_walk(string what);
      int serials[$];
      int first;
      int waited;
      for (int index = 0; index < 8; index++) begin
        serials.push_back(ring_enqueue(OP_READ, REG_STATUS, 32'd0));
      end
      waited = 0;
      while (ring_results[serials[serials.size() - 1]].sample_edge < 0 && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
      repeat (40) @(posedge ring_clk);
      first = -1;
      foreach (serials[index]) begin
        if (first < 0 && ring_results[serials[index]].done && ring_results[serials[index]].op == OP_RESPONSE) begin
          first = index;
        end
      end
      if (first < 0) begin
        fail({what, ": no register read served after the walk"});
        return;
      end
      foreach (serials[index]) begin
        if (!ring_results[serials[index]].done) begin
          fail($sformatf("%s: read %0d after the walk got no answer", what, index));
        end else if (index < first && (ring_results[serials[index]].op != OP_ERROR ||
                                       ring_results[serials[index]].data != CODE_CORE_RESET)) begin
          fail($sformatf("%s: read %0d after the walk answered op %0d data %0h before the first response", what, index,
                         ring_results[serials[index]].op, ring_results[serials[index]].data));
        end else if (index > first && !(ring_results[serials[index]].op == OP_ERROR &&
                                         ring_results[serials[index]].data == CODE_RETRY)) begin
          fail($sformatf("%s: read %0d after the first response answered op %0d data %0h, expected a retry", what,
                         index, ring_results[serials[index]].op, ring_results[serials[index]].data));
        end
      end
      if (ring_results[serials[first]].sample_time - walk_done_time > 20.0 && first > 0) begin
        fail($sformatf("%s: register reads were refused until %0.1f ns after the core ports became ready", what,
                       ring_results[serials[first]].sample_time - walk_done_time));
      end
      if ((ring_results[serials[first]].data & STATUS_RESERVED) != 0) begin
        fail($sformatf("%s: STATUS read 0x%08h in the first access after the walk, reserved bits set", what,
                       ring_results[serials[first]].data));
      end
      $display("[%0t] %s: first register read served %0.1f ns after the walk, STATUS 0x%08h", $time, what,
               ring_results[serials[first]].sample_time - walk_done_time, ring_results[serials[first]].data);
    endtask

    // Three-cycle rst_n pulse while a register access is open (DR-8)
    task automatic case_reset_during_access(real lead_ns, bit strict);
      int serial;
      ring_background_percent = 0;
      repeat (3) @(posedge ring_clk);
      serial = ring_enqueue(OP_READ, REG_CONFIG, 32'd0, ring_cycle + 1);
      @(posedge ring_clk);

      // The node takes the request at the next ring edge, 5 ns from here
      #(5.0 - lead_ns);
      rst_n = 1'b0;
      #(3.0 * clk_period_ns);
      rst_n = 1'b1;
      ring_wait(serial, "read open across a core reset");
      if (strict && (ring_results[serial].op != OP_ERROR || ring_results[serial].data != CODE_CORE_RESET)) begin
        fail($sformatf("read open across a core reset answered with op %0d data %08h, expected ERROR 2",
                       ring_results[serial].op, ring_results[serial].data));
      end
      $display("[%0t] core reset %0.2f ns ahead of a register access: answer op %0d data %08h", $time, lead_ns,
               ring_results[serial].op, ring_results[serial].data);
      ring_background_percent = 25;
      wait_walk("short core reset");
      repeat (10) @(posedge ring_clk);
      register_expect(REG_ID, ID_VALUE, "after a short core reset");
      register_expect(REG_CONFIG, CONFIG_VALUE, "after a short core reset");
      register_expect(REG_STATUS, 32'h0, "after a short core reset");
      register_expect(REG_CONTROL, 32'h1, "after a short core reset");
    endtask

    // Three-cycle core reset started 0 to 59 clk cycles after the node samples a read of ID, then a read with no reset
    task automatic case_reset_sweep_read();
      int      serial;
      int      responses;
      int      refusals;
      realtime sample_edge_time;
      responses = 0;
      refusals = 0;
      for (int delay = 0; delay < 60; delay++) begin
        ring_background_percent = 0;
        repeat (3) @(posedge ring_clk);
        serial = ring_enqueue(OP_READ, REG_ID, 32'd0, ring_cycle + 1);
        @(posedge ring_clk);

        // The node samples the read at the next ring edge, 5 ns from here
        #5.0;
        sample_edge_time = $realtime;
        repeat (delay) @(posedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        ring_wait(serial, $sformatf("read of ID with a core reset %0d cycles after it", delay));
        if (ring_results[serial].sample_time < sample_edge_time - 0.001 ||
            ring_results[serial].sample_time > sample_edge_time + 0.001) begin
          fail($sformatf("reset sweep: read sampled at %0.3f ns, expected %0.3f ns, so the sweep is off",
                         ring_results[serial].sample_time, sample_edge_time));
        end
        if (ring_results[serial].op == OP_RESPONSE && ring_results[serial].data == ID_VALUE) begin
          responses++;
        end else if (ring_results[serial].op == OP_ERROR && ring_results[serial].data == CODE_CORE_RESET) begin
          refusals++;
        end else begin
          fail($sformatf("read of ID with a core reset %0d cycles after it answered op %0d data %08h, expected RESPONSE %08h or ERROR 2",
                         delay, ring_results[serial].op, ring_results[serial].data, ID_VALUE));
        end
        $display("[%0t] reset sweep: core reset %0d cycles after the read, answer op %0d data %08h", $time, delay,
                 ring_results[serial].op, ring_results[serial].data);
        wait_walk("reset sweep");
        repeat (10) @(posedge ring_clk);
        serial = ring_enqueue(OP_READ, REG_ID, 32'd0);
        ring_wait(serial, "read of ID after the reset sweep walk");
        if (ring_results[serial].op != OP_RESPONSE || ring_results[serial].data != ID_VALUE) begin
          fail($sformatf("read of ID after a core reset %0d cycles into the last read answered op %0d data %08h", delay,
                         ring_results[serial].op, ring_results[serial].data));
        end
      end
      ring_background_percent = 25;
      $display("[%0t] reset sweep over a register read: %0d responses and %0d ERROR 2 answers in 60 resets", $time,
               responses, refusals);
      if (responses == 0 || refusals == 0) begin
        fail("reset sweep: every read got the same answer, so the sweep did not cross the reply");
      end
    endtask

    // Core reset that reaches the node just after it takes an access, while it waits to see the acknowledge low
    task automatic case_reset_after_take(real lead_ns);
      int serial;
      realtime fall_time;
      ring_background_percent = 0;
      repeat (3) @(posedge ring_clk);
      serial = ring_enqueue(OP_READ, REG_CONFIG, 32'd0, ring_cycle + 3);
      @(posedge ring_clk);

      // The node samples the request three ring edges from here
      #(15.0 - lead_ns);
      fall_time = $realtime;
      rst_n = 1'b0;
      #(3.0 * clk_period_ns);
      rst_n = 1'b1;
      ring_wait(serial, "read taken as a core reset begins");
      if (ring_results[serial].sample_time - fall_time < lead_ns - 0.01 ||
          ring_results[serial].sample_time - fall_time > lead_ns + 0.01) begin
        fail($sformatf("core reset %0.2f ns ahead of the read, expected %0.2f ns",
                       ring_results[serial].sample_time - fall_time, lead_ns));
      end
      if (ring_results[serial].op != OP_ERROR || ring_results[serial].data != CODE_CORE_RESET) begin
        fail($sformatf("read sampled %0.2f ns after rst_n fell answered with op %0d data %08h, expected ERROR 2",
                       lead_ns, ring_results[serial].op, ring_results[serial].data));
      end
      $display("[%0t] core reset %0.2f ns ahead of a register access: answer op %0d data %08h", $time, lead_ns,
               ring_results[serial].op, ring_results[serial].data);
      ring_background_percent = 25;
      wait_walk("core reset as an access is taken");
      repeat (10) @(posedge ring_clk);
      register_expect(REG_CONFIG, CONFIG_VALUE, "after a core reset as an access is taken");
    endtask

    // Ring reset while the core is in reset or walking, with accesses on both sides of it
    task automatic case_overlapping_resets();
      int serial;
      for (int round = 0; round < 3; round++) begin
        serial = ring_enqueue(OP_READ, REG_ID, 32'd0);
        while (!ring_results[serial].taken && !ring_results[serial].done) begin
          @(posedge ring_clk);
        end
        fork
          core_reset_pulse(4 + 6 * round);
          begin
            repeat (round) @(posedge ring_clk);
            ring_reset_pulse(1 + round);
          end
        join
        repeat (round * 4) @(posedge ring_clk);
        first_access_after_ring_reset(REG_CONFIG, "ring reset inside a core reset", 1);
        wait_walk("overlapping resets");
        repeat (8) @(posedge ring_clk);
        register_expect(REG_ID, ID_VALUE, "after overlapping resets");
      end
    endtask

    task automatic test_core_reset();
      traffic_t    profile;
      logic [31:0] programs[$];

      // Stray beat as the read channel becomes ready after a core reset
      prepare_stray_cases("core reset");
      case_stray_after_reset();

      arready_percent = 70;
      latency_min = 4;
      latency_max = 40;
      dispatch_ready_percent = 80;
      upload_write_delay_max = 20;
      profile = '{handle_percent: 60, fresh_percent: 15, hint_percent: 10, upload_permille: 15, stray_permille: 0,
                  working_size: 32, sets: 32};
      // Every entry can be allocated after a reset
      $display("[%0t] core reset: full cache after a reset", $time);
      draw(fresh_address());
      wait_quiet("before a quiet core reset");
      core_reset_pulse(6);
      wait_walk("quiet core reset");
      case_full_cache(0, programs);

      for (int round = 0; round < 3; round++) begin
        $display("[%0t] core reset: mid-traffic round %0d", $time, round);
        register_write(REG_CONTROL, 32'd0);
        traffic_stop = 0;
        fork
          run_traffic(profile, 100000);
          begin
            wait_cycles(300 + random_range(500));
            core_reset_pulse(2 + random_range(10));
            traffic_stop = 1;
          end
        join
        traffic_stop = 0;
        after_core_reset($sformatf("core reset round %0d", round));
        register_expect(REG_CONTROL, 32'd1, "CONTROL after a core reset");
        run_traffic(profile, 600);
        wait_quiet("after core reset traffic");
        check_counters("traffic after core reset");
      end

      $display("[%0t] core reset: ring reset during the tag walk", $time);
      case_overlapping_resets();

      $display("[%0t] core reset: three-cycle pulse during a register access", $time);
      case_reset_during_access(3.0 * clk_period_ns, 1);
      case_reset_during_access(2.0 * clk_period_ns, 1);
      case_reset_during_access(-1.0 * clk_period_ns, 0);
      case_reset_during_access(-3.0 * clk_period_ns, 0);

      $display("[%0t] core reset: three-cycle pulse at every cycle across a register read", $time);
      case_reset_sweep_read();

      // Sweep one ring cycle, so that one of the resets reaches the node in the cycle after it takes the read
      $display("[%0t] core reset: core reset as the node takes a register access", $time);
      for (int step = 0; step < 6; step++) begin
        case_reset_after_take(7.5 + 1.5 * real'(step));
      end

      // Sweep a core reset over the ring cycle in which the node takes the first access after a ring reset
      // and waits for the acknowledge of the access that the ring reset cut short to fall
      $display("[%0t] core reset: core reset while the node waits for the last acknowledge to fall", $time);
      for (int step = 0; step < 4; step++) begin
        case_ring_reset_acknowledge_high(0, 1, 8.5 + 1.5 * real'(step));
      end
      run_traffic(profile, 800);
    endtask

    //--------------------------------------------------------------------------
    // Ring reset alone in mid-traffic
    //--------------------------------------------------------------------------

    // Ring reset pulse of a number of ring cycles, each edge sampled low exactly once
    // Own requests fill every slot that the node samples in reset, and none of them may be answered.
    task automatic ring_reset_pulse(int cycles);
      @(posedge ring_clk);
      #2.5;
      ring_reset_probes = 1;
      ring_rst_n = 1'b0;
      #(5.0 * cycles);
      ring_rst_n = 1'b1;
      ring_reset_probes = 0;
    endtask

    // Stream reads from the first ring cycle after the reset and check which of them the node serves
    // The node drops what it samples from the fourth ring edge after ring_rst_n falls to the third after it rises,
    // and serves from the fourth. A request sampled before the reset acts may still be answered at once.
    task automatic first_access_after_ring_reset(logic [7:0] address, string what, bit core_in_reset = 0);
      int serials[$];
      int first;
      int waited;
      for (int index = 0; index < 10; index++) begin
        serials.push_back(ring_enqueue(OP_READ, address, 32'd0));
      end

      // Wait until every request has reached the node
      waited = 0;
      while (ring_results[serials[serials.size() - 1]].sample_edge < 0 && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end

      // The first request sampled from the fourth edge on is served
      first = -1;
      foreach (serials[index]) begin
        if (first < 0 && ring_results[serials[index]].sample_edge >= 4) begin
          first = index;
        end
      end
      if (first < 0) begin
        fail({what, ": no request reached the node after the ring reset"});
        return;
      end
      ring_wait(serials[first], {what, ": first request served after the ring reset"}, 800);
      repeat (40) @(posedge ring_clk);
      if (core_in_reset && (ring_results[serials[first]].op != OP_ERROR ||
                            ring_results[serials[first]].data != CODE_CORE_RESET)) begin
        fail($sformatf("%s: request sampled at ring edge %0d after the reset answered op %0d data %0h, expected ERROR 2",
                       what, ring_results[serials[first]].sample_edge, ring_results[serials[first]].op,
                       ring_results[serials[first]].data));
      end else if (!core_in_reset && ring_results[serials[first]].op != OP_RESPONSE) begin
        fail($sformatf("%s: request sampled at ring edge %0d after the reset answered op %0d data %0h, expected a response",
                       what, ring_results[serials[first]].sample_edge, ring_results[serials[first]].op,
                       ring_results[serials[first]].data));
      end

      // Requests sampled while the reset acts get no answer, the later ones retry or see the core reset
      foreach (serials[index]) begin
        if (index < first && ring_results[serials[index]].edges_after_fall >= 4 && ring_results[serials[index]].done) begin
          fail($sformatf("%s: request sampled at ring edge %0d after the reset was answered (op %0d data %0h)", what,
                         ring_results[serials[index]].sample_edge, ring_results[serials[index]].op,
                         ring_results[serials[index]].data));
        end
        if (index > first && ring_results[serials[index]].done && ring_results[serials[index]].op == OP_ERROR &&
            ring_results[serials[index]].data != CODE_RETRY && ring_results[serials[index]].data != CODE_CORE_RESET) begin
          fail($sformatf("%s: access %0d after the ring reset answered with error %0d", what, index,
                         ring_results[serials[index]].data));
        end
      end
      $display("[%0t] %s: request %0d of the stream, sampled at ring edge %0d after the reset, was served", $time, what,
               first, ring_results[serials[first]].sample_edge);
    endtask

    // One-cycle ring reset while the core holds the acknowledge of an access high, so that the first access
    // after it waits for the acknowledge to fall, optionally with a core reset arriving during that wait
    task automatic case_ring_reset_acknowledge_high(int delay_cycles, bit with_core_reset, real core_delay_ns = 0.0);
      int serial;
      ring_background_percent = 0;
      repeat (3) @(posedge ring_clk);
      serial = ring_enqueue(OP_READ, REG_ID, 32'd0, ring_cycle + 1);
      @(posedge ring_clk);

      // The node takes the read at the next edge, and the core acknowledges it about two ring cycles later
      repeat (delay_cycles) @(posedge ring_clk);
      ring_reset_pulse(1);
      if (with_core_reset) begin
        fork
          begin
            #(core_delay_ns);
            rst_n = 1'b0;
            #(3.0 * clk_period_ns);
            rst_n = 1'b1;
          end
        join_none
      end
      first_access_after_ring_reset(REG_CONFIG, with_core_reset ? "ring reset with the acknowledge high, then a core reset"
                                                                : "ring reset with the acknowledge high", with_core_reset);
      if (with_core_reset) begin
        wait_walk("core reset after a ring reset");
      end
      ring_background_percent = 25;
      repeat (10) @(posedge ring_clk);
      register_expect(REG_ID, ID_VALUE, "after a ring reset with the acknowledge high");
    endtask

    task automatic test_ring_reset();
      traffic_t profile;
      int       serial;
      arready_percent = 80;
      latency_min = 4;
      latency_max = 30;
      dispatch_ready_percent = 85;
      profile = '{handle_percent: 60, fresh_percent: 10, hint_percent: 8, upload_permille: 8, stray_permille: 0,
                  working_size: 32, sets: 40};
      ring_background_percent = 40;
      register_write(REG_CONTROL, 32'd0);
      traffic_stop = 0;
      fork
        run_traffic(profile, 100000);
        begin
          // Long ring reset with an access open
          for (int round = 0; round < 3; round++) begin
            $display("[%0t] ring reset: round %0d with an access open", $time, round);
            serial = ring_enqueue(OP_READ, REG_DRAWS, 32'd0);
            while (!ring_results[serial].taken && !ring_results[serial].done) begin
              @(posedge ring_clk);
            end
            ring_reset_pulse(6 + round * 3);
            first_access_after_ring_reset((round % 2 == 1) ? REG_ID : REG_CONFIG, "ring reset");
            register_expect(REG_CONTROL, 32'd0, "CONTROL after a ring reset");
            repeat (20) @(posedge ring_clk);
          end

          // One-cycle ring reset at several points of an access (DR-8)
          for (int offset = 0; offset < 6; offset++) begin
            $display("[%0t] ring reset: one-cycle pulse %0d ring cycles into an access (DR-8)", $time, offset);
            serial = ring_enqueue(OP_READ, REG_ID, 32'd0);
            while (!ring_results[serial].taken && !ring_results[serial].done) begin
              @(posedge ring_clk);
            end
            repeat (offset) @(posedge ring_clk);
            ring_reset_pulse(1);
            first_access_after_ring_reset(REG_CONFIG, "one-cycle ring reset");
            repeat (10) @(posedge ring_clk);
          end

          // One-cycle ring reset just after the core raised its acknowledge
          for (int delay = 0; delay < 3; delay++) begin
            $display("[%0t] ring reset: one-cycle pulse %0d ring cycles after the access is sent", $time, delay);
            case_ring_reset_acknowledge_high(delay, 0);
          end
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      register_write(REG_CONTROL, 32'd1);
      ring_background_percent = 25;
      run_traffic(profile, 500);
    endtask

    //--------------------------------------------------------------------------
    // Registers through the ring
    //--------------------------------------------------------------------------

    // Write every unused address while every counter is non-zero, and expect ERROR 3 and no register change
    task automatic case_unused_writes();
      logic [31:0] values[logic [7:0]];
      logic [31:0] value;
      logic [31:0] echo;
      logic [1:0]  op;
      logic [31:0] replayed[$];
      int          writes;
      int          background;

      // A fifth miss of a set whose four ways wait for their fills is replayed, so REPLAYS counts too
      r_hold_all = 1;
      stall_expected = 1;
      for (int index = 0; index < 5; index++) begin
        replayed.push_back(fresh_address(PRISTINE_FIRST + 4));
        draw(replayed[index]);
      end
      wait_cycles(60);
      r_hold_all = 0;
      stall_expected = 0;
      wait_quiet("unused writes set-up");

      // Take every register's value, each counter above zero
      for (int address = int'(REG_DRAWS); address <= REG_RETIRES; address++) begin
        register_read(8'(address), value);
        values[8'(address)] = value;
        if (value == 32'd0) begin
          fail($sformatf("unused writes: %s is zero before the writes, so a clearing write would not show",
                         register_name(8'(address))));
        end
      end
      register_read(REG_CONTROL, value);
      values[REG_CONTROL] = value;
      register_read(REG_STATUS, value);
      values[REG_STATUS] = value;

      background = ring_background_percent;
      ring_background_percent = 0;
      writes = 0;
      for (int address = 0; address < 256; address++) begin
        if (register_exists(8'(address))) begin
          continue;
        end
        register_access(OP_WRITE, 8'(address), random32(), op, echo);
        writes++;
        if (op != OP_ERROR || echo != CODE_NO_REGISTER) begin
          fail($sformatf("write of unused address 0x%02h answered op %0d data %0h, expected ERROR 3", address, op, echo));
        end
      end
      ring_background_percent = background;
      foreach (values[address]) begin
        register_expect(address, values[address], "after writes to every unused address");
      end
      $display("[%0t] unused writes: %0d writes answered with ERROR 3, counters, CONTROL and STATUS unchanged", $time,
               writes);
    endtask

    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] addresses[$];
      logic [31:0] address;
      logic [1:0]  op;
      int          first;
      int          second;
      int          target;
      logic [7:0]  unused[$];

      // Fixed registers and reset values
      ring_background_percent = 50;
      register_expect(REG_ID, ID_VALUE);
      register_expect(REG_CONFIG, CONFIG_VALUE);
      register_expect(REG_STATUS, 32'h0);
      register_expect(REG_CONTROL, 32'h1);
      for (int counter = int'(REG_DRAWS); counter <= REG_RETIRES; counter++) begin
        register_expect(8'(counter), 32'd0, "after reset");
      end

      // CONTROL read-write
      register_write(REG_CONTROL, 32'hFFFF_FFFE);
      register_expect(REG_CONTROL, 32'h0);
      register_write(REG_CONTROL, 32'h1);
      register_expect(REG_CONTROL, 32'h1);

      // Writes to read-only registers and reserved bits are echoed and change nothing
      $display("[%0t] registers: writes to read-only registers and reserved bits", $time);
      register_write(REG_ID, ~ID_VALUE);
      register_expect(REG_ID, ID_VALUE, "after a write to ID");
      register_write(REG_CONFIG, 32'hFFFF_FFFF);
      register_expect(REG_CONFIG, CONFIG_VALUE, "after a write to CONFIG");
      register_write(REG_CONFIG, 32'h0);
      register_expect(REG_CONFIG, CONFIG_VALUE, "after a write of zero to CONFIG");
      stray_retire("reserved STATUS bits");
      wait_quiet("reserved STATUS bits");
      register_write(REG_STATUS, STATUS_RESERVED);
      register_expect(REG_STATUS, model.status_value(), "after a write to the reserved STATUS bits");
      register_write(REG_STATUS, 32'h100);
      register_expect(REG_STATUS, model.status_value(), "after a write to STATUS bit 8");
      register_write(REG_STATUS, 32'h1);
      model.stray_retire = 0;
      register_expect(REG_STATUS, 32'h0, "after clearing bit 0");
      register_write(REG_CONTROL, 32'hFFFF_FFFF);
      register_expect(REG_CONTROL, 32'h1, "after a write to the reserved CONTROL bits");

      // Unused addresses
      unused = '{8'h04, 8'h0F, 8'h1B, 8'h20, 8'h7F, 8'hFF};
      foreach (unused[index]) begin
        register_access(OP_READ, unused[index], 32'd0, op, value);
        if (op != OP_ERROR || value != CODE_NO_REGISTER) begin
          fail($sformatf("read of unused address 0x%02h answered op %0d data %0h", unused[index], op, value));
        end
        register_access(OP_WRITE, unused[index], 32'h1234, op, value);
        if (op != OP_ERROR || value != CODE_NO_REGISTER) begin
          fail($sformatf("write of unused address 0x%02h answered op %0d data %0h", unused[index], op, value));
        end
      end

      // A second access while one is open gets a retry at once
      for (int round = 0; round < 4; round++) begin
        first = ring_enqueue(OP_READ, REG_ID, 32'd0);
        second = ring_enqueue(OP_READ, REG_CONFIG, 32'd0);
        ring_wait(first, "first of two accesses");
        ring_wait(second, "second of two accesses");
        if (ring_results[second].op != OP_ERROR || ring_results[second].data != CODE_RETRY) begin
          fail($sformatf("second access while one is open answered op %0d data %0h, expected retry",
                         ring_results[second].op, ring_results[second].data));
        end
        if (ring_results[first].op != OP_RESPONSE) begin
          fail("first of two accesses not answered with a response");
        end
      end

      // Known events
      $display("[%0t] registers: counters", $time);
      latency_min = 2;
      latency_max = 10;
      dispatch_ready_percent = 100;
      take_snapshot();
      for (int index = 0; index < 5; index++) begin
        addresses.push_back(fresh_address(index * 3));
        draw(addresses[index]);
        wait_quiet("counter misses");
      end
      foreach (addresses[index]) begin
        draw(addresses[index]);
      end
      wait_quiet("counter hits");
      hint(fresh_address());
      hint(fresh_address());
      hint(addresses[0]);
      wait_quiet("counter hints");
      register_write(REG_CONTROL, 32'd0);
      for (int index = 0; index < 3; index++) begin
        hint(fresh_address());
      end
      wait_quiet("counter dropped hints");
      register_write(REG_CONTROL, 32'd1);
      upload_begin(addresses[1], target);
      upload_finish(addresses[1]);
      upload_begin(addresses[2], target);
      upload_finish(addresses[2]);
      draw(addresses[1]);
      draw(addresses[2]);
      wait_quiet("counter uploads");
      expect_delta(REG_DRAWS, 12, "counters");
      expect_delta(REG_HINTS, 6, "counters");
      expect_delta(REG_HITS, 5, "counters");
      expect_delta(REG_MISSES, 7, "counters");
      expect_delta(REG_HINT_DROPS, 3, "counters");
      expect_delta(REG_FETCHES, 9, "counters");
      expect_delta(REG_REFETCHES, 0, "counters");
      expect_delta(REG_UPLOADS, 2, "counters");
      expect_delta(REG_PROGRAMS, 12, "counters");
      expect_delta(REG_RETIRES, 12, "counters");
      expect_delta(REG_REPLAYS, 0, "counters");
      latency_min = 2;
      latency_max = 4;
      case_held_ar();
      check_counters("after counter cases");

      // Writes to unused addresses with every counter non-zero
      $display("[%0t] registers: writes to every unused address", $time);
      case_unused_writes();

      // Counters clear on write
      for (int counter = int'(REG_DRAWS); counter <= REG_RETIRES; counter++) begin
        register_write(8'(counter), random32());
        register_expect(8'(counter), 32'd0, "after a clearing write");
        model.count[8'(counter)] = 0;
      end

      // Sticky status bits and write-one-to-clear
      $display("[%0t] registers: STATUS", $time);
      stray_retire("status");
      stray_ack();
      address = fresh_address();
      model.set_error(address, 2'd2, 1);
      draw(address);
      wait_quiet("status events");
      model.clear_error(address);
      register_expect(REG_STATUS, 32'h7, "after three error events");
      register_write(REG_STATUS, 32'h2);
      register_expect(REG_STATUS, 32'h5, "after clearing bit 1");
      register_write(REG_STATUS, 32'h0);
      register_expect(REG_STATUS, 32'h5, "after writing zero");
      register_write(REG_STATUS, 32'h5);
      register_expect(REG_STATUS, 32'h0, "after clearing bits 0 and 2");
      model.stray_retire = 0;
      model.stray_ack = 0;
      model.axi_error = 0;

      // Replies held back by a full ring
      $display("[%0t] registers: replies held by a full ring", $time);
      case_held_replies();

      // Accesses under heavy ring traffic
      ring_background_percent = 75;
      for (int index = 0; index < 12; index++) begin
        register_expect(REG_CONFIG, CONFIG_VALUE, "under ring traffic");
        register_write(REG_CONTROL, 32'(index % 2));
        register_expect(REG_CONTROL, 32'(index % 2), "under ring traffic");
      end
      register_write(REG_CONTROL, 32'h1);
      ring_background_percent = 25;

      // Clearing write of STATUS[3] against a stray beat
      prepare_stray_cases("registers");
      case_stray_clearing_write();
    endtask

    //--------------------------------------------------------------------------
    // Random stress with both resets
    //--------------------------------------------------------------------------

    task automatic test_stress();
      traffic_t    profile;
      logic [31:0] address;
      arready_percent = 60;
      rvalid_percent = 70;
      latency_min = 2;
      latency_max = 70;
      dispatch_ready_percent = 70;
      retire_delay_max = 120;
      upload_write_delay_max = 40;
      ring_background_percent = 40;
      profile = '{handle_percent: 60, fresh_percent: 15, hint_percent: 15, upload_permille: 25, stray_permille: 1,
                  working_size: 40, sets: 16};
      for (int index = 0; index < 3; index++) begin
        address = fresh_address();
        model.set_error(address, 2'd2, random_range(4));
        draw(address);
        draw(address);
      end
      fork
        run_traffic(profile, 100000);
        begin
          wait_cycles(3000);
          ring_reset_pulse(1 + random_range(6));
          first_access_after_ring_reset(REG_ID, "stress ring reset");
          wait_cycles(2000);
          core_reset_pulse(2 + random_range(6));
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      wait_walk("stress core reset");
      run_traffic(profile, 2500);
    endtask

    //--------------------------------------------------------------------------
    // Stray read beats
    //--------------------------------------------------------------------------

    int stray_case_failures = 0;

    task automatic prepare_stray_cases(string what);
      traffic_stop = 1;
      wait_quiet({what, " before the stray beat cases"});
      traffic_stop = 0;
      arready_percent = 100;
      rvalid_percent = 100;
      latency_min = 2;
      latency_max = 6;
      dispatch_ready_percent = 100;
      dispatch_bursts = 0;
    endtask

    task automatic stray_case_begin(int number, string what);
      $display("[%0t] stray beat case %0d: %s", $time, number, what);
      spc_model::failure_context = $sformatf("stray beat case %0d: ", number);
      stray_case_failures = failures;
    endtask

    // Close a case, and after a failure start again from a core reset, so that the next case finds a clean block
    task automatic stray_case_end(int number);
      spc_model::failure_context = "";
      r_hold_all = 0;
      arready_block = 0;
      stall_expected = 0;
      stray_with_ar = 0;
      stray_after_last_id = -1;
      last_beat_at.delete();
      if (failures == stray_case_failures) begin
        $display("[%0t] stray beat case %0d passed", $time, number);
        return;
      end
      $display("[%0t] stray beat case %0d failed, core reset before going on", $time, number);
      release_retires();
      core_reset_pulse(4);
      wait_walk($sformatf("core reset after stray beat case %0d", number));
      repeat (12) @(posedge ring_clk);
    endtask

    function automatic bit stray_case_failed();
      return failures != stray_case_failures;
    endfunction

    task automatic wait_stray_taken(longint taken_before, string what, int limit = 200);
      int waited;
      waited = 0;
      while (stray_beats_taken == taken_before) begin
        @(posedge clk);
        if (++waited > limit) begin
          fail($sformatf("%s: the stray beat was not taken within %0d cycles, so the case was not reached", what,
                         limit));
          stray_beat_queue.delete();
          return;
        end
      end
    endtask

    // Fill eight new programs at once, so that every fetch slot takes a burst, and check each of them
    task automatic fetch_every_slot(string what);
      logic [31:0] programs[$];
      longint      transfers;
      int          waited;
      r_hold_all = 1;
      stall_expected = 1;
      transfers = ar_transfers;
      for (int index = 0; index < 8; index++) begin
        programs.push_back(fresh_address(index * 7));
        draw(programs[index]);
      end
      waited = 0;
      while (ar_transfers - transfers < 8 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (ar_transfers - transfers < 8) begin
        fail($sformatf("%s: %0d of 8 fetches issued with every burst held", what, ar_transfers - transfers));
      end
      r_hold_all = 0;
      stall_expected = 0;
      wait_quiet({what, ", a fetch in every slot"});
      foreach (programs[index]) begin
        expect_version(programs[index], 0, {what, ", a fetch in every slot"});
      end
    endtask

    // Check the slots, the counters and STATUS after a case, then clear STATUS[3]
    task automatic stray_case_check(string what);
      fetch_every_slot(what);
      check_counters(what);
      register_write(REG_STATUS, 32'h8);
      model.stray_beat = 0;
      register_expect(REG_STATUS, model.status_value(), {what, ", after clearing bit 3"});
    endtask

    // Case 1: stray beats for random closed IDs among fetches, hits, hints and uploads
    task automatic case_stray_mid_traffic(traffic_t profile);
      longint taken_before;
      stray_case_begin(1, "stray beats in mid-traffic");
      taken_before = stray_beats_taken;
      fork
        run_traffic(profile, 3000);
        for (int step = 0; step < 3000; step++) begin
          @(posedge clk);
          if (stray_beat_queue.size() == 0 && random_range(99) < 2) begin
            stray_beat_queue.push_back('{-1, 2'(random32()), 1'(random32()), 0});
          end
        end
      join
      traffic_stop = 1;
      wait_quiet("stray beats in mid-traffic");
      traffic_stop = 0;
      $display("[%0t] stray beat case 1: %0d stray beats taken", $time, stray_beats_taken - taken_before);
      if (stray_beats_taken - taken_before < 20) begin
        fail($sformatf("only %0d stray beats taken in mid-traffic", stray_beats_taken - taken_before));
      end
      arready_percent = 100;
      rvalid_percent = 100;
      dispatch_ready_percent = 100;
      if (!stray_case_failed()) begin
        stray_case_check("stray beats in mid-traffic");
      end
      stray_case_end(1);
    endtask

    // Case 2: SLVERR and DECERR on stray beats of every other ID while one burst waits for its last beat
    task automatic case_stray_error_response();
      logic [31:0] address;
      logic [31:0] status;
      longint      taken_before;
      int          open_id;
      int          waited;
      stray_case_begin(2, "stray beats with error responses during a fill");
      register_write(REG_STATUS, 32'hF);
      model.stray_retire = 0;
      model.stray_ack = 0;
      model.axi_error = 0;
      model.stray_beat = 0;
      address = fresh_address();
      last_beat_at[address] = cycle + 100000;
      draw(address);
      open_id = -1;
      waited = 0;
      while (open_id < 0 && waited < 300) begin
        @(posedge clk);
        waited++;
        for (int slot = 0; slot < 8; slot++) begin
          if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
            open_id = slot;
          end
        end
      end
      if (open_id < 0) begin
        fail("the fill never reached its last beat, so the case was not reached");
      end else begin
        taken_before = stray_beats_taken;
        for (int id = 0; id < 8; id++) begin
          if (id != open_id) begin
            stray_beat_queue.push_back('{id, 2'(2 + id % 2), 1'(id % 2), 0});
          end
        end
        while (stray_beats_taken - taken_before < 7 && waited < 600) begin
          @(posedge clk);
          waited++;
        end
        if (stray_beats_taken - taken_before != 7) begin
          fail($sformatf("%0d of 7 stray beats taken, so the case was not reached", stray_beats_taken - taken_before));
        end
      end
      last_beat_at.delete(address);
      wait_quiet("stray beats with error responses");
      register_read(REG_STATUS, status);
      if (status[2] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h after stray beats with error responses, AXI_ERROR set", status));
      end
      if (last_error_of.exists(address) && last_error_of[address] !== 1'b0) begin
        fail("the fill that was open during the stray error beats streamed with dsp_error");
      end
      if (!stray_case_failed()) begin
        stray_case_check("stray beats with error responses");
      end
      stray_case_end(2);
    endtask

    // Case 3: a stray beat offered through the walk, taken in the first cycle of axi_rready after a core reset.
    // The reset falls while bursts are open, one waiting for its last beat and then eight without a beat, and the
    // memory is reset with the block. The stray beat takes the ID of a burst that was open.
    task automatic case_stray_after_reset();
      logic [31:0] address;
      longint      taken_before;
      longint      transfers;
      int          id;
      int          waited;
      stray_case_begin(3, "stray beat in the first cycle after a core reset");
      for (int round = 0; round < 2 && !stray_case_failed(); round++) begin
        stall_expected = 1;
        id = -1;
        waited = 0;
        if (round == 0) begin
          address = fresh_address();
          last_beat_at[address] = cycle + 100000;
          draw(address);
          while (id < 0 && waited < 300) begin
            @(posedge clk);
            waited++;
            for (int slot = 0; slot < 8; slot++) begin
              if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
                id = slot;
              end
            end
          end
        end else begin
          r_hold_all = 1;
          transfers = ar_transfers;
          for (int index = 0; index < 8; index++) begin
            draw(fresh_address(index * 7 + 1));
          end
          while (ar_transfers - transfers < 8 && waited < 300) begin
            @(posedge clk);
            waited++;
          end
          id = (ar_transfers - transfers == 8) ? int'(random_range(7)) : -1;
        end
        if (id < 0) begin
          fail("the bursts to be cut by the core reset were not open, so the case was not reached");
          break;
        end
        core_reset_pulse(3 + round);
        r_hold_all = 0;
        stall_expected = 0;
        taken_before = stray_beats_taken;
        stray_beat_queue.push_back('{id, 2'(round * 2), 1'b0, 0});
        wait_walk("stray beat after a core reset");
        wait_stray_taken(taken_before, "stray beat after a core reset");
        if (last_stray_cycle != first_rready_after_reset) begin
          fail($sformatf("stray beat of ID %0d taken in cycle %0d, axi_rready first high in cycle %0d", id,
                         last_stray_cycle, first_rready_after_reset));
        end
        $display("[%0t] stray beat case 3: ID %0d taken in cycle %0d, the first cycle of axi_rready after the reset",
                 $time, id, last_stray_cycle);
        repeat (12) @(posedge ring_clk);
        if (!stray_case_failed()) begin
          stray_case_check("stray beat after a core reset");
        end
      end
      stray_case_end(3);
    endtask

    // Send one access to STATUS at an even ring cycle, with a stray beat a given number of clk cycles after its slot
    task automatic status_access_with_stray(logic [1:0] op, logic [31:0] data, int offset, output logic [31:0] result);
      int     serial;
      longint taken_before;
      longint planned;
      serial = ring_enqueue(op, REG_STATUS, data, ((ring_cycle + 3) / 2) * 2);
      while (!sent_core_cycle.exists(serial)) begin
        @(posedge clk);
      end
      planned = sent_core_cycle[serial] + longint'(offset);
      taken_before = stray_beats_taken;
      stray_beat_queue.push_back('{-1, 2'd0, 1'(random32()), planned});
      ring_wait(serial, "STATUS access against a stray beat");
      wait_stray_taken(taken_before, "STATUS access against a stray beat");
      if (last_stray_cycle != planned) begin
        fail($sformatf("stray beat taken in cycle %0d, planned for %0d", last_stray_cycle, planned));
      end
      result = ring_results[serial].data;
    endtask

    // Case 4: a read and a clearing write of STATUS at the same phase, each against a stray beat at a swept offset.
    // The read and the write act in the same cycle of their access, so a beat that the read has not seen must be
    // kept by the write.
    task automatic case_stray_clearing_write();
      logic [31:0] value;
      bit          read_set[int];
      bit          write_kept[int];
      int          background;
      int          seen[4];
      stray_case_begin(4, "STATUS[3] written 1 in the cycle of a stray beat");
      background = ring_background_percent;
      ring_background_percent = 0;
      seen = '{0, 0, 0, 0};
      for (int offset = 4; offset <= 30 && !stray_case_failed(); offset++) begin
        status_access_with_stray(OP_READ, 32'd0, offset, value);
        read_set[offset] = value[3];
        model.stray_beat = 1;
        register_expect(REG_STATUS, model.status_value(), $sformatf("offset %0d, after the stray beat", offset));
        register_write(REG_STATUS, 32'h8);
        model.stray_beat = 0;
        status_access_with_stray(OP_WRITE, 32'h8, offset, value);
        register_read(REG_STATUS, value);
        write_kept[offset] = value[3];
        if (!read_set[offset] && !write_kept[offset]) begin
          fail($sformatf("offset %0d: the read did not see the stray beat, and the clearing write lost it", offset));
        end
        seen[{read_set[offset], write_kept[offset]}]++;
        model.stray_beat = value[3];
        register_write(REG_STATUS, 32'h8);
        model.stray_beat = 0;
      end
      if (!stray_case_failed()) begin
        $display("[%0t] stray beat case 4: read saw the beat at %0d offsets, the write kept it at %0d", $time,
                 seen[2] + seen[3], seen[1] + seen[3]);
        if (seen[2] == 0 || seen[1] == 0) begin
          fail("the sweep did not reach both a beat cleared by the write and one after the read, so the case was not reached");
        end
        for (int offset = 5; offset <= 30; offset++) begin
          if (write_kept[offset - 1] && !write_kept[offset]) begin
            fail($sformatf("the clearing write kept the beat at offset %0d but not at %0d", offset - 1, offset));
          end
        end
      end
      ring_background_percent = background;
      if (!stray_case_failed()) begin
        stray_case_check("clearing write against stray beats");
      end
      stray_case_end(4);
    endtask

    // Case 5: a beat with a busy slot's ID one, two and three cycles after the slot's last beat. The program is
    // fetched by a hint, which enters no queue, so a hit can read bank 3 in a swept cycle near the last fill write.
    task automatic stray_after_last_trial(int gap, int hit_offset, bit final_beat, logic [31:0] resident);
      logic [31:0] address;
      longint      taken_before;
      longint      hit_cycle;
      longint      last_planned;
      int          id;
      int          waited;
      string       trial;
      trial = $sformatf("beat %0d cycles after the last beat%s", gap,
                        hit_offset >= 0 ? $sformatf(", bank 3 read %0d cycles after the last beat", hit_offset) : "");
      $display("[%0t] stray beat case 5: %s", $time, trial);
      spc_model::failure_context = {"stray beat case 5: ", trial, ": "};
      address = fresh_address();
      last_beat_at[address] = cycle + 100000;
      hint(address);
      id = -1;
      waited = 0;
      while (id < 0 && waited < 300) begin
        @(posedge clk);
        waited++;
        for (int slot = 0; slot < 8; slot++) begin
          if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
            id = slot;
          end
        end
      end
      if (id < 0) begin
        fail("the hinted fill never reached its last beat, so the case was not reached");
        return;
      end
      stray_after_last_id = id;
      stray_after_last_gap = gap;
      stray_after_last_final = final_beat;
      taken_before = stray_beats_taken;
      if (hit_offset >= 0) begin
        hit_cycle = cycle + 4;
        draw(resident, hit_cycle - 1);
        last_planned = hit_cycle + 6 - longint'(hit_offset);
      end else begin
        hit_cycle = -1;
        last_planned = cycle + 3;
      end
      last_beat_at[address] = last_planned;
      wait_stray_taken(taken_before, $sformatf("beat %0d cycles after the last beat", gap), 100);
      if (last_beat_cycle != last_planned || last_stray_cycle != last_planned + longint'(gap)) begin
        fail($sformatf("last beat in cycle %0d and stray beat in cycle %0d, planned %0d and %0d, so the case was not reached",
                       last_beat_cycle, last_stray_cycle, last_planned, last_planned + longint'(gap)));
      end
      if (hit_cycle >= 0 && last_accept_cycle_of[resident] != hit_cycle) begin
        fail($sformatf("the hit transferred in cycle %0d, planned %0d, so the case was not reached",
                       last_accept_cycle_of[resident], hit_cycle));
      end
      last_beat_at.delete(address);
      wait_quiet("beat after the last beat");
      draw(address);
      wait_quiet("draw of the hinted program");
      expect_version(address, 0, "draw of the hinted program");
    endtask

    // Every trial runs, each after a core reset if the one before it failed, so that the log shows which of them
    // a wrong design fails
    task automatic case_stray_after_last_beat();
      logic [31:0] resident;
      int          gaps[$];
      int          offsets[$];
      int          trial_failures;
      stray_case_begin(5, "beats with a busy slot's ID in the three cycles after its last beat");
      gaps = '{1, 2, 3, 3, 3, 3, 3};
      offsets = '{-1, -1, 0, 1, 2, 3, 4};
      foreach (gaps[index]) begin
        trial_failures = failures;
        resident = fresh_address();
        draw(resident);
        wait_quiet("resident program");
        stray_after_last_trial(gaps[index], offsets[index], 1'(gaps[index] == 2), resident);
        if (failures != trial_failures) begin
          $display("[%0t] stray beat case 5: trial failed, core reset before the next trial", $time);
          release_retires();
          core_reset_pulse(4);
          wait_walk("core reset after a failed trial");
          repeat (12) @(posedge ring_clk);
        end
      end
      spc_model::failure_context = "stray beat case 5: ";
      if (!stray_case_failed()) begin
        stray_case_check("beats after the last beat");
      end
      stray_case_end(5);
    endtask

    // Case 6: a beat with the slot's ID in the cycle of its AR transfer
    task automatic case_stray_in_ar_cycle();
      logic [31:0] address;
      longint      taken_before;
      int          id;
      int          waited;
      stray_case_begin(6, "beat with a slot's ID in the cycle of its AR transfer");
      for (int round = 0; round < 3 && !stray_case_failed(); round++) begin
        address = fresh_address();
        arready_block = 1;
        draw(address);
        waited = 0;
        while (!(axi_arvalid === 1'b1 && axi_araddr[39:8] == address) && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 100) begin
          fail("the miss never raised axi_arvalid, so the case was not reached");
          break;
        end
        id = int'(axi_arid);
        wait_cycles(round);
        taken_before = stray_beats_taken;
        stray_with_ar = 1;
        stray_beat_queue.push_back('{id, 2'd0, 1'b0, 0});
        wait_stray_taken(taken_before, "beat in the AR cycle");
        stray_with_ar = 0;
        arready_block = 0;
        if (last_stray_cycle != last_ar_cycle || !fetch_count_of.exists(address)) begin
          fail($sformatf("stray beat of ID %0d in cycle %0d and AR transfer in cycle %0d, so the case was not reached",
                         id, last_stray_cycle, last_ar_cycle));
        end
        wait_quiet("beat in the AR cycle");
        expect_version(address, 0, "beat in the AR cycle");
      end
      if (!stray_case_failed()) begin
        stray_case_check("beats in the AR cycle");
      end
      stray_case_end(6);
    endtask

    // Case 7: a beat with the slot's ID while its axi_arvalid waits for axi_arready
    task automatic case_stray_while_ar_waits();
      logic [31:0] address;
      longint      taken_before;
      int          id;
      int          waited;
      stray_case_begin(7, "beat with a slot's ID while its axi_arvalid waits");
      for (int round = 0; round < 3 && !stray_case_failed(); round++) begin
        address = fresh_address();
        arready_block = 1;
        draw(address);
        waited = 0;
        while (!(axi_arvalid === 1'b1 && axi_araddr[39:8] == address) && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 100) begin
          fail("the miss never raised axi_arvalid, so the case was not reached");
          break;
        end
        id = int'(axi_arid);
        wait_cycles(round);
        taken_before = stray_beats_taken;
        stray_beat_queue.push_back('{id, 2'(round), 1'(round % 2), 0});
        wait_stray_taken(taken_before, "beat while axi_arvalid waits");
        if (fetch_count_of.exists(address) || axi_arvalid !== 1'b1) begin
          fail("the AR transferred before the stray beat, so the case was not reached");
        end
        wait_cycles(2 + round);
        arready_block = 0;
        wait_quiet("beat while axi_arvalid waits");
        expect_version(address, 0, "beat while axi_arvalid waits");
      end
      if (!stray_case_failed()) begin
        stray_case_check("beats while axi_arvalid waits");
      end
      stray_case_end(7);
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  spc_tests tests;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.111;
    end
    random_state = mix(64'(seed)) | 64'd1;
    ring_phase_ns = 0.4 + real'(random_range(400)) / 100.0;
    ring_node_id = 6'(random_range(62, 1));
    model = new();
    tests = new();
    options_ready = 1;
    $display("[%0t] run %s, seed %0d, clk %0.3f ns, ring_clk 5.000 ns with %0.2f ns phase, node %0d", $time,
             test_name, seed, clk_period_ns, ring_phase_ns, ring_node_id);

    tests.start_run();
    case (test_name)
      "workload": tests.test_workload();
      "misses": tests.test_misses();
      "hints": tests.test_hints();
      "uploads": tests.test_uploads();
      "window": tests.test_window();
      "pinning": tests.test_pinning();
      "errors": tests.test_errors();
      "core_reset": tests.test_core_reset();
      "ring_reset": tests.test_ring_reset();
      "registers": tests.test_registers();
      "stress": tests.test_stress();
      default: begin
        fail($sformatf("unknown run %s", test_name));
      end
    endcase
    tests.finish_run();
  end

endmodule
