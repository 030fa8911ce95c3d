// Ring control and status registers

module spc_ring_regs #(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cache_ready,

  // Request from the ring domain
  input  logic        request_synced,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // Answer to the ring domain
  output logic        acknowledge,
  output logic        core_busy,
  output logic        response_error,
  output logic [31:0] response_data,

  // Control register
  output logic        hint_enable,

  // Events and sticky errors
  input  logic        event_draw,
  input  logic        event_hint,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_hint_drop,
  input  logic        event_replay,
  input  logic        event_fetch,
  input  logic        event_refetch,
  input  logic        event_upload,
  input  logic        event_program,
  input  logic        event_retire,
  input  logic        error_stray_retire,
  input  logic        error_stray_ack,
  input  logic        error_axi,
  input  logic        error_stray_beat
);

  localparam int COUNTERS = 11;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h1A;

  localparam logic [31:0] ID_VALUE = 32'h5350_4302;
  localparam logic [7:0] FETCH_SLOTS = 8'd8;
  localparam logic [31:0] CODE_NO_REGISTER = 32'd3;

  // Core-reset status
  // It stays set after the walk until the request reads low, so a ring access raised before a short
  // core reset is always aborted on the ring side and never left waiting for an acknowledge.
  logic core_busy_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy_q <= 1'b1;
    end else if (cache_ready && !request_synced) begin
      core_busy_q <= 1'b0;
    end
  end

  assign core_busy = core_busy_q;

  // Capture the held request
  logic        access_start;
  logic        access_valid_q;
  logic        access_write_q;
  logic [7:0]  access_address_q;
  logic [31:0] access_data_q;
  logic        acknowledge_q;

  assign access_start = request_synced && !core_busy_q && !access_valid_q && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
      access_address_q <= '0;
      access_data_q <= '0;
    end else begin
      access_valid_q <= access_start;
      if (access_start) begin
        access_write_q <= request_write;
        access_address_q <= request_address;
        access_data_q <= request_data;
      end
    end
  end

  // Decode the address
  logic                write_enable;
  logic                select_status;
  logic                select_control;
  logic [COUNTERS-1:0] select_counter;
  logic                address_known;

  assign write_enable = access_valid_q && access_write_q;
  assign select_status = (access_address_q == ADDRESS_STATUS);
  assign select_control = (access_address_q == ADDRESS_CONTROL);
  assign address_known = (access_address_q <= ADDRESS_CONTROL)
                      || ((access_address_q >= ADDRESS_COUNTER_FIRST) && (access_address_q <= ADDRESS_COUNTER_LAST));

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      select_counter[index] = (access_address_q == ADDRESS_COUNTER_FIRST + 8'(index));
    end
  end

  // Register the event and error pulses
  logic [COUNTERS-1:0] event_q;
  logic [2:0]          error_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_q <= '0;
      error_q <= '0;
    end else begin
      event_q <= {event_retire,
                  event_program,
                  event_upload,
                  event_refetch,
                  event_fetch,
                  event_replay,
                  event_hint_drop,
                  event_miss,
                  event_hit,
                  event_hint,
                  event_draw};
      error_q <= {error_axi, error_stray_ack, error_stray_retire};
    end
  end

  // Sticky errors, write one to clear
  // A new error in the cycle of a clearing write is kept, so no error is lost. A stray beat sets bit 3 straight
  // from the miss engine, without an event register, so that it needs no flop but the bit itself.
  logic [3:0] status_q;
  logic [3:0] status_clear;

  assign status_clear = (write_enable && select_status) ? access_data_q[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | {error_stray_beat, error_q};
    end
  end

  // Control register
  logic hint_enable_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hint_enable_q <= 1'b1;
    end else if (write_enable && select_control) begin
      hint_enable_q <= access_data_q[0];
    end
  end

  assign hint_enable = hint_enable_q;

  // Event counters, cleared by a write
  // An event in the cycle of the clearing write is counted after the clear.
  logic [COUNTERS-1:0][31:0] counter_q;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter_q[index] <= '0;
      end else if (write_enable && select_counter[index]) begin
        counter_q[index] <= {31'd0, event_q[index]};
      end else if (event_q[index]) begin
        counter_q[index] <= counter_q[index] + 32'd1;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address_q)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONFIG: begin
        read_value = {16'd0, 8'(WINDOW), FETCH_SLOTS};
      end
      ADDRESS_STATUS: begin
        read_value = {28'd0, status_q};
      end
      ADDRESS_CONTROL: begin
        read_value = {31'd0, hint_enable_q};
      end
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (select_counter[index]) begin
            read_value = counter_q[index];
          end
        end
      end
    endcase
  end

  // Hold the response and acknowledge
  logic        response_error_q;
  logic [31:0] response_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_error_q <= 1'b0;
      response_data_q <= '0;
    end else if (access_valid_q) begin
      response_error_q <= !address_known;
      if (!address_known) begin
        response_data_q <= CODE_NO_REGISTER;
      end else if (access_write_q) begin
        response_data_q <= access_data_q;
      end else begin
        response_data_q <= read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_synced && (acknowledge_q || access_valid_q);
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_error = response_error_q;
  assign response_data = response_data_q;

endmodule
