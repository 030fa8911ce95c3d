Release 1.2.1 RTL change: stray read beats

One burst-open flag in each fetch slot, STATUS[3] STRAY_BEAT and ID 32'h5350_4302. Apply to a copy of rtl/
with make eco-sources.

--- a/rtl/spc.sv
+++ b/rtl/spc.sv
@@ -128,6 +128,7 @@
   logic                  error_stray_retire;
   logic                  error_stray_ack;
   logic                  error_axi;
+  logic                  error_stray_beat;
 
   // Lookup pipeline, reference counts and upload window
   spc_lookup #(
@@ -222,7 +223,8 @@
     .entry_error       (entry_error),
     .event_fetch       (event_fetch),
     .event_refetch     (event_refetch),
-    .error_axi         (error_axi)
+    .error_axi         (error_axi),
+    .error_stray_beat  (error_stray_beat)
   );
 
   // Program queue, read sequencer, memories and output pipeline
@@ -281,7 +283,8 @@
     .event_retire       (event_retire),
     .error_stray_retire (error_stray_retire),
     .error_stray_ack    (error_stray_ack),
-    .error_axi          (error_axi)
+    .error_axi          (error_axi),
+    .error_stray_beat   (error_stray_beat)
   );
 
   // Scan chains are stitched after the floorplan
--- a/rtl/spc_miss.sv
+++ b/rtl/spc_miss.sv
@@ -53,7 +53,8 @@
   // Events
   output logic                    event_fetch,
   output logic                    event_refetch,
-  output logic                    error_axi
+  output logic                    error_axi,
+  output logic                    error_stray_beat
 );
 
   localparam int SLOTS = 8;
@@ -72,6 +73,8 @@
   logic [SLOTS-1:0]        slot_free;
   logic [SLOTS-1:0]        slot_allocate;
   logic [SLOTS-1:0]        slot_issue;
+  logic [SLOTS-1:0]        slot_burst_start;
+  logic [SLOTS-1:0]        slot_burst_open;
   logic [SLOTS-1:0]        slot_beat_accept;
   logic [SLOTS-1:0]        slot_drain;
   logic [SLOTS-1:0]        slot_drain_complete;
@@ -101,6 +104,8 @@
   logic                    r_last_q;
   logic                    r_clk;
   logic                    r_capture;
+  logic                    beat_valid;
+  logic                    beat_stray;
 
   // Beat decode
   logic [2:0]              beat_index;
@@ -162,6 +167,7 @@
       .allocate_entry    (fetch_entry),
       .allocate_addr     (fetch_addr),
       .issue             (slot_issue[s]),
+      .burst_start       (slot_burst_start[s]),
       .beat_accept       (slot_beat_accept[s]),
       .beat_error        (r_error_q),
       .beat_last         (r_last_q),
@@ -173,6 +179,7 @@
       .upload_start_addr (upload_start_addr),
       .busy              (slot_busy[s]),
       .issue_ready       (slot_issue_ready[s]),
+      .burst_open        (slot_burst_open[s]),
       .hold              (slot_hold[s]),
       .upload_hit        (slot_upload_hit[s]),
       .marked            (slot_marked[s]),
@@ -223,6 +230,13 @@
     slot_issue[issue_slot_q] = issue_raise;
   end
 
+  // Open the burst of the slot whose AR transferred in the cycle before.
+  // The issue slot register still names that slot, because the next slot is chosen one cycle later at the earliest.
+  always_comb begin
+    slot_burst_start = '0;
+    slot_burst_start[issue_slot_q] = event_fetch_q;
+  end
+
   // Address channel registers
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -288,10 +302,15 @@
   logic unused_rresp;
   assign unused_rresp = axi_rresp[0];
 
+  // Take a beat only for an open burst
+  // A stray beat goes no further than the R register. It changes no slot and is only flagged.
+  assign beat_valid = r_valid_q & slot_burst_open[r_id_q];
+  assign beat_stray = r_valid_q & ~slot_burst_open[r_id_q];
+
   // Find the beat's slot, macro and entry
   always_comb begin
     slot_beat_accept = '0;
-    slot_beat_accept[r_id_q] = r_valid_q;
+    slot_beat_accept[r_id_q] = beat_valid;
   end
 
   assign beat_index  = slot_beat[r_id_q];
@@ -304,8 +323,8 @@
   // cycle and the skid register is free again before a second beat can arrive.
   assign write_fire      = write_valid_q & (~write_enable_q | fill_write_ready);
   assign write_free      = ~write_valid_q | write_fire;
-  assign write_load      = write_free & (skid_valid_q | r_valid_q);
-  assign skid_load       = r_valid_q & (skid_valid_q | ~write_free);
+  assign write_load      = write_free & (skid_valid_q | beat_valid);
+  assign skid_load       = beat_valid & (skid_valid_q | ~write_free);
   assign skid_valid_next = skid_load | (skid_valid_q & ~write_free);
 
   always_ff @(posedge clk) begin
@@ -315,7 +334,7 @@
       r_ready_q     <= 1'b0;
     end else begin
       if (write_free) begin
