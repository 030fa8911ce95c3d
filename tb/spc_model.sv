// Shader program cache reference model

`timescale 1ns/1ps

package spc_model;

  // Sizes
  localparam int FETCH_SLOTS = 8;
  localparam int WINDOW_ENTRIES = 32;
  localparam int QUEUE_DEPTH = 16;
  localparam int COUNT_MAX = 63;
  localparam int WALK_CYCLES = 64;

  // Ring packet operations and error codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;
  localparam logic [31:0] CODE_RETRY = 32'd1;
  localparam logic [31:0] CODE_CORE_RESET = 32'd2;
  localparam logic [31:0] CODE_NO_REGISTER = 32'd3;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CONTROL = 8'h03;
  localparam logic [7:0] REG_DRAWS = 8'h10;
  localparam logic [7:0] REG_HINTS = 8'h11;
  localparam logic [7:0] REG_HITS = 8'h12;
  localparam logic [7:0] REG_MISSES = 8'h13;
  localparam logic [7:0] REG_HINT_DROPS = 8'h14;
  localparam logic [7:0] REG_REPLAYS = 8'h15;
  localparam logic [7:0] REG_FETCHES = 8'h16;
  localparam logic [7:0] REG_REFETCHES = 8'h17;
  localparam logic [7:0] REG_UPLOADS = 8'h18;
  localparam logic [7:0] REG_PROGRAMS = 8'h19;
  localparam logic [7:0] REG_RETIRES = 8'h1A;
  localparam logic [31:0] ID_VALUE = 32'h5350_4302;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(WINDOW_ENTRIES), 8'(FETCH_SLOTS)};
  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FFF0;

  // Failure count shared by every part of the bench, and the name of the directed case that runs
  int    failures = 0;
  string failure_context = "";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s%s", $realtime, failure_context, message);
    $error("%s%s", failure_context, message);
  endfunction

  function automatic bit register_exists(logic [7:0] address);
    return address <= REG_CONTROL || (address >= REG_DRAWS && address <= REG_RETIRES);
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONFIG: return "CONFIG";
      REG_STATUS: return "STATUS";
      REG_CONTROL: return "CONTROL";
      REG_DRAWS: return "DRAWS";
      REG_HINTS: return "HINTS";
      REG_HITS: return "HITS";
      REG_MISSES: return "MISSES";
      REG_HINT_DROPS: return "HINT_DROPS";
      REG_REPLAYS: return "REPLAYS";
      REG_FETCHES: return "FETCHES";
      REG_REFETCHES: return "REFETCHES";
      REG_UPLOADS: return "UPLOADS";
      REG_PROGRAMS: return "PROGRAMS";
      REG_RETIRES: return "RETIRES";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [63:0] word_of(logic [31:0] address, int version, int beat, int word);
    return mix({address, 32'h0} ^ mix(64'(version) * 64'd977 + 64'(beat) * 64'd31 + 64'(word) + 64'h1234_5678));
  endfunction

  // Build a raw 32-byte header that reaches every decode case
  function automatic logic [255:0] raw_header(logic [31:0] address, int version);
    logic [255:0] raw;
    logic [63:0] h0;
    logic [63:0] h1;
    logic [63:0] h2;
    logic [63:0] h3;
    logic [15:0] instructions;
    logic [7:0] samplers;
    logic [3:0] stage;
    h0 = word_of(address, version, 0, 0);
    h1 = word_of(address, version, 0, 1);
    h2 = word_of(address, version, 0, 2);
    h3 = word_of(address, version, 0, 3);
    raw = {h3, h2, h1, h0};

    // Mostly valid magic
    raw[7:0] = (h1[3:0] == 4'd0) ? h1[15:8] : 8'hA5;

    // Mostly legal stages
    stage = (h1[7:4] < 4'd13) ? 4'(h1[19:16] % 6) : h1[23:20];
    raw[11:8] = stage;

    // Instruction count, half of them within the four cached beats
    instructions = h1[24] ? 16'(h1[31:25] % 34) : h2[15:0];
    raw[31:16] = instructions;

    // Sampler count, mostly in range
    samplers = (h1[33:32] != 2'd0) ? 8'(h1[41:34] % 18) : h1[49:42];
    raw[55:48] = samplers;
    return raw;
  endfunction

  function automatic logic [63:0] decode_header(logic [255:0] raw);
    logic [63:0] decoded;
    logic [8:0] register_sum;
    decoded = '0;
    decoded[63] = (raw[7:0] != 8'hA5) || (raw[11:8] > 4'd5) || (raw[55:48] > 8'd16);
    decoded[62:60] = raw[10:8];
    register_sum = 9'(raw[39:32]) + 9'd3;
    decoded[59:53] = register_sum[8:2];
    decoded[52:45] = raw[47:40];
    decoded[44:40] = (raw[55:48] > 8'd16) ? 5'd16 : raw[52:48];
    decoded[39:32] = raw[63:56];
    decoded[31:16] = raw[31:16];
    decoded[15:14] = 2'd0;
    decoded[13] = raw[31:16] <= 16'd32;
    decoded[12:0] = raw[78:66];
    return decoded;
  endfunction

  // Memory beat of one program version: beat 0 is the raw header, beats 1 to 4 the instructions
  function automatic logic [255:0] memory_beat(logic [31:0] address, int version, int beat);
    if (beat == 0) begin
      return raw_header(address, version);
    end
    return {word_of(address, version, beat, 3), word_of(address, version, beat, 2),
            word_of(address, version, beat, 1), word_of(address, version, beat, 0)};
  endfunction

  typedef struct {
    logic [31:0] address;
    longint      cycle;
    int          version_min;
    bit          error_expected;
    int          serial;
  } draw_t;

  typedef struct {
    logic [31:0] address;
    longint      start_cycle;
    longint      ack_cycle;
    int          target;
  } upload_t;

  // Reference model: memory versions, uploads, the draw queue, entries and register expectations
  class spc_reference;

    // Memory content
    int       memory_version[logic [31:0]];
    bit [4:0] memory_torn[logic [31:0]];
    int       target_version[logic [31:0]];
    bit [1:0] error_response[logic [31:0]];
    int       error_beat[logic [31:0]];

    // Uploads and draws
    upload_t  uploads[$];
    draw_t    draws[$];
    int       draw_serial;

    // Entries
    int          outstanding[256];
    logic [31:0] owner[256];
    int          owner_version[256];

    // Read bursts, open from the cycle after their AR transfer until the last beat is taken
    bit burst_open[FETCH_SLOTS];

    // Register expectations since the last core reset or clear
    longint count[logic [7:0]];
    bit     stray_retire;
    bit     stray_ack;
    bit     axi_error;
    bit     stray_beat;

    function new();
      reset_state();
    endfunction

    function void reset_state();
      draws.delete();
      uploads.delete();
      for (int entry = 0; entry < 256; entry++) begin
        outstanding[entry] = 0;
        owner[entry] = '0;
        owner_version[entry] = -1;
      end
      count.delete();
      for (int address = int'(REG_DRAWS); address <= int'(REG_RETIRES); address++) begin
        count[8'(address)] = 0;
      end
      stray_retire = 0;
      stray_ack = 0;
      axi_error = 0;
      stray_beat = 0;
      foreach (burst_open[id]) begin
        burst_open[id] = 0;
      end
    endfunction

    // Core reset: neighbours are reset too, so uploads being written finish and the rest are dropped
    function void core_reset();
      foreach (memory_torn[address]) begin
        if (memory_torn[address] != '0) begin
          memory_version[address] = version_of(address) + 1;
          memory_torn[address] = '0;
        end
      end
      foreach (target_version[address]) begin
        target_version[address] = version_of(address);
      end
      reset_state();
    endfunction

    function int version_of(logic [31:0] address);
      if (memory_version.exists(address)) begin
        return memory_version[address];
      end
      return 0;
    endfunction

    function int target_of(logic [31:0] address);
      if (target_version.exists(address)) begin
        return target_version[address];
      end
      return 0;
    endfunction

    function bit [4:0] torn_of(logic [31:0] address);
      if (memory_torn.exists(address)) begin
        return memory_torn[address];
      end
      return '0;
    endfunction

    // Memory read as the AXI slave sees it, beat by beat, in the middle of upload writes too
    function logic [255:0] read_beat(logic [31:0] address, int beat);
      bit [4:0] torn;
      torn = torn_of(address);
      return memory_beat(address, version_of(address) + (torn[beat] ? 1 : 0), beat);
    endfunction

    function void write_beat(logic [31:0] address, int beat);
      bit [4:0] torn;
      torn = torn_of(address);
      torn[beat] = 1'b1;
      if (torn == 5'b11111) begin
        memory_version[address] = version_of(address) + 1;
        memory_torn[address] = '0;
      end else begin
        memory_torn[address] = torn;
      end
    endfunction

    function void set_error(logic [31:0] address, bit [1:0] response, int beat);
      error_response[address] = response;
      error_beat[address] = beat;
    endfunction

    function void clear_error(logic [31:0] address);
      error_response.delete(address);
      error_beat.delete(address);
    endfunction

    function bit error_mode(logic [31:0] address);
      return error_response.exists(address);
    endfunction

    // Upload start: returns the version that its writes will produce
    function int upload_start(logic [31:0] address, longint cycle);
      upload_t upload;
      target_version[address] = target_of(address) + 1;
      upload.address = address;
      upload.start_cycle = cycle;
      upload.ack_cycle = -1;
      upload.target = target_version[address];
      uploads.push_back(upload);
      count[REG_UPLOADS]++;
      return upload.target;
    endfunction

    // Upload acknowledgement: frees the oldest open upload of the address, else it is stray
    function bit upload_ack(logic [31:0] address, longint cycle);
      foreach (uploads[index]) begin
        if (uploads[index].address == address && uploads[index].ack_cycle < 0) begin
          uploads[index].ack_cycle = cycle;
          return 1;
        end
      end
      stray_ack = 1;
      return 0;
    endfunction

    function int open_uploads();
      int total;
      total = 0;
      foreach (uploads[index]) begin
        if (uploads[index].ack_cycle < 0) begin
          total++;
        end
      end
      return total;
    endfunction

    function bit upload_open(logic [31:0] address);
      foreach (uploads[index]) begin
        if (uploads[index].address == address && uploads[index].ack_cycle < 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A new AR may not appear once an upload of its address has been seen and while it is open
    // (an AR raised at the edge that takes the upload start is allowed, but it must be issued again)
    function bit fetch_blocked(logic [31:0] address, longint cycle);
      foreach (uploads[index]) begin
        if (uploads[index].address == address && uploads[index].start_cycle <= cycle - 2 &&
            (uploads[index].ack_cycle < 0 || uploads[index].ack_cycle >= cycle - 1)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function string describe_uploads(logic [31:0] address);
      string text;
      text = "uploads";
      foreach (uploads[index]) begin
        if (uploads[index].address == address) begin
          text = {text, $sformatf(" started %0d acknowledged %0d", uploads[index].start_cycle, uploads[index].ack_cycle)};
        end
      end
      return text;
    endfunction

    function bit upload_started_at(logic [31:0] address, longint cycle);
      foreach (uploads[index]) begin
        if (uploads[index].address == address && uploads[index].start_cycle == cycle) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void prune_uploads(longint cycle);
      while (uploads.size() > 0 && uploads[0].ack_cycle >= 0 && uploads[0].ack_cycle < cycle - 4) begin
        void'(uploads.pop_front());
      end
    endfunction

    // Handle accepted: uploads of the same cycle were applied first, so the target covers them
    function void handle_accept(logic [31:0] address, bit prefetch, longint cycle);
      draw_t draw;
      if (prefetch) begin
        count[REG_HINTS]++;
        return;
      end
      count[REG_DRAWS]++;
      draw.address = address;
      draw.cycle = cycle;
      draw.version_min = target_of(address);
      draw.error_expected = error_mode(address);
      draw.serial = draw_serial++;
      draws.push_back(draw);
    endfunction

    // Raise the version that queued draws of an address must get
    function void require_version(logic [31:0] address, int version);
      foreach (draws[index]) begin
        if (draws[index].address == address && draws[index].version_min < version) begin
          draws[index].version_min = version;
        end
      end
    endfunction

    function int queued_draws(logic [31:0] address);
      int total;
      total = 0;
      foreach (draws[index]) begin
        if (draws[index].address == address) begin
          total++;
        end
      end
      return total;
    endfunction

    // A set whose entries no queued or dispatched draw can hold
    function bit set_idle(int set);
      foreach (draws[index]) begin
        if (draws[index].address[5:0] == 6'(set)) begin
          return 0;
        end
      end
      for (int way = 0; way < 4; way++) begin
        if (outstanding[set * 4 + way] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Program dispatched: book the entry, returns an error text or an empty string
    function string program_done(logic [31:0] address, logic [7:0] entry, int version, bit error);
      string message;
      message = "";
      if (outstanding[entry] > 0 && owner[entry] != address) begin
        message = $sformatf("entry %0d streams program 0x%08h00 while it still holds %0d unretired programs of 0x%08h00",
                            entry, address, outstanding[entry], owner[entry]);
      end else if (outstanding[entry] > 0 && !error && owner_version[entry] >= 0 && owner_version[entry] != version) begin
        message = $sformatf("entry %0d streams version %0d of 0x%08h00 while version %0d is unretired",
                            entry, version, address, owner_version[entry]);
      end else if (outstanding[entry] >= COUNT_MAX) begin
        message = $sformatf("entry %0d streams a program beyond a count of %0d", entry, COUNT_MAX);
      end
      if (outstanding[entry] == 0) begin
        owner[entry] = address;
        owner_version[entry] = error ? -1 : version;
      end
      outstanding[entry]++;
      count[REG_PROGRAMS]++;
      return message;
    endfunction

    // Retire accepted: returns 1 when it is applied, 0 when the model counts it as stray
    function bit retire(logic [7:0] entry);
      if (outstanding[entry] == 0) begin
        stray_retire = 1;
        return 0;
      end
      outstanding[entry]--;
      count[REG_RETIRES]++;
      return 1;
    endfunction

    function int unretired();
      int total;
      total = 0;
      for (int entry = 0; entry < 256; entry++) begin
        total += outstanding[entry];
      end
      return total;
    endfunction

    // AR transfer: beats of its ID belong to the burst from the next cycle on
    function void read_address(int id);
      burst_open[id] = 1;
    endfunction

    // Beat taken: returns 1 for a beat of its ID's open burst, and 0 for a stray beat, which only sets STATUS[3]
    function bit beat_taken(int id, bit last);
      if (!burst_open[id]) begin
        stray_beat = 1;
        return 0;
      end
      if (last) begin
        burst_open[id] = 0;
      end
      return 1;
    endfunction

    // Bits [31:4] are reserved and read 0
    function logic [31:0] status_value();
      return {28'd0, stray_beat, axi_error, stray_ack, stray_retire};
    endfunction

  endclass

endpackage
