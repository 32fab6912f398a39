`timescale 1ns / 1ps
module lmr_top_tb;

  localparam int MAX_EVENTS = 4096;
`ifdef REAL_PARTITION
  localparam logic [7:0] RETURN_HEADER = 8'h9B;
`else
  localparam logic [7:0] RETURN_HEADER = 8'h9F;
`endif

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [63:0]  evt_data = '0;
  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [63:0]  drn_data;
  logic         drn_last;
  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;
  logic [27:0]  scan_out;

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

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #20 ring_clk = ~ring_clk;
  end

  // VECTORS
  logic [31:0]  table_words [128];
  logic [63:0]  events [MAX_EVENTS];
  logic [135:0] expected [2*MAX_EVENTS];
  logic [31:0]  counts [4];
  logic [63:0]  image [8192];
  string        folder;
  int           failures = 0;
  int           ready_percent;

  task automatic fail(string what);
    $display("FAIL %s", what);
    failures++;
  endtask

  // RING
  logic [7:0]   frame [6];
  logic [7:0]   returned [6];
  int           returned_count = 0;
  int           position = 0;

  always @(posedge ring_clk) begin
    if (position == 0 && ring_out[7]) begin
      returned[0] <= ring_out;
      position <= 1;
    end else if (position > 0) begin
      returned[position] <= ring_out;
      position <= (position == 5) ? 0 : position + 1;
      if (position == 5) begin
        returned_count <= returned_count + 1;
      end
    end
  end

  task automatic ring_frame(logic write, logic [7:0] addr, logic [31:0] data);
    frame[0] = {1'b1, write, 6'd0};
    frame[1] = addr;
    for (int k = 0; k < 4; k++) begin
      frame[2+k] = data[8*k +: 8];
    end
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      ring_in = frame[k];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    ring_frame(1'b1, addr, data);
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] data);
    int count_before;
    count_before = returned_count;
    ring_frame(1'b0, addr, 32'h0);
    wait (returned_count > count_before);
    data = {returned[5], returned[4], returned[3], returned[2]};
    // The stand-in partitions pass the header on unchanged, so only the top's station lowers the hop.
    if (returned[1] != addr || returned[0] != RETURN_HEADER) begin
      fail($sformatf("ring read of %02x came back as %02x %02x", addr, returned[0], returned[1]));
    end
  endtask

  // EVENTS
  int           event_index = 0;
  int           event_limit = 0;
  int           accepted = 0;

  always @(posedge clk) begin
    if (evt_valid && evt_ready) begin
      accepted <= accepted + 1;
      event_index = event_index + 1;
    end
    if (!(evt_valid && !evt_ready)) begin
      if (event_index < event_limit && $urandom_range(99) < 90) begin
        evt_valid <= 1'b1;
        evt_data <= events[event_index % counts[0]];
      end else begin
        evt_valid <= 1'b0;
      end
    end
  end

  // DESCRIPTORS AT THE PARTITION PINS
  int           seen [4] = '{0, 0, 0, 0};
  int           compare_base = 0;
  logic         compare_enable = 1'b1;
  int           first_cycle = 0;
  int           last_cycle = 0;
  int           cycle = 0;
  logic [135:0] beat0_seen [4];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 4; p++) begin
      if (dut.part_desc_valid[p] && !dut.part_desc_last[p]) begin
        beat0_seen[p] = dut.part_desc_data[136*p +: 136];
      end
      if (dut.part_desc_valid[p] && dut.part_desc_last[p]) begin
        int k;
        k = seen[p] - compare_base;
        if (compare_enable && (beat0_seen[p] !== expected[2*k]
                               || dut.part_desc_data[136*p +: 136] !== expected[2*k+1])) begin
          fail($sformatf("partition %0d descriptor %0d", p, k));
        end
        if (p == 0) begin
          if (seen[0] == 0) begin
            first_cycle = cycle;
          end
          last_cycle = cycle;
        end
        seen[p] = seen[p] + 1;
      end
    end
  end

  // NO BEAT 0 ONCE A BIST COMMAND HAS REACHED THE CORE
  always @(posedge clk) begin
    if (dut.u_broadcast.desc_sent && (dut.u_ctrl.command && dut.u_ctrl.cfg_data[1] || dut.u_ctrl.bist_state != 0)) begin
      fail("descriptor sent after the BIST command");
    end
  end

  // HOST DRAIN
  int           drained = 0;

  always @(posedge clk) begin
    drn_ready <= $urandom_range(99) < ready_percent;
    if (drn_valid && drn_ready) begin
      int b;
      int y;
      int z;
      logic [1:0] p;
      b = drained % 8;
      y = (drained / 8) % 32;
      z = (drained / 256) % 32;
      p = {z[0], y[0]};
