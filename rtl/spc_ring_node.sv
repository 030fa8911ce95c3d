// Ring packet node

module spc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // Ring pins
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [5:0]  ring_node_id,

  // Request to the core domain
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  // Answer from the core domain
  input  logic        acknowledge_synced,
  input  logic        core_busy_synced,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  localparam logic [31:0] CODE_RETRY = 32'd1;
  localparam logic [31:0] CODE_CORE_RESET = 32'd2;

  // The reply waits this many cycles after capture, so a core reset that changed the held response just
  // before the capture is seen on the synchronized core-reset status and turns the reply into an error.
  localparam logic [1:0] GUARD_CYCLES = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    GUARD,
    REPLY,
    ABORT
  } access_state_t;

  logic        slot_valid;
  logic [47:0] slot_data;
  logic [5:0]  node_id_q;

  // Load the strap during reset too, so the first packet after reset already sees this node's number
  always_ff @(posedge ring_clk) begin
    node_id_q <= ring_node_id;
  end

  // The slot is decoded straight from the pins and leaves through the output register, so a
  // forwarded packet is one ring cycle late. The 2 ns input budget leaves 3 ns for this logic.
  assign slot_valid = ring_in_valid;
  assign slot_data = ring_in_data;

  // Decode the incoming slot
  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic [31:0] in_payload;
  logic        own_access;

  assign in_op = slot_data[47:46];
  assign in_node = slot_data[45:40];
  assign in_address = slot_data[39:32];
  assign in_payload = slot_data[31:0];
  assign own_access = slot_valid && !in_op[1] && (in_node == node_id_q);

  // Access state
  access_state_t state_q;
  access_state_t state_next;
  logic          request_q;
  logic [1:0]    guard_count_q;
  logic          take_access;
  logic          reply_ready;
  logic          send_reply;

  assign take_access = own_access && !core_busy_synced && (state_q == IDLE);
  assign reply_ready = (state_q == ABORT) || ((state_q == REPLY) && !core_busy_synced);
  assign send_reply = reply_ready && !slot_valid;

  // Raise a request only once the acknowledge reads low, also after a ring reset cut the last access short.
  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT: begin
        if (core_busy_synced) begin
          state_next = ABORT;
        end else if (!acknowledge_synced) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_busy_synced) begin
          state_next = ABORT;
        end else if (acknowledge_synced) begin
          state_next = GUARD;
        end
      end
      GUARD: begin
        if (core_busy_synced) begin
          state_next = ABORT;
        end else if (guard_count_q == 2'd0) begin
          state_next = REPLY;
        end
      end
      REPLY: begin
        if (core_busy_synced) begin
          state_next = ABORT;
        end else if (send_reply) begin
          state_next = IDLE;
        end
      end
      ABORT: begin
        if (send_reply) begin
          state_next = IDLE;
        end
      end
      // Idle, and the two unused codes
      default: begin
        if (take_access) begin
          state_next = WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state_q <= IDLE;
      request_q <= 1'b0;
    end else begin
      state_q <= state_next;
      request_q <= (state_next == REQUEST);
    end
  end

  // Count the guard wait
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      guard_count_q <= '0;
    end else if ((state_q == REQUEST) && acknowledge_synced) begin
      guard_count_q <= GUARD_CYCLES;
    end else if (guard_count_q != 2'd0) begin
      guard_count_q <= guard_count_q - 2'd1;
    end
  end

  // Hold the request for the core domain
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_data_q;

  // No reset here: a ring reset during the core's capture must not change the held fields under it.
  always_ff @(posedge ring_clk) begin
    if (take_access) begin
      request_write_q <= in_op[0];
      request_address_q <= in_address;
      request_data_q <= in_payload;
    end
  end

  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;

  // Capture the held response
  logic        reply_error_q;
  logic [31:0] reply_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_error_q <= 1'b0;
      reply_data_q <= '0;
    end else if ((state_q == REQUEST) && acknowledge_synced) begin
      reply_error_q <= response_error;
      reply_data_q <= response_data;
    end
  end

  // Select the outgoing slot
  logic        out_valid_next;
  logic [47:0] out_data_next;
  logic [1:0]  reply_op;
  logic [31:0] reply_payload;

  assign reply_op = ((state_q == ABORT) || reply_error_q) ? OP_ERROR : OP_RESPONSE;
  assign reply_payload = (state_q == ABORT) ? CODE_CORE_RESET : reply_data_q;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = slot_data;
    if (own_access) begin
      if (core_busy_synced) begin
        out_valid_next = 1'b1;
        out_data_next = {OP_ERROR, node_id_q, in_address, CODE_CORE_RESET};
      end else if (state_q != IDLE) begin
        out_valid_next = 1'b1;
        out_data_next = {OP_ERROR, node_id_q, in_address, CODE_RETRY};
      end
    end else if (slot_valid) begin
      out_valid_next = 1'b1;
    end else if (send_reply) begin
      out_valid_next = 1'b1;
      out_data_next = {reply_op, node_id_q, request_address_q, reply_payload};
    end
  end

  // Output registers
  logic        out_valid_q;
  logic [47:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      out_data_q <= out_data_next;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
