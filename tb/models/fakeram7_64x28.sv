// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [27:0]    wd_in,
  output logic [27:0]    rd_out
);

  logic [27:0] mem [64];

  // Write overwrites, a read returns the old word, idle and write cycles leave the output unknown
  // The port does one read or one write per edge, so a write edge returns no word, and a lookup that used the
  // output of a tag write cycle compares unknown data.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
