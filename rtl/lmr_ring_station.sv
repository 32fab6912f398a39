// Ring station that forwards control frames, answers reads and passes writes to the core clock.
module lmr_ring_station #(
  parameter logic [31:0]             ID_BASE     = 32'h4C4D5201,
  parameter int                      NUM_STATUS  = 1,
  parameter logic [8*NUM_STATUS-1:0] STATUS_ADDR = '0
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [7:0]               ring_in,
  output logic [7:0]               ring_out,
  input  logic [1:0]               id_offset,
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     cfg_valid,
  output logic [7:0]               cfg_addr,
  output logic [31:0]              cfg_data,
  input  logic [32*NUM_STATUS-1:0] status
);

  localparam logic [2:0] LAST_BYTE = 3'd5;

  logic [2:0]               position;        // byte on ring_in within a frame, 0 outside
  logic                     header;
  logic                     addressed;
  logic                     read_here;
  logic                     write_accept;
  logic                     write_complete;
  logic                     write_request;
  logic                     write_ack;
  logic                     write_ack_seen;
  logic                     held_busy;               // the last handshake has not ended
  logic                     take_frame;
  logic                     take_waiting;
  logic                     keep_frame;
  logic                     core_ready;              // the core is out of reset, as ring_clk sees it
  logic [7:0]               frame_address;
  logic [23:0]              frame_data;
  logic [39:0]              frame_write;
  logic                     waiting;
  logic [39:0]              waiting_write;
  logic [7:0]               write_address;
  logic [31:0]              write_data;
  logic [31:0]              identity;
  logic [31:0]              register_value;
  logic [31:0]              read_word;
  logic                     status_request;
  logic                     status_request_seen;
  logic                     status_request_last;
  logic                     status_primed;           // a request has fallen since the ring reset
  logic                     status_ack_seen;
  logic [32*NUM_STATUS-1:0] status_hold;
  logic [32*NUM_STATUS-1:0] status_copy;

  // FRAME POSITION
  assign header = (position == 3'd0) && ring_in[7];
  assign addressed = ring_in[5] || (ring_in[4:0] == 5'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
    end else if (header) begin
      position <= 3'd1;
    end else if (position == LAST_BYTE) begin
      position <= 3'd0;
    end else if (position != 3'd0) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_here    <= 1'b0;
      write_accept <= 1'b0;
    end else if (header) begin
      read_here    <= !ring_in[6] && !ring_in[5] && (ring_in[4:0] == 5'd0);
      write_accept <= ring_in[6] && addressed;
    end
  end

  // READ DATA
  assign identity = ID_BASE + {30'd0, id_offset};

  always_comb begin
    register_value = 32'd0;
    for (int k = 0; k < NUM_STATUS; k++) begin
      if (ring_in == STATUS_ADDR[8*k +: 8]) begin
        register_value = status_copy[32*k +: 32];
      end
    end
    if (ring_in == 8'h00) begin
      register_value = identity;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (position == 3'd1) begin
      read_word <= register_value;
    end else if (read_here) begin
      read_word <= {8'h00, read_word[31:8]};
    end
  end

  // FORWARDING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
    end else if (header) begin
      ring_out <= {ring_in[7:5], ring_in[4:0] - 5'd1};
    end else if (read_here && (position >= 3'd2)) begin
      ring_out <= read_word[7:0];
    end else begin
      ring_out <= ring_in;
    end
  end

  // WRITE CAPTURE
  always_ff @(posedge ring_clk) begin
    if (write_accept && (position == 3'd1)) begin
      frame_address <= ring_in;
    end
    if (write_accept && (position >= 3'd2)) begin
      frame_data <= {ring_in, frame_data[23:8]};
    end
  end

  assign write_complete = write_accept && (position == LAST_BYTE);
  assign frame_write = {frame_address, ring_in, frame_data};

  // WRITE QUEUE
  // After a core reset the held write's handshake takes most of a frame to finish, so a write that
  // arrives meanwhile waits in a second register. During the reset the station keeps only one write
  // that the core has not acknowledged, and drops any further one.
  lmr_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  assign held_busy = write_request || write_ack_seen;
  assign take_waiting = waiting && !held_busy;
  assign take_frame = write_complete && !held_busy && !waiting;
  assign keep_frame = write_complete && !take_frame
                      && (core_ready ? (!waiting || take_waiting) : (!waiting && (!write_request || write_ack_seen)));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      waiting <= 1'b0;
    end else if (keep_frame) begin
      waiting <= 1'b1;
    end else if (take_waiting) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (keep_frame) begin
      waiting_write <= frame_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      {write_address, write_data} <= frame_write;
    end else if (take_waiting) begin
      {write_address, write_data} <= waiting_write;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_request <= 1'b0;
    end else if (take_frame || take_waiting) begin
      write_request <= 1'b1;
    end else if (write_ack_seen) begin
      write_request <= 1'b0;
    end
  end

  lmr_sync u_write_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (write_ack),
    .q     (write_ack_seen)
  );

  // WRITE INTO CORE
  // A request that arrives during a core reset waits, and is taken after the reset ends.
  lmr_handshake_receiver #(
    .WIDTH (40)
  ) u_write_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (write_request),
    .held_data   ({write_address, write_data}),
    .acknowledge (write_ack),
    .valid       (cfg_valid),
    .data        ({cfg_addr, cfg_data})
  );

  // STATUS SNAPSHOT
  // The core side has no reset, so snapshots go on through a core reset. The ring reset clears the
  // ring side, which settles the loop, and the first copy after it is skipped because its hold may
  // predate the reset; reads until the next copy return zero.
  always_ff @(posedge clk) begin
    status_request <= !status_ack_seen;
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_seen) begin
      status_hold <= status;
    end
  end

  lmr_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request_last <= 1'b0;
      status_primed <= 1'b0;
    end else begin
      status_request_last <= status_request_seen;
      if (status_request_last && !status_request_seen) begin
        status_primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else if (status_primed && status_request_seen && !status_request_last) begin
      status_copy <= status_hold;
    end
  end

  // The synchronized request returns as the acknowledge, one ring cycle ahead of the copy. The
  // hold still cannot move before the copy, because it reloads only after the request has fallen.
  lmr_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request_seen),
    .q     (status_ack_seen)
  );

endmodule
