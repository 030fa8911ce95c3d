// Dispatch output buffer

module spc_output_buffer #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Merged beat from the bank registers
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [63:0]  beat_header,
  input  logic [7:0]   beat_entry,
  input  logic         beat_error,

  // Dispatch port
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [255:0] dsp_data,
  output logic [63:0]  dsp_header,
  output logic [7:0]   dsp_entry,
  output logic         dsp_last,
  output logic         dsp_error,
  output logic         beat_taken
);

  localparam int BEAT_WIDTH = 256 + 2;
  localparam int INFO_WIDTH = 64 + 8 + 1;

  logic [BEAT_WIDTH-1:0] beat_payload;
  logic [INFO_WIDTH-1:0] info_payload;

  // Beat store
  logic [BEAT_WIDTH-1:0] store_q [DEPTH];
  logic [DEPTH-1:0]      store_write;
  logic [DEPTH-1:0]      read_pointer_q;
  logic [DEPTH-1:0]      write_pointer_q;
  logic [DEPTH-1:0]      occupied_q;
  logic [BEAT_WIDTH-1:0] store_head;
  logic                  store_head_first;
  logic                  store_empty;
  logic                  push;
  logic                  pop;

  // Program information of a stored beat 0
  logic [INFO_WIDTH-1:0] info_q;
  logic                  info_clk;
  logic                  info_push;

  // Output registers
  logic                  output_free;
  logic                  output_load;
  logic                  output_first;
  logic                  output_valid_q;
  logic                  output_last_q;
  logic                  output_error_q;
  logic [255:0]          output_beat_q;
  logic [INFO_WIDTH-2:0] output_info_q;
  logic                  output_beat_clk;
  logic                  output_info_clk;

  assign beat_payload = {beat_data, beat_first, beat_last};
  assign info_payload = {beat_header, beat_entry, beat_error};

  // Move the oldest beat into the output register when it is empty or taken
  assign store_empty = ~(|occupied_q);
  assign output_free = ~output_valid_q | dsp_ready;
  assign output_load = output_free & (beat_valid | ~store_empty);
  assign pop         = output_free & ~store_empty;
  assign push        = beat_valid & ~(output_free & store_empty);

  // Read the oldest beat through a one-hot select
  always_comb begin
    store_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      store_head = store_head | (store_q[i] & {BEAT_WIDTH{read_pointer_q[i]}});
    end
  end

  assign store_head_first = store_head[1];
  assign output_first     = store_empty ? beat_first : store_head_first;

  // Advance the one-hot pointers and the occupied flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer_q  <= DEPTH'(1);
      write_pointer_q <= DEPTH'(1);
      occupied_q      <= '0;
      output_valid_q  <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
      end
      if (push) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      occupied_q <= (occupied_q & ~(read_pointer_q & {DEPTH{pop}})) | (write_pointer_q & {DEPTH{push}});
      if (output_free) begin
        output_valid_q <= beat_valid | ~store_empty;
      end
    end
  end

  // Beat entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic                  store_clk;
    logic [BEAT_WIDTH-1:0] payload_q;

    assign store_write[i] = push & write_pointer_q[i];

    spc_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      payload_q <= beat_payload;
    end

    assign store_q[i] = payload_q;
  end

  // Keep the header, entry and error flag once per program.
  // A program whose beat 0 waits in the store holds all four of its credits, and a second one would
  // need four more than the seven there are, so one register is enough.
  assign info_push = push & beat_first;

  spc_clock_gate u_info_store_gate (
    .clk       (clk),
    .enable    (info_push),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_q <= info_payload;
  end

  // Output registers at the pins, the program information loaded with beat 0 only
  spc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_beat_clk)
  );

  always_ff @(posedge output_beat_clk) begin
    output_beat_q <= store_empty ? beat_data : store_head[BEAT_WIDTH-1:2];
  end

  spc_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (output_load & output_first),
    .scan_en   (scan_en),
    .gated_clk (output_info_clk)
  );

  always_ff @(posedge output_info_clk) begin
    output_info_q <= store_empty ? info_payload[INFO_WIDTH-1:1] : info_q[INFO_WIDTH-1:1];
  end

  // Reset the two flags, so they are known after reset like dsp_valid
  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_last_q  <= 1'b0;
      output_error_q <= 1'b0;
    end else begin
      if (output_load) begin
        output_last_q <= store_empty ? beat_last : store_head[0];
      end
      if (output_load & output_first) begin
        output_error_q <= store_empty ? beat_error : info_q[0];
      end
    end
  end

  assign dsp_valid  = output_valid_q;
  assign dsp_data   = output_beat_q;
  assign dsp_last   = output_last_q;
  assign dsp_header = output_info_q[INFO_WIDTH-2:8];
  assign dsp_entry  = output_info_q[7:0];
  assign dsp_error  = output_error_q;
  assign beat_taken = output_valid_q & dsp_ready;

endmodule
