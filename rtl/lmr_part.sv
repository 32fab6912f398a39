// One partition of the preview engine: scatter-adds kernel weights into four image banks.
module lmr_part #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTOR
  input  logic         desc_valid,
  input  logic         desc_last,
  input  logic [135:0] desc_data,
  output logic         desc_credit,

  // DRAIN
  input  logic         drn_start,
  input  logic         drn_credit,
  output logic         drn_valid,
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
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [1:0]   part_id
);

  logic             core_rst_n;
  logic             ring_sync_rst_n;
  logic [1:0]       parity;

  // RESETS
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

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parity <= '0;
    end else begin
      parity <= part_id;
    end
  end

  // DESCRIPTOR BUFFERS
  logic             release_valid;
  logic             release_select;
  logic             initial_credit;
  logic [1:0]       buffer_valid;
  logic [1:0][27:0] start_g;
  logic [1:0][27:0] start_l;
  logic [1:0][27:0] start_dj;
  logic [1:0][27:0] start_dk;
  logic [1:0][23:0] axx;
  logic [1:0][27:0] axx9;
  logic [1:0][27:0] axx25;
  logic [1:0][27:0] axx49;
  logic [1:0][23:0] ayy;
  logic [1:0][23:0] azz;
  logic [1:0][23:0] axy;
  logic [1:0][23:0] axz;
  logic [1:0][23:0] ayz;
  logic [1:0][6:0]  x0;
  logic [1:0][6:0]  y0;
  logic [1:0][6:0]  z0;
  logic [1:0][7:0]  threshold;

  lmr_desc_rx u_desc_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .parity         (parity),
    .desc_valid     (desc_valid),
    .desc_last      (desc_last),
    .desc_data      (desc_data[134:0]),
    .desc_credit    (desc_credit),
    .initial_credit (initial_credit),
    .release_valid  (release_valid),
    .release_select (release_select),
    .buffer_valid   (buffer_valid),
    .start_g        (start_g),
    .start_l        (start_l),
    .start_dj       (start_dj),
    .start_dk       (start_dk),
    .axx            (axx),
    .axx9           (axx9),
    .axx25          (axx25),
    .axx49          (axx49),
    .ayy            (ayy),
    .azz            (azz),
    .axy            (axy),
    .axz            (axz),
    .ayz            (ayz),
    .x0             (x0),
    .y0             (y0),
    .z0             (z0),
    .threshold      (threshold)
  );

  // VOXEL GENERATOR
  logic             hold;
  logic             generator_busy;
  logic [3:0]       slot_valid;
  logic [3:0][9:0]  slot_addr;
  logic [3:0][7:0]  slot_inc_lo;
  logic [3:0][7:0]  slot_inc_hi;

  lmr_voxel_gen #(
    .LANES (LANES)
  ) u_voxel_gen (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .parity         (parity),
    .hold           (hold),
    .buffer_valid   (buffer_valid),
    .start_g        (start_g),
    .start_l        (start_l),
    .start_dj       (start_dj),
    .start_dk       (start_dk),
    .axx            (axx),
    .axx9           (axx9),
    .axx25          (axx25),
    .axx49          (axx49),
    .ayy            (ayy),
    .azz            (azz),
    .axy            (axy),
    .axz            (axz),
    .ayz            (ayz),
    .x0             (x0),
    .y0             (y0),
    .z0             (z0),
    .threshold      (threshold),
    .release_valid  (release_valid),
    .release_select (release_select),
    .busy           (generator_busy),
    .slot_valid     (slot_valid),
    .slot_addr      (slot_addr),
    .slot_inc_lo    (slot_inc_lo),
    .slot_inc_hi    (slot_inc_hi)
  );

  // BANKS
  logic [3:0]       clear_valid;
  logic             clear_read;
  logic [9:0]       clear_addr;
  logic [3:0][31:0] read_word;
  logic [3:0]       bank_busy;
  logic             bist_en;
  logic             bist_rd_en;
  logic [9:0]       bist_rd_addr;
  logic             bist_wr_en;
  logic [9:0]       bist_wr_addr;
  logic [31:0]      bist_wr_data;
  logic [127:0]     bist_rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lmr_bank_pipe u_pipe (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .slot_valid   (slot_valid[b]),
      .slot_addr    (slot_addr[b]),
      .slot_inc_lo  (slot_inc_lo[b]),
      .slot_inc_hi  (slot_inc_hi[b]),
      .clear_valid  (clear_valid[b]),
      .clear_read   (clear_read),
      .clear_addr   (clear_addr),
      .read_word    (read_word[b]),
      .busy         (bank_busy[b]),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_rd_data (bist_rd_data[32*b +: 32])
    );
  end

  // DRAIN AND CLEAR
  logic             idle;
  logic             mbist_busy;
  logic             clear_busy;
  logic             drain_running;
  logic             drain_busy;

  assign idle = !(|buffer_valid) & !generator_busy & !(|bank_busy);

  lmr_part_drain u_drain (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drn_start     (drn_start),
    .drn_credit    (drn_credit),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .idle          (idle),
    .bist_busy     (mbist_busy),
    .clear_busy    (clear_busy),
    .drain_running (drain_running),
    .drain_busy    (drain_busy),
    .clear_valid   (clear_valid),
    .clear_read    (clear_read),
    .clear_addr    (clear_addr),
    .read_word     (read_word)
  );

  // MEMORY BIST
  logic             mbist_start;
  logic             mbist_done;
  logic [3:0]       mbist_pass;

  lmr_mbist #(
    .NUM_MACROS (4),
    .ADDR_WIDTH (10),
    .ONE_PORT   (0)
  ) u_mbist (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (mbist_start),
    .busy    (mbist_busy),
    .done    (mbist_done),
    .pass    (mbist_pass),
    .bist_en (bist_en),
    .rd_en   (bist_rd_en),
    .rd_addr (bist_rd_addr),
    .wr_en   (bist_wr_en),
    .wr_addr (bist_wr_addr),
    .wr_data (bist_wr_data),
    .rd_data (bist_rd_data)
  );

  // CONTROL AND RING
  logic             cfg_valid;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_data;
  logic [63:0]      status;

  lmr_part_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .clear_busy     (clear_busy),
    .drain_busy     (drain_busy),
    .drain_running  (drain_running),
    .idle           (idle),
    .event_done     (release_valid),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_start    (mbist_start),
    .initial_credit (initial_credit),
    .hold           (hold),
    .status         (status)
  );

  lmr_ring_station #(
    .ID_BASE     (32'h4C4D5210),
    .NUM_STATUS  (2),
    .STATUS_ADDR ({8'h0A, 8'h03})
  ) u_station (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .id_offset  (part_id),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .status     (status)
  );

  // SCAN
  // Chains are stitched in the flow, which replaces these ties.
  assign scan_out = '0;

endmodule