-        write_valid_q <= skid_valid_q | r_valid_q;
+        write_valid_q <= skid_valid_q | beat_valid;
       end
       skid_valid_q <= skid_valid_next;
       r_ready_q    <= cache_ready & ~skid_valid_next;
@@ -402,7 +421,7 @@
     end else begin
       fill_done_q     <= drain_complete;
       event_refetch_q <= drain_refetch;
-      error_axi_q     <= r_valid_q & r_error_q;
+      error_axi_q     <= beat_valid & r_error_q;
     end
   end
 
@@ -458,5 +477,6 @@
   assign event_fetch   = event_fetch_q;
   assign event_refetch = event_refetch_q;
   assign error_axi     = error_axi_q;
+  assign error_stray_beat = beat_stray;
 
 endmodule
--- a/rtl/spc_miss_slot.sv
+++ b/rtl/spc_miss_slot.sv
@@ -14,6 +14,7 @@
 
   // Address channel and data beats
   input  logic                    issue,
+  input  logic                    burst_start,
   input  logic                    beat_accept,
   input  logic                    beat_error,
   input  logic                    beat_last,
@@ -29,6 +30,7 @@
   // Slot state
   output logic                    busy,
   output logic                    issue_ready,
+  output logic                    burst_open,
   output logic                    hold,
   output logic                    upload_hit,
   output logic                    marked,
@@ -40,6 +42,7 @@
 
   logic              busy_q;
   logic              issued_q;
+  logic              burst_open_q;
   logic              marked_q;
   logic              hold_q;
   logic [2:0]        beat_q;
@@ -98,6 +101,18 @@
     end
   end
 
+  // Open the burst in the cycle after its AR transfer and close it with the last beat.
+  // The slot stays issued until its fill drains, so only this flag tells its own beats from stray ones.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      burst_open_q <= 1'b0;
+    end else if (beat_accept & beat_last) begin
+      burst_open_q <= 1'b0;
+    end else if (burst_start) begin
+      burst_open_q <= 1'b1;
+    end
+  end
+
   // Count the beats of the burst and collect its error responses.
   // Both restart with the first beat, so they stay off the late issue and drain decisions.
   always_ff @(posedge clk) begin
@@ -125,6 +140,7 @@
 
   assign busy        = busy_q;
   assign issue_ready = busy_q & ~issued_q & ~hold_q;
+  assign burst_open  = burst_open_q;
   assign hold        = hold_q;
   assign upload_hit  = upload_match;
   assign marked      = marked_q;
--- a/rtl/spc_ring.sv
+++ b/rtl/spc_ring.sv
@@ -34,7 +34,8 @@
   input  logic        event_retire,
   input  logic        error_stray_retire,
   input  logic        error_stray_ack,
-  input  logic        error_axi
+  input  logic        error_axi,
+  input  logic        error_stray_beat
 );
 
   // Ring reset
@@ -130,7 +131,8 @@
     .event_retire       (event_retire),
     .error_stray_retire (error_stray_retire),
     .error_stray_ack    (error_stray_ack),
-    .error_axi          (error_axi)
+    .error_axi          (error_axi),
+    .error_stray_beat   (error_stray_beat)
   );
 
 endmodule
--- a/rtl/spc_ring_regs.sv
+++ b/rtl/spc_ring_regs.sv
@@ -36,7 +36,8 @@
   input  logic        event_retire,
   input  logic        error_stray_retire,
   input  logic        error_stray_ack,
-  input  logic        error_axi
+  input  logic        error_axi,
+  input  logic        error_stray_beat
 );
 
   localparam int COUNTERS = 11;
@@ -48,7 +49,7 @@
   localparam logic [7:0] ADDRESS_COUNTER_FIRST = 8'h10;
   localparam logic [7:0] ADDRESS_COUNTER_LAST = 8'h1A;
 
-  localparam logic [31:0] ID_VALUE = 32'h5350_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4302;
   localparam logic [7:0] FETCH_SLOTS = 8'd8;
   localparam logic [31:0] CODE_NO_REGISTER = 32'd3;
 
@@ -137,17 +138,18 @@
   end
 
   // Sticky errors, write one to clear
-  // A new error in the cycle of a clearing write is kept, so no error is lost.
-  logic [2:0] status_q;
-  logic [2:0] status_clear;
+  // A new error in the cycle of a clearing write is kept, so no error is lost. A stray beat sets bit 3 straight
+  // from the miss engine, without an event register, so that it needs no flop but the bit itself.
+  logic [3:0] status_q;
+  logic [3:0] status_clear;
 
-  assign status_clear = (write_enable && select_status) ? access_data_q[2:0] : 3'd0;
+  assign status_clear = (write_enable && select_status) ? access_data_q[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
       status_q <= '0;
     end else begin
-      status_q <= (status_q & ~status_clear) | error_q;
+      status_q <= (status_q & ~status_clear) | {error_stray_beat, error_q};
     end
   end
 
@@ -193,7 +195,7 @@
         read_value = {16'd0, 8'(WINDOW), FETCH_SLOTS};
       end
       ADDRESS_STATUS: begin
-        read_value = {29'd0, status_q};
+        read_value = {28'd0, status_q};
       end
       ADDRESS_CONTROL: begin
         read_value = {31'd0, hint_enable_q};
