diff --git a/tb/README.rst b/tb/README.rst
index b0b287d..e8154a4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,7 +78,8 @@ before it sends frames, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
        arrived before ``core_ready``, and fresh contexts afterwards.
    * - ``reset_pclk``
      - ``rst_pclk_n`` in mid-traffic and in the middle of an access. Frames
-       cut by the cleared lane enables must show ``truncated``. A CONTROL
+       cut by the cleared lane enables must show ``truncated``, with the
+       ``eof_time`` of a disable (see Cut records below). A CONTROL
        write whose setup phase is in the first pclk cycle after the release
        must complete without PSLVERR within 4 wait states and take effect.
        Offsets and window return to their reset values and the core uses
@@ -86,7 +87,8 @@ before it sends frames, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
    * - ``reset_lane``
      - ``rst_rclk0_n`` to ``rst_rclk3_n`` one after the other, three rounds
        at varying phases, each in the middle of a frame. The cut frame must
-       leave a truncated record and the other lanes carry on. A lane reset
+       leave a truncated record with the ``eof_time`` of a lane reset (see
+       Cut records below) and the other lanes carry on. A lane reset
        is not an overflow, so ``LANE_DROPSn`` must read 0 in the first pclk
        cycle after the release and at the end. A new frame starts in the
        first rclk cycle.
@@ -96,8 +98,9 @@ before it sends frames, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
        header word, three runts, an SOF before the EOF, frames of 536 and
        707 words (``sof_delta`` saturates), ordered sets and errors outside
        frames, a CONTROL lane disable in the middle of a frame (the frame
-       ends there as truncated, without ``code_error``, and the next frame
-       after the enable is clean), an IDLE and an ARB inside a frame on
+       ends there as truncated, without ``code_error``, with the
+       ``eof_time`` of a disable, and the next frame after the enable is
+       clean), an IDLE and an ARB inside a frame on
        every lane (``code_error``), every EOF form on every lane at an
        offset of 60, each followed once by IDLE and once by ARB (the short
        frames fit the lane buffer only when the fill words after each EOF
@@ -141,10 +144,15 @@ before it sends frames, and ends with ``BENCH PASS`` or ``BENCH FAIL``.
      - Record order around a lane reset, offsets written under and against
        the programming rule, and ``COUNTER_CLEAR`` against a frame count in
        one core cycle (see below).
+   * - ``clock_stop``
+     - ``rclk1`` stopped inside a frame for 30 rclk cycles and for 1,100
+       core cycles, then a lane reset, with traffic on the other lanes (see
+       below).
 
-Sign-off takes at most twelve runs, so the ``errors`` run ends with the
-``eof_kflags`` cases and the ``order`` run with the ``order_rules`` cases.
-Each of the two can also be run alone with ``+test=NAME``.
+Sign-off takes at most twelve runs, so the ``reset_lane`` run ends with
+the ``clock_stop`` cases, the ``errors`` run with the ``eof_kflags`` cases
+and the ``order`` run with the ``order_rules`` cases. Each of the three can
+also be run alone with ``+test=NAME``.
 
 Context pipeline cases
 ----------------------
@@ -303,15 +311,15 @@ counter clears in the interface document (sections Trace records and
 Registers).
 
 - Lane reset. In 24 trials, one lane after another carries a long frame
-  and the other three lanes end short frames back to back. The long frame's
-  reset is asserted 2 to 10 core cycles after an EOF of another lane
-  reaches the pins, stepped across the trials, so that the other lanes'
-  EOFs fall just before, on and just after the time of the cut frame's
-  last word. The trace monitor checks the order of every record. The cut
-  record must lie 0 to ``RELEASE_LATENCY`` + 8 cycles before the reset's
-  corrected time, and the run fails unless some trial has an EOF of another
-  lane 1 to 3 cycles after the cut record's time and another one 0 to 3
-  cycles before it.
+  and the other three lanes end short frames back to back. The bench
+  predicts from its driver queues when the next EOF of another lane will
+  be captured, and asserts the long frame's reset so that the time of that
+  EOF falls from 4 cycles before to 4 cycles after the cut record's time,
+  stepped across the trials. The trace monitor checks the order of every
+  record. The cut record must carry the ``eof_time`` of a lane reset
+  (section Cut records), and the run fails unless some trial has an EOF of
+  another lane 1 to 3 cycles after the cut record's time and another one 0
+  to 3 cycles before it.
 - Offsets. With background traffic on all lanes, each lane in turn is
   drained, disabled, given a new offset (between 0 and 18, up and down) and
   enabled after the old offset plus 16 cycles, twice over. The order is
@@ -332,6 +340,79 @@ Registers).
   lost. Accesses whose pclk edges lie within 0.5 ns of a core edge are left
   out. The run fails unless both sides of both thresholds are seen.
 
