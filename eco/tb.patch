Release 1.2.1 testbench change: stray read beats

The reference model's burst-open flags, STATUS[3] and the new ID, and the seven stray-beat cases. Apply to a
copy of tb/ with make eco-sources.

--- a/tb/spc_model.sv
+++ b/tb/spc_model.sv
@@ -36,17 +36,18 @@
   localparam logic [7:0] REG_UPLOADS = 8'h18;
   localparam logic [7:0] REG_PROGRAMS = 8'h19;
   localparam logic [7:0] REG_RETIRES = 8'h1A;
-  localparam logic [31:0] ID_VALUE = 32'h5350_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4302;
   localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(WINDOW_ENTRIES), 8'(FETCH_SLOTS)};
-  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FFF8;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFFF_FFF0;
 
-  // Failure count shared by every part of the bench
-  int failures = 0;
+  // Failure count shared by every part of the bench, and the name of the directed case that runs
+  int    failures = 0;
+  string failure_context = "";
 
   function automatic void fail(string message);
     failures++;
-    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
-    $error("%s", message);
+    $display("BENCH FAIL at %0.3f ns: %s%s", $realtime, failure_context, message);
+    $error("%s%s", failure_context, message);
   endfunction
 
   function automatic bit register_exists(logic [7:0] address);
@@ -185,11 +186,15 @@
     logic [31:0] owner[256];
     int          owner_version[256];
 
+    // Read bursts, open from the cycle after their AR transfer until the last beat is taken
+    bit burst_open[FETCH_SLOTS];
+
     // Register expectations since the last core reset or clear
     longint count[logic [7:0]];
     bit     stray_retire;
     bit     stray_ack;
     bit     axi_error;
+    bit     stray_beat;
 
     function new();
       reset_state();
@@ -210,6 +215,10 @@
       stray_retire = 0;
       stray_ack = 0;
       axi_error = 0;
+      stray_beat = 0;
+      foreach (burst_open[id]) begin
+        burst_open[id] = 0;
+      end
     endfunction
 
     // Core reset: neighbours are reset too, so uploads being written finish and the rest are dropped
@@ -456,9 +465,26 @@
       return total;
     endfunction
 
-    // Bits [31:3] are reserved and read 0
+    // AR transfer: beats of its ID belong to the burst from the next cycle on
+    function void read_address(int id);
+      burst_open[id] = 1;
+    endfunction
+
+    // Beat taken: returns 1 for a beat of its ID's open burst, and 0 for a stray beat, which only sets STATUS[3]
+    function bit beat_taken(int id, bit last);
+      if (!burst_open[id]) begin
+        stray_beat = 1;
+        return 0;
+      end
+      if (last) begin
+        burst_open[id] = 0;
+      end
+      return 1;
+    endfunction
+
+    // Bits [31:4] are reserved and read 0
     function logic [31:0] status_value();
