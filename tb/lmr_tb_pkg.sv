package lmr_tb_pkg;

  localparam int IMAGE = 32;
  localparam int VOXELS = IMAGE * IMAGE * IMAGE;
  localparam int DRAIN_BEATS = VOXELS / 4;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_CRYSTALS = 512;
  localparam int RECORD_BITS = 344;

  // Drop codes in the case files
  localparam int KEPT = 0;
  localparam int DROP_ZERO_LENGTH = 1;
  localparam int DROP_OUTSIDE = 2;

  // Top register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_KER_A = 8'h04;
  localparam logic [7:0] REG_KER_B = 8'h05;
  localparam logic [7:0] REG_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h08;
  localparam logic [7:0] REG_TABLE_DATA = 8'h09;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h0A;
  localparam logic [7:0] REG_DROP_COUNT = 8'h0B;
  localparam logic [7:0] REG_DISCARD_COUNT = 8'h0C;

  localparam logic [31:0] COMMAND_DRAIN = 32'h1;
  localparam logic [31:0] COMMAND_BIST = 32'h2;
  localparam logic [31:0] COMMAND_TABLE_VALID = 32'h4;

  localparam logic [31:0] TOP_ID = 32'h4C4D5201;
  localparam logic [31:0] PART_ID_BASE = 32'h4C4D5210;

  // round(255 exp(-n / 8)) for n = 0 .. 63
  localparam int WEIGHTS[64] = '{
    255, 225, 199, 175, 155, 136, 120, 106, 94, 83, 73, 64, 57, 50, 44, 39,
    35, 30, 27, 24, 21, 18, 16, 14, 13, 11, 10, 9, 8, 7, 6, 5,
    5, 4, 4, 3, 3, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  typedef struct {
    longint c, bx, by, bz, axx, ayy, azz, axy, axz, ayz;
    int x0, y0, z0;
    int threshold;
  } descriptor_t;

  function automatic longint field24(logic [135:0] beat, int lo);
    logic signed [23:0] value;
    value = beat[lo +: 24];
    return longint'(value);
  endfunction

  function automatic int field7(logic [135:0] beat, int lo);
    logic signed [6:0] value;
    value = beat[lo +: 7];
    return int'(value);
  endfunction

  function automatic descriptor_t unpack_descriptor(logic [135:0] beat0, logic [135:0] beat1);
    descriptor_t d;
    d.c = field24(beat0, 0);
    d.bx = field24(beat0, 24);
    d.by = field24(beat0, 48);
    d.bz = field24(beat0, 72);
    d.axx = field24(beat0, 96);
    d.x0 = field7(beat0, 120);
    d.y0 = field7(beat0, 127);
    d.ayy = field24(beat1, 0);
    d.azz = field24(beat1, 24);
    d.axy = field24(beat1, 48);
    d.axz = field24(beat1, 72);
    d.ayz = field24(beat1, 96);
    d.z0 = field7(beat1, 120);
    d.threshold = int'(beat1[134:127]);
    return d;
  endfunction

  function automatic int weight(longint q);
    longint n;
    n = (q < 0) ? 0 : (q >>> 10);
    return (n < 64) ? WEIGHTS[n] : 0;
  endfunction

  // Increment of voxel (x0 + i, y0 + j, z0 + k), zero when dropped or outside
  function automatic int increment(descriptor_t d, int i, int j, int k);
    longint q;
    int w;
    int x;
    int y;
    int z;
    x = d.x0 + i;
    y = d.y0 + j;
    z = d.z0 + k;
    if (x < 0 || x >= IMAGE || y < 0 || y >= IMAGE || z < 0 || z >= IMAGE)
      return 0;
    q = d.axx * i * i + d.ayy * j * j + d.azz * k * k + d.axy * i * j + d.axz * i * k + d.ayz * j * k
      + d.bx * i + d.by * j + d.bz * k + d.c;
    w = weight(q);
    return (w > 0 && w >= d.threshold) ? w : 0;
  endfunction

  function automatic int voxel_index(int x, int y, int z);
    return (z * IMAGE + y) * IMAGE + x;
  endfunction

  function automatic int partition_of(int index);
    int y;
    int z;
    y = (index / IMAGE) % IMAGE;
    z = index / (IMAGE * IMAGE);
    return (z % 2) * 2 + (y % 2);
  endfunction

  function automatic int saturate(int value);
    return (value > 16'hFFFF) ? 16'hFFFF : value;
  endfunction

  // Each partition's voxels hold the events of one stretch of the accepted sequence. A drain closes the stretch
  // at the broadcast stop, which the checker finds as the prefix whose reference image equals the drained one.
  // The loop bounds are members so that the simulator keeps the loops rolled.
  class scoreboard;
    int reference [VOXELS];
    int drained [VOXELS];
    int mismatch [4];
    int over [4];
    int base [4];
    bit part_was_reset [4];
    int accepted [$];
    descriptor_t descriptors [MAX_RECORDS];
    int codes [MAX_RECORDS];
    int alternate_offset;
    int errors;
    int cube;
    int voxels;

    function new();
      cube = 8;
      voxels = VOXELS;
      errors = 0;
      alternate_offset = 0;
      for (int p = 0; p < 4; p++) begin
        base[p] = 0;
        part_was_reset[p] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR %0t scoreboard: %s", $realtime, text);
    endfunction

    function void set_voxel(int v, int value);
      int p;
      int old_value;
      int new_value;
      p = partition_of(v);
      old_value = saturate(reference[v]);
      new_value = saturate(value);
      if (old_value != drained[v])
        mismatch[p]--;
      if (old_value > drained[v])
        over[p]--;
      reference[v] = value;
      if (new_value != drained[v])
        mismatch[p]++;
      if (new_value > drained[v])
        over[p]++;
    endfunction

    function void add_kernel(int record, int sign, int only_part);
      descriptor_t d;
      if (codes[record] != KEPT)
        return;
      d = descriptors[record];
      for (int k = 0; k < cube; k++)
        for (int j = 0; j < cube; j++)
          for (int i = 0; i < cube; i++) begin
            int w;
            int v;
            w = increment(d, i, j, k);
            if (w == 0)
              continue;
            v = voxel_index(d.x0 + i, d.y0 + j, d.z0 + k);
            if (only_part < 0 || partition_of(v) == only_part)
              set_voxel(v, reference[v] + sign * w);
          end
    endfunction

    function void clear_reference();
      for (int p = 0; p < 4; p++) begin
        mismatch[p] = 0;
        over[p] = 0;
      end
      for (int v = 0; v < voxels; v++) begin
        reference[v] = 0;
        if (drained[v] != 0)
          mismatch[partition_of(v)]++;
      end
    endfunction

    function void show_mismatches(string label, int only_part);
      int shown;
      shown = 0;
      for (int v = 0; v < voxels && shown < 6; v++)
        if (saturate(reference[v]) != drained[v] && (only_part < 0 || partition_of(v) == only_part)) begin
          fail($sformatf("%s: voxel (%0d, %0d, %0d) of partition %0d, drain beat %0d: expected %0d, got %0d",
                         label, v % IMAGE, (v / IMAGE) % IMAGE, v / (IMAGE * IMAGE), partition_of(v), v / 4,
                         saturate(reference[v]), drained[v]));
          shown++;
        end
    endfunction

    function int nonzero_voxels();
      int count;
      count = 0;
      for (int v = 0; v < voxels; v++)
        if (drained[v] != 0)
          count++;
      return count;
    endfunction

    function int kept_between(int first, int last);
      int count;
      count = 0;
      for (int e = first; e < last; e++)
        if (codes[accepted[e]] == KEPT)
          count++;
      return count;
    endfunction

    function int code_count(int first, int last, int code, int offset);
      int count;
      count = 0;
      for (int e = first; e < last; e++)
        if (codes[accepted[e] + offset] == code)
          count++;
      return count;
    endfunction

    // Everything accepted so far is lost.
    function void core_reset();
      for (int p = 0; p < 4; p++) begin
        base[p] = accepted.size();
        part_was_reset[p] = 0;
      end
    endfunction

    function void restart_at(int first);
      for (int p = 0; p < 4; p++)
        base[p] = first;
    endfunction

    // Returns the end of the drained prefix, or -1.
    function int check_image(string label);
      int start;
      int best;
      int best_mismatch;
      int match_low;
      int match_high;
      int k;
      start = -1;
      for (int p = 0; p < 4; p++)
        if (!part_was_reset[p]) begin
          if (start >= 0 && base[p] != start)
            fail("partitions start at different events");
          start = base[p];
        end
      if (start < 0)
        start = base[0];

      clear_reference();
      match_low = -1;
      match_high = -1;
      best = start;
      best_mismatch = VOXELS + 1;
      k = start;
      forever begin
        int total;
        int overshoot;
        total = 0;
        overshoot = 0;
        for (int p = 0; p < 4; p++)
          if (!part_was_reset[p]) begin
            total += mismatch[p];
            overshoot += over[p];
          end
        if (total == 0) begin
          if (match_low < 0)
            match_low = k;
          match_high = k;
        end
        if (total < best_mismatch) begin
          best_mismatch = total;
          best = k;
        end
        if (overshoot > 0 || k == accepted.size())
          break;
        add_kernel(accepted[k], 1, -1);
        k++;
      end

      if (match_low < 0) begin
        fail($sformatf("%s: the drained image is no prefix of events %0d to %0d; nearest is %0d events, %0d voxels differ",
                       label, start, accepted.size(), best - start, best_mismatch));
        clear_reference();
        for (int e = start; e < best; e++)
          add_kernel(accepted[e], 1, -1);
        show_mismatches(label, -1);
        match_high = best;
      end else begin
        $display("%s: image matches events %0d to %0d (%0d events, prefix end %0d to %0d), %0d voxels set",
                 label, start, match_high - 1, match_high - start, match_low, match_high, nonzero_voxels());
      end

      // A partition reset loses the partition's older events, so its stretch may start later.
      for (int p = 0; p < 4; p++)
        if (part_was_reset[p]) begin
          int found;
          found = -1;
          clear_reference();
          for (int lo = match_high; lo >= base[p]; lo--) begin
            if (mismatch[p] == 0) begin
              found = lo;
              break;
            end
            if (over[p] > 0 || lo == base[p])
              break;
            add_kernel(accepted[lo - 1], 1, p);
          end
          if (found < 0) begin
            fail($sformatf("%s: partition %0d after its reset holds no stretch of events %0d to %0d",
                           label, p, base[p], match_high));
            show_mismatches(label, p);
          end else begin
            $display("%s: partition %0d holds events %0d to %0d after its reset", label, p, found,
                     match_high - 1);
          end
          part_was_reset[p] = 0;
        end

      restart_at(match_high);
      return match_low < 0 ? -1 : match_high;
    endfunction

    // The events see one version of the table before a point and the other after it.
    function void check_split(string label, output int first, output int last);
      int start;
      start = base[0];
      clear_reference();
      for (int e = start; e < accepted.size(); e++)
        add_kernel(accepted[e] + alternate_offset, 1, -1);
      first = -1;
      last = -1;
      for (int t = start; t <= accepted.size(); t++) begin
        if (mismatch[0] + mismatch[1] + mismatch[2] + mismatch[3] == 0) begin
          if (first < 0)
            first = t;
          last = t;
        end
        if (t < accepted.size()) begin
          add_kernel(accepted[t] + alternate_offset, -1, -1);
          add_kernel(accepted[t], 1, -1);
        end
      end
      if (first < 0) begin
        fail($sformatf("%s: no point splits events %0d to %0d into old-table and new-table events", label, start,
                       accepted.size()));
        show_mismatches(label, -1);
      end else begin
        $display("%s: events %0d to %0d match with the new table from event %0d to %0d on", label, start,
                 accepted.size() - 1, first, last);
      end
      restart_at(accepted.size());
    endfunction

    // Events between two register writes use the alternate version and the others the case's own. The first
    // write takes effect at an event in low1 to high1 and the second at one in low2 to high2.
    function void check_switches(string label, string what, int low1, int high1, int low2, int high2,
                                 output int first, output int second);
      int start;
      int best_first;
      int best_second;
      int best_mismatch;
      start = base[0];
      if (low1 < start)
        low1 = start;
      if (high2 > accepted.size())
        high2 = accepted.size();
      first = -1;
      second = -1;
      best_first = low1;
      best_second = low2;
      best_mismatch = VOXELS + 1;
      for (int k1 = low1; k1 <= high1 && first < 0; k1++) begin
        int k2;
        int total;
        k2 = (k1 > low2) ? k1 : low2;
        clear_reference();
        for (int e = start; e < accepted.size(); e++)
          add_kernel(accepted[e] + ((e >= k1 && e < k2) ? alternate_offset : 0), 1, -1);
        while (k2 <= high2 && first < 0) begin
          total = mismatch[0] + mismatch[1] + mismatch[2] + mismatch[3];
          if (total < best_mismatch) begin
            best_mismatch = total;
            best_first = k1;
            best_second = k2;
          end
          if (total == 0) begin
            first = k1;
            second = k2;
          end else if (k2 < accepted.size()) begin
            add_kernel(accepted[k2], -1, -1);
            add_kernel(accepted[k2] + alternate_offset, 1, -1);
          end
          k2++;
        end
      end

      if (first < 0) begin
        fail({$sformatf("%s: no switch of %s fits events %0d to %0d with the new value from an event in %0d to %0d",
                        label, what, start, accepted.size() - 1, low1, high1),
              $sformatf(" and the old again from one in %0d to %0d; nearest is %0d to %0d, %0d voxels differ", low2,
                        high2, best_first, best_second, best_mismatch)});
        clear_reference();
        for (int e = start; e < accepted.size(); e++)
          add_kernel(accepted[e] + ((e >= best_first && e < best_second) ? alternate_offset : 0), 1, -1);
        show_mismatches(label, -1);
      end else begin
        $display("%s: events %0d to %0d match with the new %s in events %0d to %0d", label, start,
                 accepted.size() - 1, what, first, second - 1);
      end
      restart_at(accepted.size());
    endfunction
  endclass

endpackage