+Cut records
+-----------
+
+A frame cut by a lane reset, a lane disable or a pclk reset has no EOF
+word. Its record carries the core time of the cycle before the one in
+which the core cuts the frame, and it takes its place in the order of
+``eof_time`` like any other record. The bench gives every cut record a
+window for ``eof_time``, counted from the core cycle c of the cause:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 25 35
+
+   * - Cause
+     - ``eof_time``
+     - Reason
+   * - ``rst_rclkN_n`` asserted in cycle c
+     - c + 2 or c + 3
+     - two-flop synchronizer, one more cycle for a lost sample
+   * - ``CONTROL`` written at a pclk edge in cycle c, or ``rst_pclk_n``
+       asserted in cycle c
+     - c + 1 to c + offset + 8
+     - the words taken before the disable still reach the parser
+
+The lane enable reaches the core through a two-flop synchronizer, so the
+last word of a disabled lane is taken from the lane buffer in c + 1, or in
+c + 2 after a lost sample. Its write pointer was seen a cycle before, at
+least three cycles after its timestamp (specification, Release latency),
+and it reaches the parser at its corrected time plus ``RELEASE_LATENCY``,
+no later than c + offset + 8. Inside a frame a word is taken at least every
+two cycles and needs three more to reach the parser, which gives c + 3 at
+the earliest. The window starts at c + 1 to allow for a lost sample of the
+write pointer.
+
+``sof_delta`` must lie between the ends of the window less the SOF's
+corrected time, saturating at 1023. The corrected time is taken as the
+SOF's capture plus the offset, less 1.0 to 3.64 cycles (the timestamp lag
+of the specification, 1.50 to 3.14 cycles, with half a cycle of margin).
+
+A lane reset is asserted at least 0.5 ns away from a core edge, so that c
+is known. A frame whose EOF was captured but had not reached the parser
+when its lane was disabled is cut too, and its record gets the window of
+that disable. The third cause of the interface document, the core leaving
+the ready state, comes only with a core reset, which cuts the frame
+without a record, so no case checks a window for it.
+
+Stopped recovered clock
+-----------------------
+
+The ``clock_stop`` cases stop ``rclk1`` 60 words after the SOF of a frame
+with 400 payload words, while lanes 0, 2 and 3 end short frames every 11
+to 17 words. ``rclk1`` has no edge for 30 rclk periods in the first case
+and for 1,100 core cycles in the second. ``rst_rclk1_n`` is asserted six
+rclk periods before the end of the stop and released three periods later,
+and then ``rclk1`` starts again.
+
+Every word captured before the stop has reached the parser by the time of
+the reset, so the model knows the whole cut frame. Its record must match
+the header and carry ``truncated``, the model's ``crc_error`` (the last
+word taken as the CRC word) and no other flag, the ``eof_time`` of a lane
+reset, and a ``sof_delta`` from the SOF to that time, which saturates at
+1023 in the second case. The trace monitor checks the order of every
+record, and the run fails unless each of lanes 0, 2 and 3 ends a frame
+before the stop, one between the stop and the cut record's time, and one
+after the cut record.
+
+The lane's reset synchronizer releases the write side at the second rising
+edge of ``rclk1`` after the restart, and the write side then sees the core
+running through its own two-flop synchronizer, so the word captured at the
+fourth edge is the first one that the lane keeps. The bench sends the next
+frame on lane 1 with its SOF captured at that edge, and the frame must
+leave a clean record.
+
 Cases the bench cannot reach
 ----------------------------
 
@@ -467,7 +548,9 @@ Not modelled
 - Frames that meet a reset or a disabled lane. Those frames may be missing.
   A frame cut by a lane reset, a disable or a pclk reset must show
   ``truncated``, and one near a core reset only some damage. The word at
-  which such a cut falls is not known, so its ``crc_error`` is not checked.
+  which such a cut falls is not known, so its header and ``crc_error`` are
+  not checked, except in the ``clock_stop`` cases. Its ``eof_time`` and
+  ``sof_delta`` are (section Cut records).
   Every other frame that ends early is checked with its last word as the
   CRC word, and a frame with no word between SOF and EOF is not.
 - ``LANE_DROPS`` after a core reset is compared with the number of words
