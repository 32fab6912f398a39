`timescale 1ns / 1ps

module lmr_fourstate_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 7.3;        // keeps ring_clk edges off clk edges
  localparam real RESET_TIME = 200.0;      // 20 clk and 5 ring_clk cycles, past both minimum lengths
  localparam int  SETTLE_CYCLES = 8;
  localparam real QUIET_TIME = 13000.0;
  localparam real TIME_LIMIT = 30000.0;
  localparam int  REPORT_LIMIT = 10;       // printed edges per output

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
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

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // UNKNOWN OUTPUTS
  // drn_data is a data bus that matters only with drn_valid, so it is judged only on those edges.
  localparam int OUTPUTS = 6;

  bit      checking;
  int      checked_edges;
  realtime check_start;
  int      unknown_edges [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string   output_name [OUTPUTS];

  initial begin
    checking = 0;
    checked_edges = 0;
    output_name[0] = "evt_ready";
    output_name[1] = "drn_valid";
    output_name[2] = "drn_last";
    output_name[3] = "ring_out";
    output_name[4] = "scan_out";
    output_name[5] = "drn_data";
    for (int k = 0; k < OUTPUTS; k++)
      unknown_edges[k] = 0;
  end

  function automatic void judge(input int k, input bit unknown, input logic [63:0] value);
    if (unknown) begin
      if (unknown_edges[k] == 0)
        first_unknown[k] = $realtime;
      unknown_edges[k]++;
      if (unknown_edges[k] <= REPORT_LIMIT)
        $display("unknown %s = %0h at %0.1f ns", output_name[k], value, $realtime);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (checked_edges == 0)
        check_start = $realtime;
      checked_edges++;
      judge(0, ^evt_ready === 1'bx, evt_ready);
      judge(1, ^drn_valid === 1'bx, drn_valid);
      judge(2, ^drn_last === 1'bx, drn_last);
      judge(3, ^ring_out === 1'bx, ring_out);
      judge(4, ^scan_out === 1'bx, scan_out);
      judge(5, drn_valid === 1'b1 && ^drn_data === 1'bx, drn_data);
    end
  end

  // RING HOST
  // Bytes change at falling edges of ring_clk, and returning frames are read there too. Frames go out
  // back to back with their two idle bytes, and every one must come back before the run ends.
  int          frames_sent;
  int          frames_back;
  int          ring_position;
  logic [7:0]  returned [6];

  initial begin
    frames_sent = 0;
    frames_back = 0;
    ring_position = 0;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_position = 0;
    end else if (ring_position == 0) begin
      if (ring_out[7] === 1'b1) begin
        returned[0] = ring_out;
        ring_position = 1;
      end
    end else begin
      returned[ring_position] = ring_out;
      if (ring_position == 5) begin
        frames_back++;
        ring_position = 0;
        $display("frame back at %0.1f ns: %02h %02h %02h%02h%02h%02h", $realtime, returned[0], returned[1],
                 returned[5], returned[4], returned[3], returned[2]);
      end else begin
        ring_position++;
      end
    end
  end

  task automatic send_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [8];
    bytes[0] = header;
    bytes[1] = address;
    for (int b = 0; b < 4; b++)
      bytes[2 + b] = data[8 * b +: 8];
    bytes[6] = 8'h00;
    bytes[7] = 8'h00;
    for (int b = 0; b < 8; b++) begin
      @(negedge ring_clk);
      ring_in = bytes[b];
    end
    frames_sent++;
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] data);
    send_frame({3'b110, hop[4:0]}, address, data);
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address);
    send_frame({3'b100, hop[4:0]}, address, 32'h0);
  endtask

  task automatic wait_frames_back();
    for (int cycles = 0; frames_back < frames_sent; cycles++) begin
      @(negedge ring_clk);
      if (cycles == 16) begin
        $display("fourstate: %0d of %0d ring frames came back by %0.1f ns", frames_back, frames_sent, $realtime);
        finish_run(1);
      end
    end
  endtask

  // ID, STATUS and the counters at the top, STATUS and EVENT_COUNT in each partition, and a broadcast
  task automatic read_status();
    ring_read(0, 8'h00);
    ring_read(0, 8'h03);
    ring_read(0, 8'h08);
    ring_read(0, 8'h0A);
    ring_read(0, 8'h0B);
    ring_read(0, 8'h0C);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 8'h03);
      ring_read(hop, 8'h0A);
    end
    send_frame(8'hA0, 8'h03, 32'h12345678);
  endtask

  // EVENTS
  task automatic send_event(input logic [8:0] crystal_a, input logic [8:0] crystal_b, input logic [15:0] tof);
    @(negedge clk);
    evt_valid = 1'b1;
    evt_data = {16'h0, tof, 7'h0, crystal_b, 7'h0, crystal_a};
    @(posedge clk);
    while (evt_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data = 64'h0;
  endtask

  // DRAIN PORT
  // While the drain runs, drn_ready drops for one cycle in every five.
  bit throttle;
  int drain_cycles;
  int drain_beats;

  initial begin
    throttle = 0;
    drain_cycles = 0;
    drain_beats = 0;
  end

  always @(negedge clk) begin
    if (throttle) begin
      drain_cycles++;
      drn_ready = (drain_cycles % 5) != 0;
    end
  end

  always @(posedge clk) begin
    if (drn_valid === 1'b1 && drn_ready)
      drain_beats++;
  end

  // RESULT
  task automatic finish_run(input bit stopped);
    int outputs_unknown;
    string names;
    outputs_unknown = 0;
    names = "";
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_edges[k] != 0) begin
        outputs_unknown++;
        names = {names, $sformatf(" %s (%0d edges from %0.1f ns)", output_name[k], unknown_edges[k],
                                  first_unknown[k])};
      end
    end
    $display("fourstate: outputs judged at %0d clk edges from %0.1f to %0.1f ns", checked_edges, check_start,
             $realtime);
    $display("fourstate: %0d of %0d ring frames back, %0d drain beats", frames_back, frames_sent, drain_beats);
    if (stopped)
      $display("FOURSTATE FAIL: %0d unknown outputs, run stopped at %0.1f ns%s", outputs_unknown, $realtime,
               names);
    else if (outputs_unknown != 0)
      $display("FOURSTATE FAIL: %0d unknown outputs:%s", outputs_unknown, names);
    else
      $display("FOURSTATE PASS");
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("fourstate: time limit of %0.1f ns reached", TIME_LIMIT);
    finish_run(1);
  end

  // SEQUENCE
  // Checking starts 8 clk cycles after the later reset release. The core reset passes two synchronizer
  // flops, the top's partition reset flop and the partition's own two flops, and the ring's two
  // synchronizer flops take two ring_clk cycles, which is the same 80 ns.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    evt_valid = 1'b0;
    evt_data = 64'h0;
    drn_ready = 1'b1;
    ring_in = 8'h00;

    #(RESET_TIME);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    checking = 1;

    // idle bytes for two cycles after the ring reset
    repeat (2)
      @(negedge ring_clk);
    read_status();

    // Events wait in the FIFO until the table is valid. Crystal 0 sits at (4, 16, 16) voxels and
    // crystal 1 at (28, 16, 16), in Q7.3, and the last event has zero length.
    for (int n = 0; n < 8; n++)
      send_event(9'd0, 9'd1, 16'(20 * n));
    send_event(9'd0, 9'd0, 16'd0);
    ring_write(0, 8'h08, 32'h0);
    ring_write(0, 8'h09, {2'b00, 10'd128, 10'd128, 10'd32});
    ring_write(0, 8'h09, {2'b00, 10'd128, 10'd128, 10'd224});
    ring_write(0, 8'h02, 32'h4);
    read_status();

    // The partitions clear their banks for 1024 cycles before they give credits, so the last reads
    // wait for the clear pass and the events behind it.
    if ($realtime < QUIET_TIME)
      #(QUIET_TIME - $realtime);
    read_status();

    // The run ends in the middle of the drain, well before its 8192 beats.
    ring_write(0, 8'h02, 32'h1);
    throttle = 1;
    read_status();
    wait_frames_back();
    finish_run(0);
  end

endmodule
