diff --git a/tb/README.rst b/tb/README.rst
index 486b53a..b0b287d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -134,6 +134,17 @@ before it sends frames, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
        read-only registers and counters (no PSLVERR, nothing changes),
        ``COUNTER_CLEAR`` reading 0, PSLVERR on unmapped addresses, counters
        after traffic and after ``COUNTER_CLEAR``, and disabled lanes.
+   * - ``eof_kflags``
+     - EOF-shaped words with ``k = 4'b1001`` on every lane, before a clean
+       EOFt and as the only EOF of a frame (see below).
+   * - ``order_rules``
+     - Record order around a lane reset, offsets written under and against
+       the programming rule, and ``COUNTER_CLEAR`` against a frame count in
+       one core cycle (see below).
+
+Sign-off takes at most twelve runs, so the ``errors`` run ends with the
+``eof_kflags`` cases and the ``order`` run with the ``order_rules`` cases.
+Each of the two can also be run alone with ``+test=NAME``.
 
 Context pipeline cases
 ----------------------
@@ -261,6 +272,66 @@ window. The copy must not pair. Its record, and a command and copy that
 pair after it, must carry the full 32-bit ``eof_time``. The wait is idle
 and costs about 4 s of the run.
 
+EOF with extra K flags
+----------------------
+
+``BC957575`` with ``k = 4'b1001`` is no ordered set, so inside a frame it is
+a data word with a K flag. The ``eof_kflags`` run sends two cases on each
+lane. Each states its record itself (all twelve flag bits, the ``eof_time``
+window and ``sof_delta``) and is also checked by the model.
+
+- SOF, six header words, one payload word, the correct CRC, the bad word
+  and a clean EOFt. The record must carry the EOFt's time, with
+  ``sof_delta`` of ten words, ``code_error`` and ``crc_error``, since the
+  bad word is the last word before the EOF and is taken as the CRC word.
+- The same frame with the bad word as its only EOF, followed by four IDLEs
+  and the next frame. The IDLEs are inside the frame and count as K words.
+  The next SOF ends the frame, so its record carries that SOF's time,
+  ``sof_delta`` of 14 words (13 words between the two SOFs), and
+  ``truncated``, ``code_error`` and ``crc_error`` (an IDLE is the CRC word).
+  The next frame must be clean.
+
+After each lane ``FRAMESn`` must have risen by 3 and ``ERRORSn`` by 2. A
+parser that takes any word with ``k[3]`` set and ``BC`` as an EOF ends
+both frames at the bad word, which fails every one of these checks.
+
+Ordering rules
+--------------
+
+The ``order_rules`` run checks the rulings on record order and on
+counter clears in the interface document (sections Trace records and
+Registers).
+
+- Lane reset. In 24 trials, one lane after another carries a long frame
+  and the other three lanes end short frames back to back. The long frame's
+  reset is asserted 2 to 10 core cycles after an EOF of another lane
+  reaches the pins, stepped across the trials, so that the other lanes'
+  EOFs fall just before, on and just after the time of the cut frame's
+  last word. The trace monitor checks the order of every record. The cut
+  record must lie 0 to ``RELEASE_LATENCY`` + 8 cycles before the reset's
+  corrected time, and the run fails unless some trial has an EOF of another
+  lane 1 to 3 cycles after the cut record's time and another one 0 to 3
+  cycles before it.
+- Offsets. With background traffic on all lanes, each lane in turn is
+  drained, disabled, given a new offset (between 0 and 18, up and down) and
+  enabled after the old offset plus 16 cycles, twice over. The order is
+  checked throughout. The bench disables a lane only the offset plus
+  ``RELEASE_LATENCY`` + 16 cycles after its last EOF, because a disable cuts
+  a frame whose words are still in the lane buffer. Then, with short frames
+  on every lane, lane 2 is lowered from 18 to 0 and lane 3 raised from 0 to
+  18 in traffic. These records are
+  matched and checked as usual, but their order and ``sof_delta`` are only
+  counted, and a NOTE gives the result.
+- Counter clear. A frame on lane 0 is followed by a ``FRAMES0`` read or a
+  ``COUNTER_CLEAR``, whose access phase is swept over 64 steps of 1.7 ns
+  around the counting cycle. A read and a write reach the core through the
+  same handshake, so the distance in core cycles from the frame's
+  ``eof_time`` to the pclk edge of the access phase puts both on one scale.
+  Reads give the first distance at which the count is seen, and a clear at
+  the distance below arrives in the counting cycle, where the count must be
+  lost. Accesses whose pclk edges lie within 0.5 ns of a core edge are left
+  out. The run fails unless both sides of both thresholds are seen.
+
 Cases the bench cannot reach
 ----------------------------
 