-      return {29'd0, axi_error, stray_ack, stray_retire};
+      return {28'd0, stray_beat, axi_error, stray_ack, stray_retire};
     endfunction
 
   endclass
--- a/tb/spc_tb.sv
+++ b/tb/spc_tb.sv
@@ -287,6 +287,28 @@
   longint same_cycle_fetches = 0;
   longint ar_transfers = 0;
   longint r_beats = 0;
+  longint last_ar_cycle = -1;
+  longint last_beat_cycle = -1;
+  longint last_beat_at[logic [31:0]];
+
+  // Stray beats, offered for IDs with no burst open
+  // An ID of -1 is chosen when the beat is offered, and the offer cycle 0 offers it at once.
+  typedef struct {
+    int       id;
+    bit [1:0] response;
+    bit       last;
+    longint   offer_cycle;
+  } stray_beat_t;
+
+  stray_beat_t stray_beat_queue[$];
+  bit          r_offer_stray = 0;
+  bit          stray_with_ar = 0;
+  int          stray_after_last_id = -1;
+  int          stray_after_last_gap = 0;
+  bit          stray_after_last_final = 0;
+  longint      stray_beats_taken = 0;
+  longint      last_stray_cycle = -1;
+  longint      first_rready_after_reset = -1;
 
   // Ring master state
   typedef struct {
@@ -326,6 +348,7 @@
   ring_packet_t open_packet;
   longint       ring_responses = 0;
   longint       ring_forwards = 0;
+  longint       sent_core_cycle[int];
 
   // Requests sent while the ring node is in reset go to an unused register, so any answer to one is seen
   localparam logic [7:0] PROBE_ADDRESS = 8'h05;
@@ -437,6 +460,7 @@
         first_ack_after_reset = -1;
         first_r_offer_after_reset = -1;
         first_r_taken_after_reset = -1;
+        first_rready_after_reset = -1;
         dispatch_beat = 0;
         candidates.delete();
         quiet_failed = 0;
@@ -560,8 +584,15 @@
   task automatic sample_axi();
     logic [31:0] address;
     int          id;
+    bit          beat_open;
     r_taken = 0;
 
+    // Judge the beat before an AR of the same cycle opens its burst
+    beat_open = 1;
+    if (axi_rvalid && axi_rready) begin
+      beat_open = model.beat_taken(int'(axi_rid), axi_rlast);
+    end
+
     // New read addresses wait for every overlapping upload, and one raised at the edge of the upload start is issued again
     if (axi_arvalid === 1'b1 && (!ar_valid_previous || ar_taken_previous)) begin
       address = axi_araddr[39:8];
@@ -591,6 +622,8 @@
       bursts[id].error_beat = model.error_mode(address) ? model.error_beat[address] : -1;
       bursts[id].error_response = model.error_mode(address) ? model.error_response[address] : 2'd0;
       model.count[REG_FETCHES]++;
+      model.read_address(id);
+      last_ar_cycle = cycle;
       ar_transfers++;
       fetch_count_of[address] = fetch_count_of.exists(address) ? fetch_count_of[address] + 1 : 1;
     end
@@ -598,18 +631,39 @@
     if (axi_rvalid && first_r_offer_after_reset < 0) begin
       first_r_offer_after_reset = cycle;
     end
+    if (axi_rready === 1'b1 && first_rready_after_reset < 0) begin
+      first_rready_after_reset = cycle;
+    end
     if (axi_rvalid && axi_rready) begin
       r_taken = 1;
       r_beats++;
       if (first_r_taken_after_reset < 0) begin
         first_r_taken_after_reset = cycle;
       end
-      if (axi_rresp[1]) begin
-        model.axi_error = 1;
-      end
-      bursts[axi_rid].beat++;
-      if (axi_rlast) begin
-        bursts[axi_rid].busy = 0;
+      if (r_offer_stray) begin
+        stray_beats_taken++;
+        last_stray_cycle = cycle;
+        if (beat_open) begin
+          fail($sformatf("bench: a beat offered as stray was taken in cycle %0d while the burst of ID %0d is open",
+                         cycle, axi_rid));
+        end
+      end else begin
+        if (!beat_open) begin
+          fail($sformatf("bench: a memory beat of ID %0d was taken in cycle %0d with no burst open", axi_rid, cycle));
+        end
+        if (axi_rresp[1]) begin
+          model.axi_error = 1;
+        end
+        bursts[axi_rid].beat++;
+        if (axi_rlast) begin
+          bursts[axi_rid].busy = 0;
+          last_beat_cycle = cycle;
+          if (stray_after_last_id == int'(axi_rid)) begin
+            stray_beat_queue.push_back('{int'(axi_rid), 2'd0, stray_after_last_final,
+                                         cycle + longint'(stray_after_last_gap)});
+            stray_after_last_id = -1;
+          end
+        end
       end
     end
   endtask
@@ -922,25 +976,72 @@
   endtask
 
   task automatic drive_memory();
-    int eligible[$];
-    int id;
-    int beat;
+    int          eligible[$];
+    int          id;
+    int          beat;
+    int          closed[$];
+    bit          stray_due;
+    bit          stray_next;
+    bit          ar_ready_next;
+    stray_beat_t stray;
     if (agents_hold) begin
       axi_arready <= 1'b0;
       axi_rvalid <= 1'b0;
+      r_offer_stray = 0;
       for (int slot = 0; slot < 8; slot++) begin
         bursts[slot].busy = 0;
       end
       refetch_due.delete();
+      if (!rst_n) begin
+        stray_beat_queue.delete();
+        last_beat_at.delete();
+        stray_after_last_id = -1;
+      end
       return;
     end
-    axi_arready <= !arready_block && (random_range(99) < arready_percent);
+
+    // Keep an AR from opening the burst of a stray beat on offer, unless the case puts both in one cycle
+    stray_due = stray_beat_queue.size() > 0 && stray_beat_queue[0].offer_cycle <= cycle + 1;
+    stray_next = (axi_rvalid && !r_taken) ? r_offer_stray : stray_due;
+    ar_ready_next = !arready_block && (random_range(99) < arready_percent);
+    if (stray_next) begin
+      ar_ready_next = stray_with_ar;
+    end
+    axi_arready <= ar_ready_next;
     if (axi_rvalid && !r_taken) begin
       return;
     end
+
+    // Offer a stray beat when it is due
+    r_offer_stray = 0;
+    if (stray_due) begin
+      stray = stray_beat_queue[0];
+      if (stray.id < 0) begin
+        for (int slot = 0; slot < 8; slot++) begin
+          if (!model.burst_open[slot]) begin
+            closed.push_back(slot);
+          end
+        end
+        stray.id = (closed.size() > 0) ? closed[random_range(closed.size() - 1)] : -1;
+      end
+      if (stray.id >= 0) begin
+        void'(stray_beat_queue.pop_front());
+        axi_rvalid <= 1'b1;
+        axi_rid <= 3'(stray.id);
+        axi_rdata <= {8{random32()}};
+        axi_rresp <= stray.response;
+        axi_rlast <= stray.last;
+        r_offer_stray = 1;
+        return;
+      end
+    end
+
+    // Hold a last beat back to its given cycle
     for (int slot = 0; slot < 8; slot++) begin
       if (bursts[slot].busy && bursts[slot].ready_cycle <= cycle && !r_hold_all &&
-          !(r_hold.exists(bursts[slot].address) && r_hold[bursts[slot].address])) begin
+          !(r_hold.exists(bursts[slot].address) && r_hold[bursts[slot].address]) &&
+          !(bursts[slot].beat == 4 && last_beat_at.exists(bursts[slot].address) &&
+            cycle + 1 < last_beat_at[bursts[slot].address])) begin
         eligible.push_back(slot);
       end
     end
@@ -1188,6 +1289,7 @@
     end else if (ring_send_queue.size() > 0 && ring_send_queue[0].not_before <= ring_cycle) begin
       next = ring_send_queue.pop_front();
       ring_results[next.serial].sent_cycle = ring_cycle;
+      sent_core_cycle[next.serial] = cycle;
     end else if (ring_background_percent > 0 && random_range(99) < ring_background_percent) begin
       next.valid = 1;
       next.data = background_packet();
@@ -1240,7 +1342,7 @@
           return 0;
         end
       end
-      return !axi_rvalid && axi_arvalid !== 1'b1;
+      return !axi_rvalid && axi_arvalid !== 1'b1 && stray_beat_queue.size() == 0;
     endfunction
 
     task automatic wait_dispatched(string what, int limit = 6000);
@@ -1471,10 +1573,11 @@
         register_write(8'(address), 32'hFFFF_FFFF);
         model.count[8'(address)] = 0;
       end
-      register_write(REG_STATUS, 32'h7);
+      register_write(REG_STATUS, 32'hF);
       model.stray_retire = 0;
       model.stray_ack = 0;
       model.axi_error = 0;
+      model.stray_beat = 0;
     endtask
 
     // Counter deltas for directed cases
@@ -2201,6 +2304,12 @@
       latency_max = 120;
       profile.fresh_percent = 30;
       run_traffic(profile, 3000);
+
+      // Beats with a slot's ID while its burst is not open
+      prepare_stray_cases("misses");
+      case_stray_in_ar_cycle();
+      case_stray_while_ar_waits();
+      case_stray_after_last_beat();
     endtask
 
     //--------------------------------------------------------------------------
@@ -2586,6 +2695,9 @@
       latency_max = 80;
       dispatch_ready_percent = 70;
       run_traffic(profile, 2500);
+
+      // Stray beats among uploads, fetches and hits
+      case_stray_mid_traffic(profile);
     endtask
 
     //--------------------------------------------------------------------------
@@ -3618,6 +3730,10 @@
         working_set.push_back(address);
       end
       run_traffic(profile, 3000);
+
+      // Stray beats with error responses during a fill
+      prepare_stray_cases("errors");
+      case_stray_error_response();
     endtask
 
     //--------------------------------------------------------------------------
@@ -3898,6 +4014,11 @@
     task automatic test_core_reset();
       traffic_t    profile;
       logic [31:0] programs[$];
+
+      // Stray beat as the read channel becomes ready after a core reset
+      prepare_stray_cases("core reset");
+      case_stray_after_reset();
+
       arready_percent = 70;
       latency_min = 4;
       latency_max = 40;
@@ -4349,6 +4470,10 @@
       end
       register_write(REG_CONTROL, 32'h1);
       ring_background_percent = 25;
+
+      // Clearing write of STATUS[3] against a stray beat
+      prepare_stray_cases("registers");
+      case_stray_clearing_write();
     endtask
 
     //--------------------------------------------------------------------------
@@ -4390,6 +4515,500 @@
       run_traffic(profile, 2500);
     endtask
 
+    //--------------------------------------------------------------------------
+    // Stray read beats
+    //--------------------------------------------------------------------------
+
+    int stray_case_failures = 0;
+
+    task automatic prepare_stray_cases(string what);
+      traffic_stop = 1;
+      wait_quiet({what, " before the stray beat cases"});
+      traffic_stop = 0;
+      arready_percent = 100;
+      rvalid_percent = 100;
+      latency_min = 2;
+      latency_max = 6;
+      dispatch_ready_percent = 100;
+      dispatch_bursts = 0;
+    endtask
+
+    task automatic stray_case_begin(int number, string what);
+      $display("[%0t] stray beat case %0d: %s", $time, number, what);
+      spc_model::failure_context = $sformatf("stray beat case %0d: ", number);
+      stray_case_failures = failures;
+    endtask
+
+    // Close a case, and after a failure start again from a core reset, so that the next case finds a clean block
+    task automatic stray_case_end(int number);
+      spc_model::failure_context = "";
+      r_hold_all = 0;
+      arready_block = 0;
+      stall_expected = 0;
+      stray_with_ar = 0;
+      stray_after_last_id = -1;
+      last_beat_at.delete();
+      if (failures == stray_case_failures) begin
+        $display("[%0t] stray beat case %0d passed", $time, number);
+        return;
+      end
+      $display("[%0t] stray beat case %0d failed, core reset before going on", $time, number);
+      release_retires();
+      core_reset_pulse(4);
+      wait_walk($sformatf("core reset after stray beat case %0d", number));
+      repeat (12) @(posedge ring_clk);
+    endtask
+
+    function automatic bit stray_case_failed();
+      return failures != stray_case_failures;
+    endfunction
+
+    task automatic wait_stray_taken(longint taken_before, string what, int limit = 200);
+      int waited;
+      waited = 0;
+      while (stray_beats_taken == taken_before) begin
+        @(posedge clk);
+        if (++waited > limit) begin
+          fail($sformatf("%s: the stray beat was not taken within %0d cycles, so the case was not reached", what,
+                         limit));
+          stray_beat_queue.delete();
+          return;
+        end
+      end
+    endtask
+
+    // Fill eight new programs at once, so that every fetch slot takes a burst, and check each of them
+    task automatic fetch_every_slot(string what);
+      logic [31:0] programs[$];
+      longint      transfers;
+      int          waited;
+      r_hold_all = 1;
+      stall_expected = 1;
+      transfers = ar_transfers;
+      for (int index = 0; index < 8; index++) begin
+        programs.push_back(fresh_address(index * 7));
+        draw(programs[index]);
+      end
+      waited = 0;
+      while (ar_transfers - transfers < 8 && waited < 400) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (ar_transfers - transfers < 8) begin
+        fail($sformatf("%s: %0d of 8 fetches issued with every burst held", what, ar_transfers - transfers));
+      end
+      r_hold_all = 0;
+      stall_expected = 0;
+      wait_quiet({what, ", a fetch in every slot"});
+      foreach (programs[index]) begin
+        expect_version(programs[index], 0, {what, ", a fetch in every slot"});
+      end
+    endtask
+
+    // Check the slots, the counters and STATUS after a case, then clear STATUS[3]
+    task automatic stray_case_check(string what);
+      fetch_every_slot(what);
+      check_counters(what);
+      register_write(REG_STATUS, 32'h8);
+      model.stray_beat = 0;
+      register_expect(REG_STATUS, model.status_value(), {what, ", after clearing bit 3"});
+    endtask
+
+    // Case 1: stray beats for random closed IDs among fetches, hits, hints and uploads
+    task automatic case_stray_mid_traffic(traffic_t profile);
+      longint taken_before;
+      stray_case_begin(1, "stray beats in mid-traffic");
+      taken_before = stray_beats_taken;
+      fork
+        run_traffic(profile, 3000);
+        for (int step = 0; step < 3000; step++) begin
+          @(posedge clk);
+          if (stray_beat_queue.size() == 0 && random_range(99) < 2) begin
+            stray_beat_queue.push_back('{-1, 2'(random32()), 1'(random32()), 0});
+          end
+        end
+      join
+      traffic_stop = 1;
+      wait_quiet("stray beats in mid-traffic");
+      traffic_stop = 0;
+      $display("[%0t] stray beat case 1: %0d stray beats taken", $time, stray_beats_taken - taken_before);
+      if (stray_beats_taken - taken_before < 20) begin
+        fail($sformatf("only %0d stray beats taken in mid-traffic", stray_beats_taken - taken_before));
+      end
+      arready_percent = 100;
+      rvalid_percent = 100;
+      dispatch_ready_percent = 100;
+      if (!stray_case_failed()) begin
+        stray_case_check("stray beats in mid-traffic");
+      end
+      stray_case_end(1);
+    endtask
+
+    // Case 2: SLVERR and DECERR on stray beats of every other ID while one burst waits for its last beat
+    task automatic case_stray_error_response();
+      logic [31:0] address;
+      logic [31:0] status;
+      longint      taken_before;
+      int          open_id;
+      int          waited;
+      stray_case_begin(2, "stray beats with error responses during a fill");
+      register_write(REG_STATUS, 32'hF);
+      model.stray_retire = 0;
+      model.stray_ack = 0;
+      model.axi_error = 0;
+      model.stray_beat = 0;
+      address = fresh_address();
+      last_beat_at[address] = cycle + 100000;
+      draw(address);
+      open_id = -1;
+      waited = 0;
+      while (open_id < 0 && waited < 300) begin
+        @(posedge clk);
+        waited++;
+        for (int slot = 0; slot < 8; slot++) begin
+          if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
+            open_id = slot;
+          end
+        end
+      end
+      if (open_id < 0) begin
+        fail("the fill never reached its last beat, so the case was not reached");
+      end else begin
+        taken_before = stray_beats_taken;
+        for (int id = 0; id < 8; id++) begin
+          if (id != open_id) begin
+            stray_beat_queue.push_back('{id, 2'(2 + id % 2), 1'(id % 2), 0});
+          end
+        end
+        while (stray_beats_taken - taken_before < 7 && waited < 600) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (stray_beats_taken - taken_before != 7) begin
+          fail($sformatf("%0d of 7 stray beats taken, so the case was not reached", stray_beats_taken - taken_before));
+        end
+      end
+      last_beat_at.delete(address);
+      wait_quiet("stray beats with error responses");
+      register_read(REG_STATUS, status);
+      if (status[2] !== 1'b0) begin
+        fail($sformatf("STATUS 0x%08h after stray beats with error responses, AXI_ERROR set", status));
+      end
+      if (last_error_of.exists(address) && last_error_of[address] !== 1'b0) begin
+        fail("the fill that was open during the stray error beats streamed with dsp_error");
+      end
+      if (!stray_case_failed()) begin
+        stray_case_check("stray beats with error responses");
+      end
+      stray_case_end(2);
+    endtask
+
+    // Case 3: a stray beat offered through the walk, taken in the first cycle of axi_rready after a core reset.
+    // The reset falls while bursts are open, one waiting for its last beat and then eight without a beat, and the
+    // memory is reset with the block. The stray beat takes the ID of a burst that was open.
+    task automatic case_stray_after_reset();
+      logic [31:0] address;
+      longint      taken_before;
+      longint      transfers;
+      int          id;
+      int          waited;
+      stray_case_begin(3, "stray beat in the first cycle after a core reset");
+      for (int round = 0; round < 2 && !stray_case_failed(); round++) begin
+        stall_expected = 1;
+        id = -1;
+        waited = 0;
+        if (round == 0) begin
+          address = fresh_address();
+          last_beat_at[address] = cycle + 100000;
+          draw(address);
+          while (id < 0 && waited < 300) begin
+            @(posedge clk);
+            waited++;
+            for (int slot = 0; slot < 8; slot++) begin
+              if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
+                id = slot;
+              end
+            end
+          end
+        end else begin
+          r_hold_all = 1;
+          transfers = ar_transfers;
+          for (int index = 0; index < 8; index++) begin
+            draw(fresh_address(index * 7 + 1));
+          end
+          while (ar_transfers - transfers < 8 && waited < 300) begin
+            @(posedge clk);
+            waited++;
+          end
+          id = (ar_transfers - transfers == 8) ? int'(random_range(7)) : -1;
+        end
+        if (id < 0) begin
+          fail("the bursts to be cut by the core reset were not open, so the case was not reached");
+          break;
+        end
+        core_reset_pulse(3 + round);
+        r_hold_all = 0;
+        stall_expected = 0;
+        taken_before = stray_beats_taken;
+        stray_beat_queue.push_back('{id, 2'(round * 2), 1'b0, 0});
+        wait_walk("stray beat after a core reset");
+        wait_stray_taken(taken_before, "stray beat after a core reset");
+        if (last_stray_cycle != first_rready_after_reset) begin
+          fail($sformatf("stray beat of ID %0d taken in cycle %0d, axi_rready first high in cycle %0d", id,
+                         last_stray_cycle, first_rready_after_reset));
+        end
+        $display("[%0t] stray beat case 3: ID %0d taken in cycle %0d, the first cycle of axi_rready after the reset",
+                 $time, id, last_stray_cycle);
+        repeat (12) @(posedge ring_clk);
+        if (!stray_case_failed()) begin
+          stray_case_check("stray beat after a core reset");
+        end
+      end
+      stray_case_end(3);
+    endtask
+
+    // Send one access to STATUS at an even ring cycle, with a stray beat a given number of clk cycles after its slot
+    task automatic status_access_with_stray(logic [1:0] op, logic [31:0] data, int offset, output logic [31:0] result);
+      int     serial;
+      longint taken_before;
+      longint planned;
+      serial = ring_enqueue(op, REG_STATUS, data, ((ring_cycle + 3) / 2) * 2);
+      while (!sent_core_cycle.exists(serial)) begin
+        @(posedge clk);
+      end
+      planned = sent_core_cycle[serial] + longint'(offset);
+      taken_before = stray_beats_taken;
+      stray_beat_queue.push_back('{-1, 2'd0, 1'(random32()), planned});
+      ring_wait(serial, "STATUS access against a stray beat");
+      wait_stray_taken(taken_before, "STATUS access against a stray beat");
+      if (last_stray_cycle != planned) begin
+        fail($sformatf("stray beat taken in cycle %0d, planned for %0d", last_stray_cycle, planned));
+      end
+      result = ring_results[serial].data;
+    endtask
+
+    // Case 4: a read and a clearing write of STATUS at the same phase, each against a stray beat at a swept offset.
+    // The read and the write act in the same cycle of their access, so a beat that the read has not seen must be
+    // kept by the write.
+    task automatic case_stray_clearing_write();
+      logic [31:0] value;
+      bit          read_set[int];
+      bit          write_kept[int];
+      int          background;
+      int          seen[4];
+      stray_case_begin(4, "STATUS[3] written 1 in the cycle of a stray beat");
+      background = ring_background_percent;
+      ring_background_percent = 0;
+      seen = '{0, 0, 0, 0};
+      for (int offset = 4; offset <= 30 && !stray_case_failed(); offset++) begin
+        status_access_with_stray(OP_READ, 32'd0, offset, value);
+        read_set[offset] = value[3];
+        model.stray_beat = 1;
+        register_expect(REG_STATUS, model.status_value(), $sformatf("offset %0d, after the stray beat", offset));
+        register_write(REG_STATUS, 32'h8);
+        model.stray_beat = 0;
+        status_access_with_stray(OP_WRITE, 32'h8, offset, value);
+        register_read(REG_STATUS, value);
+        write_kept[offset] = value[3];
+        if (!read_set[offset] && !write_kept[offset]) begin
+          fail($sformatf("offset %0d: the read did not see the stray beat, and the clearing write lost it", offset));
+        end
+        seen[{read_set[offset], write_kept[offset]}]++;
+        model.stray_beat = value[3];
+        register_write(REG_STATUS, 32'h8);
+        model.stray_beat = 0;
+      end
+      if (!stray_case_failed()) begin
+        $display("[%0t] stray beat case 4: read saw the beat at %0d offsets, the write kept it at %0d", $time,
+                 seen[2] + seen[3], seen[1] + seen[3]);
+        if (seen[2] == 0 || seen[1] == 0) begin
+          fail("the sweep did not reach both a beat cleared by the write and one after the read, so the case was not reached");
+        end
+        for (int offset = 5; offset <= 30; offset++) begin
+          if (write_kept[offset - 1] && !write_kept[offset]) begin
+            fail($sformatf("the clearing write kept the beat at offset %0d but not at %0d", offset - 1, offset));
+          end
+        end
+      end
+      ring_background_percent = background;
+      if (!stray_case_failed()) begin
+        stray_case_check("clearing write against stray beats");
+      end
+      stray_case_end(4);
+    endtask
+
+    // Case 5: a beat with a busy slot's ID one, two and three cycles after the slot's last beat. The program is
+    // fetched by a hint, which enters no queue, so a hit can read bank 3 in a swept cycle near the last fill write.
+    task automatic stray_after_last_trial(int gap, int hit_offset, bit final_beat, logic [31:0] resident);
+      logic [31:0] address;
+      longint      taken_before;
+      longint      hit_cycle;
+      longint      last_planned;
+      int          id;
+      int          waited;
+      string       trial;
+      trial = $sformatf("beat %0d cycles after the last beat%s", gap,
+                        hit_offset >= 0 ? $sformatf(", bank 3 read %0d cycles after the last beat", hit_offset) : "");
+      $display("[%0t] stray beat case 5: %s", $time, trial);
+      spc_model::failure_context = {"stray beat case 5: ", trial, ": "};
+      address = fresh_address();
+      last_beat_at[address] = cycle + 100000;
+      hint(address);
+      id = -1;
+      waited = 0;
+      while (id < 0 && waited < 300) begin
+        @(posedge clk);
+        waited++;
+        for (int slot = 0; slot < 8; slot++) begin
+          if (bursts[slot].busy && bursts[slot].address == address && bursts[slot].beat == 4) begin
+            id = slot;
+          end
+        end
+      end
+      if (id < 0) begin
+        fail("the hinted fill never reached its last beat, so the case was not reached");
+        return;
+      end
+      stray_after_last_id = id;
+      stray_after_last_gap = gap;
+      stray_after_last_final = final_beat;
+      taken_before = stray_beats_taken;
+      if (hit_offset >= 0) begin
+        hit_cycle = cycle + 4;
+        draw(resident, hit_cycle - 1);
+        last_planned = hit_cycle + 6 - longint'(hit_offset);
+      end else begin
+        hit_cycle = -1;
+        last_planned = cycle + 3;
+      end
+      last_beat_at[address] = last_planned;
+      wait_stray_taken(taken_before, $sformatf("beat %0d cycles after the last beat", gap), 100);
+      if (last_beat_cycle != last_planned || last_stray_cycle != last_planned + longint'(gap)) begin
+        fail($sformatf("last beat in cycle %0d and stray beat in cycle %0d, planned %0d and %0d, so the case was not reached",
+                       last_beat_cycle, last_stray_cycle, last_planned, last_planned + longint'(gap)));
+      end
+      if (hit_cycle >= 0 && last_accept_cycle_of[resident] != hit_cycle) begin
+        fail($sformatf("the hit transferred in cycle %0d, planned %0d, so the case was not reached",
+                       last_accept_cycle_of[resident], hit_cycle));
+      end
+      last_beat_at.delete(address);
+      wait_quiet("beat after the last beat");
+      draw(address);
+      wait_quiet("draw of the hinted program");
+      expect_version(address, 0, "draw of the hinted program");
+    endtask
+
+    // Every trial runs, each after a core reset if the one before it failed, so that the log shows which of them
+    // a wrong design fails
+    task automatic case_stray_after_last_beat();
+      logic [31:0] resident;
+      int          gaps[$];
+      int          offsets[$];
+      int          trial_failures;
+      stray_case_begin(5, "beats with a busy slot's ID in the three cycles after its last beat");
+      gaps = '{1, 2, 3, 3, 3, 3, 3};
+      offsets = '{-1, -1, 0, 1, 2, 3, 4};
+      foreach (gaps[index]) begin
+        trial_failures = failures;
+        resident = fresh_address();
+        draw(resident);
+        wait_quiet("resident program");
+        stray_after_last_trial(gaps[index], offsets[index], 1'(gaps[index] == 2), resident);
+        if (failures != trial_failures) begin
+          $display("[%0t] stray beat case 5: trial failed, core reset before the next trial", $time);
+          release_retires();
+          core_reset_pulse(4);
+          wait_walk("core reset after a failed trial");
+          repeat (12) @(posedge ring_clk);
+        end
+      end
+      spc_model::failure_context = "stray beat case 5: ";
+      if (!stray_case_failed()) begin
+        stray_case_check("beats after the last beat");
+      end
+      stray_case_end(5);
+    endtask
+
+    // Case 6: a beat with the slot's ID in the cycle of its AR transfer
+    task automatic case_stray_in_ar_cycle();
+      logic [31:0] address;
+      longint      taken_before;
+      int          id;
+      int          waited;
+      stray_case_begin(6, "beat with a slot's ID in the cycle of its AR transfer");
+      for (int round = 0; round < 3 && !stray_case_failed(); round++) begin
+        address = fresh_address();
+        arready_block = 1;
+        draw(address);
+        waited = 0;
+        while (!(axi_arvalid === 1'b1 && axi_araddr[39:8] == address) && waited < 100) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (waited >= 100) begin
+          fail("the miss never raised axi_arvalid, so the case was not reached");
+          break;
+        end
+        id = int'(axi_arid);
+        wait_cycles(round);
+        taken_before = stray_beats_taken;
+        stray_with_ar = 1;
+        stray_beat_queue.push_back('{id, 2'd0, 1'b0, 0});
+        wait_stray_taken(taken_before, "beat in the AR cycle");
+        stray_with_ar = 0;
+        arready_block = 0;
+        if (last_stray_cycle != last_ar_cycle || !fetch_count_of.exists(address)) begin
+          fail($sformatf("stray beat of ID %0d in cycle %0d and AR transfer in cycle %0d, so the case was not reached",
+                         id, last_stray_cycle, last_ar_cycle));
+        end
+        wait_quiet("beat in the AR cycle");
+        expect_version(address, 0, "beat in the AR cycle");
+      end
+      if (!stray_case_failed()) begin
+        stray_case_check("beats in the AR cycle");
+      end
+      stray_case_end(6);
+    endtask
+
+    // Case 7: a beat with the slot's ID while its axi_arvalid waits for axi_arready
+    task automatic case_stray_while_ar_waits();
+      logic [31:0] address;
+      longint      taken_before;
+      int          id;
+      int          waited;
+      stray_case_begin(7, "beat with a slot's ID while its axi_arvalid waits");
+      for (int round = 0; round < 3 && !stray_case_failed(); round++) begin
+        address = fresh_address();
+        arready_block = 1;
+        draw(address);
+        waited = 0;
+        while (!(axi_arvalid === 1'b1 && axi_araddr[39:8] == address) && waited < 100) begin
+          @(posedge clk);
+          waited++;
+        end
+        if (waited >= 100) begin
+          fail("the miss never raised axi_arvalid, so the case was not reached");
+          break;
+        end
+        id = int'(axi_arid);
+        wait_cycles(round);
+        taken_before = stray_beats_taken;
+        stray_beat_queue.push_back('{id, 2'(round), 1'(round % 2), 0});
+        wait_stray_taken(taken_before, "beat while axi_arvalid waits");
+        if (fetch_count_of.exists(address) || axi_arvalid !== 1'b1) begin
+          fail("the AR transferred before the stray beat, so the case was not reached");
+        end
+        wait_cycles(2 + round);
+        arready_block = 0;
+        wait_quiet("beat while axi_arvalid waits");
+        expect_version(address, 0, "beat while axi_arvalid waits");
+      end
+      if (!stray_case_failed()) begin
+        stray_case_check("beats while axi_arvalid waits");
+      end
+      stray_case_end(7);
+    endtask
+
   endclass
 
   //--------------------------------------------------------------------------