@@ -476,4 +559,11 @@ Not modelled
 - Counter saturation at ``16'hFFFF`` is not reached: it needs more than
   65,535 events, far beyond the length of a run.
 
-Misses that the bench shows are listed in ``signoff/pending``.
+Misses that sign-off's bench shows are listed in ``signoff/pending``. Other
+seeds show one more. Of seeds 1 to 100 of the ``reset_pclk`` run in four
+states, seeds 5, 62 and 84 give a record with ``sof_delta`` 1023 and seed
+95 two records out of order, on release 1.2's RTL and on 1.3's alike. The
+run enables the lanes in the first pclk cycle after ``rst_pclk_n``, and the
+reset offsets are loaded into the core over about 40 core cycles, so an
+offset can be lowered while its lane carries frames. Sign-off runs seed 1,
+which passes (doc/design_review.rst, Release 1.3, W1).
diff --git a/tb/xcor_ref_model.sv b/tb/xcor_ref_model.sv
index 2ed8abb..8ff858b 100644
--- a/tb/xcor_ref_model.sv
+++ b/tb/xcor_ref_model.sv
@@ -114,6 +114,9 @@ package xcor_ref_pkg;
     bit any_damage = 0;  // cut where the error bits are not specified
     longint eof_low = 0;  // window for the record's eof_time
     longint eof_high = 0;
+    bit cut_known = 0;  // a cut at a known time may end this frame
+    longint cut_low = 0;  // eof_time window of that cut
+    longint cut_high = 0;
     int sof_delta = 0;
     int sof_slack = 0;
     bit code_error = 0;
diff --git a/tb/xcor_tb.sv b/tb/xcor_tb.sv
index 88b2876..98ee175 100644
--- a/tb/xcor_tb.sv
+++ b/tb/xcor_tb.sv
@@ -119,7 +119,10 @@ module xcor_tb;
   longint rclk_period_ps[4] = '{default: 0};
   longint rclk_start_ps[4] = '{default: 0};
   bit rclk_restart[4] = '{default: 0};
+  bit rclk_hold[4] = '{default: 0};  // stop low after the current cycle
   longint rclk_count[4] = '{default: 0};
+  real rclk_rise_ns[4] = '{default: 0.0};
+  real pclk_rise_ns = 0.0;
 
   // PORTS
   logic [31:0] lane_data[4] = '{default: 0};
@@ -250,6 +253,7 @@ module xcor_tb;
     forever begin
       #((period / 2) / 1000.0);
       pclk = 1'b1;
+      pclk_rise_ns = $realtime;
       #((period - period / 2) / 1000.0);
       pclk = 1'b0;
     end
@@ -265,6 +269,8 @@ module xcor_tb;
     base = rclk_start_ps[lane];
     edge_index = 0;
     forever begin
+      if (rclk_hold[lane])
+        wait (!rclk_hold[lane]);
       if (rclk_restart[lane]) begin
         rclk_restart[lane] = 0;
         base = rclk_start_ps[lane];
@@ -276,6 +282,7 @@ module xcor_tb;
       if (delay > 0)
         #(delay / 1000.0);
       rclk_count[lane]++;
+      rclk_rise_ns[lane] = $realtime;
       rclk[lane] = 1'b1;
       #((rclk_period_ps[lane] / 2) / 1000.0);
       rclk[lane] = 1'b0;
@@ -442,7 +449,6 @@ module xcor_tb;
   bit next_last[4] = '{default: 0};
   tb_frame next_frame[4];
   int lane_frames_sent[4] = '{default: 0};
-  real lane_eof_ns[4] = '{default: 0.0};  // capture of the last word of the latest frame
   bit occupancy_on = 0;
   int occupancy_edges[4] = '{default: 0};
   int occupancy_busy[4] = '{default: 0};
@@ -470,8 +476,6 @@ module xcor_tb;
     bit last;
     if (rst_rclk_n[n] === 1'b1 && pin_valid[n]) begin
       lane_capture(n, pin_data[n], pin_k[n], pin_err[n], pin_tag[n]);
-      if (pin_last[n])
-        lane_eof_ns[n] = $realtime;
       if (pin_last[n] && pin_frame[n] != null) begin
         pin_frame[n].eof_ns = $realtime;
         frame_on_line_done(n, pin_frame[n]);
@@ -929,7 +933,9 @@ module xcor_tb;
     eof_time = record[127:96];
     if (f.loose)
       return 0;
-    if (eof_time < f.eof_low || eof_time > f.eof_high)
+    // A cut frame whose words all reached the parser matches by its header, and
+    // check_cut judges its time.
+    if (!(f.forced_truncation && f.cut_known) && (eof_time < f.eof_low || eof_time > f.eof_high))
       return 0;
     return record[83:60] == f.s_id && record[59:36] == f.d_id && record[35:20] == f.ox_id &&
            record[19:12] == f.r_ctl;
@@ -975,6 +981,36 @@ module xcor_tb;
                      span));
   endfunction
 
