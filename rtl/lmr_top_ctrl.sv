// Top control: ring registers, commands with their interlocks, BIST entry and exit, counters and status.
module lmr_top_ctrl (
  input  logic           clk,
  input  logic           rst_n,

  // RING WRITES
  input  logic           cfg_valid,
  input  logic [7:0]     cfg_addr,
  input  logic [15:0]    cfg_data,

  // CONFIGURATION
  output logic [15:0]    ker_a,
  output logic [15:0]    ker_b,
  output logic [7:0]     threshold,
  output logic           table_addr_write,
  output logic           table_data_write,
  input  logic [8:0]     table_addr,

  // PARTITION RESETS
  output logic [3:0]     part_reset,        // PART_RESET as applied
  output logic [3:0]     part_rst_n,

  // EVENT PATH
  output logic           intake_enable,
  output logic           take_enable,
  output logic           table_write_enable,
  output logic           flush,
  input  logic [2:0]     path_held,         // events taken from the FIFO and not yet broadcast
  input  logic           fifo_quiet,
  input  logic           table_write_pending,
  input  logic [9:0]     fifo_count,
  output logic           fifo_clear,
  input  logic           event_written,     // counted one cycle after the port takes it
  input  logic           zero_length,
  input  logic           outside,

  // DRAIN
  output logic           drain_go,
  output logic           broadcast_hold,
  input  logic           drain_active,
  input  logic           second_beat,

  // MEMORY BIST
  output logic           bist_start,
  input  logic           bist_done,
  input  logic [2:0]     bist_pass,

  // STATUS
  output logic [287:0]   status
);

  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_COMMAND       = 8'h02;
  localparam logic [7:0] ADDR_KER_A         = 8'h04;
  localparam logic [7:0] ADDR_KER_B         = 8'h05;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h06;
  localparam logic [7:0] ADDR_TABLE_ADDR    = 8'h08;
  localparam logic [7:0] ADDR_TABLE_DATA    = 8'h09;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_FLUSH,
    BIST_WAIT,
    BIST_RUN
  } bist_state_t;

  bist_state_t  bist_state;
  logic [3:0]   control;
  logic         command;
  logic         bist_command;
  logic         drain_pending;
  logic         table_valid;
  logic         bist_ready;
  logic [2:0]   part_release;
  logic         parts_running;
  logic [31:0]  event_count;
  logic [15:0]  zero_count;
  logic [15:0]  outside_count;
  logic [15:0]  discard_count;
  logic [9:0]   discard_add;
  logic [16:0]  discard_sum;

  // REGISTERS
  assign command = cfg_valid && (cfg_addr == ADDR_COMMAND);
  assign bist_command = command && cfg_data[1];
  assign table_addr_write = cfg_valid && (cfg_addr == ADDR_TABLE_ADDR);
  assign table_data_write = cfg_valid && (cfg_addr == ADDR_TABLE_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      ker_a <= 16'h1000;
      ker_b <= 16'h0100;
      threshold <= 8'd3;
    end else if (cfg_valid) begin
      case (cfg_addr)
        ADDR_CONTROL: control <= cfg_data[3:0];
        ADDR_KER_A: ker_a <= cfg_data[15:0];
        ADDR_KER_B: ker_b <= cfg_data[15:0];
        ADDR_THRESHOLD: threshold <= cfg_data[7:0];
        default: ;
      endcase
    end
  end

  // PARTITION RESETS
  // A change of PART_RESET waits while a drain or the top's march runs, and also in the cycle that
  // starts either one, since both were let through on the old value. The partition resets come from
  // flops so that each crossing into a partition starts at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_reset <= '0;
      part_rst_n <= '0;
    end else begin
      if (!drain_active && !drain_go && !bist_start && bist_state != BIST_RUN) begin
        part_reset <= control;
      end
      part_rst_n <= ~part_reset;
    end
  end

  // A released partition leaves reset three edges after part_reset falls, one here and two in its
  // own synchronizer. A drain start, drain credit or march sent before then is lost, so both wait
  // until every partition has been out of reset for that long.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_release <= '0;
    end else begin
      part_release <= {part_release[1:0], part_reset != '0};
    end
  end

  assign parts_running = (part_reset == '0) && (part_release == '0);

  // BIST
  // The command stops the intake and the broadcast in the cycle it arrives, because a partition
  // starts its march as soon as its own drain beats are out and would keep any later descriptor
  // until the march ends. The next cycle flushes the descriptor pipeline, and the march starts once
  // the drain is over, with the FIFO discarded in the same cycle.
  assign flush = bist_state == BIST_FLUSH;
  assign bist_ready = !drain_active && parts_running && (path_held == '0) && !second_beat && fifo_quiet
                      && !table_write_pending;
  assign bist_start = (bist_state == BIST_WAIT) && bist_ready;
  assign fifo_clear = bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (bist_command) begin
            bist_state <= BIST_FLUSH;
          end
        end
        BIST_FLUSH: begin
          bist_state <= BIST_WAIT;
        end
        BIST_WAIT: begin
          if (bist_ready) begin
            bist_state <= BIST_RUN;
          end
        end
        default: begin
          if (bist_done) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // The march leaves the table at zero, so the flag falls when the run ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (bist_state == BIST_RUN && bist_done) begin
      table_valid <= 1'b0;
    end else if (command && cfg_data[2]) begin
      table_valid <= 1'b1;
    end
  end

  // evt_ready falls at the edge after a BIST command arrives.
  assign intake_enable = (bist_state == BIST_IDLE) && !bist_command;
  assign take_enable = table_valid && (bist_state == BIST_IDLE);
  assign table_write_enable = bist_state == BIST_IDLE;

  // DRAIN
  // A drain starts between descriptors, never during BIST or while a partition is held in reset.
  assign drain_go = drain_pending && (bist_state == BIST_IDLE) && parts_running && !second_beat;

  // BROADCAST
  // Beat 1 of a descriptor whose beat 0 has left goes out regardless.
  assign broadcast_hold = drain_active || drain_go || (bist_state != BIST_IDLE) || bist_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
    end else if (drain_go) begin
      drain_pending <= 1'b0;
    end else if (command && cfg_data[0] && !drain_active) begin
      drain_pending <= 1'b1;
    end
  end

  // COUNTERS
  // The flush counts the pipeline and the march start counts the FIFO.
  assign discard_add = flush ? 10'(path_held) : fifo_count;
  assign discard_sum = {1'b0, discard_count} + {7'b0, discard_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      zero_count <= '0;
      outside_count <= '0;
      discard_count <= '0;
    end else begin
      if (event_written) begin
        event_count <= event_count + 32'd1;
      end
      if (zero_length && zero_count != 16'hFFFF) begin
        zero_count <= zero_count + 16'd1;
      end
      if (outside && outside_count != 16'hFFFF) begin
        outside_count <= outside_count + 16'd1;
      end
      if (flush || bist_start) begin
        discard_count <= discard_sum[16] ? 16'hFFFF : discard_sum[15:0];
      end
    end
  end

  // STATUS
  // Words in the order of the station's address list: 01, 03, 04, 05, 06, 08, 0A, 0B, 0C.
  assign status = {
    16'b0, discard_count,
    outside_count, zero_count,
    event_count,
    23'b0, table_addr,
    24'b0, threshold,
    16'b0, ker_b,
    16'b0, ker_a,
    10'b0, part_reset, fifo_count, 1'b0, table_valid, bist_pass, bist_done, bist_state != BIST_IDLE,
    drain_pending || drain_active,
    28'b0, control
  };

endmodule
