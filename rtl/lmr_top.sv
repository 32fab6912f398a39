// Top level of the preview engine: event intake, kernel descriptors, broadcast and image drain.
module lmr_top (
  input  logic         clk,
  input  logic         rst_n,

  // EVENT PORT
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [63:0]  evt_data,

  // DRAIN PORT
  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [63:0]  drn_data,
  output logic         drn_last,

  // RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  localparam int PARTS = 4;

  // RESETS
  logic           core_rst_n;
  logic           ring_sync_rst_n;

  lmr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  lmr_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // RING STATION
  logic           cfg_valid;
  logic [7:0]     cfg_addr;
  logic [31:0]    cfg_data;
  logic [287:0]   status;
  logic [7:0]     ring_hop [PARTS+1];

  lmr_ring_station #(
    .NUM_STATUS  (9),
    .STATUS_ADDR ({8'h0C, 8'h0B, 8'h0A, 8'h08, 8'h06, 8'h05, 8'h04, 8'h03, 8'h01})
  ) u_station (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_hop[0]),
    .id_offset  (2'd0),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .status     (status)
  );

  // The frame returns from the last partition through one register of the top.
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= ring_hop[PARTS];
    end
  end

  // CONTROL
  logic [15:0]    ker_a;
  logic [15:0]    ker_b;
  logic [7:0]     threshold;
  logic           table_addr_write;
  logic           table_data_write;
  logic [8:0]     table_addr;
  logic [3:0]     part_reset;
  logic [3:0]     part_rst_q;
  logic           intake_enable;
  logic           take_enable;
  logic           table_write_enable;
  logic           fifo_quiet;
  logic           table_write_pending;
  logic [9:0]     fifo_count;
  logic           fifo_clear;
  logic           event_written;
  logic           zero_length;
  logic           outside;
  logic           drain_go;
  logic           drain_active;
  logic           second_beat;
  logic           bist_start;
  logic           bist_done;
  logic [2:0]     bist_pass;
  logic           pair_valid;
  logic           flush;
  logic [2:0]     descriptor_held;
  logic           broadcast_hold;

  lmr_top_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data[15:0]),
    .ker_a               (ker_a),
    .ker_b               (ker_b),
    .threshold           (threshold),
    .table_addr_write    (table_addr_write),
    .table_data_write    (table_data_write),
    .table_addr          (table_addr),
    .part_reset          (part_reset),
    .part_rst_n          (part_rst_q),
    .intake_enable       (intake_enable),
    .take_enable         (take_enable),
    .table_write_enable  (table_write_enable),
    .flush               (flush),
    .path_held           (descriptor_held),
    .fifo_quiet          (fifo_quiet),
    .table_write_pending (table_write_pending),
    .fifo_count          (fifo_count),
    .fifo_clear          (fifo_clear),
    .event_written       (event_written),
    .zero_length         (zero_length),
    .outside             (outside),
    .drain_go            (drain_go),
    .broadcast_hold      (broadcast_hold),
    .drain_active        (drain_active),
    .second_beat         (second_beat),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .status              (status)
  );

  // MEMORY BIST
  logic           bist_en;
  logic           bist_rd_en;
  logic [8:0]     bist_rd_addr;
  logic           bist_wr_en;
  logic [8:0]     bist_wr_addr;
  logic [31:0]    bist_wr_data;
  logic [63:0]    fifo_bist_rd_data;
  logic [31:0]    table_bist_rd_data;

  lmr_mbist #(
    .NUM_MACROS (3),
    .ADDR_WIDTH (9),
    .ONE_PORT   (1)
  ) u_mbist (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (bist_start),
    .busy    (),
    .done    (bist_done),
    .pass    (bist_pass),
    .bist_en (bist_en),
    .rd_en   (bist_rd_en),
    .rd_addr (bist_rd_addr),
    .wr_en   (bist_wr_en),
    .wr_addr (bist_wr_addr),
    .wr_data (bist_wr_data),
    .rd_data ({table_bist_rd_data, fifo_bist_rd_data})
  );

  // EVENT FIFO
  logic           head_valid;
  logic [33:0]    head_event;
  logic           pop;

  lmr_evt_fifo u_evt_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .intake_enable (intake_enable),
    .written       (event_written),
    .head_valid    (head_valid),
    .head_event    (head_event),
    .pop           (pop),
    .clear         (fifo_clear),
    .count         (fifo_count),
    .quiet         (fifo_quiet),
    .bist_en       (bist_en),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_data  (fifo_bist_rd_data)
  );

  // CRYSTAL TABLE
  logic [3:0]     phase;
  logic           advance;
  logic [29:0]    crystal_a;
  logic [29:0]    crystal_b;
  logic [15:0]    pair_tof;

  lmr_crystal_table u_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .phase         (phase),
    .advance       (advance),
    .flush         (flush),
    .head_valid    (head_valid),
    .head_event    (head_event),
    .take_enable   (take_enable),
    .pop           (pop),
    .pair_valid    (pair_valid),
    .crystal_a     (crystal_a),
    .crystal_b     (crystal_b),
    .pair_tof      (pair_tof),
    .addr_write    (table_addr_write),
    .data_write    (table_data_write),
    .cfg_data      (cfg_data),
    .write_enable  (table_write_enable),
    .table_addr    (table_addr),
    .write_pending (table_write_pending),
    .bist_en       (bist_en),
    .bist_men      (bist_rd_en || bist_wr_en),
    .bist_we       (bist_wr_en),
    .bist_addr     (bist_wr_en ? bist_wr_addr : bist_rd_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_rd_data  (table_bist_rd_data)
  );

  // DESCRIPTOR UNIT
  logic           desc_ready;
  logic           desc_sent;
  logic [135:0]   beat0;
  logic [135:0]   beat1;

  lmr_descriptor u_descriptor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .advance      (advance),
    .flush        (flush),
    .pair_valid   (pair_valid),
    .crystal_a    (crystal_a),
    .crystal_b    (crystal_b),
    .pair_tof     (pair_tof),
    .ker_a        (ker_a),
    .ker_b        (ker_b),
    .threshold    (threshold),
    .desc_ready   (desc_ready),
    .desc_sent    (desc_sent),
    .beat0        (beat0),
    .beat1        (beat1),
    .zero_length  (zero_length),
    .outside      (outside),
    .held         (descriptor_held)
  );

  // BROADCAST
  logic [3:0]     part_desc_credit;
  logic [3:0]     part_desc_valid;
  logic [3:0]     part_desc_last;
  logic [543:0]   part_desc_data;

  lmr_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_ready    (desc_ready),
    .beat0         (beat0),
    .beat1         (beat1),
    .hold          (broadcast_hold),
    .desc_sent     (desc_sent),
    .second_beat   (second_beat),
    .part_in_reset (part_reset),
    .desc_credit   (part_desc_credit),
    .desc_valid    (part_desc_valid),
    .desc_last     (part_desc_last),
    .desc_data     (part_desc_data)
  );

  // DRAIN
  logic [3:0]     part_drn_start;
  logic [3:0]     part_drn_credit;
  logic [3:0]     part_drn_valid;
  logic [255:0]   part_drn_data;

  lmr_drain_merge u_drain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (drain_go),
    .active      (drain_active),
    .part_start  (part_drn_start),
    .part_credit (part_drn_credit),
    .part_valid  (part_drn_valid),
    .part_data   (part_drn_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .drn_last    (drn_last)
  );

  // PARTITIONS
  // In scan mode the tester drives every partition reset from rst_n, past the top's own flops.
  logic [3:0]     part_rst_n;

  assign part_rst_n = scan_mode ? {4{rst_n}} : part_rst_q;

  lmr_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .desc_valid  (part_desc_valid[0]),
    .desc_last   (part_desc_last[0]),
    .desc_data   (part_desc_data[135:0]),
    .desc_credit (part_desc_credit[0]),
    .drn_start   (part_drn_start[0]),
    .drn_credit  (part_drn_credit[0]),
    .drn_valid   (part_drn_valid[0]),
    .drn_data    (part_drn_data[63:0]),
    .drn_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_hop[0]),
    .ring_out    (ring_hop[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .part_id     (2'd0)
  );

  lmr_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .desc_valid  (part_desc_valid[1]),
    .desc_last   (part_desc_last[1]),
    .desc_data   (part_desc_data[271:136]),
    .desc_credit (part_desc_credit[1]),
    .drn_start   (part_drn_start[1]),
    .drn_credit  (part_drn_credit[1]),
    .drn_valid   (part_drn_valid[1]),
    .drn_data    (part_drn_data[127:64]),
    .drn_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_hop[1]),
    .ring_out    (ring_hop[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .part_id     (2'd1)
  );

  lmr_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .desc_valid  (part_desc_valid[2]),
    .desc_last   (part_desc_last[2]),
    .desc_data   (part_desc_data[407:272]),
    .desc_credit (part_desc_credit[2]),
    .drn_start   (part_drn_start[2]),
    .drn_credit  (part_drn_credit[2]),
    .drn_valid   (part_drn_valid[2]),
    .drn_data    (part_drn_data[191:128]),
    .drn_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_hop[2]),
    .ring_out    (ring_hop[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .part_id     (2'd2)
  );

  lmr_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .desc_valid  (part_desc_valid[3]),
    .desc_last   (part_desc_last[3]),
    .desc_data   (part_desc_data[543:408]),
    .desc_credit (part_desc_credit[3]),
    .drn_start   (part_drn_start[3]),
    .drn_credit  (part_drn_credit[3]),
    .drn_valid   (part_drn_valid[3]),
    .drn_data    (part_drn_data[255:192]),
    .drn_last    (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_hop[3]),
    .ring_out    (ring_hop[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .part_id     (2'd3)
  );

  // The top's own twelve chains are stitched at scan insertion.
  assign scan_out[11:0] = '0;

endmodule