+  // A cut record carries the time of the cut, and its sof_delta counts from the SOF's
+  // corrected time, which lies 1.50 to 3.14 cycles behind the SOF's capture (specification,
+  // Timestamp lag). Half a cycle of margin on each side covers the rounding of the capture.
+  localparam real CUT_LAG_LOW = 1.0;
+  localparam real CUT_LAG_HIGH = 3.64;
+
+  function automatic void check_cut(ref_frame f, logic [127:0] record);
+    longint eof_time;
+    real sof_cycles;
+    longint delta_low;
+    longint delta_high;
+    int delta;
+    eof_time = record[127:96];
+    delta = record[95:86];
+    $display("%0.3f ns cut record lane %0d eof_time %0d, window %0d..%0d, sof_delta %0d", $realtime, f.lane, eof_time,
+             f.eof_low, f.eof_high, delta);
+    if (eof_time < f.eof_low || eof_time > f.eof_high)
+      fail($sformatf("%s: cut record at eof_time %0d, expected %0d..%0d", f.describe(), eof_time, f.eof_low,
+                     f.eof_high));
+    sof_cycles = core_cycles_at(f.sof_ns);
+    delta_low = longint'($floor(f.eof_low - (sof_cycles + offset_high[f.lane] - CUT_LAG_LOW)));
+    delta_high = longint'($ceil(f.eof_high - (sof_cycles + offset_low[f.lane] - CUT_LAG_HIGH)));
+    if (delta_low > 1023)
+      delta_low = 1023;
+    if (delta_high > 1023)
+      delta_high = 1023;
+    if (delta < delta_low || delta > delta_high)
+      fail($sformatf("%s: cut record sof_delta %0d, expected %0d..%0d", f.describe(), delta, delta_low, delta_high));
+  endfunction
+
   function automatic void check_record(ref_frame f, logic [127:0] record, longint cycle);
     ref_result result;
     longint eof_time;
