  // COMMON STEPS

  // With the table invalid the FIFO fills and holds exactly 512 events.
  task automatic wait_fifo_full(int expected, int limit_cycles);
    longint start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      quiet = (evt_valid && !evt_ready) ? quiet + 1 : 0;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("event port never back-pressured (%0d events taken)", accepted_count));
        return;
      end
    end
    if (expected >= 0 && accepted_count != expected)
      fail($sformatf("event port stopped after %0d events, expected the FIFO depth %0d", accepted_count, expected));
  endtask

  task automatic check_counters(int since, string what);
    expect_reg(0, REG_EVENT_COUNT, 32'hFFFFFFFF, accepted_count - since, {what, ", top EVENT_COUNT"});
    for (int p = 0; p < 4; p++)
      expect_reg(1 + p, REG_EVENT_COUNT, 32'hFFFFFFFF, board.kept_between(since, accepted_count),
                 {what, ", partition EVENT_COUNT"});
  endtask

  task automatic report_event_port();
    $display("evt_ready low in %0d of %0d cycles with an event offered", evt_blocked_cycles, evt_offered_cycles);
  endtask

  // The event offered through a reset must be taken within four cycles of the reset's end plus the two
  // synchronizer cycles.
  task automatic expect_first_event(int taken_before);
    repeat (7)
      @(posedge clk);
    if (accepted_count == taken_before)
      fail("the event offered in the first cycle after rst_n rose was not taken within 7 cycles");
  endtask

  // WORKLOAD

  task automatic test_workload();
    int prefix_end;
    int first;
    real per_event;
    load_case("workload");
    power_up();
    source_repeat(1);
    configure(0);
    load_table();
    wait_fifo_full(512, 20000);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);

    // steady state with the FIFO full
    wait_accepted(accepted_count + 64, 5000);
    first = accepted_count;
    wait_accepted(first + 400, 20000);
    if (accepted_count >= first + 400) begin
      per_event = real'(accepted_cycle[first + 399] - accepted_cycle[first - 1]) / 400.0;
      $display("FIGURE cycles_per_event %0.2f", per_event);
    end

    // two drains under full-rate traffic, the second with long drn_ready stalls
    drain("drain 1", 0, 40000, prefix_end);
    wait_accepted(accepted_count + 300, 20000);
    drain("drain 2", 2, 90000, prefix_end);
    wait_accepted(accepted_count + 200, 20000);

    // every accepted event lands in exactly one image
    source_stop();
    wait_fifo_empty(20000);
    drain("final drain", 1, 60000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("final drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));
    check_counters(0, "workload");
    expect_reg(0, REG_DROP_COUNT, 32'hFFFFFFFF, 0, "DROP_COUNT");
    report_event_port();
    $display("drn_ready low in %0d cycles with a beat waiting", drn_stall_cycles);
  endtask

  // COLLISIONS

  task automatic test_collisions();
    int prefix_end;
    int pairs;
    int saturation_end;
    int saturated_low;
    int saturated_high;
    load_case("collisions");
    pairs = 0;
    while (pairs < record_count && record_sets[pairs] == 0)
      pairs++;
    saturation_end = pairs;
    while (saturation_end < record_count && record_sets[saturation_end] == 1)
      saturation_end++;
    power_up();
    configure(0);
    load_table();

    // the pairs wait in the FIFO, so they run back to back
    source_start(0, pairs, 1);
    wait_accepted(pairs, 5000);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_fifo_empty(20000);
    drain("collision pairs", 1, 40000, prefix_end);
    if (prefix_end != pairs)
      fail($sformatf("collision drain holds %0d of %0d events", prefix_end, pairs));

    // saturation under a tight kernel
    configure(1);
    repeat (64)
      @(posedge ring_clk);
    source_start(pairs, saturation_end, 1);
    wait_accepted(saturation_end, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("saturation", 0, 40000, prefix_end);
    if (prefix_end != saturation_end)
      fail($sformatf("saturation drain holds %0d of %0d events", prefix_end, saturation_end));
    saturated_low = 0;
    saturated_high = 0;
    for (int v = 0; v < VOXELS; v++)
      if (board.drained[v] == 16'hFFFF) begin
        if (v % 2 == 0)
          saturated_low++;
        else
          saturated_high++;
      end
    $display("saturated voxels: %0d in low halves, %0d in high halves", saturated_low, saturated_high);
    if (saturated_low == 0 || saturated_high == 0)
      fail("the saturation events did not reach 0xFFFF in both halves of a word");

    // lines along y with a slightly negative Ayy between lines along x, buffered back to back
    configure(2);
    repeat (64)
      @(posedge ring_clk);
    source_start(saturation_end, record_count, 1);
    wait_accepted(record_count, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("negative Ayy", 1, 40000, prefix_end);
    if (prefix_end != record_count)
      fail($sformatf("negative Ayy drain holds %0d of %0d events", prefix_end, record_count));
    check_counters(0, "collisions");
  endtask

  // CREDITS

  task automatic test_credits();
    int prefix_end;
    int part;
    int late_part;
    logic [31:0] status;
    load_case("credits");
    part = 1 + seed % 3;
    late_part = (part + 2) % 4;
    power_up();
    configure(0);
    load_table();
    source_repeat(1);
    wait_fifo_full(512, 20000);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);

    // back to back with a full FIFO, then right after a drain
    wait_accepted(accepted_count + 150, 10000);
    drain("drain with a full FIFO", 0, 40000, prefix_end);
    wait_accepted(accepted_count + 100, 10000);

    // one partition held in reset under traffic
    reg_write(0, REG_CONTROL, 32'h1 << part);
    board.part_was_reset[part] = 1;
    repeat (300)
      @(posedge clk);
    read_status(0, status);
    if (status[21:18] != 4'h1 << part)
      fail($sformatf("STATUS.PART_RESET reads %x with partition %0d held", status[21:18], part));
    expect_reg(0, REG_CONTROL, 32'hF, 32'h1 << part, "CONTROL");
    reg_write(0, REG_CONTROL, 32'h0);
    wait_accepted(accepted_count + 150, 10000);
    drain("drain after a partition reset", 1, 40000, prefix_end);

    // a partition reset asked for during a drain waits for its end
    wait_accepted(accepted_count + 60, 10000);
    fork
      drain("drain with a partition reset pending", 0, 40000, prefix_end);
      begin
        repeat (2000)
          @(posedge clk);
        reg_write(0, REG_CONTROL, 32'h1 << late_part);
        repeat (200)
          @(posedge clk);
        read_status(0, status);
        if (status[21:18] != 4'h0)
          fail($sformatf("STATUS.PART_RESET reads %x during a drain", status[21:18]));
      end
    join
    board.part_was_reset[late_part] = 1;
    repeat (300)
      @(posedge clk);
    read_status(0, status);
    if (status[21:18] != 4'h1 << late_part)
      fail($sformatf("STATUS.PART_RESET reads %x after the drain with partition %0d asked for", status[21:18],
                     late_part));
    reg_write(0, REG_CONTROL, 32'h0);
    wait_accepted(accepted_count + 120, 10000);

    source_stop();
    wait_fifo_empty(20000);
    drain("final drain", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("final drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));
    expect_reg(0, REG_EVENT_COUNT, 32'hFFFFFFFF, accepted_count, "credits, top EVENT_COUNT");
    report_event_port();
  endtask

  // RESETS

  task automatic test_resets();
    int prefix_end;
    int taken_before;
    int since;
    int count_before;
    int count_after;
    logic [31:0] data;
    load_case("resets");
    power_up();
    configure(0);
    load_table();
    source_repeat(1);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(700, 30000);

    // core reset alone under traffic, at its minimum length, with a kernel write the last one taken
    reg_write(0, REG_KER_A, 32'h0C00);
    repeat (24)
      @(posedge ring_clk);
    @(posedge clk);
    #(0.01 * $urandom_range(50, 950));
    taken_before = accepted_count;
    core_reset(20.0);
    since = board.base[0];
    expect_first_event(since);

    // reads return a copy up to 16 ring cycles old
    repeat (24)
      @(posedge ring_clk);
    expect_reg(0, REG_TABLE_ADDR, 32'h1FF, 32'h0, "TABLE_ADDR after a core reset");
    expect_reg(0, REG_STATUS, 32'h47, 32'h0, "STATUS after a core reset");
    expect_reg(0, REG_DROP_COUNT, 32'hFFFFFFFF, 32'h0, "DROP_COUNT after a core reset");
    expect_reg(0, REG_KER_A, 32'hFFFF, 32'h1000, "KER_A after a core reset");
    expect_reg(0, REG_KER_B, 32'hFFFF, 32'h0100, "KER_B after a core reset");
    expect_reg(0, REG_THRESHOLD, 32'hFF, 32'h03, "THRESHOLD after a core reset");
    $display("core reset after %0d events; events from %0d on are kept", taken_before, since);
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(accepted_count + 200, 20000);

    // ring reset alone, with a read in flight, then a write at the first cycle a frame may be taken
    begin
      bit reader_done;
      reader_done = 0;
      fork
        begin
          bit ok;
          ring.read(0, REG_ID, data, ok);
          reader_done = 1;
        end
      join_none
      #(0.01 * $urandom_range(0, 40000));
      ring_reset(80.0);
      reg_write(0, REG_TABLE_ADDR, 32'h0AA);
      wait (reader_done);
    end
    repeat (24)
      @(posedge ring_clk);
    expect_reg(0, REG_TABLE_ADDR, 32'h1FF, 32'h0AA, "write at the first frame after a ring reset");
    check_ids();
    expect_reg(0, REG_STATUS, 32'h40, 32'h40, "TABLE_VALID after a ring reset");
    wait_accepted(accepted_count + 200, 20000);

    // core reset in the middle of a drain stream
    drain_expected = 1;
    drain_done = 0;
    drain_beats = 0;
    drn_mode = 1;
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
    begin
      longint start;
      int cut;
      start = cycle;
      cut = $urandom_range(500, 6000);
      while (drain_beats < cut && cycle - start < 60000)
        @(posedge clk);
      if (drain_beats < cut)
        fail("drain never reached the beat at which the reset was to cut it");
    end
    #(0.01 * $urandom_range(50, 950));
    $display("core reset at drain beat %0d", drain_beats);
    core_reset(20.0 + 0.01 * $urandom_range(0, 500));
    since = board.base[0];
    expect_first_event(since);
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(accepted_count + 150, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("drain after the resets", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));
    check_counters(since, "after the resets");

    // Events complete during a long ring reset, so the first read after it may give zero or the new count,
    // never the count from before the reset.
    count_before = board.kept_between(since, accepted_count);
    fork
      ring_reset(3000.0 * clk_period);
    join_none
    repeat (100)
      @(posedge clk);
    source_end = source_next + 16;
    wait_accepted(accepted_count + 16, 2000);
    source_stop();
    wait (ring_rst_n);
    ring.wait_ring_ready();
    reg_read(1, REG_EVENT_COUNT, data);
    count_after = board.kept_between(since, accepted_count);
    $display("partition 0 EVENT_COUNT %0d before a long ring reset, %0d after it, first read %0d", count_before,
             count_after, data);
    if (count_after == count_before)
      fail("no kept event completed during the long ring reset");
    if (data != 0 && data != count_after)
      fail($sformatf("first read after a long ring reset: partition 0 EVENT_COUNT %0d, expected 0 or %0d",
                     data, count_after));
    repeat (24)
      @(posedge ring_clk);
    check_counters(since, "after a long ring reset");
  endtask

  // A ring write with a reset in each clk cycle of its transfer into the core. kind 0 core, 1 ring, 2 both.
  task automatic sweep_write(int kind, int steps, output string outcomes);
    logic [31:0] taken_before;
    logic [31:0] value_after;
    outcomes = "";
    reg_read(0, REG_TABLE_ADDR, taken_before);
    for (int step = 0; step < steps; step++) begin
      real offset;
      offset = (step - 4) * clk_period + 0.01 * $urandom_range(0, 999) * clk_period / 10.0;
      fork
        reg_write(0, REG_TABLE_DATA, 32'h3C3C_0000 | step);
        begin
          @(negedge ring_clk);
          #(5.5 * ring_period + offset);
          case (kind)
            0: core_reset(20.0);
            1: ring_reset(80.0);
            default: fork
              core_reset(20.0);
              ring_reset(80.0);
            join
          endcase
        end
      join
      ring.wait_ring_ready();
      repeat (30)
        @(posedge ring_clk);
      reg_read(0, REG_TABLE_ADDR, value_after);
      if (kind == 1) begin
        if (value_after[8:0] == taken_before[8:0])
          outcomes = {outcomes, "-"};
        else if (value_after[8:0] == 9'(taken_before[8:0] + 1))
          outcomes = {outcomes, "w"};
        else begin
          outcomes = {outcomes, "x"};
          fail($sformatf("ring reset at %0.1f ns from byte 5: TABLE_ADDR went from %0d to %0d", offset,
                         taken_before[8:0], value_after[8:0]));
        end
      end else begin
        if (value_after[8:0] == 0)
          outcomes = {outcomes, "0"};
        else if (value_after[8:0] == 1)
          outcomes = {outcomes, "1"};
        else begin
          outcomes = {outcomes, "x"};
          fail($sformatf("core reset at %0.1f ns from byte 5: TABLE_ADDR is %0d, expected 0 or 1", offset,
                         value_after[8:0]));
        end
      end
      taken_before = value_after;
    end
  endtask

  task automatic test_reset_sweep();
    string outcomes;
    int prefix_end;
    int since;
    load_case("resets");
    power_up();

    // core reset: a write not yet taken is taken after it, so early resets give 1 and late ones 0
    sweep_write(0, 44, outcomes);
    $display("core reset sweep (1 taken after the reset, 0 before): %s", outcomes);
    for (int i = 1; i < outcomes.len(); i++)
      if (outcomes[i - 1] == "0" && outcomes[i] == "1")
        fail("core reset sweep: a later reset lost a write that an earlier one let through");
    if (outcomes[0] != "1")
      fail("core reset before byte 5 was taken: the write was lost");

    // ring reset: early resets lose the write, late ones leave it done
    sweep_write(1, 44, outcomes);
    $display("ring reset sweep (w written, - lost): %s", outcomes);
    for (int i = 1; i < outcomes.len(); i++)
      if (outcomes[i - 1] == "w" && outcomes[i] == "-")
        fail("ring reset sweep: a later reset lost a write that an earlier one let through");
    if (outcomes[outcomes.len() - 1] != "w")
      fail("ring reset long after the write still lost it");

    sweep_write(2, 44, outcomes);
    $display("sweep with both resets together: %s", outcomes);
    check_ids();

    // both resets at minimum length from random states, alone and together
    since = 0;
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    source_repeat(1);
    for (int round = 0; round < 6; round++) begin
      int kind;
      bit reader_done;
      real skew;
      kind = round % 3;
      source_mode = $urandom_range(0, 2);
      drn_mode = $urandom_range(0, 2);
      repeat ($urandom_range(100, 1500))
        @(posedge clk);
      reader_done = 0;
      fork
        begin
          bit ok;
          logic [31:0] data;
          repeat ($urandom_range(0, 3))
            @(posedge ring_clk);
          ring.read($urandom_range(0, 4), REG_STATUS, data, ok);
          reader_done = 1;
        end
      join_none
      #(0.01 * $urandom_range(0, 30000));
      skew = 0.01 * $urandom_range(0, 12000) - 60.0;
      case (kind)
        0: core_reset(20.0);
        1: ring_reset(80.0);
        default: fork
          ring_reset(80.0);
          begin
            if (skew > 0)
              #(skew);
            core_reset(20.0);
          end
        join
      endcase
      if (kind != 1) begin
        since = board.base[0];
        if (evt_valid)
          expect_first_event(since);
      end
      wait (reader_done);
      ring.wait_ring_ready();
      $display("round %0d: %s reset, source mode %0d", round, kind == 0 ? "core" : kind == 1 ? "ring" : "both",
               source_mode);
      check_ids();
      if (kind != 1) begin
        expect_reg(0, REG_STATUS, 32'h47, 32'h0, "STATUS after a core reset");
        configure(0);
        load_table();
        reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
      end else begin
        expect_reg(0, REG_STATUS, 32'h40, 32'h40, "TABLE_VALID after a ring reset");
      end
      source_mode = 1;
    end
    drn_mode = 0;
    wait_accepted(accepted_count + 100, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("drain after the reset rounds", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));
    check_counters(since, "after the reset rounds");
  endtask

  // BIST

  task automatic test_bist();
    int prefix_end;
    int taken_before;
    int value_after;
    realtime start;
    realtime ready_again;
    logic [31:0] status;
    logic [31:0] discarded;
    logic [31:0] completed;
    logic [31:0] drops;
    bit done [5];
    int remaining;
    int fault;
    logic [18:0] expected_pass;
    load_case("bist");

    // A fault run names the one macro (0 to 2 at the top, then four per partition) whose pass bit must fall.
    fault = -1;
    void'($value$plusargs("bist_fault=%d", fault));
    expected_pass = '1;
    if (fault >= 0)
      expected_pass[fault] = 1'b0;
    power_up();
    configure(0);
    load_table();
    source_repeat(1);
    wait_fifo_full(512, 20000);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(accepted_count + 100, 10000);

    // start from the ring in mid-traffic
    ring.broadcast_write(REG_COMMAND, COMMAND_BIST);
    start = ring.header_time;
    taken_before = accepted_count;
    ready_again = 0;
    fork
      begin
        repeat (16)
          @(posedge ring_clk);
        taken_before = accepted_count;
        while (accepted_count == taken_before)
          @(posedge clk);
        ready_again = $realtime;
      end
    join_none

    for (int h = 0; h < 5; h++)
      done[h] = 0;
    remaining = 5;
    while (remaining > 0 && ($realtime - start) < 100000.0 * clk_period) begin
      for (int h = 0; h < 5; h++)
        if (!done[h]) begin
          read_status(h, status);
          if (status[1] && status[2])
            fail($sformatf("station %0d shows BIST_DONE during its first run: STATUS %08x", h, status));
          if (status[2] && !status[1]) begin
            done[h] = 1;
            remaining--;
            if (h == 0 && status[5:3] != expected_pass[2:0])
              fail($sformatf("top pass bits FIFO0 %0d FIFO1 %0d TABLE %0d", status[3], status[4], status[5]));
            if (h == 0 && status[6])
              fail("TABLE_VALID still set after BIST");
            if (h > 0 && status[6:3] != expected_pass[4 * h - 1 +: 4])
              fail($sformatf("partition %0d bank pass bits %04b", h - 1, status[6:3]));
          end
        end
    end
    if (remaining > 0)
      fail($sformatf("BIST not done on %0d stations", remaining));
    $display("FIGURE bist_cycles %0d", longint'((ring.last_return_time - start) / clk_period));
    if (fault >= 0)
      return;
    if (ready_again == 0 || ready_again - start < 5000.0 * clk_period)
      fail($sformatf("an event was taken %0.0f ns after the BIST command", ready_again - start));
    value_after = taken_before;
    reg_read(0, REG_DISCARD_COUNT, discarded);
    reg_read(1, REG_EVENT_COUNT, completed);
    reg_read(0, REG_DROP_COUNT, drops);
    $display("BIST: %0d events taken before it, %0d completed, %0d discarded, %0d dropped; intake resumed after %0.0f cycles",
             taken_before, completed, discarded[15:0], drops[15:0] + drops[31:16], (ready_again - start) / clk_period);
    if (completed + discarded[15:0] + drops[15:0] + drops[31:16] != taken_before)
      fail($sformatf("%0d completed, %0d discarded and %0d dropped events do not add up to the %0d taken before BIST",
                     completed, discarded[15:0], drops[15:0] + drops[31:16], taken_before));
    board.restart_at(taken_before);

    // table reloaded, then events into the empty image
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(accepted_count + 150, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("drain after BIST", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));

    // writes to the read-only EVENT_COUNT start nothing
    for (int h = 0; h < 5; h++)
      reg_write(h, REG_EVENT_COUNT, 32'hFFFFFFFF);
    repeat (64)
      @(posedge ring_clk);
    expect_reg(0, REG_EVENT_COUNT, 32'hFFFFFFFF, accepted_count, "top EVENT_COUNT after a write to it");

    // the results hold after the image has been written and read again
    for (int h = 0; h < 5; h++) begin
      read_status(h, status);
      if (status[1:0] != 2'b00)
        fail($sformatf("station %0d busy after a write to EVENT_COUNT: STATUS %08x", h, status));
      if (!status[2])
        fail($sformatf("station %0d lost BIST_DONE after events and a drain", h));
      if (h == 0 && status[5:3] != 3'b111)
        fail($sformatf("top pass bits %03b after events and a drain", status[5:3]));
      if (h > 0 && status[6:3] != 4'b1111)
        fail($sformatf("partition %0d pass bits %04b after events and a drain", h - 1, status[6:3]));
    end
  endtask

  // REQUESTS THAT MEET

  // Polls one station until its BIST has ended, and returns the header time of the first read that shows it.
  task automatic wait_bist_done(int hop, realtime limit, output realtime seen);
    logic [31:0] status;
    seen = 0;
    while ($realtime < limit) begin
      read_status(hop, status);
      if (status[2] && !status[1]) begin
        seen = ring.header_time;
        return;
      end
    end
    fail($sformatf("station %0d never finished its BIST", hop));
  endtask

  task automatic start_drain(int ready_mode);
    drn_mode = ready_mode;
    drain_expected = 1;
    drain_done = 0;
    drain_beats = 0;
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
  endtask

  task automatic finish_drain(string label, int limit_cycles, output int prefix_end);
    longint start;
    start = cycle;
    while (!drain_done && cycle - start < limit_cycles)
      @(posedge clk);
    drn_mode = 0;
    prefix_end = -1;
    if (!drain_done) begin
      fail($sformatf("%s: %0d of %0d beats", label, drain_beats, DRAIN_BEATS));
      return;
    end
    prefix_end = board.check_image(label);
    drain_expected = 0;
  endtask

  task automatic test_overlap();
    int prefix_end;
    realtime start;
    realtime done_seen;
    realtime busy_seen;
    longint bist_length;
    logic [31:0] status;
    load_case("bist");
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);

    // partition 0 alone in BIST from idle, with events arriving once it runs
    ring.write(1, REG_COMMAND, COMMAND_BIST);
    start = ring.header_time;
    repeat (40)
      @(posedge ring_clk);
    source_repeat(1);
    busy_seen = 0;
    while ($realtime - start < 2000.0 * clk_period) begin
      read_status(1, status);
      if (status[2])
        fail($sformatf("partition 0 shows BIST_DONE during its first run: STATUS %08x", status));
      if (status[1])
        busy_seen = ring.header_time;
    end
    if (busy_seen == 0)
      fail("partition 0 never showed BIST_BUSY after its own BIST command");

    // a drain asked for meanwhile waits for the end of that BIST
    start_drain(0);
    wait_bist_done(1, start + 30000.0 * clk_period, done_seen);
    bist_length = longint'((done_seen - start) / clk_period);
    $display("FIGURE part_bist_cycles %0d", bist_length);
    if (bist_length < 10 * 1024 || bist_length > 10 * 1024 + 1000)
      fail($sformatf("partition BIST done %0d cycles after its command, expected ten operations a word", bist_length));
    if (drain_beats > 0 && real'(drain_first_cycle) * clk_period < done_seen - 100.0 * ring_period)
      fail("the drain began before the partition's BIST ended");

    // a second DRAIN during the stream is ignored
    while (!drain_done && drain_beats < 3000 && $realtime - start < 60000.0 * clk_period)
      @(posedge clk);
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
    finish_drain("drain during a partition's BIST", 40000, prefix_end);
    repeat (4000)
      @(posedge clk);
    source_stop();
    wait_fifo_empty(20000);

    // BIST while partition 0 is held in reset waits for its release
    reg_write(0, REG_CONTROL, 32'h1);
    repeat (64)
      @(posedge ring_clk);
    ring.broadcast_write(REG_COMMAND, COMMAND_BIST);
    start = ring.header_time;
    repeat (100)
      @(posedge ring_clk);
    wait_bist_done(2, start + 30000.0 * clk_period, done_seen);
    expect_reg(0, REG_STATUS, 32'h2, 32'h2, "top BIST waiting for a partition in reset");
    reg_write(0, REG_CONTROL, 32'h0);

    // a second BIST during the run is ignored
    repeat (3000)
      @(posedge clk);
    ring.broadcast_write(REG_COMMAND, COMMAND_BIST);
    for (int h = 0; h < 2; h++) begin
      wait_bist_done(h, $realtime + 40000.0 * clk_period, done_seen);
      read_status(h, status);
      if ((h == 0 && status[5:3] != 3'b111) || (h == 1 && status[6:3] != 4'hF))
        fail($sformatf("station %0d pass bits wrong after a BIST that waited: STATUS %08x", h, status));
    end
    repeat (3000)
      @(posedge clk);
    for (int h = 0; h < 5; h++) begin
      read_status(h, status);
      if (status[1])
        fail($sformatf("station %0d runs a BIST again after the second command", h));
    end

    // events into the empty image
    board.restart_at(accepted_count);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    source_repeat(1);
    wait_accepted(accepted_count + 150, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("final drain", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("final drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));
  endtask

  // CRYSTAL TABLE

  task automatic test_table();
    int prefix_end;
    int half;
    int window_first;
    int window_last;
    int first;
    int last;
    int zero_length;
    bit outside_ok;
    logic [31:0] drops;
    load_case("table");
    half = record_count / 2;
    board.alternate_offset = half;
    window_first = half - 190;
    window_last = half - 30;
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_TABLE_ADDR, setup[3]);

    // all events wait in the FIFO, so they run back to back from TABLE_VALID on
    source_start(0, half, 1);
    wait_accepted(half, 5000);
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    repeat ((window_first + window_last) / 2 * 16 - 40)
      @(posedge clk);
    reg_write(0, REG_TABLE_DATA, setup[4]);
    wait_fifo_empty(20000);

    drain_expected = 1;
    drain_done = 0;
    drain_beats = 0;
    drn_mode = 1;
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
    while (!drain_done && drain_beats < DRAIN_BEATS && cycle < 400000)
      @(posedge clk);
    drain_expected = 0;
    if (!drain_done)
      fail("table drain did not finish");
    board.check_split("table", first, last);
    if (first >= 0 && (last < window_first || first > window_last))
      fail($sformatf("the table write took effect at event %0d to %0d, outside events %0d to %0d around it",
                     first, last, window_first, window_last));

    // drop counters for some split inside the matching range
    reg_read(0, REG_DROP_COUNT, drops);
    zero_length = board.code_count(0, half, DROP_ZERO_LENGTH, 0);
    if (drops[15:0] != zero_length)
      fail($sformatf("DROP_COUNT.ZERO_LENGTH %0d, expected %0d", drops[15:0], zero_length));
    outside_ok = 0;
    for (int t = (first < 0 ? 0 : first); t <= (last < 0 ? half : last); t++)
      if (board.code_count(0, t, DROP_OUTSIDE, 0) + board.code_count(t, half, DROP_OUTSIDE, half) == drops[31:16])
        outside_ok = 1;
    if (!outside_ok)
      fail($sformatf("DROP_COUNT.OUTSIDE %0d fits no split of the events", drops[31:16]));
    $display("drops: %0d zero-length, %0d outside", drops[15:0], drops[31:16]);
    expect_reg(0, REG_EVENT_COUNT, 32'hFFFFFFFF, half, "table, top EVENT_COUNT");
    for (int p = 0; p < 4; p++) begin
      logic [31:0] completed;
      bit fits;
      reg_read(1 + p, REG_EVENT_COUNT, completed);
      fits = 0;
      for (int t = (first < 0 ? 0 : first); t <= (last < 0 ? half : last); t++)
        if (board.code_count(0, t, KEPT, 0) + board.code_count(t, half, KEPT, half) == completed)
          fits = 1;
      if (!fits)
        fail($sformatf("partition %0d EVENT_COUNT %0d fits no split of the events", p, completed));
    end
    table_rewrites(half);
  endtask

  // Every entry is written again with its own value while events run back to back from a full FIFO. A random
  // gap before each write, and a ring clock that is not exactly four clk periods, move the cycle at which the
  // table takes the data through every phase of an event's two reads. Writes every 32 clk cycles at exactly
  // four clk periods a ring cycle would keep one phase.
  task automatic table_rewrites(int half);
    int start;
    int first;
    int last;
    int writes;
    longint stop_cycle;
    if (ring_period == 4.0 * clk_period) begin
      ring_period = 4.0 * clk_period * 1.0025;
      $display("ring_clk moved to %0.3f ns", ring_period);
    end
    start = board.base[0];
    source_start(0, half, 1);
    wait_accepted(start + 32, 5000);
    stop_cycle = cycle + (half - 16) * 16;
    writes = 0;
    while (cycle < stop_cycle) begin
      int entry;
      entry = writes % crystal_count;
      if (entry == 0)
        reg_write(0, REG_TABLE_ADDR, 32'h0);
      repeat ($urandom_range(0, 15))
        @(posedge clk);
      reg_write(0, REG_TABLE_DATA, (entry == setup[3]) ? setup[4] : crystals[entry]);
      writes++;
    end
    wait_fifo_empty(20000);

    drain_expected = 1;
    drain_done = 0;
    drain_beats = 0;
    drn_mode = 1;
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
    stop_cycle = cycle + 40000;
    while (!drain_done && drain_beats < DRAIN_BEATS && cycle < stop_cycle)
      @(posedge clk);
    drain_expected = 0;
    if (!drain_done) begin
      fail("table rewrites: drain did not finish");
      return;
    end
    $display("table rewrites: %0d entry writes while events %0d to %0d ran", writes, start, accepted_count - 1);
    board.check_split("table rewrites", first, last);
    if (first != start)
      fail($sformatf("table rewrites: the image is not that of the new table for events %0d to %0d", start,
                     accepted_count - 1));
  endtask

  // DROP COUNTERS

  // One outside event of the table case, offered again and again, takes DROP_COUNT.OUTSIDE to 0xFFFF and holds
  // it there. The descriptor unit takes one event per 16 cycles, so this run is about a million cycles.
  task automatic test_drop_count();
    int outside_event;
    int total;
    logic [31:0] drops;
    load_case("table");
    outside_event = -1;
    for (int r = record_count / 2 - 1; r >= 0; r--)
      if (codes[r] == DROP_OUTSIDE)
        outside_event = r;
    if (outside_event < 0) begin
      fail("the table case has no outside event");
      return;
    end
    events[0] = events[outside_event];
    codes[0] = DROP_OUTSIDE;
    board.codes[0] = DROP_OUTSIDE;
    record_count = 1;
    total = 65535 + 5;
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    source_repeat(1);
    source_end = total;
    wait_accepted(total, 20 * total);
    source_stop();
    wait_fifo_empty(20000);
    reg_read(0, REG_DROP_COUNT, drops);
    $display("%0d outside events taken: DROP_COUNT.OUTSIDE %0d, ZERO_LENGTH %0d", accepted_count, drops[31:16],
             drops[15:0]);
    if (drops != 32'hFFFF_0000)
      fail($sformatf("DROP_COUNT %08x after %0d outside events, expected ffff0000", drops, accepted_count));
    check_counters(0, "drop counters");
  endtask

  // BIST against a drain, PART_RESET against BIST, and a drain against a partition's own BIST

  // Events completed by partition 0, discarded at BIST entry and dropped by the top since the last core reset.
  task automatic read_fates(output int completed, output int discarded, output int dropped);
    logic [31:0] data;
    reg_read(1, REG_EVENT_COUNT, data);
    completed = int'(data);
    reg_read(0, REG_DISCARD_COUNT, data);
    discarded = int'(data[15:0]);
    reg_read(0, REG_DROP_COUNT, data);
    dropped = int'(data[15:0]) + int'(data[31:16]);
  endtask

  task automatic expect_bist_passed(int hop, realtime limit, string what, output realtime seen);
    logic [31:0] status;
    wait_bist_done(hop, limit, seen);
    read_status(hop, status);
    if ((hop == 0 && status[5:3] != 3'b111) || (hop > 0 && status[6:3] != 4'hF))
      fail($sformatf("%s: station %0d pass bits wrong, STATUS %08x", what, hop, status));
  endtask

  task automatic test_bist_order();
    int prefix_end;
    int taken_before;
    int taken_after;
    int completed [2];
    int discarded [2];
    int dropped [2];
    realtime start;
    realtime top_done;
    realtime applied_seen;
    realtime done_seen;
    logic [31:0] status;
    load_case("bist");
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    source_repeat(1);
    wait_accepted(accepted_count + 300, 20000);
    repeat (3000)
      @(posedge clk);

    // BIST sent during a drain: every beat arrives and the image holds exactly the events broadcast before it
    start_drain(1);
    while (!drain_done && drain_beats < 2000)
      @(posedge clk);
    ring.broadcast_write(REG_COMMAND, COMMAND_BIST);
    start = ring.header_time;
    repeat (16)
      @(posedge ring_clk);
    taken_before = accepted_count;
    source_end = source_next;
    finish_drain("drain with a BIST waiting", 90000, prefix_end);
    for (int h = 0; h < 5; h++)
      expect_bist_passed(h, start + 60000.0 * clk_period, "BIST after a drain", done_seen);

    // the events broadcast before the drain are completed, the rest are dropped or discarded
    read_fates(completed[0], discarded[0], dropped[0]);
    if (prefix_end >= 0)
      for (int p = 0; p < 4; p++)
        expect_reg(1 + p, REG_EVENT_COUNT, 32'hFFFFFFFF, board.kept_between(0, prefix_end),
                   "BIST during a drain, partition EVENT_COUNT");
    $display("BIST during a drain: %0d events taken, %0d completed, %0d discarded, %0d dropped", taken_before,
             completed[0], discarded[0], dropped[0]);
    if (completed[0] + discarded[0] + dropped[0] != taken_before)
      fail($sformatf("BIST during a drain: %0d completed, %0d discarded and %0d dropped events are not the %0d taken",
                     completed[0], discarded[0], dropped[0], taken_before));

    // the image is empty after BIST
    source_stop();
    board.restart_at(accepted_count);
    drain("drain right after BIST", 1, 40000, prefix_end);

    // a partition reset asked for during the top's BIST waits for its end and then cuts partition 2's march
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    source_repeat(1);
    wait_accepted(accepted_count + 100, 10000);
    ring.broadcast_write(REG_COMMAND, COMMAND_BIST);
    start = ring.header_time;
    repeat (16)
      @(posedge ring_clk);
    taken_after = accepted_count;
    repeat (2000)
      @(posedge clk);
    expect_reg(0, REG_STATUS, 32'h6, 32'h2, "top BIST when PART_RESET is written");
    expect_reg(3, REG_STATUS, 32'h6, 32'h2, "partition 2 BIST when PART_RESET is written");
    reg_write(0, REG_CONTROL, 32'h4);
    top_done = 0;
    applied_seen = 0;
    while (applied_seen == 0 && $realtime - start < 30000.0 * clk_period) begin
      read_status(0, status);
      if (status[2] && !status[1] && top_done == 0) begin
        top_done = ring.header_time;
        if (status[5:3] != 3'b111)
          fail($sformatf("top pass bits %03b with a partition reset waiting", status[5:3]));
      end
      if (status[21:18] != 4'h0) begin
        applied_seen = ring.header_time;
        if (status[1] || top_done == 0)
          fail($sformatf("PART_RESET applied during the top's BIST: STATUS %08x", status));
        else if (applied_seen - top_done > 100.0 * ring_period)
          fail($sformatf("PART_RESET applied %0.0f cycles after the top's BIST ended",
                         (applied_seen - top_done) / clk_period));
        if (status[21:18] != 4'h4)
          fail($sformatf("STATUS.PART_RESET reads %x, expected partition 2", status[21:18]));
      end
    end
    if (applied_seen == 0)
      fail("PART_RESET never applied after the top's BIST");
    expect_reg(1, REG_STATUS, 32'h6, 32'h2, "partition 0 BIST when PART_RESET is applied");
    for (int h = 1; h < 5; h++)
      if (h != 3)
        expect_bist_passed(h, start + 60000.0 * clk_period, "BIST beside a partition reset", done_seen);
    expect_reg(3, REG_STATUS, 32'h7E, 32'h0, "partition 2 held in reset during its march");
    reg_write(0, REG_CONTROL, 32'h0);
    repeat (2000)
      @(posedge clk);
    expect_reg(0, REG_STATUS, 32'h3C0000, 32'h0, "PART_RESET released");
    expect_reg(3, REG_STATUS, 32'hFF, 32'h0, "partition 2 after its release");
    expect_reg(3, REG_EVENT_COUNT, 32'hFFFFFFFF, 32'h0, "partition 2 EVENT_COUNT after its reset");
    read_fates(completed[1], discarded[1], dropped[1]);
    $display("BIST under traffic: %0d events taken, %0d completed, %0d discarded, %0d dropped",
             taken_after - taken_before, completed[1] - completed[0], discarded[1] - discarded[0],
             dropped[1] - dropped[0]);
    if (completed[1] - completed[0] + discarded[1] - discarded[0] + dropped[1] - dropped[0] != taken_after - taken_before)
      fail($sformatf("BIST under traffic: %0d completed, %0d discarded and %0d dropped events are not the %0d taken",
                     completed[1] - completed[0], discarded[1] - discarded[0], dropped[1] - dropped[0],
                     taken_after - taken_before));

    // the cleared partition takes events with the others
    board.restart_at(taken_after);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    wait_accepted(accepted_count + 150, 20000);
    source_stop();
    wait_fifo_empty(20000);
    drain("drain after the partition reset", 1, 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail($sformatf("drain holds events up to %0d of %0d accepted", prefix_end, accepted_count));

    // ring writes to partitions held in reset are taken after the release, and a drain waits for their BIST
    reg_write(0, REG_CONTROL, 32'h9);
    repeat (64)
      @(posedge ring_clk);
    reg_write(1, REG_COMMAND, COMMAND_BIST);
    reg_write(4, REG_COMMAND, COMMAND_BIST);
    repeat (64)
      @(posedge ring_clk);
    expect_reg(1, REG_STATUS, 32'h7E, 32'h0, "partition 0 held in reset with a BIST command waiting");
    reg_write(0, REG_CONTROL, 32'h0);
    start = ring.header_time;
    repeat (3000)
      @(posedge clk);
    board.restart_at(accepted_count);
    start_drain(0);
    expect_bist_passed(1, start + 30000.0 * clk_period, "BIST written during a partition reset", done_seen);
    expect_bist_passed(4, start + 30000.0 * clk_period, "BIST written during a partition reset", applied_seen);
    finish_drain("drain during the BIST of partitions 0 and 3", 40000, prefix_end);
    if (prefix_end != accepted_count)
      fail("the image is not empty after the BIST of partitions 0 and 3");
    if (drain_beats > 0 && real'(drain_first_cycle) * clk_period < done_seen - 100.0 * ring_period)
      fail($sformatf("the drain began %0.0f cycles before partition 0's BIST ended",
                     (done_seen - real'(drain_first_cycle) * clk_period) / clk_period));
  endtask

  // PARTITION RESET AGAINST A DRAIN

  task automatic wait_part_reset(logic [3:0] expected, string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(0, status);
      if (status[21:18] == expected)
        return;
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS.PART_RESET reads %x, expected %x", what, status[21:18], expected));
        return;
      end
    end
  endtask

  // Events into the image, then one partition held in reset and a drain sent while it is held (idle_cycles
  // below zero) or that many ring cycles after CONTROL = 0. The drain must hold every event in the other
  // partitions and nothing in the released one.
  task automatic drain_beside_release(int part, int idle_cycles, int events);
    string label;
    int prefix_end;
    logic [31:0] status;
    if (idle_cycles < 0)
      label = $sformatf("drain sent while u_part%0d is held in reset", part);
    else
      label = $sformatf("drain sent %0d ring cycles after u_part%0d's release", idle_cycles, part);
    source_start(source_next, source_next + events, 1);
    wait_accepted(accepted_count + events, 10000);
    wait_fifo_empty(20000);

    reg_write(0, REG_CONTROL, 32'h1 << part);
    wait_part_reset(4'h1 << part, label);
    board.part_was_reset[part] = 1;
    board.base[part] = accepted_count;
    if (idle_cycles < 0) begin
      start_drain(0);
      repeat (64)
        @(posedge ring_clk);
      expect_reg(0, REG_STATUS, 32'h1, 32'h1, {label, ", DRAIN_BUSY"});
      if (drain_beats != 0)
        fail($sformatf("%s: %0d beats before the release", label, drain_beats));
      reg_write(0, REG_CONTROL, 32'h0);
    end else begin
      reg_write(0, REG_CONTROL, 32'h0);
      repeat (idle_cycles)
        @(negedge ring_clk);
      start_drain(0);
    end
    finish_drain(label, 20000, prefix_end);

    // a stalled drain is cleared by a core reset, so that the next case starts clean
    if (prefix_end < 0) begin
      read_status(0, status);
      $display("%s: STATUS %08x after the stall", label, status);
      core_reset(20.0);
      configure(0);
      load_table();
      reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    end else if (prefix_end != accepted_count) begin
      fail($sformatf("%s: the image holds events up to %0d of %0d accepted", label, prefix_end, accepted_count));
    end
    repeat (32)
      @(posedge ring_clk);
    expect_reg(0, REG_STATUS, 32'h3C0001, 32'h0, {label, ", STATUS after the drain"});
  endtask

  task automatic test_drain_release();
    load_case("credits");
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    for (int part = 0; part < 4; part++)
      drain_beside_release(part, -1, 60);
    for (int part = 0; part < 4; part++)
      drain_beside_release((part + 2) % 4, part, 60);

    // A drain held through a core reset reaches the core as the partitions leave their reset, and drains
    // the cleared image.
    source_start(source_next, source_next + 60, 1);
    wait_accepted(accepted_count + 60, 10000);
    wait_fifo_empty(20000);
    core_reset_start();
    repeat (4)
      @(posedge ring_clk);
    start_drain(0);
    #(0.01 * $urandom_range(200, 500) * clk_period);
    rst_n = 1;
    begin
      int prefix_end;
      finish_drain("drain held through a core reset", 40000, prefix_end);
    end
  endtask

  // KERNEL REGISTERS UNDER TRAFFIC

  // Writes one kernel register while paced events flow. Returns the window of events at which the write can
  // take effect: events taken 512 cycles before its header have left the descriptor unit, and events taken
  // after it has reached the core (8 ring cycles from byte 5) must use the new value.
  task automatic timed_write(logic [7:0] address, logic [31:0] value, output int low, output int high);
    longint write_cycle;
    write_cycle = cycle;
    low = board.base[0];
    while (low < accepted_count && accepted_cycle[low] < write_cycle - 512)
      low++;
    reg_write(0, address, value);
    repeat (8)
      @(posedge ring_clk);
    high = accepted_count;
  endtask

  // Each round writes the new value of KER_A or KER_B and later the old one back while events flow, then
  // drains. The image must equal the events with the new value from some event k1 up to some event k2 and
  // the old value elsewhere.
  task automatic test_kernel_write();
    int per_set;
    int rounds;
    int switched;
    int unfit;
    load_case("kernel");
    per_set = record_count / set_count;

    // A ring clock of exactly four clk periods would land every write on one of four slot phases.
    if (ring_period == 4.0 * clk_period) begin
      ring_period = 4.0 * clk_period * 1.0025;
      $display("ring_clk moved to %0.3f ns", ring_period);
    end
    rounds = 20;
    void'($value$plusargs("rounds=%d", rounds));
    power_up();
    configure(0);
    load_table();
    reg_write(0, REG_COMMAND, COMMAND_TABLE_VALID);
    repeat (1200)
      @(posedge clk);
    switched = 0;
    unfit = 0;

    for (int round = 0; round < rounds; round++) begin
      int set;
      int first;
      int low [2];
      int high [2];
      int switch_first;
      int switch_second;
      int field;
      logic [7:0] address;
      string name;
      string label;
      set = 1 + round % 2;
      field = set - 1;
      address = REG_KER_A + field;
      name = (set == 1) ? "KER_A" : "KER_B";
      first = (round * 32) % (per_set - 64);
      label = $sformatf("kernel round %0d (%s %04x and back)", round, name, setup[8 + 3 * set + field]);
      board.alternate_offset = set * per_set;

      // one event per 17 cycles, so the FIFO stays empty and nearly every slot holds an event
      source_gap = 17;
      source_start(first, first + 64, 3);
      repeat ($urandom_range(100, 300))
        @(posedge clk);
      timed_write(address, setup[8 + 3 * set + field], low[0], high[0]);
      repeat ($urandom_range(300, 500))
        @(posedge clk);
      timed_write(address, setup[8 + field], low[1], high[1]);
      wait_accepted(board.base[0] + 64, 5000);
      wait_fifo_empty(20000);

      drain_expected = 1;
      drain_done = 0;
      drain_beats = 0;
      drn_mode = 0;
      reg_write(0, REG_COMMAND, COMMAND_DRAIN);
      begin
        longint start;
        start = cycle;
        while (!drain_done && cycle - start < 40000)
          @(posedge clk);
      end
      drain_expected = 0;
      if (!drain_done) begin
        fail($sformatf("%s: %0d of %0d beats", label, drain_beats, DRAIN_BEATS));
        return;
      end
      board.check_switches(label, name, low[0], high[0], low[1], high[1], switch_first, switch_second);
      if (switch_first < 0)
        unfit++;
      else if (switch_first > board.base[0] - 64 && switch_second > switch_first + 1 && switch_second < board.base[0])
        switched++;
    end
    $display("kernel rounds: %0d of %0d switched and switched back between events of the round, %0d fit no switch",
             switched, rounds, unfit);
  endtask

  // RING WRITES AROUND A CORE RESET

  // rst_n falls, a write to the station is held, and a second write to the same station follows with its
  // byte 5 taken by the station offset clk cycles after rst_n rises. rst_n rises at least two clk cycles
  // after the held frame, and idle ring cycles go between the frames when the offset needs them.
  // must_take is set when the station takes that byte after the second ring_clk edge after the core
  // leaves reset, core_edges clk edges after rst_n rises.
  task automatic writes_around_release(int hop, logic [7:0] held_address, logic [31:0] held_data,
                                       logic [7:0] address, logic [31:0] data, real offset, int core_edges,
                                       output bit must_take);
    int idle;
    real release_delay;
    realtime byte_time;
    realtime ready_time;
    core_reset_start();
    repeat (4)
      @(posedge ring_clk);
    idle = 0;
    while ((14.5 + idle + hop) * ring_period - offset * clk_period < (7.0 + hop) * ring_period + 2.0 * clk_period)
      idle++;
    release_delay = (14.5 + idle + hop) * ring_period - offset * clk_period;

    // the first header goes out one ring cycle after this edge, and each station delays the frame by one
    // ring cycle, so the station takes the second frame's byte 5 14.5 + idle + hop ring cycles after it
    @(negedge ring_clk);
    byte_time = $realtime + (14.5 + idle + hop) * ring_period;
    fork
      begin
        ring.write(hop, held_address, held_data);
        repeat (idle)
          @(negedge ring_clk);
        ring.write(hop, address, data);
      end
      begin
        #(release_delay);
        rst_n = 1;
        repeat (core_edges)
          @(posedge clk);
        repeat (2)
          @(posedge ring_clk);
        ready_time = $realtime;
      end
    join
    must_take = (byte_time > ready_time + 0.25 * ring_period);
    repeat (32)
      @(posedge ring_clk);
  endtask

  task automatic test_ring_after_reset();
    int part_hop;
    int steps;
    int taken;
    power_up();
    part_hop = 1 + seed % 4;
    steps = 33;

    // a second write during the reset is dropped
    core_reset_start();
    repeat (4)
      @(posedge ring_clk);
    reg_write(0, REG_KER_A, 32'h1A5A);
    reg_write(0, REG_KER_B, 32'h0A5A);
    repeat (12)
      @(posedge ring_clk);
    rst_n = 1;
    repeat (32)
      @(posedge ring_clk);
    expect_reg(0, REG_KER_A, 32'hFFFF, 32'h1A5A, "write held through a core reset");
    expect_reg(0, REG_KER_B, 32'hFFFF, 32'h0100, "second write during a core reset, which is dropped");

    // THE TOP'S STATION
    // KER_A is held and KER_B follows from 8 clk cycles after the release, in steps of 3/32 of a ring
    // cycle. Both values change at every step, so a held write replaced by an older one shows.
    taken = 0;
    for (int step = 0; step < steps; step++) begin
      real offset;
      bit must_take;
      logic [31:0] data;
      offset = 8.0 + 0.375 * step + 0.00375 * $urandom_range(0, 99);
      writes_around_release(0, REG_KER_A, 32'h1A00 + step, REG_KER_B, 32'h0200 + step, offset, 2, must_take);
      expect_reg(0, REG_KER_A, 32'hFFFF, 32'h1A00 + step, $sformatf("KER_A held through a core reset, step %0d", step));
      reg_read(0, REG_KER_B, data);
      if (data[15:0] == 16'h0200 + step)
        taken++;
      else if (must_take)
        fail($sformatf("KER_B with byte 5 %0.2f clk cycles after rst_n rose, after the core left reset: reads %04x",
                       offset, data[15:0]));
      else if (data[15:0] != 16'h0100)
        fail($sformatf("KER_B with byte 5 %0.2f clk cycles after rst_n rose: reads %04x, neither taken nor dropped",
                       offset, data[15:0]));
    end
    $display("top station: %0d of %0d writes after a held one taken", taken, steps);

    // A PARTITION'S STATION
    // COMMAND is held with an ignored bit and BIST follows, so a dropped write leaves BIST idle. A
    // partition's rst_n comes from a top register, so its core leaves reset three clk edges later than
    // the top. After each of these, two more resets hold BIST while the ignored bit follows in the part
    // of the handshake where the station keeps it waiting, so the second one holds BIST with the
    // ignored bit in the waiting register.
    taken = 0;
    for (int step = 0; step < steps; step++) begin
      real offset;
      bit must_take;
      logic [31:0] data;
      offset = 8.0 + 0.375 * step + 0.00375 * $urandom_range(0, 99);
      writes_around_release(part_hop, REG_COMMAND, 32'h1, REG_COMMAND, COMMAND_BIST, offset, 5, must_take);
      read_status(part_hop, data);
      if (data[1])
        taken++;
      else if (must_take)
        fail($sformatf("BIST with byte 5 %0.2f clk cycles after rst_n rose, after the core left reset, did not start",
                       offset));
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        offset = 16.0 + 0.01 * $urandom_range(0, 100);
        writes_around_release(part_hop, REG_COMMAND, COMMAND_BIST, REG_COMMAND, 32'h1, offset, 5, must_take);
        expect_reg(part_hop, REG_STATUS, 32'h2, 32'h2,
                   $sformatf("BIST held through a core reset, step %0d.%0d", step, repeat_count));
      end
    end
    $display("partition %0d station: %0d of %0d writes after a held one taken", part_hop, taken, steps);

    // a table load right after a reset that held a write
    core_reset_start();
    repeat (4)
      @(posedge ring_clk);
    @(negedge ring_clk);
    fork
      begin
        reg_write(0, REG_KER_A, 32'h1B00);
        reg_write(0, REG_TABLE_ADDR, 32'h040);
        for (int c = 0; c < 3; c++)
          reg_write(0, REG_TABLE_DATA, 32'h0010_0000 * c);
      end
      begin
        #(7.0 * ring_period + 0.01 * $urandom_range(200, 500) * clk_period);
        rst_n = 1;
      end
    join
    repeat (32)
      @(posedge ring_clk);
    expect_reg(0, REG_KER_A, 32'hFFFF, 32'h1B00, "write held before a table load");
    expect_reg(0, REG_TABLE_ADDR, 32'h1FF, 32'h043, "TABLE_ADDR after a table load right after a core reset");

    // a core reset clears any BIST left running
    core_reset(20.0);
    ring.wait_ring_ready();
    repeat (32)
      @(posedge ring_clk);
    check_ids();
  endtask

  // IDENTITY IN RESET

  task automatic test_ids_in_reset();
    power_up();
    repeat (32)
      @(posedge ring_clk);
    check_ids();
    reg_write(0, REG_CONTROL, 32'hF);
    wait_part_reset(4'hF, "PART_RESET = 1111");
    check_ids(" with PART_RESET = 1111");
    reg_write(0, REG_CONTROL, 32'h0);
    wait_part_reset(4'h0, "PART_RESET = 0000");

    core_reset_start();
    repeat (4)
      @(posedge ring_clk);
    check_ids(" during a core reset");
    rst_n = 1;
    repeat (32)
      @(posedge ring_clk);
    check_ids(" after a core reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "collisions": test_collisions();
      "credits": begin
        test_credits();
        test_drain_release();
      end
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "bist": test_bist();
      "table": test_table();
      "overlap": test_overlap();
      "bist_order": test_bist_order();
      "drop_count": test_drop_count();
      "kernel_write": test_kernel_write();
      "ring_after_reset": begin
        test_ids_in_reset();
        test_ring_after_reset();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
