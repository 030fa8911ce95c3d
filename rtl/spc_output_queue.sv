// Program queue

module spc_output_queue (
  input  logic         clk,
  input  logic         core_reset,

  // Draws from the lookup pipeline
  input  logic         queue_push,
  input  logic [7:0]   queue_entry,
  input  logic         queue_wait,
  output logic [4:0]   queue_free,
  input  logic [255:0] entry_pending,

  // Read sequencer
  input  logic         start_allowed,
  output logic         start,
  output logic [7:0]   start_entry
);

  localparam int DEPTH = 16;

  logic [7:0] entry_q [DEPTH];
  logic [3:0] read_pointer_q;
  logic [3:0] write_pointer_q;
  logic [4:0] count_q;
  logic       empty_q;
  logic [4:0] free_q;
  logic [7:0] head_entry_q;
  logic       head_ready_q;

  logic       start_head;
  logic       start_bypass;
  logic       store;
  logic [4:0] count_after_start;
  logic [4:0] count_next;
  logic       head_fresh;
  logic [7:0] second_entry;
  logic       head_filled;
  logic [7:0] head_entry_next;
  logic       head_ready_next;

  // Start the head, or a draw that finds the queue empty and its entry filled.
  // The empty flag has its own register, because the start also decides the write grant of the miss engine.
  assign start_head   = start_allowed & ~empty_q & head_ready_q;
  assign start_bypass = start_allowed & empty_q & queue_push & ~queue_wait;
  assign start        = start_head | start_bypass;
  assign start_entry  = empty_q ? queue_entry : head_entry_q;

  // Store every draw that does not start at once
  assign store             = queue_push & ~start_bypass;
  assign count_after_start = count_q - 5'(start_head);
  assign count_next        = count_after_start + 5'(store);

  // Prepare the next head and whether its entry is filled.
  // A draw pushed in this cycle still lacks its pending flag, so its own wait bit is taken instead.
  // After a start the next one is four cycles away, so the new head's flag is looked up in the following cycle.
  assign second_entry = entry_q[read_pointer_q + 4'd1];
  assign head_filled  = ~entry_pending[head_entry_q];
  assign head_fresh   = store & (count_after_start == 5'd0);

  always_comb begin
    if (head_fresh) begin
      head_entry_next = queue_entry;
      head_ready_next = ~queue_wait;
    end else if (start_head) begin
      head_entry_next = second_entry;
      head_ready_next = 1'b0;
    end else begin
      head_entry_next = head_entry_q;
      head_ready_next = head_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer_q  <= '0;
      write_pointer_q <= '0;
      count_q         <= '0;
      empty_q         <= 1'b1;
      free_q          <= 5'(DEPTH);
      head_ready_q    <= 1'b0;
    end else begin
      count_q      <= count_next;
      empty_q      <= (count_next == 5'd0);
      free_q       <= 5'(DEPTH) - count_next;
      head_ready_q <= head_ready_next;
      if (start_head) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      if (store) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
    end
  end

  // Write every push, so the start decision stays off these enables.
  // A draw that starts at once leaves the write pointer where it is, and its copy is overwritten later.
  always_ff @(posedge clk) begin
    head_entry_q <= head_entry_next;
    if (queue_push) begin
      entry_q[write_pointer_q] <= queue_entry;
    end
  end

  assign queue_free = free_q;

endmodule
