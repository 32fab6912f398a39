`timescale 1ns / 10ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 933;
  parameter int FLUSH = 613;               // longest expected chain
  parameter int WINDOW = 64;               // least overlap that counts as a match

  localparam real PERIOD = 40.0;

  // The tester drives clk and ring_clk in phase at 25 MHz, with scan_mode and
  // scan_en high. In scan mode the reset ports reach the flops directly, so
  // they stay high for the whole shift.
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // PATTERN
  logic [31:0]       state [0:CHAINS-1];
  logic [CHAINS-1:0] sent [0:CYCLES-1];
  logic [CHAINS-1:0] seen [0:CYCLES-1];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CLOCKS
  // Both clocks rise at the middle of each cycle. A run with +ring_lead_ns
  // moves ring_clk earlier, as a late clk tree would, where every step from a
  // ring_clk flop to a clk flop must pass a lockup latch to keep its bit.
  real ring_lead = 0.0;

  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    if ($value$plusargs("ring_lead_ns=%f", ring_lead)) begin
      $display("ring_clk leads clk by %0.1f ns", ring_lead);
    end
    #(PERIOD / 2 - ring_lead);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // SHIFT
  // scan_in changes a quarter period before the rising edge, and scan_out is
  // strobed 1 ns before it, so a chain of n flops shows the bit sent n cycles
  // earlier.
  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h2545F491 ^ (32'h9E3779B9 * (i + 1));
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = next_state(state[i]);
        sent[t][i] = state[i][0];
      end
      #(PERIOD / 4);
      scan_in = sent[t];
      #(PERIOD / 4 - 1.0);
      seen[t] = scan_out;
      #(PERIOD / 2 + 1.0);
    end
    measure();
    $display("SHIFT DONE");
    $finish;
  end

  // MEASUREMENT
  // A chain's length is the smallest delay at which scan_out repeats scan_in
  // for the rest of the run.
  task automatic measure();
    int  length;
    int  unknown;
    bit  match;
    for (int i = 0; i < CHAINS; i++) begin
      unknown = 0;
      for (int t = FLUSH; t < CYCLES; t++) begin
        if (seen[t][i] !== 1'b0 && seen[t][i] !== 1'b1) begin
          unknown++;
        end
      end
      length = -1;
      for (int d = 0; d <= CYCLES - WINDOW && length < 0; d++) begin
        match = 1'b1;
        for (int t = d; t < CYCLES && match; t++) begin
          if (seen[t][i] !== sent[t - d][i]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = d;
        end
      end
      $display("CHAIN %0d LENGTH %0d UNKNOWN %0d", i, length, unknown);
    end
  endtask

endmodule
