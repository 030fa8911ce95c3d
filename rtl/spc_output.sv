// Program queue, read sequencer and output pipeline

module spc_output (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         cache_ready,

  // Dispatch port
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [255:0] dsp_data,
  output logic [63:0]  dsp_header,
  output logic [7:0]   dsp_entry,
  output logic         dsp_last,
  output logic         dsp_error,

  // Draws from the lookup pipeline
  input  logic         queue_push,
  input  logic [7:0]   queue_entry,
  input  logic         queue_wait,
  output logic [4:0]   queue_free,
  input  logic [255:0] entry_pending,
  input  logic [255:0] entry_error,

  // Fill writes from the miss engine
  input  logic         fill_write_valid,
  output logic         fill_write_ready,
  input  logic [2:0]   fill_write_target,
  input  logic [7:0]   fill_write_entry,
  input  logic [255:0] fill_write_data,
  input  logic [63:0]  fill_write_header,

  output logic         event_program
);

  localparam int BANKS = 4;

  // Size the output buffer in beats, the output register included.
  // A program reserves four, and a beat taken in cycle 3 after its start frees its credit for cycle 4,
  // so seven credits keep one program every four cycles. Fewer than eight credits also keep starts
  // four cycles apart, which the merge bus and the write grant of the miss engine rely on.
  localparam int CREDITS = 7;

  localparam logic [2:0] TARGET_HEADER = 3'd4;

  // Sequencer
  logic                    start_allowed;
  logic                    start;
  logic [7:0]              start_entry;
  logic [BANKS+1:1]        phase_q;
  logic [BANKS-1:0]        capture;
  logic [BANKS-1:0]        select;
  logic [7:0]              read_entry_q;
  logic [2:0]              credit_q;
  logic [15:0]             program_error_group_q;
  logic                    program_error;
  logic                    beat_taken;

  // Memory ports
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][255:0] bank_rdata;
  logic                    header_write;
  logic                    header_ce;
  logic [7:0]              header_addr;
  logic [63:0]             header_rdata;

  // Bank registers and merge
  logic [BANKS-1:0][255:0] bank_q;
  logic                    header_clk;
  logic [63:0]             header_q;
  logic [255:0]            merge_data;
  logic                    merge_valid;
  logic                    event_program_q;

  // Program queue
  spc_output_queue u_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .queue_push    (queue_push),
    .queue_entry   (queue_entry),
    .queue_wait    (queue_wait),
    .queue_free    (queue_free),
    .entry_pending (entry_pending),
    .start_allowed (start_allowed),
    .start         (start),
    .start_entry   (start_entry)
  );

  // Step a program through its phases.
  // Bank k is read in phase k, captured in phase k+1 and merged in phase k+2, with phase 0 the start.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[BANKS:1], start};
    end
  end

  assign bank_read = {phase_q[BANKS-1:1], start};
  assign capture   = phase_q[BANKS:1];
  assign select    = phase_q[BANKS+1:2];

  // Allow a start with room for four beats
  assign start_allowed = cache_ready & credit_q[2];

  // Flag a start while the last program still reads its banks, once the reset has a known value
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(start & (|phase_q[BANKS-1:1])))
    else $error("program started less than four cycles after the last one");

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_q <= 3'(CREDITS);
    end else begin
      if (beat_taken) begin
        credit_q <= credit_q - (start ? 3'd4 : 3'd0) + 3'd1;
      end else begin
        credit_q <= credit_q - (start ? 3'd4 : 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_entry_q <= start_entry;
    end
  end

  // Give reads the macro, and let a fill write take any macro that is not read in this cycle
  assign fill_write_ready = (fill_write_target == TARGET_HEADER) ? ~start : ~bank_read[fill_write_target[1:0]];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_write[k] = fill_write_valid & (fill_write_target == 3'(k)) & ~bank_read[k];
      bank_ce[k]    = bank_read[k] | bank_write[k];
    end
  end

  assign bank_addr[0] = start ? start_entry : fill_write_entry;

  for (genvar k = 1; k < BANKS; k++) begin : g_bank_addr
    assign bank_addr[k] = bank_read[k] ? read_entry_q : fill_write_entry;
  end

  assign header_write = fill_write_valid & (fill_write_target == TARGET_HEADER) & ~start;
  assign header_ce    = start | header_write;
  assign header_addr  = start ? start_entry : fill_write_entry;

  // Program data banks
  spc_sram_bank u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (fill_write_data),
    .rdata   (bank_rdata[0])
  );

  spc_sram_bank u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (fill_write_data),
    .rdata   (bank_rdata[1])
  );

  spc_sram_bank u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_write[2]),
    .addr    (bank_addr[2]),
    .wdata   (fill_write_data),
    .rdata   (bank_rdata[2])
  );

  spc_sram_bank u_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_write[3]),
    .addr    (bank_addr[3]),
    .wdata   (fill_write_data),
    .rdata   (bank_rdata[3])
  );

  // Decoded header memory
  spc_sram_header u_header (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (header_ce),
    .we      (header_write),
    .addr    (header_addr),
    .wdata   (fill_write_header),
    .rdata   (header_rdata)
  );

  // Capture each bank's output in the register of its channel
  for (genvar k = 0; k < BANKS; k++) begin : g_bank_reg
    logic         bank_clk;
    logic [255:0] data_q;

    spc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[k]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data_q <= bank_rdata[k];
    end

    assign bank_q[k] = data_q;
  end

  spc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (capture[0]),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= header_rdata;
  end

  // Look up the error flag in two steps.
  // A group of 16 flags is taken while bank 0 is read out, and the bit is picked when beat 0 is merged,
  // which is the only beat whose entry and error flag the output buffer keeps.
  always_ff @(posedge clk) begin
    if (capture[0]) begin
      program_error_group_q <= entry_error[read_entry_q[7:4]*16 +: 16];
    end
  end

  assign program_error = program_error_group_q[read_entry_q[3:0]];

  // Merge the selected bank register onto one bus, bank 0 first along the row
  always_comb begin
    merge_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      merge_data = merge_data | (bank_q[k] & {256{select[k]}});
    end
  end

  assign merge_valid = |select;

  // Output buffer at the east edge
  spc_output_buffer #(
    .DEPTH (CREDITS - 1)
  ) u_buffer (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .beat_valid  (merge_valid),
    .beat_data   (merge_data),
    .beat_first  (select[0]),
    .beat_last   (select[3]),
    .beat_header (header_q),
    .beat_entry  (read_entry_q),
    .beat_error  (program_error),
    .dsp_valid   (dsp_valid),
    .dsp_ready   (dsp_ready),
    .dsp_data    (dsp_data),
    .dsp_header  (dsp_header),
    .dsp_entry   (dsp_entry),
    .dsp_last    (dsp_last),
    .dsp_error   (dsp_error),
    .beat_taken  (beat_taken)
  );

  // Count programs dispatched
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_program_q <= 1'b0;
    end else begin
      event_program_q <= beat_taken & dsp_last;
    end
  end

  assign event_program = event_program_q;

endmodule
