// Upload start and draw of one program in one cycle

`timescale 1ns/1ps

module spc_upload_handle_tb;

  spc_case_bench bench ();

  // Kinds of the handle that follows in cycle U + 1
  typedef enum int {
    SECOND_SAME,
    SECOND_CACHED,
    SECOND_SAME_SET,
    SECOND_OTHER_SET
  } second_kind_t;

  int next_tag = 0;
  int scenarios = 0;
  int second_next_cycle = 0;

  function automatic logic [31:0] fresh_address(int set);
    next_tag++;
    return {26'(26'h31000 + next_tag * 97), 6'(set)};
  endfunction

  function automatic string kind_name(second_kind_t kind);
    case (kind)
      SECOND_SAME: return "X again";
      SECOND_CACHED: return "a cached program of X's set";
      SECOND_SAME_SET: return "an uncached program of X's set";
      default: return "an uncached program of another set";
    endcase
  endfunction

  task automatic run_scenario(int number, bit x_cached, second_kind_t kind, int ack_delay, bit train);
    logic [31:0] x;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] handles[$];
    int          upload_cycle;
    int          second_cycle;
    int          taken;
    int          ack_cycle;
    int          draws_before;
    int          bursts_before;
    int          x_bursts_before;
    int          second_bursts_before;
    int          third_bursts_before;
    int          programs_before;
    int          x_bursts;
    int          index;
    logic [7:0]  second_entry_before;
    logic [7:0]  x_entry;
    string       offsets;

    // Pick the programs
    // Each scenario takes two sets of its own, so that no way of them has to be evicted
    x = fresh_address((number * 2) % 64);
    case (kind)
      SECOND_SAME: second = x;
      SECOND_CACHED, SECOND_SAME_SET: second = fresh_address((number * 2) % 64);
      default: second = fresh_address((number * 2 + 1) % 64);
    endcase
    third = fresh_address((number * 2 + 1) % 64);
    handles = '{x, second};
    if (train) begin
      handles.push_back(x);
      handles.push_back(third);
    end
    bench.scenario = $sformatf("scenario %0d", number);
    $display("[cycle %0d] scenario %0d: X 0x%08h00 %s, then %s%s, acknowledgement offered from U + %0d",
             bench.cycle, number, x, x_cached ? "cached" : "not cached", kind_name(kind),
             train ? ", X and an uncached program of a third set" : "", ack_delay);

    // Cache the programs that the scenario needs beforehand
    if (x_cached) begin
      bench.draw(x);
    end
    if (kind == SECOND_CACHED) begin
      bench.draw(second);
    end
    bench.wait_quiet("set-up");
    second_entry_before = bench.last_entry_of(second);
    bench.take_snapshot();
    draws_before = bench.accepted_draws.size();
    bursts_before = bench.bursts.size();
    x_bursts_before = bench.burst_count(x);
    second_bursts_before = bench.burst_count(second);
    third_bursts_before = bench.burst_count(third);
    programs_before = bench.programs_done;

    // Every draw of X from cycle U on must get the uploaded program
    bench.require(x, 1);

    // Transfer the upload start and the draw of X in one cycle U
    bench.next_cycle();
    while (!(bench.hdl_ready === 1'b1 && bench.upl_req_ready === 1'b1)) begin
      bench.next_cycle();
    end
    bench.set_handle(1, x);
    bench.set_upload(1, x);
    upload_cycle = bench.cycle;
    bench.acknowledge(x, upload_cycle + ack_delay);

    // Offer the second handle from cycle U + 1, and in a train each further handle from the cycle after it
    bench.next_cycle();
    bench.set_upload(0, '0);
    bench.offer_draw(second, second_cycle);
    for (int next = 2; next < handles.size(); next++) begin
      bench.next_cycle();
      bench.offer_draw(handles[next], taken);
    end
    bench.next_cycle();
    bench.set_handle(0, '0);
    bench.wait_quiet("collision");
    ack_cycle = bench.upload_ack_of(x);
    offsets = "";
    for (int position = draws_before + 1; position < bench.accepted_draws.size(); position++) begin
      offsets = {offsets, " ", bench.from_upload(bench.accepted_draws[position].accepted, upload_cycle)};
    end
    $display("[cycle %0d]   U = %0d, later handles taken in%s, acknowledgement in %s", bench.cycle, upload_cycle,
             offsets, bench.from_upload(ack_cycle, upload_cycle));
    if (second_cycle == upload_cycle + 1) begin
      second_next_cycle++;
    end

    // Every handle taken once, in the order offered, and one program for each
    if (bench.accepted_draws.size() != draws_before + handles.size()) begin
      bench.fail($sformatf("%0d draws taken, %0d offered", bench.accepted_draws.size() - draws_before,
                           handles.size()));
    end else begin
      if (bench.accepted_draws[draws_before].accepted != upload_cycle) begin
        bench.fail("the draw of X was not taken in the cycle of the upload start");
      end
      foreach (handles[position]) begin
        if (bench.accepted_draws[draws_before + position].address != handles[position]) begin
          bench.fail($sformatf("draw %0d of the scenario taken out of order", position));
        end
      end
    end
    if (bench.upload_start_of(x) != upload_cycle) begin
      bench.fail("the upload start was not taken in cycle U");
    end
    if (bench.programs_done != programs_before + handles.size()) begin
      bench.fail($sformatf("%0d programs left for %0d draws", bench.programs_done - programs_before,
                           handles.size()));
    end

    // One burst of X, issued after the acknowledgement
    x_bursts = bench.burst_count(x) - x_bursts_before;
    if (x_bursts != 1) begin
      bench.fail($sformatf("%0d bursts of X, expected one for the draws from cycle U", x_bursts));
    end else begin
      index = bench.burst_index(x, x_bursts_before);
      if (ack_cycle < 0 || bench.bursts[index].raised <= ack_cycle) begin
        bench.fail($sformatf("the burst of X was raised in cycle %0d, not after the acknowledgement in cycle %0d",
                             bench.bursts[index].raised, ack_cycle));
      end
    end

    // Every draw of X from one entry, the other programs read only if they were not cached
    x_entry = bench.done_entries[programs_before];
    foreach (handles[position]) begin
      if (handles[position] == x && programs_before + position < bench.done_entries.size() &&
          bench.done_entries[programs_before + position] !== x_entry) begin
        bench.fail($sformatf("draws of X left from entries %0d and %0d", x_entry,
                             bench.done_entries[programs_before + position]));
      end
    end
    if (train && bench.burst_count(third) != third_bursts_before + 1) begin
      bench.fail($sformatf("%0d bursts of the uncached third program, expected 1",
                           bench.burst_count(third) - third_bursts_before));
    end
    if (kind == SECOND_CACHED) begin
      if (bench.burst_count(second) != second_bursts_before) begin
        bench.fail("the cached second program was fetched again");
      end
      if (bench.done_entries[programs_before + 1] !== second_entry_before) begin
        bench.fail($sformatf("the cached second program left from entry %0d, it was cached in entry %0d",
                             bench.done_entries[programs_before + 1], second_entry_before));
      end
    end else if (kind != SECOND_SAME && bench.burst_count(second) != second_bursts_before + 1) begin
      bench.fail($sformatf("%0d bursts of the uncached second program, expected 1",
                           bench.burst_count(second) - second_bursts_before));
    end
    bench.expect_counters(bench.bursts.size() - bursts_before, 0, 1, handles.size());

    // Draw X again: it hits the entry of the new program
    bench.draw(x);
    bench.wait_quiet("draw after the acknowledgement");
    if (bench.burst_count(x) != x_bursts_before + x_bursts) begin
      bench.fail("X missed after its new program had been fetched");
    end
    if (bench.last_entry_of(x) !== x_entry) begin
      bench.fail($sformatf("X hit entry %0d after the acknowledgement, its new program is in entry %0d",
                           bench.last_entry_of(x), x_entry));
    end
    scenarios++;
  endtask

  initial begin
    int number;
    bench.reset_block();
    number = 0;
    for (int train = 0; train < 2; train++) begin
      for (int ack_delay = 1; ack_delay <= 12; ack_delay += 11) begin
        for (int cached = 0; cached < 2; cached++) begin
          for (int kind = SECOND_SAME; kind <= SECOND_OTHER_SET; kind++) begin
            run_scenario(number, 1'(cached), second_kind_t'(kind), ack_delay, 1'(train));
            number++;
          end
        end
      end
    end
    bench.scenario = "end";

    // The collision of the review row needs the second handle in cycle U + 1
    if (second_next_cycle == 0) begin
      bench.fail("no second handle transferred in cycle U + 1, so the collision was not reached");
    end
    bench.finish("upload and handle in one cycle",
                 $sformatf("%0d scenarios, %0d with the second handle in cycle U + 1, %0d programs checked",
                           scenarios, second_next_cycle, bench.programs_done));
  end

endmodule