`ifdef REAL_PARTITION
      if (drn_data !== image[drained]) begin
`else
      if (drn_data !== {16'hA5A5, 16'(z), 16'(y), 16'(b)}) begin
`endif
        fail($sformatf("drain beat %0d: %016x", drained, drn_data));
      end
      if (drn_last !== (drained % 8192 == 8191)) begin
        fail($sformatf("drn_last at beat %0d", drained));
      end
      drained <= drained + 1;
    end
  end

  // SEQUENCE
  logic [31:0]  word;
  int           before_bist;
  int           broadcast_in_bist;
  logic [31:0]  drops_before;
  int           held_after;
  int           reset_seen;
  logic [31:0]  drops_after;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_top/unit_top/ring";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/descriptors.hex"}, expected);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/image.hex"}, image);

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // identity and reset values
    ring_read(8'h00, word);
    if (word != 32'h4C4D5201) fail($sformatf("ID %08x", word));
    ring_read(8'h04, word);
    if (word != 32'h1000) fail($sformatf("KER_A reset %08x", word));

    // events wait while the table is invalid
    event_limit = 8;
    ring_write(8'h08, 32'h0);
    for (int k = 0; k < 128; k++) begin
      ring_write(8'h09, table_words[k]);
    end
    ring_read(8'h08, word);
    if (word != 32'h80) fail($sformatf("TABLE_ADDR after 128 writes %08x", word));
    ring_read(8'h03, word);
    if (word[17:8] != 10'd8 || seen[0] != 0) fail($sformatf("STATUS before TABLE_VALID %08x", word));

    // full run
    ring_write(8'h02, 32'h4);
    event_limit = counts[0];
    wait (seen[0] == counts[1] && seen[3] == counts[1]);
    repeat (200) @(posedge clk);
    ring_read(8'h0A, word);
    if (word != counts[0]) fail($sformatf("EVENT_COUNT %0d", word));
    ring_read(8'h0B, word);
    if (word != {counts[3][15:0], counts[2][15:0]}) fail($sformatf("DROP_COUNT %08x", word));
    $display("event path: %0d events, %0d descriptors checked at each partition, %.2f cycles per event",
             counts[0], seen[0], real'(last_cycle - first_cycle) / real'(counts[0]));

`ifdef REAL_PARTITION
    // the image after every event of the run
    ring_write(8'h02, 32'h1);
    wait (drained == 8192);
    repeat (40) @(negedge ring_clk);
