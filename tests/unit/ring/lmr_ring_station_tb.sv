// Unit test of a chain of three ring stations under random traffic and random resets of both domains.
`timescale 1ns/100fs

module lmr_ring_station_tb;

  localparam int STATIONS = 3;
  localparam real RING_PERIOD = 40.0;
  localparam real SNAPSHOT_LIMIT = 10.0;   // ring cycles from a ring reset to its first status copy

  typedef struct {
    logic [7:0] bytes [6];
    int         header_edge;   // edge at which station 0 samples the header
  } frame_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    real         header_time;  // header sampled at this station
    real         byte5_time;   // byte 5 sampled at this station
    int          ready_edges;   // ring_clk edges since the station's core left reset, 0 in reset
    real         reset_start;   // the last core reset of this station that began before byte 5
  } write_t;

  // CLOCKS
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  real  clk_half;
  real  ring_phase;

  initial begin
    int clk_ps;
    int seed;
    if (!$value$plusargs("clk_ps=%d", clk_ps)) clk_ps = 9987;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk_half = clk_ps / 2000.0;
    // Clock edges fall between whole picoseconds and every random event on one, so that no reset
    // is exactly simultaneous with an edge.
    ring_phase = $urandom_range(1, 39000) / 1000.0 + 0.0003;
  end

  initial begin
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    #0.5007;
    forever #(clk_half) clk = ~clk;
  end

  // RESETS
  logic                ring_rst_raw = 1'b0;
  logic [STATIONS-1:0] core_rst_raw = '0;
  logic                ring_rst_n;
  logic [STATIONS-1:0] core_rst_n;
  int                  ring_hold = 1;
  int                  core_hold [STATIONS] = '{1, 1, 1};
  real                 ring_reset_times [$];
  real                 ring_release_times [$];
  real                 core_assert_times [STATIONS][4096];
  real                 core_ready_times [STATIONS][4096];   // the station's rst_n rises, 1e30 before
  int                  core_count [STATIONS] = '{0, 0, 0};
  int                  ring_resets = 0;
  int                  core_resets = 0;

  task automatic ring_reset(real delay, real length);
    #(delay);
    if (ring_hold == 0) begin
      ring_reset_times.push_back($realtime);
      ring_resets++;
    end
    ring_hold++;
    ring_rst_raw = 1'b0;
    #(length);
    @(posedge ring_clk);
    #1;
    ring_hold--;
    if (ring_hold == 0) begin
      ring_rst_raw = 1'b1;
      ring_release_times.push_back($realtime);
    end
  endtask

  task automatic core_reset(int s, real delay, real length);
    #(delay);
    if (core_hold[s] == 0) begin
      core_assert_times[s][core_count[s]] = $realtime;
      core_ready_times[s][core_count[s]] = 1.0e30;
      core_count[s]++;
      core_resets++;
    end
    core_hold[s]++;
    core_rst_raw[s] = 1'b0;
    #(length);
    core_hold[s]--;
    if (core_hold[s] == 0) core_rst_raw[s] = 1'b1;
  endtask

  // Background resets, mostly at the minimum lengths of 80 ns and 20 ns.
  initial begin
    #200;
    @(posedge ring_clk);
    #1;
    ring_hold = 0;
    ring_rst_raw = 1'b1;
    ring_release_times.push_back($realtime);
    for (int s = 0; s < STATIONS; s++) begin
      core_hold[s] = 0;
      core_rst_raw[s] = 1'b1;
    end
    forever begin
      #($urandom_range(2000000, 20000000) / 1000.0);
      begin
        automatic real length = 80.0 + 40.0 * $urandom_range(0, 3);
        fork
          ring_reset(0.0, length);
        join_none
      end
      for (int s = 0; s < STATIONS; s++) begin
        if ($urandom_range(0, 1) == 1) begin
          automatic int  station = s;
          automatic real delay = $urandom_range(1, 9999) / 10.0;
          automatic real length = ($urandom_range(0, 3) == 0) ? 20.0 + $urandom_range(0, 3000) : 20.0;
          fork
            core_reset(station, delay, length);
          join_none
        end
      end
    end
  end

  // DEVICES UNDER TEST
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring [STATIONS+1];
  logic        cfg_valid [STATIONS];
  logic [7:0]  cfg_addr [STATIONS];
  logic [31:0] cfg_data [STATIONS];
  logic [31:0] clk_count = 0;

  always @(posedge clk) clk_count <= clk_count + 1;

  assign ring[0] = ring_in;

  for (genvar s = 0; s < STATIONS; s++) begin : g_level
    localparam int NUM = (s == 0) ? 3 : 2;
    localparam logic [8*NUM-1:0] ADDRESSES = (s == 0) ? 24'h0C0A03 : 16'h0A03;
    logic [32*NUM-1:0] status;

    for (genvar k = 0; k < NUM; k++) begin : g_word
      assign status[32*k +: 32] = {4'(s), 4'(k), clk_count[23:0]};
    end

    lmr_reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_raw), .scan_mode(1'b0), .rst_sync_n());
    lmr_reset_sync u_core_reset (.clk(clk), .rst_n(core_rst_raw[s]), .scan_mode(1'b0), .rst_sync_n());

    lmr_ring_station #(
      .ID_BASE     ((s == 0) ? 32'h4C4D5201 : 32'h4C4D5210),
      .NUM_STATUS  (NUM),
      .STATUS_ADDR (ADDRESSES)
    ) u_station (
      .ring_clk   (ring_clk),
      .ring_rst_n (u_ring_reset.rst_sync_n),
      .ring_in    (ring[s]),
      .ring_out   (ring[s+1]),
      .id_offset  ((s == 0) ? 2'd0 : 2'(s)),
      .clk        (clk),
      .rst_n      (u_core_reset.rst_sync_n),
      .cfg_valid  (cfg_valid[s]),
      .cfg_addr   (cfg_addr[s]),
      .cfg_data   (cfg_data[s]),
      .status     (status)
    );

    assign core_rst_n[s] = u_core_reset.rst_sync_n;

    // The station leaves reset two clk edges after the raw release, which may close several resets.
    always @(posedge u_core_reset.rst_sync_n) begin
      for (int i = 0; i < core_count[s]; i++) begin
        if (core_ready_times[s][i] > $realtime) core_ready_times[s][i] = $realtime;
      end
    end
  end

  assign ring_rst_n = g_level[0].u_ring_reset.rst_sync_n;

  // EDGE RECORD
  int             ring_edge = 0;
  real            edge_time [int];
  int unsigned    count_at_edge [int];
  int             errors = 0;


  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic real cycles_since_ring_release(real t);
    real since;
    since = 1.0e30;
    foreach (ring_release_times[i]) begin
      if (ring_release_times[i] <= t) since = (t - ring_release_times[i]) / RING_PERIOD;
    end
    return since;
  endfunction

  function automatic bit ring_reset_between(real t1, real t2, output real first);
    foreach (ring_reset_times[i]) begin
      if (ring_reset_times[i] > t1 && ring_reset_times[i] <= t2) begin
        first = ring_reset_times[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A write is due 8 ring cycles after byte 5. A core reset of its station that begins before then
  // holds it, and the count starts again when the station's rst_n rises. The start is 1e30 while that
  // reset lasts.
  function automatic real latency_start(int s, real byte5_time);
    real start;
    start = byte5_time;
    for (int i = 0; i < core_count[s]; i++) begin
      if (core_assert_times[s][i] < start + 8 * RING_PERIOD && core_ready_times[s][i] > start) start = core_ready_times[s][i];
    end
    return start;
  endfunction

  // HOST
  int     frames_sent = 0;
  int     frames_total = 3000;
  frame_t sent [$];
  frame_t writes_in_flight [$];

  function automatic logic [7:0] pick_address();
    case ($urandom_range(0, 5))
      0: return 8'h00;
      1: return 8'h03;
      2: return 8'h0A;
      3: return 8'h0C;
      4: return 8'h01;
      default: return 8'($urandom);
    endcase
  endfunction

  initial begin
    frame_t frame;
    int     position = 6;
    int     gap = 0;
    int     reset_seen;
    void'($value$plusargs("frames=%d", frames_total));
    forever begin
      @(posedge ring_clk);
      #2;
      if (ring_hold != 0 || !ring_rst_raw) begin
        ring_in = 8'h00;
        position = 6;
        gap = 2;
        continue;
      end
      if (position < 6 && reset_seen != ring_resets) begin
        position = 6;
      end
      if (position < 6) begin
        ring_in = frame.bytes[position];
        position++;
        if (position == 6 && frame.bytes[0][6]) writes_in_flight.push_back(frame);
        if (position == 6) gap = 2 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0);
      end else if (gap > 0) begin
        ring_in = 8'h00;
        gap--;
      end else if (frames_sent < frames_total) begin
        logic [1:0] hop_kind;
        hop_kind = 2'($urandom);
        frame.bytes[0] = {1'b1, 1'($urandom), ($urandom_range(0, 7) == 0), (hop_kind == 3) ? 5'($urandom) : 5'(hop_kind)};
        frame.bytes[1] = pick_address();
        frame.bytes[2] = 8'(frames_sent);
        frame.bytes[3] = 8'(frames_sent >> 8);
        frame.bytes[4] = 8'($urandom);
        frame.bytes[5] = 8'($urandom);
        frame.header_edge = ring_edge + 1;
        reset_seen = ring_resets;
        sent.push_back(frame);
        frames_sent++;
        ring_in = frame.bytes[0];
        position = 1;
      end else begin
        ring_in = 8'h00;
      end
    end
  end

  // READ CHECK AT THE END OF THE CHAIN
  int  frames_checked = 0;
  int  reads_id = 0;
  int  reads_status = 0;
  int  reads_zero = 0;
  int  reads_before_snapshot = 0;
  real latest_before_snapshot = 0.0;
  real worst_age = 0.0;
  real worst_age_lookup = 0.0;
  logic [7:0] received [6];
  int  received_count = 0;
  int  resets_seen_by_collector = 0;

  always @(negedge ring_clk) begin
    if (!ring_rst_n || resets_seen_by_collector != ring_resets) begin
      if (ring[STATIONS] !== 8'h00 && !ring_rst_n) fail("ring_out not idle in ring reset");
      sent.delete();
      received_count = 0;
      resets_seen_by_collector = ring_resets;
    end else if (received_count > 0 || ring[STATIONS][7]) begin
      received[received_count] = ring[STATIONS];
      received_count++;
      if (received_count == 6) begin
        check_frame();
        received_count = 0;
      end
    end
  end

  task automatic check_frame();
    frame_t      expected;
    logic [31:0] value;
    logic [31:0] returned;
    logic [4:0]  hop;
    if (sent.size() == 0) begin
      fail("frame out of the chain that was never sent");
      return;
    end
    expected = sent.pop_front();
    frames_checked++;
    hop = expected.bytes[0][4:0];
    if (received[0] !== {expected.bytes[0][7:5], hop - 5'(STATIONS)}) fail($sformatf("header %h for %h", received[0], expected.bytes[0]));
    if (received[1] !== expected.bytes[1]) fail("address byte changed");
    returned = {received[5], received[4], received[3], received[2]};
    value = {expected.bytes[5], expected.bytes[4], expected.bytes[3], expected.bytes[2]};
    if (!expected.bytes[0][6] && !expected.bytes[0][5] && hop < STATIONS) begin
      int unsigned address;
      int          word;
      int          out_edge;
      logic [23:0] cycles_out;
      logic [23:0] cycles_lookup;
      real         age;
      real         lookup_age;
      real         since_reset;
      address = expected.bytes[1];
      if (address == 0) begin
        reads_id++;
        value = (hop == 0) ? 32'h4C4D5201 : 32'h4C4D5210 + 32'(hop);
      end else if (address == 8'h03 || address == 8'h0A || (address == 8'h0C && hop == 0)) begin
        word = (address == 8'h03) ? 0 : (address == 8'h0A) ? 1 : 2;
        out_edge = ring_edge - (STATIONS - 1 - hop);
        cycles_out = 24'(count_at_edge[out_edge]) - returned[23:0];
        cycles_lookup = 24'(count_at_edge[out_edge - 4]) - returned[23:0];
        age = cycles_out * clk_half * 2.0 / RING_PERIOD;
        lookup_age = cycles_lookup * clk_half * 2.0 / RING_PERIOD;
        since_reset = cycles_since_ring_release(edge_time[out_edge - 4]);
        reads_status++;
        value = returned;
        if (returned == 32'd0 && since_reset <= SNAPSHOT_LIMIT) begin
          // Reads return zero after a ring reset until the first status copy lands.
          reads_before_snapshot++;
          if (since_reset > latest_before_snapshot) latest_before_snapshot = since_reset;
        end else begin
          if (returned[31:24] != {4'(hop), 4'(word)}) fail($sformatf("status read %h from station %0d word %0d", returned, hop, word));
          if (age > 16.0 || age < 0.0) fail($sformatf("status value %.2f ring cycles old", age));
          if (age > worst_age) worst_age = age;
          if (lookup_age > worst_age_lookup) worst_age_lookup = lookup_age;
        end
      end else begin
        reads_zero++;
        value = 32'd0;
      end
    end
    if (returned !== value) fail($sformatf("data %h, expected %h (header %h address %h)", returned, value, expected.bytes[0], expected.bytes[1]));
  endtask

  // WRITE RECORD
  write_t write_log [$];
  int     pending_head [STATIONS] = '{0, 0, 0};   // writes of a station not yet delivered or dropped,
  int     pending_tail [STATIONS] = '{0, 0, 0};   // kept as a window of pending_list
  int     pending_list [STATIONS][8192];

  function automatic int pending_size(int s);
    return pending_tail[s] - pending_head[s];
  endfunction

  function automatic write_t pending_front(int s);
    return write_log[pending_list[s][pending_head[s]]];
  endfunction
  real    last_delivery [STATIONS] = '{-1.0e30, -1.0e30, -1.0e30};
  int     ready_edges [STATIONS] = '{0, 0, 0};
  int     writes_received = 0;
  int     writes_delivered = 0;
  int     lost_to_ring_reset = 0;
  int     refused = 0;
  int     latest_refused_edge = -1;
  real    worst_latency = 0.0;
  real    worst_after_core_reset = 0.0;

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    edge_time[ring_edge] = $realtime;
    count_at_edge[ring_edge] = clk_count;
    for (int s = 0; s < STATIONS; s++) ready_edges[s] = core_rst_n[s] ? ready_edges[s] + 1 : 0;
    if (ring_rst_n) begin
      for (int s = 0; s < STATIONS; s++) begin
        for (int i = 0; i < writes_in_flight.size(); i++) record_write(s, writes_in_flight[i]);
      end
    end
    while (writes_in_flight.size() > 0 && writes_in_flight[0].header_edge + 5 + STATIONS < ring_edge) void'(writes_in_flight.pop_front());
    for (int s = 0; s < STATIONS; s++) expire(s);
  end

  task automatic record_write(int s, frame_t frame);
    real    first;
    write_t write;
    if (frame.header_edge + 5 + s != ring_edge || !(frame.bytes[0][5] || frame.bytes[0][4:0] == 5'(s))) return;
    if (ring_reset_between(edge_time[frame.header_edge], $realtime, first)) return;
    write.address = frame.bytes[1];
    write.data = {frame.bytes[5], frame.bytes[4], frame.bytes[3], frame.bytes[2]};
    write.header_time = edge_time[frame.header_edge + s];
    write.byte5_time = $realtime;
    write.ready_edges = ready_edges[s];
    write.reset_start = (core_count[s] > 0) ? core_assert_times[s][core_count[s] - 1] : 1.0e30;
    write_log.push_back(write);
    pending_list[s][pending_tail[s]] = write_log.size() - 1;
    pending_tail[s]++;
    writes_received++;
    if ($urandom_range(0, 3) == 0) begin
      int  station;
      real delay;
      real length;
      station = s;
      delay = $urandom_range(1, 3200) / 10.0;
      length = ($urandom_range(0, 1) == 1) ? 20.0 : 20.0 + $urandom_range(0, 600);
      fork
        core_reset(station, delay, length);
      join_none
    end
    if ($urandom_range(0, 9) == 0) begin
      real delay;
      delay = $urandom_range(1, 2800) / 10.0;
      fork
        ring_reset(delay, 80.0);
      join_none
    end
  endtask

  // A core reset may drop a write only behind one that the station still counted as not taken when
  // the reset began, and only if its byte 5 comes by the second ring_clk edge after the station's
  // rst_n rises. The station counts a write as not taken until the acknowledge reaches it, at most
  // three ring_clk cycles after cfg_valid. Writes are delivered in order and never in a reset, so the
  // earlier write counted as held through the reset if the last delivery came after that point.
  function automatic bit refusable(int s, write_t write);
    return write.ready_edges <= 2 && last_delivery[s] > write.reset_start - 3.0 * RING_PERIOD;
  endfunction

  function automatic void count_refusal(write_t write);
    refused++;
    if (write.ready_edges > latest_refused_edge) latest_refused_edge = write.ready_edges;
  endfunction

  // A write still missing 16 ring cycles after its latency start is lost, unless a ring reset or a
  // refusal excuses it. A late delivery is failed when it comes.
  task automatic expire(int s);
    write_t write;
    real    first;
    while (pending_size(s) > 0) begin
      write = pending_front(s);
      if (ring_reset_between(write.byte5_time, $realtime, first)) begin
        if ($realtime < first + RING_PERIOD) return;
        lost_to_ring_reset++;
        pending_head[s]++;
        continue;
      end
      if ($realtime < latency_start(s, write.byte5_time) + 16 * RING_PERIOD) return;
      if (refusable(s, write)) begin
        count_refusal(write);
        pending_head[s]++;
        continue;
      end
      fail($sformatf("station %0d lost write %h to %h", s, write.data, write.address));
      pending_head[s]++;
    end
  endtask

  // WRITE DELIVERY
  logic [STATIONS-1:0] valid_before = '0;

  always @(posedge clk) begin
    for (int s = 0; s < STATIONS; s++) begin
      if (cfg_valid[s] === 1'b1) deliver(s);
      valid_before[s] = (cfg_valid[s] === 1'b1);
    end
  end

  task automatic deliver(int s);
    bit     matched;
    real    first;
    real    start;
    real    latency;
    write_t write;
    matched = 1'b0;
    if (valid_before[s]) fail("cfg_valid longer than one cycle");
    if (!core_rst_n[s]) fail("cfg_valid in core reset");
    while (pending_size(s) > 0 && !matched) begin
      write = pending_front(s);
      pending_head[s]++;
      if (write.address == cfg_addr[s] && write.data == cfg_data[s]) begin
        matched = 1'b1;
        writes_delivered++;
        last_delivery[s] = $realtime;
        if (ring_reset_between(write.byte5_time, $realtime, first) && $realtime > first + RING_PERIOD) fail("write delivered after the ring reset that lost it");
        start = latency_start(s, write.byte5_time);
        latency = ($realtime - start) / RING_PERIOD;
        if (start > write.byte5_time && latency > worst_after_core_reset) worst_after_core_reset = latency;
        if (start == write.byte5_time && latency > worst_latency) worst_latency = latency;
        if (latency > 8.0) fail($sformatf("station %0d delivered write %h to %h %.2f ring cycles late", s, write.data, write.address, latency));
      end else if (ring_reset_between(write.byte5_time, $realtime, first)) begin
        lost_to_ring_reset++;
      end else if (refusable(s, write)) begin
        count_refusal(write);
      end else begin
        fail($sformatf("station %0d skipped write %h to %h", s, write.data, write.address));
      end
    end
    if (!matched) fail($sformatf("station %0d wrote %h to %h, which was not sent or was repeated", s, cfg_data[s], cfg_addr[s]));
  endtask

  // INVARIANTS
  // The handshake registers are loaded only while the handshake is idle, and the test excuses no
  // more writes than the stations dropped.
  int station_refusals = 0;

  for (genvar s = 0; s < STATIONS; s++) begin : g_probe
    always @(posedge ring_clk) begin
      if (g_level[s].u_station.write_complete && !g_level[s].u_station.take_frame && !g_level[s].u_station.keep_frame) station_refusals++;
      if ((g_level[s].u_station.take_frame || g_level[s].u_station.take_waiting) && (g_level[s].u_station.write_request || g_level[s].u_station.write_ack_seen)) begin
        fail($sformatf("station %0d loaded a write into a busy handshake", s));
      end
    end
  end

  // END
  initial begin
    wait (frames_sent == frames_total);
    #(20 * RING_PERIOD);
    wait (core_hold[0] == 0 && core_hold[1] == 0 && core_hold[2] == 0 && ring_hold == 0);
    #(20 * RING_PERIOD);
    for (int s = 0; s < STATIONS; s++) if (pending_size(s) != 0) fail($sformatf("station %0d still holds %0d writes", s, pending_size(s)));
    $display("frames sent %0d, checked at the end of the chain %0d", frames_sent, frames_checked);
    $display("reads checked: ID %0d, status %0d, unlisted %0d", reads_id, reads_status, reads_zero);
    $display("writes received %0d, delivered %0d, lost to ring reset %0d, refused behind a held write %0d (stations refused %0d)", writes_received, writes_delivered, lost_to_ring_reset, refused, station_refusals);
    $display("latest refused byte 5 at ring_clk edge %0d after the core reset (0 in the reset)", latest_refused_edge);
    $display("ring resets %0d, core resets %0d", ring_resets, core_resets);
    if (refused > station_refusals) fail($sformatf("stations refused %0d writes, the test excused %0d", station_refusals, refused));
    $display("worst write latency %.2f ring cycles from byte 5, %.2f from the end of a core reset", worst_latency, worst_after_core_reset);
    $display("worst status age %.2f ring cycles at byte 5 out, %.2f at the lookup", worst_age, worst_age_lookup);
    $display("status reads of zero before the first copy %0d, the latest %.2f ring cycles after a ring reset", reads_before_snapshot, latest_before_snapshot);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule



