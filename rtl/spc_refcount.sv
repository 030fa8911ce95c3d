// Reference counts

module spc_refcount (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            core_reset,
  input  logic            cache_ready_next,

  // Retire port
  input  logic            ret_valid,
  output logic            ret_ready,
  input  logic [7:0]      ret_entry,

  // Raise port, decoded
  input  logic [15:0]     raise_row,
  input  logic [15:0]     raise_column,

  // Counts of one set
  input  logic [5:0]      read_set,
  output logic [3:0][5:0] read_count,

  output logic            event_retire,
  output logic            error_stray_retire
);

  logic [255:0][5:0] count;
  logic [255:0]      nonzero;
  logic [255:0]      raise_select;
  logic [255:0]      retire_select;
  logic [255:0]      lower;
  logic [255:0][5:0] count_up;
  logic [255:0][5:0] count_down;
  logic [15:0]       retire_row;
  logic [15:0]       retire_column;

  // Capture retires at the pin
  // The decode sits before the pin register so that the counter update sees one gate of select.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ret_ready <= 1'b0;
      retire_row <= '0;
    end else begin
      ret_ready <= cache_ready_next;
      retire_row <= (ret_valid & ret_ready) ? (16'd1 << ret_entry[7:4]) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    retire_column <= 16'd1 << ret_entry[3:0];
  end

  // Decode both update ports
  always_comb begin
    for (int entry = 0; entry < 256; entry++) begin
      nonzero[entry] = |count[entry];
      count_up[entry] = count[entry] + 6'd1;
      count_down[entry] = count[entry] - 6'd1;
      raise_select[entry] = raise_row[entry / 16] & raise_column[entry % 16];
      retire_select[entry] = retire_row[entry / 16] & retire_column[entry % 16];
      lower[entry] = retire_select[entry] & nonzero[entry];
    end
  end

  // Update the counters, a row of 16 at a time
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic             row_clk;
    logic [15:0][5:0] row_count;

    // Clock the row only in cycles that may load it
    // The enable takes every load of the row, the core reset among them, from registers alone.
    spc_clock_gate u_gate (
      .clk       (clk),
      .enable    (core_reset | raise_row[row] | retire_row[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int column = 0; column < 16; column++) begin
        if (core_reset) begin
          row_count[column] <= '0;
        end else if (raise_select[16 * row + column] && !lower[16 * row + column]) begin
          row_count[column] <= count_up[16 * row + column];
        end else if (lower[16 * row + column] && !raise_select[16 * row + column]) begin
          row_count[column] <= count_down[16 * row + column];
        end
      end
    end

    assign count[16 * row +: 16] = row_count;
  end

  // Report applied and stray retires
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_retire <= 1'b0;
      error_stray_retire <= 1'b0;
    end else begin
      event_retire <= |lower;
      error_stray_retire <= (|retire_row) & ~|lower;
    end
  end

  // Read one set
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_count[way] = count[{read_set, 2'(way)}];
    end
  end

endmodule