`else
    // a drain waits while partition 0 is held in reset, and so does the broadcast
    compare_base = seen[0];
    event_limit = event_index + 100;
    ring_write(8'h01, 32'h1);
    repeat (1000) @(posedge clk);
    ring_read(8'h03, word);
    if (word[21:18] != 4'b0001) fail($sformatf("PART_RESET not applied: STATUS %08x", word));
    reset_seen = seen[1];
    ring_write(8'h02, 32'h1);
    repeat (1000) @(posedge clk);
    ring_read(8'h03, word);
    if (!word[0] || drained != 0 || seen[1] != reset_seen) begin
      fail($sformatf("drain or broadcast went ahead during PART_RESET: STATUS %08x", word));
    end
    ring_write(8'h01, 32'h0);
    wait (drained == 8192);
    repeat (40) @(negedge ring_clk);
    ring_read(8'h03, word);
    if (word[0]) fail("DRAIN_BUSY after the last beat");
    if (dut.u_part0.drain_credits + dut.u_part1.drain_credits + dut.u_part2.drain_credits
        + dut.u_part3.drain_credits != 0) begin
      fail("drain credits left over");
    end
`endif

    // BIST in mid-traffic
    wait (event_index == event_limit);
    do begin
      ring_read(8'h03, word);
    end while (word[17:8] != 10'd0);
    repeat (200) @(posedge clk);
    ring_read(8'h0B, drops_before);
    compare_enable = 1'b0;
    compare_base = seen[0];
    before_bist = accepted;
    event_limit = accepted + 400;
    repeat (300) @(posedge clk);
`ifndef REAL_PARTITION
    // the BIST command lands during a drain, and the events taken meanwhile are flushed
    ring_write(8'h02, 32'h1);
`endif
    ring_write(8'h02, 32'h2);
    event_limit = event_index;
    repeat (20) @(posedge clk);
    if (evt_ready) fail("evt_ready during BIST");
    do begin
      ring_read(8'h03, word);
    end while (word[1]);
    repeat (50) @(posedge clk);
    ring_read(8'h03, word);

    // an event held on the port while BIST ran is taken afterwards and waits for the table
    if (word[2] != 1'b1 || word[5:3] != 3'b111 || word[6] != 1'b0 || word[17:8] > 10'd1) begin
      fail($sformatf("STATUS after BIST %08x", word));
    end
    held_after = word[17:8];
`ifndef REAL_PARTITION
    if (drained != 16384) fail($sformatf("%0d beats drained before BIST ended", drained - 8192));
`endif
    ring_read(8'h0C, word);
    ring_read(8'h0B, drops_after);
    broadcast_in_bist = seen[0] - compare_base;
    $display("BIST: %0d events taken, %0d broadcast, %0d dropped, %0d discarded", accepted - before_bist,
             broadcast_in_bist, (drops_after[15:0] - drops_before[15:0]) + (drops_after[31:16] - drops_before[31:16]),
             word);
    if (word == 0) fail("nothing discarded");
    if (accepted - before_bist != broadcast_in_bist + word + held_after + (drops_after[15:0] - drops_before[15:0])
        + (drops_after[31:16] - drops_before[31:16])) begin
      fail("events taken during BIST entry do not add up");
    end

`ifndef REAL_PARTITION
    // a drain and a partition reset that both wait for BIST: the drain starts and the reset waits for it
    ring_write(8'h02, 32'h2);
    ring_write(8'h02, 32'h1);
    ring_write(8'h01, 32'h1);
    do begin
      ring_read(8'h03, word);
    end while (word[1]);
    fork
      wait (drained == 24576);
      repeat (30000) @(posedge clk);
    join_any
    disable fork;
    repeat (40) @(negedge ring_clk);
    ring_read(8'h03, word);
    if (drained != 24576 || word[21:18] != 4'b0001) begin
      fail($sformatf("drain and PART_RESET after BIST: %0d beats, STATUS %08x", drained - 16384, word));
    end
    ring_write(8'h01, 32'h0);

    // a partition reset written during a drain that BIST waits for: the march starts and the reset waits for its end
    ring_write(8'h02, 32'h1);
    ring_write(8'h02, 32'h2);
    ring_write(8'h01, 32'h2);
    do begin
      ring_read(8'h03, word);
      if (!word[0] && word[1] && word[21:18] != 4'b0) begin
        fail($sformatf("PART_RESET applied during the top's BIST: STATUS %08x", word));
      end
    end while (word[0] || word[1]);
    repeat (40) @(negedge ring_clk);
    ring_read(8'h03, word);
    if (drained != 32768 || word[21:18] != 4'b0010) begin
      fail($sformatf("drain, BIST and PART_RESET: %0d beats, STATUS %08x", drained - 24576, word));
    end
    ring_write(8'h01, 32'h0);

    failures += dut.u_part0.errors + dut.u_part1.errors + dut.u_part2.errors + dut.u_part3.errors;
`endif
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
