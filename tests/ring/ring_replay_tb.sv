`timescale 1ns / 10ps

module ring_replay_tb;

  localparam int MAX_STEPS = 4096;
  localparam int MAX_CONDITIONS = 8;
  localparam int STATIONS = 5;
  localparam int DRAIN_BEATS = 8192;
  localparam longint BIST_LIMIT = 50000;     // clk cycles, one march on all 19 macros
  localparam real DRIVE_NS = 10.0;           // ring_in and pins, after the rising edge
  localparam real STROBE_NS = 35.0;          // ring_out, after the rising edge

  // CLOCKS
  // In func the core clock runs free at its own period and phase; in shift
  // it is ring_clk itself, so that both are in phase.
  real  ring_period = 40.04;
  real  clk_period = 10.0;
  real  clk_phase = 1.3;
  bit   shift_clocks = 1'b0;
  logic ring_clk = 1'b0;
  logic free_clk = 1'b0;
  wire  clk = shift_clocks ? ring_clk : free_clk;

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("clk_phase_ns=%f", clk_phase));
    #(clk_phase);
    forever begin
      #(clk_period / 2.0);
      free_clk = ~free_clk;
    end
  end

  longint clk_count = 0;

  always @(posedge clk)
    clk_count <= clk_count + 1;

  // DESIGN
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        evt_valid = 1'b0;
  logic        drn_ready = 1'b1;
  logic [7:0]  ring_in = 8'h00;
  logic [27:0] scan_in = '0;
  wire         evt_ready;
  wire         drn_valid;
  wire  [63:0] drn_data;
  wire         drn_last;
  wire  [7:0]  ring_out;
  wire  [27:0] scan_out;

  lmr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (64'h0),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_data   (drn_data),
    .drn_last   (drn_last),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The crystal table's macro, as the RTL and the flattened netlist name it.
`ifdef NETLIST
  `define TABLE_MEMORY dut.\u_table.u_table.u_sram .i_SRAM_1P_behavioral_bm_bist.memory
`else
  `define TABLE_MEMORY dut.u_table.u_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory
`endif

  // ERRORS
  int    errors = 0;
  string first_error = "";
  string where = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = {where, text};
    if (errors <= 20)
      $display("ERROR %0t %s%s", $realtime, where, text);
  endfunction

  // SEQUENCE FILE
  localparam int K_SEQUENCE = 0;
  localparam int K_END = 1;
  localparam int K_CLOCKS = 2;
  localparam int K_PIN = 3;
  localparam int K_CYCLE = 4;
  localparam int K_REPEAT = 5;
  localparam int K_LOOP = 6;
  localparam int K_UNTIL = 7;

  int    step_count = 0;
  int    kind [MAX_STEPS];
  int    step_number [MAX_STEPS];
  int    line_number [MAX_STEPS];
  string word [MAX_STEPS];                  // sequence, pin or clock mode
  int    amount [MAX_STEPS];                // pin level, repeat count or loop passes
  int    byte_in [MAX_STEPS];
  int    byte_out [MAX_STEPS];              // -1 for don't care
  int    conditions [MAX_STEPS];
  int    condition_step [MAX_STEPS][MAX_CONDITIONS];   // index of the cycle step
  int    condition_mask [MAX_STEPS][MAX_CONDITIONS];
  int    condition_value [MAX_STEPS][MAX_CONDITIONS];

  string tokens [16];
  int    token_count;

  function automatic void split(string line);
    string token;
    int    stop;
    token_count = 0;
    token = "";
    stop = line.len();
    for (int i = line.len() - 1; i >= 0; i--)
      if (line[i] == "#")
        stop = i;
    for (int i = 0; i <= stop; i++) begin
      byte character;
      character = 8'h20;
      if (i < stop)
        character = line[i];
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (token.len() > 0 && token_count < 16) begin
          tokens[token_count] = token;
          token_count++;
        end
        token = "";
      end else begin
        token = $sformatf("%s%c", token, character);
      end
    end
  endfunction

  function automatic bit is_hex_byte(string text);
    bit good;
    good = (text.len() == 2);
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "A" && text[i] <= "F")))
        good = 0;
    return good;
  endfunction

  function automatic bit is_number(string text);
    bit good;
    good = (text.len() > 0);
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        good = 0;
    return good;
  endfunction

  function automatic int number_of(string text);
    int value;
    value = 0;
    for (int i = 0; i < text.len(); i++)
      value = 10 * value + (text[i] - "0");
    return value;
  endfunction

  function automatic int hex_of(string text);
    int value;
    value = 0;
    for (int i = 0; i < text.len(); i++)
      value = 16 * value + ((text[i] >= "A") ? text[i] - "A" + 10 : text[i] - "0");
    return value;
  endfunction

  // Reads the whole file before anything runs, so a malformed line fails the
  // replay before its first cycle.
  task automatic load(string path);
    int    file;
    int    line_index;
    int    loop_open;
    int    sequence_open;
    string line;
    string keyword;
    bit    reading;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    reading = (file != 0);
    line_index = 0;
    loop_open = -1;
    sequence_open = -1;
    while (reading) begin
      line = "";
      if ($fgets(line, file) == 0)
        reading = 0;
      line_index++;
      split(line);
      where = $sformatf("%s line %0d: ", path, line_index);
      if (token_count > 0 && step_count == MAX_STEPS) begin
        fail("too many steps");
        reading = 0;
      end
      if (token_count == 0 || !reading) begin
        // blank or comment line
      end else begin
      line_number[step_count] = line_index;
      conditions[step_count] = 0;
      if (tokens[0] == "sequence" && token_count == 2) begin
        if (sequence_open >= 0)
          fail("sequence inside a sequence");
        kind[step_count] = K_SEQUENCE;
        word[step_count] = tokens[1];
        sequence_open = step_count;
      end else if (tokens[0] == "end" && token_count == 2) begin
        if (sequence_open < 0 || word[sequence_open] != tokens[1])
          fail("end without its sequence");
        if (loop_open >= 0)
          fail("loop without until");
        kind[step_count] = K_END;
        word[step_count] = tokens[1];
        sequence_open = -1;
        loop_open = -1;
      end else if (token_count >= 2 && is_number(tokens[0])) begin
        keyword = tokens[1];
        step_number[step_count] = number_of(tokens[0]);
        if (sequence_open < 0)
          fail("step outside a sequence");
        if (keyword == "clocks" && token_count == 3 && (tokens[2] == "func" || tokens[2] == "shift")) begin
          kind[step_count] = K_CLOCKS;
          word[step_count] = tokens[2];
        end else if (keyword == "pin" && token_count == 4 && (tokens[3] == "0" || tokens[3] == "1") &&
                     (tokens[2] == "rst_n" || tokens[2] == "ring_rst_n" || tokens[2] == "scan_mode" ||
                      tokens[2] == "scan_en" || tokens[2] == "evt_valid" || tokens[2] == "drn_ready")) begin
          kind[step_count] = K_PIN;
          word[step_count] = tokens[2];
          amount[step_count] = number_of(tokens[3]);
        end else if (keyword == "cycle" && token_count == 4 && is_hex_byte(tokens[2]) &&
                     (is_hex_byte(tokens[3]) || tokens[3] == "--")) begin
          kind[step_count] = K_CYCLE;
          amount[step_count] = 1;
          byte_in[step_count] = hex_of(tokens[2]);
          byte_out[step_count] = (tokens[3] == "--") ? -1 : hex_of(tokens[3]);
        end else if (keyword == "repeat" && token_count == 5 && is_number(tokens[2]) && is_hex_byte(tokens[3]) &&
                     (is_hex_byte(tokens[4]) || tokens[4] == "--")) begin
          kind[step_count] = K_REPEAT;
          amount[step_count] = number_of(tokens[2]);
          byte_in[step_count] = hex_of(tokens[3]);
          byte_out[step_count] = (tokens[4] == "--") ? -1 : hex_of(tokens[4]);
        end else if (keyword == "loop" && token_count == 3 && is_number(tokens[2])) begin
          if (loop_open >= 0)
            fail("loop inside a loop");
          kind[step_count] = K_LOOP;
          amount[step_count] = number_of(tokens[2]);
          loop_open = step_count;
        end else if (keyword == "until" && token_count >= 3 && token_count - 2 <= MAX_CONDITIONS) begin
          if (loop_open < 0)
            fail("until without loop");
          kind[step_count] = K_UNTIL;
          amount[step_count] = (loop_open >= 0) ? loop_open : 0;
          conditions[step_count] = token_count - 2;
          for (int c = 0; c < token_count - 2; c++) begin
            int and_at;
            int equal_at;
            int target;
            string text;
            string named;
            string mask;
            string value;
            text = tokens[2 + c];
            and_at = -1;
            equal_at = -1;
            for (int i = 0; i < text.len(); i++) begin
              if (text[i] == "&")
                and_at = i;
              if (text[i] == "=")
                equal_at = i;
            end
            target = -1;
            named = "";
            mask = "";
            value = "";
            if (and_at > 0 && equal_at > and_at + 1 && equal_at < text.len() - 1) begin
              named = text.substr(0, and_at - 1);
              mask = text.substr(and_at + 1, equal_at - 1);
              value = text.substr(equal_at + 1, text.len() - 1);
            end
            if (is_number(named) && is_hex_byte(mask) && is_hex_byte(value)) begin
              for (int s = loop_open + 1; s < step_count && loop_open >= 0; s++)
                if (kind[s] == K_CYCLE && step_number[s] == number_of(named))
                  target = s;
              condition_mask[step_count][c] = hex_of(mask);
              condition_value[step_count][c] = hex_of(value);
            end
            if (target < 0)
              fail($sformatf("condition '%s' does not name a cycle step of its loop", text));
            condition_step[step_count][c] = (target < 0) ? 0 : target;
          end
          loop_open = -1;
        end else begin
          fail($sformatf("unparsed step '%s'", keyword));
        end
      end else begin
        fail($sformatf("unparsed line starting '%s'", tokens[0]));
      end
      step_count++;
      end
    end
    if (file != 0)
      $fclose(file);
    where = "";
    if (sequence_open >= 0)
      fail($sformatf("%s: sequence %s has no end", path, word[sequence_open]));
  endtask

  // RING MONITOR
  // Frames are decoded on both sides of the ring for the outcome checks,
  // apart from the expected bytes: what was sent on ring_in, and each
  // read's answer on ring_out, by station and address.
  logic [7:0]  sent_bytes [6];
  int          sent_position = 0;
  logic [7:0]  back_bytes [6];
  int          back_position = 0;
  logic [31:0] answer [STATIONS][16];
  bit          answered [STATIONS][16];
  bit          bist_sent;
  bit          drain_sent;
  bit          table_valid_sent;
  longint      bist_sent_clk;
  logic [8:0]  table_pointer;
  int          table_writes;
  logic [31:0] table_expected [512];
  bit          table_written [512];

  function automatic void clear_answers();
    for (int h = 0; h < STATIONS; h++)
      for (int a = 0; a < 16; a++)
        answered[h][a] = 0;
  endfunction

  function automatic void frame_sent();
    logic [31:0] data;
    data = {sent_bytes[5], sent_bytes[4], sent_bytes[3], sent_bytes[2]};
    if (sent_bytes[0][6] && (sent_bytes[0][5] || sent_bytes[0][4:0] == 0)) begin
      if (sent_bytes[1] == 8'h02 && data[1]) begin
        bist_sent = 1;
        bist_sent_clk = clk_count;
        clear_answers();
      end
      if (sent_bytes[1] == 8'h02 && data[0])
        drain_sent = 1;
      if (sent_bytes[1] == 8'h02 && data[2])
        table_valid_sent = 1;
      if (sent_bytes[1] == 8'h08)
        table_pointer = data[8:0];
      if (sent_bytes[1] == 8'h09) begin
        table_expected[table_pointer] = data;
        table_written[table_pointer] = 1;
        table_pointer = table_pointer + 9'd1;
        table_writes++;
      end
    end
  endfunction

  function automatic void frame_back();
    int hop;
    hop = (int'(back_bytes[0][4:0]) + STATIONS) % 32;
    if (!back_bytes[0][6] && !back_bytes[0][5] && hop < STATIONS && back_bytes[1] < 16) begin
      answer[hop][back_bytes[1]] = {back_bytes[5], back_bytes[4], back_bytes[3], back_bytes[2]};
      answered[hop][back_bytes[1]] = 1;
    end
  endfunction

  function automatic void monitor(logic [7:0] sent, logic [7:0] seen);
    if (sent_position > 0 || sent[7]) begin
      sent_bytes[sent_position] = sent;
      sent_position = (sent_position + 1) % 6;
      if (sent_position == 0)
        frame_sent();
    end
    if (!ring_rst_n || scan_mode || shift_clocks) begin
      back_position = 0;
    end else if (back_position > 0 || seen[7] === 1'b1) begin
      back_bytes[back_position] = seen;
      back_position = (back_position + 1) % 6;
      if (back_position == 0)
        frame_back();
    end
  endfunction

  // DRAIN PORT
  int drain_beats;
  int drain_faults;

  always @(posedge clk)
    if (rst_n && !scan_mode && !shift_clocks && drn_valid === 1'b1 && drn_ready) begin
      if (drn_data !== 64'h0 && drain_faults < 5) begin
        drain_faults++;
        fail($sformatf("drain beat %0d holds %016x, the image after a reset is empty", drain_beats, drn_data));
      end
      if (drn_last !== (drain_beats == DRAIN_BEATS - 1) && drain_faults < 5) begin
        drain_faults++;
        fail($sformatf("drn_last is %b on drain beat %0d", drn_last, drain_beats));
      end
      drain_beats++;
    end

  // REPLAY
  string  only = "";
  string  done_names [8];
  int     done_count = 0;
  string  sequence_name;
  longint sequence_ring_cycles;
  longint sequence_clk_start;
  longint total_ring_cycles = 0;
  int     scan_toggles;
  bit     scan_entered;
  bit     scan_shifted;
  logic [27:0] scan_last;
  int     seen_out [MAX_STEPS];

  // One ring_clk cycle from the drive instant: ring_in and scan_in change,
  // ring_out is strobed, and the task returns at the next drive instant.
  task automatic run_cycle(int index);
    int    expected;
    logic [7:0] seen;
    logic [31:0] random_word;
    ring_in = byte_in[index][7:0];
    random_word = $urandom;
    scan_in = scan_en ? random_word[27:0] : 28'h0;
    #(STROBE_NS - DRIVE_NS);
    seen = ring_out;
    seen_out[index] = (^seen === 1'bx) ? -1 : int'(seen);
    expected = byte_out[index];
    if (expected >= 0 && seen !== expected[7:0])
      fail($sformatf("ring_out %02x, expected %02x", seen, expected[7:0]));
    if (scan_en) begin
      scan_shifted = 1;
      if (scan_out !== scan_last)
        scan_toggles++;
      scan_last = scan_out;
    end
    monitor(ring_in, seen);
    sequence_ring_cycles++;
    @(posedge ring_clk);
    #(DRIVE_NS);
  endtask

  function automatic void set_pin(string name, int level);
    if (name == "rst_n") begin
      rst_n = level[0];
    end else if (name == "ring_rst_n") begin
      ring_rst_n = level[0];
    end else if (name == "scan_mode") begin
      if (level == 1)
        scan_entered = 1;
      else
        clear_answers();
      scan_mode = level[0];
    end else if (name == "scan_en") begin
      scan_en = level[0];
    end else if (name == "evt_valid") begin
      evt_valid = level[0];
    end else if (name == "drn_ready") begin
      drn_ready = level[0];
    end else begin
      fail($sformatf("no pin %s", name));
    end
  endfunction

  function automatic void start_sequence(string name);
    sequence_name = name;
    sequence_ring_cycles = 0;
    sequence_clk_start = clk_count;
    bist_sent = 0;
    drain_sent = 0;
    table_valid_sent = 0;
    table_pointer = 0;
    table_writes = 0;
    for (int a = 0; a < 512; a++)
      table_written[a] = 0;
    drain_beats = 0;
    drain_faults = 0;
    scan_toggles = 0;
    scan_entered = 0;
    scan_shifted = 0;
    scan_last = scan_out;
    sent_position = 0;
    back_position = 0;
    clear_answers();
  endfunction

  function automatic bit status_answer(int hop, logic [31:0] mask, logic [31:0] value, string what);
    if (!answered[hop][3]) begin
      fail($sformatf("%s: no STATUS read of station %0d", what, hop));
      return 0;
    end
    if ((answer[hop][3] & mask) !== value) begin
      fail($sformatf("%s: station %0d STATUS %08x, expected %08x under %08x", what, hop, answer[hop][3], value, mask));
      return 0;
    end
    return 1;
  endfunction

  // OUTCOMES
  // Judged from the decoded frames and the ports, so that a sequence file
  // whose expected bytes are wrong or don't care still has to reach them.
  function automatic void finish_sequence();
    longint clk_cycles;
    longint from_command;
    string  figures;
    int     errors_before;
    errors_before = errors;
    clk_cycles = clk_count - sequence_clk_start;
    figures = $sformatf("%0d ring_clk cycles, %0d clk cycles", sequence_ring_cycles, clk_cycles);
    if (sequence_name == "bist") begin
        from_command = clk_count - bist_sent_clk;
        if (!bist_sent)
          fail("bist: no COMMAND.BIST sent to every station");
        void'(status_answer(0, 32'h3E, 32'h3C, "bist"));
        for (int h = 1; h < STATIONS; h++)
          void'(status_answer(h, 32'h7E, 32'h7C, "bist"));
        if (clk_cycles > BIST_LIMIT)
          fail($sformatf("bist: %0d clk cycles, over %0d", clk_cycles, BIST_LIMIT));
        figures = {figures, $sformatf(", %0d from COMMAND.BIST to the last pass bits", from_command)};
    end else if (sequence_name == "scan") begin
        if (!scan_entered || !scan_shifted)
          fail("scan: scan_mode and scan_en were not both raised");
        for (int h = 0; h < STATIONS; h++)
          if (!answered[h][0] || answer[h][0] !== ((h == 0) ? 32'h4C4D5201 : 32'h4C4D5210 + h - 1))
            fail($sformatf("scan: no right ID from station %0d after the return to function", h));
        for (int h = 0; h < STATIONS; h++)
          void'(status_answer(h, 32'hFFFFFFFF, 32'h0, "scan"));
        figures = {figures, $sformatf(", scan_out changed in %0d shift cycles", scan_toggles)};
    end else if (sequence_name == "table") begin
        if (table_writes == 0)
          fail("table: no entry written");
        if (!table_valid_sent)
          fail("table: no COMMAND.TABLE_VALID sent");
        void'(status_answer(0, 32'h40, 32'h40, "table"));
        if (!answered[0][8] || answer[0][8] !== {23'd0, table_pointer})
          fail($sformatf("table: TABLE_ADDR read %08x after %0d entries, expected %03x", answer[0][8], table_writes,
                         table_pointer));
        for (int a = 0; a < 512; a++)
          if (table_written[a] && `TABLE_MEMORY[a] !== table_expected[a])
            fail($sformatf("table: entry %0d holds %08x in the macro, written %08x", a, `TABLE_MEMORY[a],
                           table_expected[a]));
        figures = {figures, $sformatf(", %0d entries", table_writes)};
    end else if (sequence_name == "drain") begin
        if (!drain_sent)
          fail("drain: no COMMAND.DRAIN sent");
        if (drain_beats != DRAIN_BEATS)
          fail($sformatf("drain: %0d beats taken, expected %0d", drain_beats, DRAIN_BEATS));
        for (int h = 0; h < STATIONS; h++)
          void'(status_answer(h, 32'h1, 32'h0, "drain"));
        figures = {figures, $sformatf(", %0d beats", drain_beats)};
    end else begin
      fail($sformatf("no outcome is known for sequence %s", sequence_name));
    end
    if (sequence_name != "drain" && drain_beats != 0)
      fail($sformatf("%s: %0d drain beats without a drain", sequence_name, drain_beats));
    total_ring_cycles += sequence_ring_cycles;
    if (errors == errors_before)
      $display("sequence %s: %s: outcome pass", sequence_name, figures);
    else
      $display("sequence %s: %s: FAIL", sequence_name, figures);
  endfunction

  task automatic replay();
    int  index;
    int  next;
    int  passes;
    bit  met;
    bit  skip;
    index = 0;
    passes = 0;
    skip = 1;
    @(posedge ring_clk);
    #(DRIVE_NS);
    while (index < step_count) begin
      next = index + 1;
      if (kind[index] == K_SEQUENCE) begin
        skip = (only != "" && only != word[index]);
        if (!skip) begin
          start_sequence(word[index]);
          $display("sequence %s", word[index]);
        end
      end else if (!skip) begin
      where = $sformatf("sequence %s step %0d (line %0d): ", sequence_name, step_number[index], line_number[index]);
      case (kind[index])
        K_END: begin
          where = "";
          finish_sequence();
          if (done_count < 8)
            done_names[done_count] = word[index];
          done_count++;
        end
        K_CLOCKS:
          shift_clocks = (word[index] == "shift");
        K_PIN:
          set_pin(word[index], amount[index]);
        K_CYCLE, K_REPEAT:
          for (int n = 0; n < amount[index]; n++)
            run_cycle(index);
        K_LOOP:
          passes = 0;
        K_UNTIL: begin
          met = 1;
          for (int c = 0; c < conditions[index]; c++)
            if (seen_out[condition_step[index][c]] < 0 ||
                (seen_out[condition_step[index][c]] & condition_mask[index][c]) != condition_value[index][c])
              met = 0;
          passes++;
          if (met) begin
            $display("  loop of step %0d left after %0d passes", step_number[amount[index]], passes);
          end else if (passes < amount[amount[index]]) begin
            next = amount[index] + 1;
          end else begin
            fail($sformatf("loop of step %0d not left after %0d passes", step_number[amount[index]], passes));
            next = index;
            while (kind[next] != K_END)
              next++;
          end
        end
        default: ;
      endcase
      end
      index = next;
    end
    where = "";
  endtask

  // WATCHDOG
  real limit_us = 2000.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("still running after %0.0f us", limit_us));
    $display("RING REPLAY FAIL: %0d errors, first: %s", errors, first_error);
    $fatal(1);
  end

  initial begin
    string path;
    string expected [4];
    int    expected_count;
    if (!$value$plusargs("sequences=%s", path))
      path = "doc/ring_sequences.txt";
    void'($value$plusargs("sequence=%s", only));
    load(path);
    if (errors == 0) begin
      if (only == "")
        $display("replaying %s, ring_clk %0.2f ns, clk %0.2f ns", path, ring_period, clk_period);
      else
        $display("replaying %s, sequence %s, ring_clk %0.2f ns, clk %0.2f ns", path, only, ring_period, clk_period);
      replay();
    end
    expected[0] = "bist";
    expected[1] = "scan";
    expected[2] = "table";
    expected[3] = "drain";
    expected_count = 4;
    if (only != "") begin
      expected[0] = only;
      expected_count = 1;
    end
    for (int e = 0; e < expected_count; e++) begin
      bit found;
      found = 0;
      for (int d = 0; d < done_count && d < 8; d++)
        if (done_names[d] == expected[e])
          found = 1;
      if (!found)
        fail($sformatf("sequence %s was not replayed", expected[e]));
    end
    if (errors == 0) begin
      $display("RING REPLAY PASS: %0d sequences, %0d ring_clk cycles", done_count, total_ring_cycles);
      $finish;
    end else begin
      $display("RING REPLAY FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

endmodule
