// Upload start against a fetch allocation of one program

`timescale 1ns/1ps

module spc_upload_fetch_tb;

  spc_case_bench bench ();

  // Handle offsets from the upload start; a miss allocates its fetch slot in its cycle 3, so the allocation
  // falls between U - 5 and U + 6
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 3;
  localparam int ACK_DELAY = 20;

  // axi_arready from the upload start on
  typedef enum int {
    ARREADY_OPEN,
    ARREADY_HELD,
    ARREADY_LATE
  } arready_mode_t;

  int next_tag = 0;
  int scenarios = 0;
  int refetched = 0;
  int waited = 0;

  function automatic logic [31:0] fresh_address(int set);
    next_tag++;
    return {26'(26'h24000 + next_tag * 131), 6'(set)};
  endfunction

  function automatic string mode_name(arready_mode_t mode);
    case (mode)
      ARREADY_OPEN: return "axi_arready high";
      ARREADY_HELD: return "axi_arready low until U + 6";
      default: return "axi_arready low until two cycles after the acknowledgement";
    endcase
  endfunction

  task automatic wait_until(int target);
    while (bench.cycle < target) begin
      bench.next_cycle();
    end
  endtask

  // Place the draw of X at the offset from the upload start of X; returns both transfer cycles
  task automatic place(logic [31:0] x, int offset, output int upload_cycle, output int draw_cycle);
    bench.next_cycle();
    if (offset < 0) begin
      bench.offer_draw(x, draw_cycle);
      bench.next_cycle();
      bench.set_handle(0, '0);
      wait_until(draw_cycle - offset);
      bench.offer_upload(x, upload_cycle);
      bench.next_cycle();
      bench.set_upload(0, '0);
    end else if (offset == 0) begin
      while (!(bench.hdl_ready === 1'b1 && bench.upl_req_ready === 1'b1)) begin
        bench.next_cycle();
      end
      bench.set_handle(1, x);
      bench.set_upload(1, x);
      upload_cycle = bench.cycle;
      draw_cycle = bench.cycle;
      bench.next_cycle();
      bench.set_handle(0, '0);
      bench.set_upload(0, '0);
    end else begin
      bench.offer_upload(x, upload_cycle);
      bench.next_cycle();
      bench.set_upload(0, '0);
      wait_until(upload_cycle + offset);
      bench.offer_draw(x, draw_cycle);
      bench.next_cycle();
      bench.set_handle(0, '0);
    end
  endtask

  task automatic run_scenario(int number, int offset, arready_mode_t mode);
    logic [31:0] x;
    logic [31:0] warm;
    int          upload_cycle;
    int          draw_cycle;
    int          ack_cycle;
    int          bursts_before;
    int          programs_before;
    int          count;
    int          first;
    int          second;
    bit          offered_early;
    logic [7:0]  x_entry;
    string       raised;

    x = fresh_address((number * 2) % 64);
    warm = fresh_address((number * 2 + 1) % 64);
    bench.scenario = $sformatf("scenario %0d", number);
    $display("[cycle %0d] scenario %0d: draw of X 0x%08h00 in %s, %s", bench.cycle, number, x,
             bench.from_upload(offset, 0), mode_name(mode));

    // Leave another program's address in the lowest fetch slot, which the miss of X takes next
    bench.draw(warm);
    bench.wait_quiet("warm-up");
    bench.take_snapshot();
    bursts_before = bench.bursts.size();
    programs_before = bench.programs_done;

    // Hold the read data until U + 2, so that a burst of X offered by U + 1 ends in cycle U or later
    bench.require(x, 1);
    bench.r_hold = 1;
    bench.arready_level = (mode == ARREADY_OPEN);
    place(x, offset, upload_cycle, draw_cycle);
    bench.acknowledge(x, upload_cycle + ACK_DELAY);
    bench.r_release = upload_cycle + 2;
    bench.r_hold = 0;
    if (draw_cycle - upload_cycle != offset) begin
      bench.fail($sformatf("the draw was taken in %s, not %s, so the case was not reached",
                           bench.from_upload(draw_cycle, upload_cycle), bench.from_upload(offset, 0)));
    end

    // Open axi_arready as the mode gives
    if (mode == ARREADY_HELD) begin
      wait_until(upload_cycle + 6);
      bench.arready_level = 1;
    end else if (mode == ARREADY_LATE) begin
      while (bench.upload_ack_of(x) < 0 && bench.cycle < upload_cycle + 400) begin
        bench.next_cycle();
      end
      bench.wait_cycles(2);
      bench.arready_level = 1;
    end
    bench.wait_quiet("collision");
    bench.arready_level = 1;
    ack_cycle = bench.upload_ack_of(x);
    if (ack_cycle < 0) begin
      bench.fail("the acknowledgement of X never transferred");
    end

    // Sort the bursts of X
    count = bench.burst_count(x);
    first = bench.burst_index(x, 0);
    second = bench.burst_index(x, 1);
    offered_early = count > 0 && bench.bursts[first].raised <= upload_cycle + 1;
    raised = "";
    for (int n = 0; n < count; n++) begin
      raised = {raised, n == 0 ? " " : " and ", bench.from_upload(bench.bursts[bench.burst_index(x, n)].raised,
                                                                  upload_cycle)};
    end
    $display("[cycle %0d]   U = %0d, acknowledgement in %s, %0d bursts of X raised in%s", bench.cycle, upload_cycle,
             bench.from_upload(ack_cycle, upload_cycle), count, count == 0 ? " no cycle" : raised);

    // A burst offered by U + 1 is taken, discarded and issued again with its ID after the acknowledgement
    if (offered_early) begin
      refetched++;
      if (bench.bursts[first].last_beat < upload_cycle) begin
        bench.fail("the first burst of X ended before cycle U, so the case was not reached");
      end
      if (count != 2) begin
        bench.fail($sformatf("%0d bursts of X; one offered by U + 1 must be followed by exactly one refetch", count));
      end else begin
        if (bench.bursts[second].id != bench.bursts[first].id) begin
          bench.fail($sformatf("refetch of X with ID %0d, the first burst had ID %0d", bench.bursts[second].id,
                               bench.bursts[first].id));
        end
        if (bench.bursts[second].raised <= ack_cycle) begin
          bench.fail($sformatf("refetch of X raised in cycle %0d, not after the acknowledgement in cycle %0d",
                               bench.bursts[second].raised, ack_cycle));
        end
      end
    end else begin
      waited++;
      if (count != 1) begin
        bench.fail($sformatf("%0d bursts of X, expected one after the acknowledgement", count));
      end else if (bench.bursts[first].raised <= ack_cycle) begin
        bench.fail($sformatf("burst of X raised in cycle %0d, not after the acknowledgement in cycle %0d",
                             bench.bursts[first].raised, ack_cycle));
      end
    end
    if (bench.programs_done != programs_before + 1) begin
      bench.fail($sformatf("%0d programs left for one draw", bench.programs_done - programs_before));
    end
    bench.expect_counters(bench.bursts.size() - bursts_before, offered_early ? 1 : 0, 1, 1);

    // Draw X again. A way allocated from cycle U on holds the new program and must hit. One allocated before
    // may have been marked stale by the upload lookup, so the draw may miss and fetch once more.
    x_entry = bench.last_entry_of(x);
    bench.draw(x);
    bench.wait_quiet("draw after the fill");
    if (bench.burst_count(x) == count) begin
      if (bench.last_entry_of(x) !== x_entry) begin
        bench.fail($sformatf("X hit entry %0d, its new program was streamed from entry %0d",
                             bench.last_entry_of(x), x_entry));
      end
      $display("[cycle %0d]   later draw of X hit entry %0d", bench.cycle, x_entry);
    end else if (offset >= 0) begin
      bench.fail($sformatf("a later draw of X missed the way that the draw in %s allocated",
                           bench.from_upload(offset, 0)));
    end else if (bench.burst_count(x) != count + 1) begin
      bench.fail($sformatf("a later draw of X issued %0d bursts", bench.burst_count(x) - count));
    end else begin
      $display("[cycle %0d]   later draw of X missed the way marked stale and took entry %0d", bench.cycle,
               bench.last_entry_of(x));
    end
    scenarios++;
  endtask

  initial begin
    int number;
    bench.reset_block();
    number = 0;
    for (int mode = ARREADY_OPEN; mode <= ARREADY_LATE; mode++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        run_scenario(number, offset, arready_mode_t'(mode));
        number++;
      end
    end
    bench.scenario = "end";

    // Both rows of the interface must have been reached
    if (refetched == 0) begin
      bench.fail("no burst of X was offered by cycle U + 1, so no refetch was reached");
    end
    if (waited == 0) begin
      bench.fail("every burst of X was offered by cycle U + 1, so no held fetch was reached");
    end
    bench.finish("upload and fetch allocation",
                 $sformatf("%0d scenarios, %0d refetched, %0d held until the acknowledgement, %0d programs checked",
                           scenarios, refetched, waited, bench.programs_done));
  end

endmodule