@@ -1008,7 +1044,9 @@ module xcor_tb;
                      record[11:0], {result.flags() & mask, record[0]}, {mask, 1'b1}));
     if (result.crc_free && record[FLAG_CRC_ERROR])
       note($sformatf("%s has crc_error, which is not checked for it", f.describe()));
-    if (!f.loose) begin
+    if (f.forced_truncation && f.cut_known)
+      check_cut(f, record);
+    else if (!f.loose) begin
       if (record[95:86] > f.sof_delta + f.sof_slack || record[95:86] + f.sof_slack < f.sof_delta) begin
         if (order_free)
           order_odd_deltas++;
@@ -1105,6 +1143,10 @@ module xcor_tb;
           candidate.any_damage = 1;
           candidate.forced_truncation = 1;
           candidate.decode();
+          if (candidate.cut_known) begin
+            candidate.eof_low = candidate.cut_low;
+            candidate.eof_high = candidate.cut_high;
+          end
         end
         found = i;
         break;
@@ -1778,6 +1820,8 @@ module xcor_tb;
     logic [31:0] value;
     bit slverr;
     real assert_ns;
+    longint cut_low;
+    longint cut_high;
     real ready_ns;
     int offsets[4];
     tb_frame f;
@@ -1815,7 +1859,8 @@ module xcor_tb;
             end
           if (parser[n].in_frame)
             parser[n].current.optional = 1;
-          cut_frame(n, assert_ns);
+          disable_cut_window(n, assert_ns, cut_low, cut_high);
+          cut_frame(n, assert_ns, cut_low, cut_high);
         end
         rst_pclk_n = 1'b0;
       end
@@ -1875,14 +1920,63 @@ module xcor_tb;
     send_and_wait(1, f);
   endtask
 
-  // The frame in progress on lane n ends as truncated, at a time the bench does not know.
-  function automatic void cut_frame(int n, real at_ns);
+  // CUT WINDOWS
+  // A cut record carries the core time of the cycle before the one in which the core cuts the
+  // frame. A lane reset asserted in core cycle a is seen through a two-flop synchronizer, so
+  // the record carries a + 2, or a + 3 after a lost sample.
+  localparam int RESET_CUT_EARLY = 2;
+  localparam int RESET_CUT_LATE = 3;
+
+  function automatic void reset_cut_window(real assert_ns, output longint low, output longint high);
+    longint cycle;
+    cycle = longint'($floor(core_cycles_at(assert_ns)));
+    low = cycle + RESET_CUT_EARLY;
+    high = cycle + RESET_CUT_LATE;
+  endfunction
+
+  // A lane enable that falls in core cycle p, by a CONTROL write or a pclk reset, passes a
+  // two-flop synchronizer, so the last word is taken from the lane buffer in p + 1, or p + 2
+  // after a lost sample. Its write pointer was seen a cycle before, at least three cycles after
+  // its timestamp (specification, Release latency), so it reaches the parser no later than
+  // p + offset + 8. A frame's words are taken at least every two cycles and need three more to
+  // reach the parser, which gives p + 3 at the earliest. The window starts at p + 1 to allow for
+  // a lost write pointer sample.
+  function automatic void disable_cut_window(int n, real change_ns, output longint low, output longint high);
+    longint cycle;
+    cycle = longint'($floor(core_cycles_at(change_ns)));
+    low = cycle + 1;
+    high = cycle + offset_high[n] + 8;
+  endfunction
+
+  // A lane reset is asserted at least half a nanosecond away from a core edge, so the bench
+  // knows the cycle in which the core sees it.
+  task automatic avoid_core_edge();
+    if ($realtime - t_last_edge < 0.5 || t_last_edge + core_period_ns - $realtime < 0.5)
+      #1.0;
+  endtask
+
+  // The frame in progress on lane n ends as truncated, with its record inside low..high. A
+  // frame of the lane whose record is still due may also be cut, if its EOF had not reached
+  // the parser. With words_known set, every word captured so far has reached the parser, so
+  // the header and the CRC check of the cut frame are known.
+  function automatic void cut_frame(int n, real at_ns, longint low, longint high, bit words_known = 0);
+    for (int i = 0; i < expect_q[n].size(); i++) begin
+      if (expect_q[n][i].optional && !expect_q[n][i].loose) begin
+        expect_q[n][i].cut_known = 1;
+        expect_q[n][i].cut_low = low;
+        expect_q[n][i].cut_high = high;
+      end
+    end
     parser[n].cut(at_ns);
     while (parser[n].ended.size() > 0) begin
       ref_frame cut;
       cut = parser[n].ended.pop_front();
-      cut.eof_low = 0;
-      cut.eof_high = 64'hFFFFFFFF;
+      cut.loose = !words_known;
+      cut.cut_known = 1;
+      cut.cut_low = low;
+      cut.cut_high = high;
+      cut.eof_low = low;
+      cut.eof_high = high;
       expect_q[n].push_back(cut);
       if (!cut.optional)
         offered++;
@@ -1896,6 +1990,8 @@ module xcor_tb;
     real assert_ns;
     real release_ns;
     real reach_ns;
+    longint cut_low;
+    longint cut_high;
     tb_frame f;
     int offsets[4];
     offsets = start_offsets;
@@ -1911,11 +2007,13 @@ module xcor_tb;
       while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 200.0)
         rclk_edge(n, 1);
       #3;
+      avoid_core_edge();
       assert_ns = $realtime;
       reach_ns = assert_ns - (offsets[n] + RELEASE_LATENCY + 8) * core_period_ns;
       if (parser[n].current.sof_ns > reach_ns)
         parser[n].current.optional = 1;
-      cut_frame(n, assert_ns);
+      reset_cut_window(assert_ns, cut_low, cut_high);
+      cut_frame(n, assert_ns, cut_low, cut_high);
       rst_rclk_n[n] = 1'b0;
       #(8 * RCLK_PERIOD_NS);
       rclk_edge(n, 0);
@@ -1940,6 +2038,142 @@ module xcor_tb;
     background_on = 0;
   endtask
 
