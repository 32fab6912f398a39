`timescale 1ns / 1ps

module lmr_tb;
  import lmr_tb_pkg::*;

  // CLOCKS AND RESETS
  real clk_period;
  real ring_period;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // PORTS
  logic        evt_valid;
  logic        evt_ready;
  logic [63:0] evt_data;
  logic        drn_valid;
  logic        drn_ready;
  logic [63:0] drn_data;
  logic        drn_last;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic [27:0] scan_out;

  lmr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_data   (drn_data),
    .drn_last   (drn_last),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (28'h0),
    .scan_out   (scan_out)
  );

  lmr_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  string test_name;
  int seed;
  int errors;
  longint cycle;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    powered = 0;
    reset_time = 0;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_period = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    ring_period = 4.0 * clk_period * (1.0 + 0.001 * $urandom_range(0, 6));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
  end

  always begin
    #(clk_period / 2.0);
    clk = ~clk;
  end

  // The ring clock starts at a random phase to the core clock.
  initial begin
    #(0.01 * $urandom_range(1, 3999));
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE DATA
  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  logic [31:0] setup [64];
  logic [31:0] crystals [MAX_CRYSTALS];
  int codes [MAX_RECORDS];
  int record_sets [MAX_RECORDS];
  logic [63:0] events [MAX_RECORDS];
  int record_count;
  int crystal_count;
  int set_count;

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    for (int i = 0; i < 64; i++)
      setup[i] = 32'h0;
    $readmemh({folder, "/setup.hex"}, setup);
    record_count = setup[0];
    crystal_count = setup[1];
    set_count = setup[2];
    if (record_count == 0 || record_count > MAX_RECORDS || crystal_count > MAX_CRYSTALS)
      $fatal(1, "case %s: bad setup (%0d records, %0d crystals)", name, record_count, crystal_count);
    $readmemh({folder, "/table.hex"}, crystals, 0, crystal_count - 1);
    $readmemh({folder, "/events.hex"}, records, 0, record_count - 1);
    for (int r = 0; r < record_count; r++) begin
      record_sets[r] = int'(records[r][343:340]);
      codes[r] = int'(records[r][339:336]);
      board.codes[r] = codes[r];
      board.descriptors[r] = unpack_descriptor(records[r][199:64], records[r][335:200]);
      events[r] = records[r][63:0];
    end
    $display("case %s: %0d events, %0d crystals, %0d sets", name, record_count, crystal_count, set_count);
  endtask

  // EVENT SOURCE
  int source_next;
  int source_end;
  int source_mode;          // 0 idle, 1 every cycle, 2 random gaps, 3 one every source_gap cycles
  bit source_wrap;          // repeat the case's events
  int source_gap;
  longint source_due;
  int offered;
  int accepted_count;
  longint accepted_cycle [$];
  longint evt_offered_cycles;
  longint evt_blocked_cycles;

  initial begin
    evt_valid = 0;
    evt_data = 64'h0;
    source_next = 0;
    source_end = 0;
    source_mode = 0;
    source_wrap = 0;
    source_gap = 16;
    source_due = 0;
    event_pending = 0;
    offered = 0;
    evt_offered_cycles = 0;
    evt_blocked_cycles = 0;
    accepted_count = 0;
  end

  // Inputs change and outputs are sampled at falling edges. A transfer seen there happens at the next rising
  // edge and is counted at the falling edge after it.
  bit event_pending;
  realtime reset_time;
  bit powered;              // no output is judged before the first reset

  always @(negedge clk) begin
    if (powered && !rst_n && evt_ready && $realtime > reset_time)
      fail("evt_ready high while rst_n is low");
    if (event_pending && rst_n) begin
      board.accepted.push_back(offered);
      accepted_count++;
      accepted_cycle.push_back(cycle);
    end
    if (evt_valid && rst_n) begin
      evt_offered_cycles++;
      if (!evt_ready)
        evt_blocked_cycles++;
    end
    if (!evt_valid || (event_pending && rst_n)) begin
      if (source_mode != 0 && source_next < source_end
          && (source_mode == 1 || (source_mode == 3 ? cycle >= source_due : $urandom_range(0, 99) < 40))) begin
        offered = source_wrap ? source_next % record_count : source_next;
        source_next++;
        source_due = cycle + source_gap;
        evt_valid = 1'b1;
        evt_data = events[offered];
      end else begin
        evt_valid = 1'b0;
        evt_data = {$urandom, $urandom};
      end
    end
    event_pending = evt_valid && evt_ready && rst_n && powered;
  end

  task automatic source_start(int first, int last, int mode);
    source_next = first;
    source_end = last;
    source_mode = mode;
    source_wrap = 0;
  endtask

  task automatic source_repeat(int mode);
    source_next = 0;
    source_end = 32'h7FFFFFFF;
    source_mode = mode;
    source_wrap = 1;
  endtask

  // Stops offering new events; the one on the port stays until taken.
  task automatic source_stop();
    source_end = source_next;
    while (evt_valid)
      @(negedge clk);
  endtask

  task automatic wait_accepted(int count, int limit_cycles);
    longint start;
    start = cycle;
    while (accepted_count < count) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d events accepted after %0d cycles", accepted_count, count, limit_cycles));
        return;
      end
    end
  endtask

  // DRAIN PORT
  int drn_mode;             // 0 ready, 1 random, 2 long stalls
  int stall_left;
  bit drain_expected;
  bit drain_done;
  int drain_beats;
  bit hold_pending;
  logic [63:0] hold_data;
  logic hold_last;
  longint drain_first_cycle;
  longint drn_stall_cycles;

  initial begin
    drn_ready = 1'b1;
    drn_mode = 0;
    stall_left = 0;
    drain_expected = 0;
    drain_done = 0;
    drain_beats = 0;
    hold_pending = 0;
    beat_pending = 0;
    drain_first_cycle = 0;
    drn_stall_cycles = 0;
  end

  bit beat_pending;
  logic [63:0] beat_data;
  logic beat_last;

  always @(negedge clk) begin
    if (!powered) begin
      hold_pending = 0;
      beat_pending = 0;
    end else if (!rst_n) begin
      if (drn_valid && $realtime > reset_time)
        fail("drn_valid high while rst_n is low");
      hold_pending = 0;
      beat_pending = 0;
    end else begin
      if (beat_pending) begin
        if (!drain_expected || drain_done) begin
          fail($sformatf("drain beat %016x with no drain running", beat_data));
        end else begin
          if (drain_beats == 0)
            drain_first_cycle = cycle;
          for (int v = 0; v < 4; v++)
            board.drained[drain_beats * 4 + v] = int'(beat_data[16 * v +: 16]);
          if (beat_last != (drain_beats == DRAIN_BEATS - 1))
            fail($sformatf("drn_last is %0d on beat %0d", beat_last, drain_beats));
          drain_beats++;
          if (drain_beats == DRAIN_BEATS)
            drain_done = 1;
        end
      end
      if (hold_pending && (!drn_valid || drn_data != hold_data || drn_last != hold_last))
        fail($sformatf("drain beat %0d changed before it was taken: %016x last %0d, now valid %0d %016x last %0d",
                       drain_beats, hold_data, hold_last, drn_valid, drn_data, drn_last));
    end

    if (drn_valid && !drn_ready)
      drn_stall_cycles++;
    case (drn_mode)
      0: drn_ready = 1'b1;
      1: drn_ready = ($urandom_range(0, 99) < 70);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          drn_ready = 1'b0;
        end else if ($urandom_range(0, 999) == 0) begin
          stall_left = $urandom_range(100, 1500);
          drn_ready = 1'b0;
        end else begin
          drn_ready = ($urandom_range(0, 99) < 90);
        end
      end
    endcase
    beat_pending = drn_valid && drn_ready && rst_n && powered;
    beat_data = drn_data;
    beat_last = drn_last;
    hold_pending = drn_valid && !drn_ready && rst_n && powered;
    hold_data = drn_data;
    hold_last = drn_last;
  end

  // SCOREBOARD
  scoreboard board;

  initial
    board = new();

  // RING ACCESS

  task automatic reg_write(int hop, logic [7:0] address, logic [31:0] data);
    ring.write(hop, address, data);
  endtask

  task automatic reg_read(int hop, logic [7:0] address, output logic [31:0] data);
    bit ok;
    ring.read(hop, address, data, ok);
    if (!ok)
      fail($sformatf("read of station %0d address %02x was lost", hop, address));
  endtask

  task automatic expect_reg(int hop, logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(hop, address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: station %0d register %02x reads %08x, expected %08x under mask %08x", what, hop, address,
                     data, value, mask));
  endtask

  task automatic configure(int set);
    reg_write(0, REG_KER_A, setup[8 + 3 * set]);
    reg_write(0, REG_KER_B, setup[9 + 3 * set]);
    reg_write(0, REG_THRESHOLD, setup[10 + 3 * set]);
  endtask

  task automatic load_table();
    reg_write(0, REG_TABLE_ADDR, 32'h0);
    for (int c = 0; c < crystal_count; c++)
      reg_write(0, REG_TABLE_DATA, crystals[c]);
  endtask

  task automatic read_status(int hop, output logic [31:0] data);
    reg_read(hop, REG_STATUS, data);
  endtask

  // Polls FIFO_COUNT and then lets the pipeline empty into the partitions.
  task automatic wait_fifo_empty(int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(0, status);
      if (status[17:8] == 0)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("FIFO still holds %0d events after %0d cycles", status[17:8], limit_cycles));
        break;
      end
    end
    repeat (400)
      @(posedge clk);
  endtask

  // Sends COMMAND.DRAIN, takes the 8192 beats and checks the image. Returns the prefix end.
  task automatic drain(string label, int ready_mode, int limit_cycles, output int prefix_end);
    longint start;
    drn_mode = ready_mode;
    drain_expected = 1;
    drain_done = 0;
    drain_beats = 0;
    start = cycle;
    reg_write(0, REG_COMMAND, COMMAND_DRAIN);
    while (!drain_done && cycle - start < limit_cycles)
      @(posedge clk);
    drn_mode = 0;
    if (!drain_done) begin
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", label, drain_beats, DRAIN_BEATS, limit_cycles));
      prefix_end = -1;
      return;
    end
    $display("%s: %0d beats in %0d cycles from the command, %0d from the first beat", label, DRAIN_BEATS,
             cycle - start, cycle - drain_first_cycle);
    prefix_end = board.check_image(label);
    drain_expected = 0;
  endtask

  // RESETS

  // Leaves rst_n low; the caller raises it.
  task automatic core_reset_start();
    rst_n = 0;
    powered = 1;
    reset_time = $realtime;
    board.core_reset();
    event_pending = 0;
    beat_pending = 0;
    drain_expected = 0;
    drain_done = 0;
    drain_beats = 0;
  endtask

  task automatic core_reset(real length_ns);
    core_reset_start();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // Both resets from power-up, then the ring's idle bytes until a frame may be sent.
  task automatic power_up();
    #(20.0 + 0.01 * $urandom_range(0, 3000));
    fork
      core_reset(20.0 + 0.01 * $urandom_range(0, 2000));
      ring_reset(80.0 + 0.01 * $urandom_range(0, 4000));
    join
    ring.wait_ring_ready();
    drn_mode = 0;
  endtask

  task automatic check_ids(string when = "");
    expect_reg(0, REG_ID, 32'hFFFFFFFF, TOP_ID, {"top ID", when});
    for (int p = 0; p < 4; p++)
      expect_reg(1 + p, REG_ID, 32'hFFFFFFFF, PART_ID_BASE + p, {"partition ID", when});
  endtask

  `include "lmr_tb_tests.svh"

  // WATCHDOG
  real limit_us;

  initial begin
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    $display("test %s seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clk_period, ring_period);
    run_test();
    repeat (20)
      @(posedge clk);
    errors += ring.errors + board.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (%0d at the ring, %0d in the scoreboard)", errors, ring.errors, board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