diff --git a/tb/xcor_tb.sv b/tb/xcor_tb.sv
index 6e5147f..88b2876 100644
--- a/tb/xcor_tb.sv
+++ b/tb/xcor_tb.sv
@@ -58,6 +58,7 @@ module xcor_tb;
     bit [11:0] expect_mask = 0;
     bit [11:0] expect_value = 0;
     bit [11:0] model_free = 0;  // flags whose value depends on an order the bench leaves free
+    int end_words_after = -1;  // the record's end, in words after the last one sent; -1 unchecked
     bit seen = 0;
     logic [127:0] record = 0;
     real eof_ns = 0.0;
@@ -441,6 +442,7 @@ module xcor_tb;
   bit next_last[4] = '{default: 0};
   tb_frame next_frame[4];
   int lane_frames_sent[4] = '{default: 0};
+  real lane_eof_ns[4] = '{default: 0.0};  // capture of the last word of the latest frame
   bit occupancy_on = 0;
   int occupancy_edges[4] = '{default: 0};
   int occupancy_busy[4] = '{default: 0};
@@ -468,6 +470,8 @@ module xcor_tb;
     bit last;
     if (rst_rclk_n[n] === 1'b1 && pin_valid[n]) begin
       lane_capture(n, pin_data[n], pin_k[n], pin_err[n], pin_tag[n]);
+      if (pin_last[n])
+        lane_eof_ns[n] = $realtime;
       if (pin_last[n] && pin_frame[n] != null) begin
         pin_frame[n].eof_ns = $realtime;
         frame_on_line_done(n, pin_frame[n]);
@@ -937,6 +941,40 @@ module xcor_tb;
     dropped++;
   endfunction
 
+  // Records in the order taken, and a window in which the order is only observed.
+  bit record_log_on = 0;
+  longint record_log_time[$];
+  int record_log_lane[$];
+  bit order_free = 0;
+  int order_breaks = 0;
+  int order_odd_deltas = 0;
+  longint order_step_back = 0;
+
+  // A directed case names the word that must end its frame, counted from the last word it
+  // sent. The record's eof_time and sof_delta are checked against that word's capture.
+  function automatic void check_end(tb_frame sent, int lane, logic [127:0] record);
+    real period_ns;
+    real end_cycles;
+    longint low;
+    longint high;
+    longint eof_time;
+    real span;
+    int delta;
+    period_ns = rclk_period_ps[lane] / 1000.0;
+    end_cycles = core_cycles_at(sent.eof_ns + sent.end_words_after * period_ns);
+    low = longint'($floor(end_cycles + offset_low[lane] - lag_limit_high));
+    high = longint'($ceil(end_cycles + offset_high[lane] - lag_limit_low));
+    eof_time = record[127:96];
+    if (eof_time < low || eof_time > high)
+      fail($sformatf("lane %0d frame tag %0d: eof_time %0d, the test expects %0d..%0d (word %0d after its last)",
+                     lane, sent.tag, eof_time, low, high, sent.end_words_after));
+    span = (sent.data.size() - 1 + sent.end_words_after) * period_ns / core_period_ns;
+    delta = record[95:86];
+    if (delta > span + 2.0 || delta < span - 2.0)
+      fail($sformatf("lane %0d frame tag %0d: sof_delta %0d, the test expects %0.1f +/- 2", lane, sent.tag, delta,
+                     span));
+  endfunction
+
   function automatic void check_record(ref_frame f, logic [127:0] record, longint cycle);
     ref_result result;
     longint eof_time;
@@ -971,13 +1009,17 @@ module xcor_tb;
     if (result.crc_free && record[FLAG_CRC_ERROR])
       note($sformatf("%s has crc_error, which is not checked for it", f.describe()));
     if (!f.loose) begin
-      if (record[95:86] > f.sof_delta + f.sof_slack || record[95:86] + f.sof_slack < f.sof_delta)
-        fail($sformatf("%s: sof_delta %0d, expected %0d +/- %0d", f.describe(), record[95:86], f.sof_delta,
-                       f.sof_slack));
+      if (record[95:86] > f.sof_delta + f.sof_slack || record[95:86] + f.sof_slack < f.sof_delta) begin
+        if (order_free)
+          order_odd_deltas++;
+        else
+          fail($sformatf("%s: sof_delta %0d, expected %0d +/- %0d", f.describe(), record[95:86], f.sof_delta,
+                         f.sof_slack));
+      end
       lag = core_cycles_at(f.eof_ns) + offset_low[f.lane] - eof_time;
-      if (!f.optional && lag < lag_min[f.lane])
+      if (!f.optional && offset_low[f.lane] == offset_high[f.lane] && lag < lag_min[f.lane])
         lag_min[f.lane] = lag;
-      if (!f.optional && lag > lag_max[f.lane])
+      if (!f.optional && offset_low[f.lane] == offset_high[f.lane] && lag > lag_max[f.lane])
         lag_max[f.lane] = lag;
     end
     if (f.damaged && record[11:1] != {1'b0, record[10:8], 7'b0})
@@ -998,6 +1040,8 @@ module xcor_tb;
       if ((record[11:0] & sent.expect_mask) !== (sent.expect_value & sent.expect_mask))
         fail($sformatf("%s: flags %03h where the test expects %03h under mask %03h", f.describe(), record[11:0],
                        sent.expect_value & sent.expect_mask, sent.expect_mask));
+      if (sent.end_words_after >= 0)
+        check_end(sent, f.lane, record);
       if (sent.group >= 0) begin
         if (!group_members.exists(sent.group)) begin
           group_members[sent.group] = 0;
@@ -1020,12 +1064,23 @@ module xcor_tb;
     lane = record[85:84];
     eof_time = record[127:96];
     if (have_last) begin
-      if (eof_time < last_eof_time || (eof_time == last_eof_time && lane <= last_lane))
-        fail($sformatf("record order: eof_time %0d lane %0d after eof_time %0d lane %0d", eof_time, lane,
-                       last_eof_time, last_lane));
+      if (eof_time < last_eof_time || (eof_time == last_eof_time && lane <= last_lane)) begin
+        if (order_free) begin
+          order_breaks++;
+          if (last_eof_time - eof_time > order_step_back)
+            order_step_back = last_eof_time - eof_time;
+        end else begin
+          fail($sformatf("record order: eof_time %0d lane %0d after eof_time %0d lane %0d, taken in core cycle %0d",
+                         eof_time, lane, last_eof_time, last_lane, cycle));
+        end
+      end
       if (eof_time == last_eof_time)
         tie_count++;
     end
+    if (record_log_on) begin
+      record_log_time.push_back(eof_time);
+      record_log_lane.push_back(lane);
+    end
     have_last = 1;
     last_eof_time = eof_time;
     last_lane = lane;
@@ -1574,6 +1629,7 @@ module xcor_tb;
 
   // BACKGROUND TRAFFIC FOR THE RESET RUNS
   bit background_on = 0;
+  bit background_hold[4] = '{default: 0};
   int background_count = 0;
 
   // Every frame opens its own exchange, so its flags do not depend on what a reset removed.
@@ -1592,7 +1648,7 @@ module xcor_tb;
   task automatic run_background();
     while (background_on) begin
       for (int n = 0; n < LANES; n++)
-        if (queued_words(n) < 80)
+        if (queued_words(n) < 80 && !background_hold[n])
           send(n, background_frame(n), random_range(2, 8));
       #100;
     end
@@ -3306,6 +3362,381 @@ module xcor_tb;
       fail("no two records shared an eof_time");
   endtask
 
+  // EOF WITH EXTRA K FLAGS
+  // BC957575 with k = 4'b1001 is no ordered set. Inside a frame it is a data word with a K
+  // flag, and the frame goes on to the next EOF or SOF.
+  localparam logic [3:0] K_EXTRA = 4'b1001;
+
+  task automatic run_eof_kflags();
+    tb_frame f;
+    tb_frame next;
+    logic [31:0] frames_before;
+    logic [31:0] errors_before;
+    bit slverr;
+    for (int n = 0; n < LANES; n++) begin
+      apb_read(ADDR_FRAMES + 12'(4 * n), frames_before, slverr);
+      apb_read(ADDR_ERRORS + 12'(4 * n), errors_before, slverr);
+
+      // bad word before a clean EOFt: it is the CRC word, and the EOFt ends the frame
+      f = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0100 + 16'(n), 16'hFFFF, 8'h01, 0, 1);
+      f.data[f.data.size() - 1] = WORD_EOFT;
+      f.data.insert(f.data.size() - 1, WORD_EOFT);
+      f.k.insert(f.k.size() - 1, K_EXTRA);
+      f.err.insert(f.err.size() - 1, 1'b0);
+      f.expect_mask = 12'hFFF;
+      f.expect_value = 12'h600;
+      f.end_words_after = 0;
+      send_and_wait(n, f);
+
+      // bad word as the only EOF: four IDLEs fall inside the frame and the next SOF ends it
+      f = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0110 + 16'(n), 16'hFFFF, 8'h01, 0, 1);
+      f.data[f.data.size() - 1] = WORD_EOFT;
+      f.k[f.k.size() - 1] = K_EXTRA;
+      f.expect_mask = 12'hFFF;
+      f.expect_value = 12'h700;
+      f.end_words_after = 5;
+      next = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0120 + 16'(n), 16'hFFFF, 8'h01, 0, 4);
+      next.expect_mask = 12'h701;
+      next.expect_value = 12'h000;
+      send(n, f, 2);
+      send_and_wait(n, next, 4);
+      if (!f.seen)
+        fail($sformatf("lane %0d: no record for the frame whose only EOF has k = 4'b1001", n));
+
+      // three frames, two of them damaged
+      check_read(ADDR_FRAMES + 12'(4 * n), frames_before + 3, 0, "FRAMES after the K flag cases");
+      check_read(ADDR_ERRORS + 12'(4 * n), errors_before + 2, 0, "ERRORS after the K flag cases");
+    end
+  endtask
+
+  // ORDERING RULES
+  task automatic run_order_rules();
+    cut_order_cases();
+    offset_rule_cases();
+    counter_clear_cases();
+  endtask
+
+  // A fresh exchange on lane n.
+  function automatic tb_frame short_frame(int n, int words);
+    tb_frame f;
+    logic [15:0] ox;
+    logic [8:0] index;
+    ox = free_ox(n / 2, 24'h740000 + 24'(n), 24'h750000 + 24'(background_count), index);
+    live_ctx[n / 2][index] = 1;
+    f = make_data(24'h740000 + 24'(n), 24'h750000 + 24'(background_count), 0, ox, 16'hFFFF, 8'h01, 0, words);
+    background_count++;
+    return f;
+  endfunction
+
+  // Lane reset inside a long frame while the other lanes end short frames every 11 to 14
+  // words, so some EOF of another lane falls a few cycles either side of the cut.
+  localparam int CUT_TRIALS = 24;
+  localparam int CUT_NEAR = 3;
+  localparam int CUT_LEAD_MARGIN = 8;
+
+  task automatic cut_order_cases();
+    tb_frame cut;
+    real assert_ns;
+    real reference_ns;
+    int reference;
+    real lead;
+    real lead_min;
+    real lead_max;
+    longint cut_time;
+    longint distance;
+    int first_log;
+    int just_after;
+    int at_or_before;
+    bit seen_after;
+    bit seen_before;
+    lead_min = 1.0e9;
+    lead_max = -1.0e9;
+    just_after = 0;
+    at_or_before = 0;
+    record_log_on = 1;
+    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
+      int n;
+      n = trial % LANES;
+      recycle_indexes();
+      first_log = record_log_time.size();
+      cut = short_frame(n, 400);
+      send(n, cut);
+      for (int m = 0; m < LANES; m++)
+        if (m != n)
+          for (int i = 0; i < 10; i++)
+            send(m, short_frame(m, random_range(0, 3)), 2);
+
+      // assert 2 to 10 cycles after an EOF of another lane reached the pins
+      while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 600.0)
+        rclk_edge(n, 1);
+      reference = (n + 1 + trial / LANES) % LANES;
+      if (reference == n)
+        reference = (reference + 1) % LANES;
+      reference_ns = lane_eof_ns[reference];
+      while (lane_eof_ns[reference] == reference_ns)
+        rclk_edge(reference, 1);
+      #((2.0 + 8.0 * trial / (CUT_TRIALS - 1)) * core_period_ns);
+      assert_ns = $realtime;
+      cut_frame(n, assert_ns);
+      rst_rclk_n[n] = 1'b0;
+      #(8 * RCLK_PERIOD_NS);
+      rclk_edge(n, 0);
+      rst_rclk_n[n] = 1'b1;
+      wait_lanes_idle();
+      wait_records();
+      if (!cut.seen) begin
+        fail($sformatf("cut trial %0d: no record for the frame cut on lane %0d", trial, n));
+        continue;
+      end
+
+      cut_time = cut.record[127:96];
+      lead = core_cycles_at(assert_ns) + offset_low[n] - cut_time;
+      if (lead < lead_min)
+        lead_min = lead;
+      if (lead > lead_max)
+        lead_max = lead;
+      if (lead < 0.0 || lead > RELEASE_LATENCY + CUT_LEAD_MARGIN)
+        fail($sformatf("cut trial %0d: lane %0d cut record at eof_time %0d, %0.1f cycles before the reset", trial, n,
+                       cut_time, lead));
+      seen_after = 0;
+      seen_before = 0;
+      for (int i = first_log; i < record_log_time.size(); i++) begin
+        if (record_log_lane[i] != n) begin
+          distance = record_log_time[i] - cut_time;
+          if (distance >= 1 && distance <= CUT_NEAR)
+            seen_after = 1;
+          if (distance >= -CUT_NEAR && distance <= 0)
+            seen_before = 1;
+        end
+      end
+      if (debug)
+        for (int i = first_log; i < record_log_time.size(); i++)
+          $display("cut trial %0d lane %0d cut %0d: record lane %0d eof_time %0d", trial, n, cut_time, record_log_lane[i], record_log_time[i]);
+      just_after += seen_after;
+      at_or_before += seen_before;
+    end
+    record_log_on = 0;
+    $display("order_rules: cut records %0.1f to %0.1f cycles before the reset, %0d trials with another lane's EOF 1 to %0d cycles after the cut, %0d with one 0 to %0d before",
+             lead_min, lead_max, just_after, CUT_NEAR, at_or_before, CUT_NEAR);
+    if (just_after == 0 || at_or_before == 0)
+      fail("cut trials did not reach both sides of the cut record");
+  endtask
+
+  // Offsets written while the lane is disabled, with traffic on the other lanes, and then
+  // written while the lane carries frames, which the interface leaves unordered.
+  task automatic offset_rule_cases();
+    int plan[3][4];
+    int old_offset;
+    plan = '{'{18, 0, 12, 6}, '{0, 18, 6, 12}, '{12, 6, 18, 0}};
+    for (int n = 0; n < LANES; n++)
+      set_offset(n, plan[0][n]);
+    recycle_indexes();
+    background_on = 1;
+    fork
+      run_background();
+    join_none
+    #3000;
+
+    // under the rule
+    for (int round = 1; round < 3; round++) begin
+      for (int n = 0; n < LANES; n++) begin
+        background_hold[n] = 1;
+        while (!lane_idle(n))
+          #100;
+        #((offset_low[n] + RELEASE_LATENCY + 16) * core_period_ns);
+        set_enables(4'hF & ~(4'b1 << n));
+        old_offset = offset_low[n];
+        set_offset(n, plan[round][n]);
+        #((old_offset + 16) * core_period_ns);
+        set_enables(4'hF);
+        background_hold[n] = 0;
+        #1500;
+      end
+    end
+
+    background_on = 0;
+    wait_lanes_idle();
+    wait_records();
+
+    // rule broken: lane 2 lowered from 18 to 0 and lane 3 raised from 0 to 18, with short
+    // frames on every lane
+    for (int step = 0; step < 2; step++) begin
+      int n;
+      int value;
+      n = step == 0 ? 2 : 3;
+      value = step == 0 ? 0 : 18;
+      offset_low[n] = value < offset_low[n] ? value : offset_low[n];
+      offset_high[n] = value > offset_high[n] ? value : offset_high[n];
+      recycle_indexes();
+      for (int m = 0; m < LANES; m++)
+        for (int i = 0; i < 16; i++)
+          send(m, short_frame(m, random_range(0, 4)), 2);
+      #1500;
+      order_breaks = 0;
+      order_step_back = 0;
+      order_odd_deltas = 0;
+      order_free = 1;
+      write_ok(ADDR_LANE_OFFSET + 12'(4 * n), value, "LANE_OFFSET");
+      wait_lanes_idle();
+      wait_records();
+      order_free = 0;
+      have_last = 0;
+      offset_low[n] = value;
+      offset_high[n] = value;
+      note($sformatf("LANE_OFFSET%0d written to %0d in traffic: %0d records out of order, up to %0d cycles back, %0d sof_delta off",
+                     n, value, order_breaks, order_step_back, order_odd_deltas));
+    end
+    for (int n = 0; n < LANES; n++)
+      set_offset(n, 0);
+  endtask
+
+  // COUNTER_CLEAR AGAINST A FRAME COUNT
+  // A read and a clear reach the core through the same handshake, so the distance from the
+  // APB access phase to the frame's eof_time puts both on one scale. Reads give the first
+  // distance at which the count is seen, and the clear's outcome at the distance below it
+  // is that of a clear in the counting cycle.
+  longint core_rises = 0;
+  real core_rise_ns = 0.0;
+  real pclk_gap_now = 0.0;
+  real pclk_gap_before = 0.0;
+  bit access_armed = 0;
+  longint access_rises = 0;
+  bit access_clean = 0;
+
+  always @(posedge core_clk) begin
+    core_rises++;
+    core_rise_ns = $realtime;
+  end
+
+  // A pclk edge within 0.5 ns of a core edge leaves the synchronizer's first sample open.
+  function automatic bit apart_from_core(real gap_ns);
+    return gap_ns > 0.5 && gap_ns < core_period_ns - 0.5;
+  endfunction
+
+  always @(posedge pclk) begin
+    pclk_gap_before = pclk_gap_now;
+    pclk_gap_now = $realtime - core_rise_ns;
+    if (access_armed && apb_psel && apb_penable) begin
+      access_armed = 0;
+      access_rises = core_rises;
+      access_clean = apart_from_core(pclk_gap_now) && apart_from_core(pclk_gap_before);
+    end
+  end
+
+  localparam int CLEAR_TRIALS = 64;
+  localparam real CLEAR_FROM_NS = 0.0;
+  localparam real CLEAR_STEP_NS = 1.7;
+
+  task automatic counter_clear_cases();
+    int read_new[int];
+    int read_old[int];
+    int clear_kept[int];
+    int clear_lost[int];
+    int first_new;
+    int first_lost;
+    int distance;
+    bit counted;
+    bit clean;
+    int skipped;
+    first_new = 1 << 30;
+    first_lost = 1 << 30;
+    skipped = 0;
+    for (int trial = 0; trial < 2 * CLEAR_TRIALS; trial++) begin
+      clear_trial(trial % 2, CLEAR_FROM_NS + CLEAR_STEP_NS * (trial / 2), distance, counted, clean);
+      if (!clean) begin
+        skipped++;
+        continue;
+      end
+      if (trial % 2 == 0) begin
+        if (counted) begin
+          read_new[distance] = 1;
+          if (distance < first_new)
+            first_new = distance;
+        end else begin
+          read_old[distance] = 1;
+        end
+      end else begin
+        if (counted) begin
+          clear_kept[distance] = 1;
+        end else begin
+          clear_lost[distance] = 1;
+          if (distance < first_lost)
+            first_lost = distance;
+        end
+      end
+    end
+    foreach (read_old[d])
+      if (d >= first_new)
+        fail($sformatf("counter clear: a read at distance %0d missed the count that one at %0d saw", d, first_new));
+    foreach (clear_kept[d])
+      if (d >= first_lost)
+        fail($sformatf("counter clear: a clear at distance %0d kept the count that one at %0d removed", d,
+                       first_lost));
+    if (debug) begin
+      foreach (read_old[d]) $display("read old %0d", d);
+      foreach (read_new[d]) $display("read new %0d", d);
+      foreach (clear_kept[d]) $display("clear kept %0d", d);
+      foreach (clear_lost[d]) $display("clear lost %0d", d);
+    end
+    $display("counter clear: reads see the count from distance %0d, clears remove it from distance %0d (%0d trials, %0d skipped at a pclk edge near a core edge)",
+             first_new, first_lost, 2 * CLEAR_TRIALS, skipped);
+    if (!read_old.exists(first_new - 1) || !clear_kept.exists(first_lost - 1))
+      fail("counter clear: the sweep did not reach both sides of the counting cycle");
+    else if (first_lost != first_new - 1)
+      fail($sformatf("counter clear: a clear in the counting cycle %s the count", first_lost == first_new ?
+                     "kept" : "did not meet"));
+
+    // leave the counters equal to the model's
+    wait_records();
+    write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
+    model.clear_counters();
+  endtask
+
+  // One frame on lane 0, and a FRAMES0 read or a COUNTER_CLEAR delay_ns after the driver
+  // picked its CRC word. Distance is in core cycles from the frame's eof_time to the access.
+  task automatic clear_trial(input bit clear, input real delay_ns, output int distance, output bit counted,
+                             output bit clean);
+    tb_frame f;
+    logic [31:0] count_before;
+    logic [31:0] value;
+    bit slverr;
+    real deadline;
+    #(random_range(0, 40));
+    apb_read(ADDR_FRAMES, count_before, slverr);
+    f = short_frame(0, 0);
+    send(0, f, 2);
+    while (lane_current[0] != f || lane_word_index[0] < f.data.size() - 2)
+      rclk_edge(0, 1);
+    #(delay_ns);
+    access_armed = 1;
+    if (clear)
+      write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
+    else
+      apb_read(ADDR_FRAMES, value, slverr);
+    clean = access_clean;
+    deadline = $realtime + 5000.0;
+    while (!f.seen && $realtime < deadline)
+      #20;
+    distance = 0;
+    counted = 0;
+    if (!f.seen) begin
+      fail("counter clear: no record for the frame");
+      clean = 0;
+      return;
+    end
+    distance = int'(access_rises - longint'(f.record[127:96]));
+    if (clear) begin
+      apb_read(ADDR_FRAMES, value, slverr);
+      if (value > 1)
+        fail($sformatf("counter clear: FRAMES0 reads %0d after a clear and one frame", value));
+      counted = value == 1;
+    end else begin
+      if (value != count_before && value != count_before + 1)
+        fail($sformatf("counter clear: FRAMES0 reads %0d, %0d before one frame", value, count_before));
+      counted = value == count_before + 1;
+    end
+  endtask
+
   // APB
   task automatic run_apb();
     logic [31:0] value;
@@ -3470,12 +3901,22 @@ module xcor_tb;
       "reset_core": run_reset_core();
       "reset_pclk": run_reset_pclk();
       "reset_lane": run_reset_lane();
-      "errors": run_errors();
+      // Sign-off takes at most twelve runs, so the EOF and ordering cases
+      // also close the errors and order runs.
+      "errors": begin
+        run_errors();
+        run_eof_kflags();
+      end
       "backpressure": run_backpressure();
       "sequence": run_sequence();
       "correlation": run_correlation();
-      "order": run_order();
+      "order": begin
+        run_order();
+        run_order_rules();
+      end
       "apb": run_apb();
+      "eof_kflags": run_eof_kflags();
+      "order_rules": run_order_rules();
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();