+  // RECOVERED CLOCK STOPPED INSIDE A FRAME
+  // After a lane reset the write side leaves reset at the second rclk edge after the release
+  // and then sees the core running through its own two-flop synchronizer, so the first word
+  // that the lane keeps is the one captured at the fourth rising edge.
+  localparam int LANE_FIRST_EDGE = 4;
+  localparam int STOP_LANE = 1;
+  bit short_feed_on = 0;
+
+  task automatic feed_short_frames(int skip);
+    while (short_feed_on) begin
+      for (int m = 0; m < LANES; m++)
+        if (m != skip && queued_words(m) < 30)
+          send(m, short_frame(m, random_range(0, 6)), 2);
+      #50;
+    end
+  endtask
+
+  task automatic clock_stop_cases();
+    clock_stop_trial(30.0 * RCLK_PERIOD_NS);
+    clock_stop_trial(1100.0 * core_period_ns);
+  endtask
+
+  // rclk of one lane has no edge for stop_ns in the middle of a long frame. Late in the stop
+  // the lane reset is asserted and released, then rclk starts again and the next frame begins
+  // at the first edge whose word the lane keeps. The other lanes end short frames throughout.
+  task automatic clock_stop_trial(real stop_ns);
+    int n;
+    tb_frame cut;
+    tb_frame next;
+    real last_edge_ns;
+    real assert_ns;
+    real restart_ns;
+    longint stop_time;
+    longint reset_cycle;
+    longint cut_low;
+    longint cut_high;
+    longint eof_time;
+    int sof_edge;
+    int first_log;
+    int ended_before[4];
+    int ended_during[4];
+    int ended_after[4];
+    n = STOP_LANE;
+    wait_lanes_idle();
+    wait_records();
+    recycle_indexes();
+    first_log = record_log_time.size();
+    record_log_on = 1;
+    short_feed_on = 1;
+    fork
+      feed_short_frames(n);
+    join_none
+
+    // stop 60 words into the frame
+    cut = short_frame(n, 400);
+    cut.expect_mask = 12'hBFF;
+    cut.expect_value = 12'h100;
+    send(n, cut);
+    while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 60 * RCLK_PERIOD_NS)
+      rclk_edge(n, 1);
+    last_edge_ns = $realtime;
+    rclk_hold[n] = 1;
+    stop_time = longint'($floor(core_cycles_at(last_edge_ns))) + offset_high[n];
+    restart_ns = last_edge_ns + stop_ns;
+
+    // lane reset late in the stop
+    // Every word captured before the stop has reached the parser by then, so the cut
+    // record's header and CRC check are known.
+    #(stop_ns - 6 * RCLK_PERIOD_NS);
+    avoid_core_edge();
+    assert_ns = $realtime;
+    reset_cut_window(assert_ns, cut_low, cut_high);
+    reset_cycle = cut_low - RESET_CUT_EARLY;
+    cut_frame(n, assert_ns, cut_low, cut_high, 1);
+    rst_rclk_n[n] = 1'b0;
+    lane_current[n] = null;
+    #(3 * RCLK_PERIOD_NS);
+    rst_rclk_n[n] = 1'b1;
+
+    // restart, with the next SOF chosen one edge before the first kept word
+    next = short_frame(n, 20);
+    next.expect_mask = 12'h701;
+    next.expect_value = 12'h000;
+    next.start_edge = LANE_FIRST_EDGE - 1;
+    send(n, next, 0);
+    rclk_start_ps[n] = to_ps(restart_ns);
+    rclk_restart[n] = 1;
+    rclk_hold[n] = 0;
+    while (!parser[n].in_frame)
+      #1;
+    sof_edge = int'((parser[n].current.sof_ns - restart_ns) / RCLK_PERIOD_NS) + 1;
+    if (sof_edge != LANE_FIRST_EDGE)
+      fail($sformatf("clock stop: lane %0d SOF captured at edge %0d after the restart, not %0d", n, sof_edge,
+                     LANE_FIRST_EDGE));
+    #(60 * RCLK_PERIOD_NS);
+    short_feed_on = 0;
+    wait_lanes_idle();
+    wait_records();
+    record_log_on = 0;
+
+    if (!cut.seen) begin
+      fail($sformatf("clock stop: no record for the frame cut on lane %0d", n));
+      return;
+    end
+    if (!next.seen)
+      fail($sformatf("clock stop: no record for the frame after the restart of rclk%0d", n));
+
+    // other lanes' EOFs before, during and after the stop
+    eof_time = cut.record[127:96];
+    for (int m = 0; m < LANES; m++) begin
+      ended_before[m] = 0;
+      ended_during[m] = 0;
+      ended_after[m] = 0;
+    end
+    for (int i = first_log; i < record_log_time.size(); i++) begin
+      if (record_log_lane[i] != n) begin
+        if (record_log_time[i] < stop_time)
+          ended_before[record_log_lane[i]]++;
+        else if (record_log_time[i] > stop_time && record_log_time[i] < cut_low)
+          ended_during[record_log_lane[i]]++;
+        else if (record_log_time[i] > cut_high)
+          ended_after[record_log_lane[i]]++;
+      end
+    end
+    $display("clock_stop: rclk%0d stopped for %0.0f cycles, reset in core cycle %0d, cut record eof_time %0d sof_delta %0d",
+             n, stop_ns / core_period_ns, reset_cycle, eof_time, cut.record[95:86]);
+    for (int m = 0; m < LANES; m++) begin
+      if (m != n) begin
+        $display("clock_stop: lane %0d ended %0d frames before the stop, %0d during it, %0d after the cut", m,
+                 ended_before[m], ended_during[m], ended_after[m]);
+        if (ended_before[m] == 0 || ended_during[m] == 0 || ended_after[m] == 0)
+          fail($sformatf("clock stop: lane %0d did not end frames before, during and after the stop", m));
+      end
+    end
+  endtask
+
   // ERRORS
   task automatic run_errors();
     tb_frame f;
