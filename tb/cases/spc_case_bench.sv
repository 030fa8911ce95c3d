// Upload collision bench

`timescale 1ns/1ps

module spc_case_bench;

  // A handle can be held for the tag port only a few cycles after it was taken, so a fall of hdl_ready with no
  // handle taken in this many cycles before has no cause that the interface allows. Replays are kept out.
  localparam int HELD_LIMIT = 16;

  localparam logic [5:0] NODE = 6'd21;
  localparam int R_LATENCY = 3;
  localparam int WALK_LIMIT = 200;
  localparam int FAILURE_LIMIT = 30;

  // Register numbers
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FETCHES = 8'h16;
  localparam logic [7:0] REG_REFETCHES = 8'h17;
  localparam logic [7:0] REG_UPLOADS = 8'h18;
  localparam logic [7:0] REG_PROGRAMS = 8'h19;

  // Run state
  real    period_ns = 0.909;
  int     cycle = 0;
  int     cycle_limit = 400000;
  int     failures = 0;
  string  scenario = "set-up";
  bit     running = 0;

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

  // Scan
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
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  //--------------------------------------------------------------------------
  // Failures and the verdict
  //--------------------------------------------------------------------------

  string failed_scenarios[$];

  function automatic void fail(string message);
    failures++;
    if (failed_scenarios.size() == 0 || failed_scenarios[failed_scenarios.size() - 1] != scenario) begin
      failed_scenarios.push_back(scenario);
    end
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL in cycle %0d (%s): %s", cycle, scenario, message);
    end
  endfunction

  task automatic finish(string name, string summary);
    string failed_list;
    if (failures == 0) begin
      $display("%s: %s", name, summary);
      $display("BENCH PASS");
      $finish;
    end else begin
      failed_list = "";
      foreach (failed_scenarios[index]) begin
        failed_list = {failed_list, index == 0 ? "" : ", ", failed_scenarios[index]};
      end
      $display("%s: %0d failures", name, failures);
      $display("BENCH FAIL: %0d checks missed, in %s", failures, failed_list);
      $fatal(1, "%s failed", name);
    end
  endtask

  always @(posedge clk) begin : watchdog
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL: the run hangs");
      $fatal(1, "watchdog");
    end
  end

  //--------------------------------------------------------------------------
  // Programs in memory
  //--------------------------------------------------------------------------

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] scramble(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Beat 0 is the raw header, beats 1 to 4 the instruction beats
  function automatic logic [255:0] memory_beat(logic [31:0] address, int version, int beat);
    logic [255:0] words;
    for (int word = 0; word < 4; word++) begin
      words[64 * word +: 64] = scramble({address, 8'(version), 8'(beat), 8'(word), 8'h5A});
    end

    // Keep most headers valid, so that the decode sees both kinds
    if (beat == 0) begin
      if (words[66:64] != 3'd0) begin
        words[7:0] = 8'hA5;
      end
      if (words[68:67] != 2'd0) begin
        words[11:8] = 4'(words[11:8] % 4'd6);
      end
      if (words[70:69] != 2'd0) begin
        words[55:48] = 8'(words[55:48] % 8'd17);
      end
    end
    return words;
  endfunction

  // Decoded header as the interface gives it
  function automatic logic [63:0] decode_header(logic [255:0] raw);
    logic [63:0] decoded;
    logic [8:0]  register_sum;
    decoded = '0;
    decoded[63] = (raw[7:0] != 8'hA5) || (raw[11:8] > 4'd5) || (raw[55:48] > 8'd16);
    decoded[62:60] = raw[10:8];
    register_sum = 9'(raw[39:32]) + 9'd3;
    decoded[59:53] = register_sum[8:2];
    decoded[52:45] = raw[47:40];
    decoded[44:40] = (raw[55:48] > 8'd16) ? 5'd16 : raw[52:48];
    decoded[39:32] = raw[63:56];
    decoded[31:16] = raw[31:16];
    decoded[13] = raw[31:16] <= 16'd32;
    decoded[12:0] = raw[78:66];
    return decoded;
  endfunction

  // Version that a burst reads: the writes of an upload are seen by reads whose AR transfers after its
  // acknowledgement, and never before, which is the latest that the upload port allows
  int acks_of[logic [31:0]][$];

  function automatic int version_at(logic [31:0] address, int ar_cycle);
    int version;
    version = 0;
    if (acks_of.exists(address)) begin
      for (int index = 0; index < acks_of[address].size(); index++) begin
        if (acks_of[address][index] < ar_cycle) begin
          version++;
        end
      end
    end
    return version;
  endfunction

  //--------------------------------------------------------------------------
  // Expected programs, uploads and bursts
  //--------------------------------------------------------------------------

  typedef struct {
    logic [31:0] address;
    int          version;
    int          accepted;
  } draw_t;

  typedef struct {
    logic [31:0] address;
    int          start;
    int          ack;
  } upload_t;

  typedef struct {
    logic [31:0] address;
    int          id;
    int          raised;
    int          taken;
    int          last_beat;
    int          version;
  } burst_t;

  typedef struct {
    logic [31:0] address;
    int          not_before;
  } ack_t;

  // Version that draws of an address must receive, set by the case
  int          required_version[logic [31:0]];
  draw_t       expected[$];
  draw_t       accepted_draws[$];
  logic [31:0] done_addresses[$];
  logic [7:0]  done_entries[$];
  int          programs_done = 0;
  int          last_handle_cycle = -1000;

  upload_t     uploads[$];
  ack_t        ack_queue[$];

  burst_t      bursts[$];
  int          open_burst_of_id[8];
  int          r_queue[$];
  int          r_beat = 0;
  bit          r_hold = 0;
  int          r_release = 0;
  bit          arready_level = 1;
  int          last_raise_cycle = -1000;

  logic [7:0]  retire_queue[$];

  // Current program on the dispatch port
  int          program_beat = 0;
  draw_t       program_draw;
  logic [63:0] program_header;
  logic [7:0]  program_entry;

  function automatic int required_of(logic [31:0] address);
    if (required_version.exists(address)) begin
      return required_version[address];
    end
    return 0;
  endfunction

  function automatic void require(logic [31:0] address, int version);
    required_version[address] = version;
  endfunction

  // A window entry holds the address from two cycles after its upl_req transfer until its acknowledgement
  function automatic bit window_holds(logic [31:0] address, int at);
    foreach (uploads[index]) begin
      if (uploads[index].address == address && uploads[index].start + 2 <= at &&
          (uploads[index].ack < 0 || at <= uploads[index].ack)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int burst_count(logic [31:0] address);
    int total;
    total = 0;
    foreach (bursts[index]) begin
      if (bursts[index].address == address) begin
        total++;
      end
    end
    return total;
  endfunction

  // Index of the n-th burst of an address, or -1
  function automatic int burst_index(logic [31:0] address, int n);
    int seen;
    seen = 0;
    foreach (bursts[index]) begin
      if (bursts[index].address == address) begin
        if (seen == n) begin
          return index;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int upload_start_of(logic [31:0] address);
    for (int index = uploads.size() - 1; index >= 0; index--) begin
      if (uploads[index].address == address) begin
        return uploads[index].start;
      end
    end
    return -1;
  endfunction

  function automatic int upload_ack_of(logic [31:0] address);
    for (int index = uploads.size() - 1; index >= 0; index--) begin
      if (uploads[index].address == address) begin
        return uploads[index].ack;
      end
    end
    return -1;
  endfunction

  // Cycle named from the upload start, as U + n or U - n
  function automatic string from_upload(int at, int upload_cycle);
    if (at < upload_cycle) begin
      return $sformatf("U - %0d", upload_cycle - at);
    end
    return $sformatf("U + %0d", at - upload_cycle);
  endfunction

  // Entry of the latest program of an address to leave, or unknown
  function automatic logic [7:0] last_entry_of(logic [31:0] address);
    for (int index = done_addresses.size() - 1; index >= 0; index--) begin
      if (done_addresses[index] == address) begin
        return done_entries[index];
      end
    end
    return 'x;
  endfunction

  function automatic string describe_version(logic [31:0] address, int beat, logic [255:0] data);
    for (int version = 0; version < 4; version++) begin
      if (memory_beat(address, version, beat) == data) begin
        return $sformatf("version %0d", version);
      end
    end
    return "no version of the program";
  endfunction

  //--------------------------------------------------------------------------
  // Port outputs seen in each cycle
  //--------------------------------------------------------------------------

  // Outputs are read in the middle of the cycle, where a netlist without delays has settled too
  logic         seen_hdl_ready;
  logic         seen_dsp_valid;
  logic [255:0] seen_dsp_data;
  logic [63:0]  seen_dsp_header;
  logic [7:0]   seen_dsp_entry;
  logic         seen_dsp_last;
  logic         seen_dsp_error;
  logic         seen_ret_ready;
  logic         seen_arvalid;
  logic [39:0]  seen_araddr;
  logic [2:0]   seen_arid;
  logic [7:0]   seen_arlen;
  logic [2:0]   seen_arsize;
  logic [1:0]   seen_arburst;
  logic         seen_rready;
  logic         seen_req_ready;
  logic         seen_ack_ready;

  // Last cycle's outputs and transfers
  logic         previous_hdl_ready = 1'b1;
  logic         previous_arvalid = 1'b0;
  logic [39:0]  previous_araddr;
  logic [2:0]   previous_arid;
  bit           previous_ar_taken = 0;
  bit           previous_req_taken = 0;

  //--------------------------------------------------------------------------
  // Agents: the memory, the dispatcher, the retires and the acknowledgements
  //--------------------------------------------------------------------------

  always @(negedge clk) begin : agents
    burst_t burst;

    // Read the outputs of this cycle
    seen_hdl_ready = hdl_ready;
    seen_dsp_valid = dsp_valid;
    seen_dsp_data = dsp_data;
    seen_dsp_header = dsp_header;
    seen_dsp_entry = dsp_entry;
    seen_dsp_last = dsp_last;
    seen_dsp_error = dsp_error;
    seen_ret_ready = ret_ready;
    seen_arvalid = axi_arvalid;
    seen_araddr = axi_araddr;
    seen_arid = axi_arid;
    seen_arlen = axi_arlen;
    seen_arsize = axi_arsize;
    seen_arburst = axi_arburst;
    seen_rready = axi_rready;
    seen_req_ready = upl_req_ready;
    seen_ack_ready = upl_ack_ready;

    // Drive the read address channel
    axi_arready = running && arready_level;

    // Drive the next beat of the oldest burst, once its data may come
    axi_rvalid = 1'b0;
    axi_rlast = 1'b0;
    axi_rresp = 2'd0;
    if (running && r_queue.size() > 0 && !r_hold) begin
      burst = bursts[r_queue[0]];
      if (cycle >= burst.taken + R_LATENCY && cycle >= r_release) begin
        axi_rvalid = 1'b1;
        axi_rid = 3'(burst.id);
        axi_rdata = memory_beat(burst.address, burst.version, r_beat);
        axi_rlast = (r_beat == 4);
      end
    end

    // Take every beat and retire every program at once
    dsp_ready = running;
    ret_valid = running && retire_queue.size() > 0;
    ret_entry = (retire_queue.size() > 0) ? retire_queue[0] : 8'd0;

    // Offer the oldest acknowledgement
    upl_ack_valid = running && ack_queue.size() > 0 && cycle >= ack_queue[0].not_before;
    upl_ack_addr = (ack_queue.size() > 0) ? ack_queue[0].address : '0;
  end

  //--------------------------------------------------------------------------
  // Transfers and checks at the end of each cycle
  //--------------------------------------------------------------------------

  always @(posedge clk) begin : monitor
    if (running) begin
      check_known();
      check_handles();
      check_uploads();
      check_read_address();
      check_read_data();
      check_dispatch();
      check_retires();
    end
    cycle <= cycle + 1;
  end

  task automatic check_known();
    if ($isunknown({seen_hdl_ready, seen_dsp_valid, seen_ret_ready, seen_arvalid, seen_rready, seen_req_ready,
                    seen_ack_ready})) begin
      fail("a control output is unknown");
    end
    if (seen_arvalid === 1'b1 && $isunknown({seen_araddr, seen_arid})) begin
      fail("AR payload unknown while axi_arvalid is high");
    end
    if (seen_dsp_valid === 1'b1 && $isunknown({seen_dsp_data, seen_dsp_header, seen_dsp_entry, seen_dsp_last,
                                               seen_dsp_error})) begin
      fail("dispatch payload unknown while dsp_valid is high");
    end
    if (seen_ret_ready !== 1'b1) begin
      fail("ret_ready low after the reset walk");
    end
  endtask

  // Handles and the causes for which hdl_ready may fall
  task automatic check_handles();
    draw_t draw;
    if (previous_hdl_ready === 1'b1 && seen_hdl_ready === 1'b0 && cycle - last_handle_cycle > HELD_LIMIT) begin
      fail($sformatf("hdl_ready fell with no handle taken since cycle %0d, so none can be held", last_handle_cycle));
    end
    previous_hdl_ready = seen_hdl_ready;
    if (!(hdl_valid && seen_hdl_ready === 1'b1)) begin
      return;
    end
    last_handle_cycle = cycle;
    draw.address = hdl_addr;
    draw.version = required_of(hdl_addr);
    draw.accepted = cycle;
    expected.push_back(draw);
    accepted_draws.push_back(draw);
  endtask

  // Upload starts, acknowledgements and upl_ack_ready in the cycle after an upload start
  task automatic check_uploads();
    upload_t upload;
    bit      matched;
    if (previous_req_taken && seen_ack_ready !== 1'b0) begin
      fail("upl_ack_ready high in the cycle after an upl_req transfer");
    end
    previous_req_taken = upl_req_valid && seen_req_ready === 1'b1;
    if (previous_req_taken) begin
      upload.address = upl_req_addr;
      upload.start = cycle;
      upload.ack = -1;
      uploads.push_back(upload);
    end
    if (upl_ack_valid && seen_ack_ready === 1'b1) begin
      matched = 0;
      foreach (uploads[index]) begin
        if (!matched && uploads[index].address == upl_ack_addr && uploads[index].ack < 0) begin
          uploads[index].ack = cycle;
          matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("acknowledgement of 0x%08h00 with no upload of it open in the bench", upl_ack_addr));
      end
      acks_of[upl_ack_addr].push_back(cycle);
      void'(ack_queue.pop_front());
    end
  endtask

  // Read addresses: held until taken, burst format, one per ID, none raised while the window holds the program
  task automatic check_read_address();
    logic [31:0] address;
    burst_t      burst;
    bit          raised;
    if (previous_arvalid && !previous_ar_taken) begin
      if (seen_arvalid !== 1'b1 || seen_araddr !== previous_araddr || seen_arid !== previous_arid) begin
        fail("axi_arvalid dropped or the AR payload changed before axi_arready");
      end
    end
    raised = seen_arvalid === 1'b1 && (!previous_arvalid || previous_ar_taken);
    previous_arvalid = seen_arvalid === 1'b1;
    previous_araddr = seen_araddr;
    previous_arid = seen_arid;
    previous_ar_taken = seen_arvalid === 1'b1 && axi_arready;
    if (seen_arvalid !== 1'b1) begin
      return;
    end
    address = seen_araddr[39:8];
    if (seen_arlen != 8'd4 || seen_arsize != 3'd5 || seen_arburst != 2'd1 || seen_araddr[7:0] != 8'd0) begin
      fail("AR burst is not len 4, size 5, INCR at a 256-byte boundary");
    end
    if (raised) begin
      if (window_holds(address, cycle)) begin
        fail($sformatf("AR for 0x%08h00 raised while a window entry holds it (upload started in cycle %0d, %s)",
                       address, upload_start_of(address),
                       upload_ack_of(address) < 0 ? "not acknowledged" :
                       $sformatf("acknowledged in cycle %0d", upload_ack_of(address))));
      end
      if (cycle - last_raise_cycle < 3) begin
        fail($sformatf("two read addresses raised within three cycles (%0d and %0d)", last_raise_cycle, cycle));
      end
      last_raise_cycle = cycle;
      burst.address = address;
      burst.id = int'(seen_arid);
      burst.raised = cycle;
      burst.taken = -1;
      burst.last_beat = -1;
      burst.version = -1;
      bursts.push_back(burst);
    end
    if (axi_arready && bursts.size() > 0) begin
      burst = bursts[bursts.size() - 1];
      if (open_burst_of_id[burst.id] >= 0) begin
        fail($sformatf("AR with ID %0d while a burst of that ID is open", burst.id));
      end
      bursts[bursts.size() - 1].taken = cycle;
      bursts[bursts.size() - 1].version = version_at(address, cycle);
      open_burst_of_id[burst.id] = bursts.size() - 1;
      r_queue.push_back(bursts.size() - 1);
    end
  endtask

  task automatic check_read_data();
    int index;
    if (!(axi_rvalid && seen_rready === 1'b1)) begin
      return;
    end
    index = r_queue[0];
    if (axi_rlast) begin
      bursts[index].last_beat = cycle;
      open_burst_of_id[bursts[index].id] = -1;
      void'(r_queue.pop_front());
      r_beat = 0;
    end else begin
      r_beat++;
    end
  endtask

  // Programs in handle order, each beat against the version that its draw must receive
  task automatic check_dispatch();
    logic [255:0] raw;
    if (seen_dsp_valid !== 1'b1 || !dsp_ready) begin
      return;
    end
    if (program_beat == 0) begin
      if (expected.size() == 0) begin
        fail("a program left the dispatch port with no draw waiting for it");
        return;
      end
      program_draw = expected.pop_front();
      program_header = seen_dsp_header;
      program_entry = seen_dsp_entry;
      raw = memory_beat(program_draw.address, program_draw.version, 0);
      if (seen_dsp_header !== decode_header(raw)) begin
        fail($sformatf("draw of 0x%08h00 taken in cycle %0d: header 0x%016h, expected 0x%016h of version %0d",
                       program_draw.address, program_draw.accepted, seen_dsp_header, decode_header(raw),
                       program_draw.version));
      end
      if (seen_dsp_entry[7:2] != program_draw.address[5:0]) begin
        fail($sformatf("draw of 0x%08h00: entry %0d is not in set %0d", program_draw.address, seen_dsp_entry,
                       program_draw.address[5:0]));
      end
    end else if (seen_dsp_header !== program_header || seen_dsp_entry !== program_entry) begin
      fail($sformatf("draw of 0x%08h00: header or entry changed on beat %0d", program_draw.address, program_beat));
    end
    if (seen_dsp_data !== memory_beat(program_draw.address, program_draw.version, program_beat + 1)) begin
      fail($sformatf("draw of 0x%08h00 taken in cycle %0d: beat %0d is %s, expected version %0d",
                     program_draw.address, program_draw.accepted, program_beat,
                     describe_version(program_draw.address, program_beat + 1, seen_dsp_data),
                     program_draw.version));
    end
    if (seen_dsp_error !== 1'b0) begin
      fail($sformatf("draw of 0x%08h00: dsp_error high with no error response", program_draw.address));
    end
    if (seen_dsp_last !== (program_beat == 3)) begin
      fail($sformatf("draw of 0x%08h00: dsp_last is %b on beat %0d", program_draw.address, seen_dsp_last,
                     program_beat));
    end
    if (program_beat < 3) begin
      program_beat++;
      return;
    end
    program_beat = 0;
    programs_done++;
    done_addresses.push_back(program_draw.address);
    done_entries.push_back(program_entry);
    retire_queue.push_back(program_entry);
  endtask

  task automatic check_retires();
    if (ret_valid && seen_ret_ready === 1'b1) begin
      void'(retire_queue.pop_front());
    end
  endtask

  //--------------------------------------------------------------------------
  // Steps for the cases
  //--------------------------------------------------------------------------

  // Steps run at the falling edge, where the outputs of the cycle can be read and the inputs set for it
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_handle(bit valid, logic [31:0] address);
    hdl_valid = valid;
    hdl_addr = address;
    hdl_prefetch = 1'b0;
  endtask

  task automatic set_upload(bit valid, logic [31:0] address);
    upl_req_valid = valid;
    upl_req_addr = address;
  endtask

  // Offer a draw from this cycle on; returns in the cycle of its transfer with hdl_valid still high
  task automatic offer_draw(logic [31:0] address, output int taken);
    set_handle(1, address);
    while (hdl_ready !== 1'b1) begin
      next_cycle();
    end
    taken = cycle;
  endtask

  task automatic offer_upload(logic [31:0] address, output int taken);
    set_upload(1, address);
    while (upl_req_ready !== 1'b1) begin
      next_cycle();
    end
    taken = cycle;
  endtask

  // Draw one program and leave the port idle after it
  task automatic draw(logic [31:0] address);
    int taken;
    next_cycle();
    offer_draw(address, taken);
    next_cycle();
    set_handle(0, '0);
  endtask

  function automatic void acknowledge(logic [31:0] address, int not_before);
    ack_t ack;
    ack.address = address;
    ack.not_before = not_before;
    ack_queue.push_back(ack);
  endfunction

  function automatic bit quiet();
    return expected.size() == 0 && program_beat == 0 && retire_queue.size() == 0 && ack_queue.size() == 0 &&
           r_queue.size() == 0 && seen_arvalid === 1'b0 && seen_dsp_valid === 1'b0 && !hdl_valid && !upl_req_valid;
  endfunction

  // Wait until every draw has left, every burst, retire and acknowledgement has ended, and the ports stay idle
  task automatic wait_quiet(string what, int limit = 3000);
    int waited;
    int idle;
    waited = 0;
    idle = 0;
    while (idle < 12) begin
      next_cycle();
      idle = quiet() ? idle + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d draws waiting, %0d bursts open, %0d acknowledgements)",
                       what, limit, expected.size(), r_queue.size(), ack_queue.size()));
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Register ring
  //--------------------------------------------------------------------------

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int waited;
    value = 'x;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, NODE, address, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[45:40] == NODE && ring_out_data[39:32] == address)) begin
      @(negedge ring_clk);
      if (++waited > 100) begin
        fail($sformatf("no answer to a READ of register 0x%02h within 100 ring cycles", address));
        next_cycle();
        return;
      end
    end
    if (ring_out_data[47:46] != 2'd2) begin
      fail($sformatf("READ of register 0x%02h answered with op %0d, code %0d", address, ring_out_data[47:46],
                     ring_out_data[31:0]));
    end
    value = ring_out_data[31:0];
    next_cycle();
  endtask

  //--------------------------------------------------------------------------
  // Reset
  //--------------------------------------------------------------------------

  // Both resets low for four cycles of their clocks, then the walk
  task automatic reset_block();
    int waited;
    running = 0;
    foreach (open_burst_of_id[id]) begin
      open_burst_of_id[id] = -1;
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    waited = 0;
    while (hdl_ready !== 1'b1 || upl_req_ready !== 1'b1 || ret_ready !== 1'b1) begin
      next_cycle();
      if (++waited > WALK_LIMIT) begin
        fail($sformatf("ports not ready %0d cycles after the reset", WALK_LIMIT));
        break;
      end
    end
    running = 1;

    // Wait out the core-reset status of the ring node
    #25;
    next_cycle();
    $display("[cycle %0d] reset: ports ready %0d cycles after rst_n rose, clk period %0.3f ns", cycle, waited,
             period_ns);
  endtask

  // Register values that a scenario compares
  logic [31:0] snapshot_fetches;
  logic [31:0] snapshot_refetches;
  logic [31:0] snapshot_uploads;
  logic [31:0] snapshot_programs;

  task automatic take_snapshot();
    read_register(REG_FETCHES, snapshot_fetches);
    read_register(REG_REFETCHES, snapshot_refetches);
    read_register(REG_UPLOADS, snapshot_uploads);
    read_register(REG_PROGRAMS, snapshot_programs);
  endtask

  // Counter rises since the snapshot, and STATUS clear
  task automatic expect_counters(int fetches, int refetches, int uploads_started, int programs);
    logic [31:0] value;
    read_register(REG_FETCHES, value);
    if (value - snapshot_fetches != 32'(fetches)) begin
      fail($sformatf("FETCHES rose by %0d, the AR transfers were %0d", value - snapshot_fetches, fetches));
    end
    read_register(REG_REFETCHES, value);
    if (value - snapshot_refetches != 32'(refetches)) begin
      fail($sformatf("REFETCHES rose by %0d, expected %0d", value - snapshot_refetches, refetches));
    end
    read_register(REG_UPLOADS, value);
    if (value - snapshot_uploads != 32'(uploads_started)) begin
      fail($sformatf("UPLOADS rose by %0d, expected %0d", value - snapshot_uploads, uploads_started));
    end
    read_register(REG_PROGRAMS, value);
    if (value - snapshot_programs != 32'(programs)) begin
      fail($sformatf("PROGRAMS rose by %0d, %0d programs left", value - snapshot_programs, programs));
    end
    read_register(REG_STATUS, value);
    if (value !== 32'd0) begin
      fail($sformatf("STATUS reads 0x%08h, expected 0 (no stray retire, acknowledgement or beat, no AXI error)",
                     value));
    end
  endtask

  initial begin
    foreach (open_burst_of_id[id]) begin
      open_burst_of_id[id] = -1;
    end
  end

endmodule