@@ -1951,6 +2185,8 @@ module xcor_tb;
     logic [15:0] count;
     logic [31:0] value;
     bit slverr;
+    longint cut_low;
+    longint cut_high;
     host = 24'h0A0101;
     target = 24'h0B0202;
     ox = 16'h1234;
@@ -2061,7 +2297,8 @@ module xcor_tb;
     while (!parser[2].in_frame || $realtime - parser[2].current.sof_ns < 3000.0)
       rclk_edge(2, 1);
     set_enables(4'hB);
-    cut_frame(2, $realtime);
+    disable_cut_window(2, pclk_rise_ns, cut_low, cut_high);
+    cut_frame(2, $realtime, cut_low, cut_high);
     #(1000.0);
     set_enables(4'hF);
     wait_lanes_idle();
@@ -3428,20 +3665,42 @@ module xcor_tb;
     return f;
   endfunction
 
+  // Capture time of the first EOF of lane m captured after from_ns, as the driver's queue
+  // will send it, or 0 when the queue ends first or the lane is idle.
+  function automatic real eof_capture_after(int m, real from_ns);
+    real period_ns;
+    real capture_ns;
+    period_ns = rclk_period_ps[m] / 1000.0;
+    if (lane_current[m] != null)
+      capture_ns = rclk_rise_ns[m] +
+                   (lane_gap_left[m] + lane_current[m].data.size() - lane_word_index[m] + 1) * period_ns;
+    else if (next_last[m])
+      capture_ns = rclk_rise_ns[m] + period_ns;
+    else
+      return 0.0;
+    for (int i = 0; capture_ns <= from_ns && i < lane_frames[m].size(); i++)
+      capture_ns += (lane_frames[m][i].gap_before + lane_frames[m][i].data.size()) * period_ns;
+    return capture_ns > from_ns ? capture_ns : 0.0;
+  endfunction
+
   // Lane reset inside a long frame while the other lanes end short frames every 11 to 14
-  // words, so some EOF of another lane falls a few cycles either side of the cut.
+  // words. The reset is placed by the next EOF of another lane, so that EOF falls a few
+  // cycles either side of the cut record.
   localparam int CUT_TRIALS = 24;
   localparam int CUT_NEAR = 3;
-  localparam int CUT_LEAD_MARGIN = 8;
 
   task automatic cut_order_cases();
     tb_frame cut;
     real assert_ns;
     real reference_ns;
     int reference;
+    real shift;
     real lead;
-    real lead_min;
-    real lead_max;
+    longint cut_low;
+    longint cut_high;
+    longint late;
+    longint late_min;
+    longint late_max;
     longint cut_time;
     longint distance;
     int first_log;
@@ -3449,8 +3708,8 @@ module xcor_tb;
     int at_or_before;
     bit seen_after;
     bit seen_before;
-    lead_min = 1.0e9;
-    lead_max = -1.0e9;
+    late_min = 64'h7FFFFFFF;
+    late_max = -64'h7FFFFFFF;
     just_after = 0;
     at_or_before = 0;
     record_log_on = 1;
@@ -3466,18 +3725,24 @@ module xcor_tb;
           for (int i = 0; i < 10; i++)
             send(m, short_frame(m, random_range(0, 3)), 2);
 
-      // assert 2 to 10 cycles after an EOF of another lane reached the pins
+      // reference EOF from 4 cycles before the cut record's time to 4 after it
       while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 600.0)
         rclk_edge(n, 1);
+      #1;
       reference = (n + 1 + trial / LANES) % LANES;
       if (reference == n)
         reference = (reference + 1) % LANES;
-      reference_ns = lane_eof_ns[reference];
-      while (lane_eof_ns[reference] == reference_ns)
-        rclk_edge(reference, 1);
-      #((2.0 + 8.0 * trial / (CUT_TRIALS - 1)) * core_period_ns);
+      shift = (CUT_NEAR + 1) * (2.0 * trial / (CUT_TRIALS - 1) - 1.0);
+      lead = offset_low[reference] - (CUT_LAG_LOW + CUT_LAG_HIGH) / 2.0 - RESET_CUT_EARLY - shift;
+      reference_ns = eof_capture_after(reference, $realtime - lead * core_period_ns);
+      if (reference_ns == 0.0)
+        fail($sformatf("cut trial %0d: no EOF queued on lane %0d", trial, reference));
+      else
+        #(reference_ns + lead * core_period_ns - $realtime);
+      avoid_core_edge();
       assert_ns = $realtime;
-      cut_frame(n, assert_ns);
+      reset_cut_window(assert_ns, cut_low, cut_high);
+      cut_frame(n, assert_ns, cut_low, cut_high);
       rst_rclk_n[n] = 1'b0;
       #(8 * RCLK_PERIOD_NS);
       rclk_edge(n, 0);
@@ -3490,14 +3755,11 @@ module xcor_tb;
       end
 
       cut_time = cut.record[127:96];
-      lead = core_cycles_at(assert_ns) + offset_low[n] - cut_time;
-      if (lead < lead_min)
-        lead_min = lead;
-      if (lead > lead_max)
-        lead_max = lead;
-      if (lead < 0.0 || lead > RELEASE_LATENCY + CUT_LEAD_MARGIN)
-        fail($sformatf("cut trial %0d: lane %0d cut record at eof_time %0d, %0.1f cycles before the reset", trial, n,
-                       cut_time, lead));
+      late = cut_time - (cut_low - RESET_CUT_EARLY);
+      if (late < late_min)
+        late_min = late;
+      if (late > late_max)
+        late_max = late;
       seen_after = 0;
       seen_before = 0;
       for (int i = first_log; i < record_log_time.size(); i++) begin
@@ -3516,8 +3778,8 @@ module xcor_tb;
       at_or_before += seen_before;
     end
     record_log_on = 0;
-    $display("order_rules: cut records %0.1f to %0.1f cycles before the reset, %0d trials with another lane's EOF 1 to %0d cycles after the cut, %0d with one 0 to %0d before",
-             lead_min, lead_max, just_after, CUT_NEAR, at_or_before, CUT_NEAR);
+    $display("order_rules: cut records %0d to %0d cycles after the reset's core cycle, %0d trials with another lane's EOF 1 to %0d cycles after the cut, %0d with one 0 to %0d before",
+             late_min, late_max, just_after, CUT_NEAR, at_or_before, CUT_NEAR);
     if (just_after == 0 || at_or_before == 0)
       fail("cut trials did not reach both sides of the cut record");
   endtask
@@ -3888,7 +4150,7 @@ module xcor_tb;
         start_offsets = '{4, 9, 0, 13};
         start_window = 200;
       end
-      "reset_lane": start_offsets = '{3, 0, 7, 5};
+      "reset_lane", "clock_stop": start_offsets = '{3, 0, 7, 5};
       "apb": start_enables = 4'h0;
       default: ;
     endcase
@@ -3900,9 +4162,12 @@ module xcor_tb;
       "deskew": run_deskew();
       "reset_core": run_reset_core();
       "reset_pclk": run_reset_pclk();
-      "reset_lane": run_reset_lane();
-      // Sign-off takes at most twelve runs, so the EOF and ordering cases
-      // also close the errors and order runs.
+      // Sign-off takes at most twelve runs, so the clock stop, EOF and ordering
+      // cases also close the reset_lane, errors and order runs.
+      "reset_lane": begin
+        run_reset_lane();
+        clock_stop_cases();
+      end
       "errors": begin
         run_errors();
         run_eof_kflags();
@@ -3917,6 +4182,7 @@ module xcor_tb;
       "apb": run_apb();
       "eof_kflags": run_eof_kflags();
       "order_rules": run_order_rules();
+      "clock_stop": clock_stop_cases();
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();
