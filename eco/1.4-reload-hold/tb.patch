--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,8 +82,11 @@
        ``eof_time`` of a disable (see Cut records below). A CONTROL
        write whose setup phase is in the first pclk cycle after the release
        must complete without PSLVERR within 4 wait states and take effect.
+       STATUS must not show ``core_ready`` before the reload can have
+       ended, and a frame whose SOF comes before then must leave no record.
        Offsets and window return to their reset values and the core uses
-       them.
+       them from the first frame. The run ends with the ``pclk_reload``
+       cases.
    * - ``reset_lane``
      - ``rst_rclk0_n`` to ``rst_rclk3_n`` one after the other, three rounds
        at varying phases, each in the middle of a frame. The cut frame must
@@ -148,11 +151,17 @@
      - ``rclk1`` stopped inside a frame for 30 rclk cycles and for 1,100
        core cycles, then a lane reset, with traffic on the other lanes (see
        below).
+   * - ``pclk_reload``
+     - ``rst_pclk_n`` with lane 3 at offset 13 and every lane inside a
+       frame, traffic on all lanes through the reload, and CONTROL or a
+       ``LANE_OFFSET3`` read in the first pclk cycle after the release (see
+       below).
 
 Sign-off takes at most twelve runs, so the ``reset_lane`` run ends with
-the ``clock_stop`` cases, the ``errors`` run with the ``eof_kflags`` cases
-and the ``order`` run with the ``order_rules`` cases. Each of the three can
-also be run alone with ``+test=NAME``.
+the ``clock_stop`` cases, the ``errors`` run with the ``eof_kflags`` cases,
+the ``order`` run with the ``order_rules`` cases and the ``reset_pclk`` run
+with the ``pclk_reload`` cases. Each of the four can also be run alone with
+``+test=NAME``.
 
 Context pipeline cases
 ----------------------
@@ -376,8 +385,9 @@
 
 ``sof_delta`` must lie between the ends of the window less the SOF's
 corrected time, saturating at 1023. The corrected time is taken as the
-SOF's capture plus the offset, less 1.0 to 3.64 cycles (the timestamp lag
-of the specification, 1.50 to 3.14 cycles, with half a cycle of margin).
+SOF's capture plus the offset in force at the SOF, less 1.0 to 3.64
+cycles (the timestamp lag of the specification, 1.50 to 3.14 cycles, with
+half a cycle of margin).
 
 A lane reset is asserted at least 0.5 ns away from a core edge, so that c
 is known. A frame whose EOF was captured but had not reached the parser
@@ -386,6 +396,70 @@
 the ready state, comes only with a core reset, which cuts the frame
 without a record, so no case checks a window for it.
 
+Reload after a pclk reset
+-------------------------
+
+After a pclk reset the core keeps its old offsets until the reload has
+written the reset values, and it holds every lane off until it accepts the
+reload's WINDOW transfer (interface document, section Resets). That happens
+about 39 cycles after ``rst_pclk_n`` rises in the simulator, and the bench
+allows 30 to 50 cycles (``RELOAD_MIN`` and ``RELOAD_MAX``). A SOF is read
+from the lane buffer 2 to 6 cycles after its capture, so the model sorts
+the frames by the capture of their SOF:
+
+- From 5 cycles after ``rst_pclk_n`` falls to ``RELOAD_MIN`` less 6 cycles
+  after the release, the SOF is discarded. The frame must leave no record,
+  and one that does fails the run with the offset and ``sof_delta`` it
+  shows.
+- From there to ``RELOAD_MAX`` plus 1 cycle, the SOF may or may not be
+  taken. The frame may be missing, but its record must match it at offset
+  0, ``sof_delta`` included, and may not be a cut.
+- Every later frame must leave its record, at offset 0.
+
+The words discarded in the hold are not drops, so ``LANE_DROPSn`` must not
+move. STATUS takes ``core_ready`` through two flops, so a read of 1 at a
+pclk edge less than two pclk cycles after ``RELOAD_MIN`` fails the run.
+``sof_delta`` is predicted from the offsets in force at the SOF and at the
+EOF, and a negative difference reads 1023.
+
+The ``pclk_reload`` cases run two trials. Before each, the lanes are
+drained and disabled, the offsets set to 4, 9, 0 and 13, and the lanes
+enabled again. Every lane then starts a frame of 21 words at one time,
+``rst_pclk_n`` falls 14 rclk periods later, inside all four frames, and is
+released 10 pclk cycles later. Each frame is cut, lane 3's with the disable
+window at offset 13. From the reset on, lanes 0 to 2 send frames of 11, 13
+and 10 words with two fill words between them. Lane 3 sends a frame of 24
+words whose SOF is captured 10 cycles after the release, and then frames
+of 9 words.
+
+- In the first trial, CONTROL is written in the first pclk cycle after the
+  release, and STATUS is then read back to back, every second pclk cycle.
+  It must read 0 until the reload can have ended and 1 no later than
+  ``RELOAD_MAX`` plus 6 pclk cycles. The reload has ended by the edge of
+  the first read of 1, so every SOF after that edge must be taken, and the
+  first lane 3 frame after ``core_ready`` must leave its record at offset
+  0.
+- In the second trial, a ``LANE_OFFSET3`` read has its setup phase in the
+  first pclk cycle after the release. It must wait for the reload, complete
+  without PSLVERR and return 0, and STATUS read next must show
+  ``core_ready``. CONTROL is written after it, so the lanes start 2 to 4
+  cycles after that write, and the band of optional frames moves there.
+
+After each trial the offsets must read 0 and ``LANE_DROPS0`` to ``3`` as
+before the reset. The lengths of these frames do not depend on the seed,
+and the reset is placed by them.
+
+On release 1.3's RTL the lane enables written after the release reach the
+core about 7 cycles after it, while the offsets still arrive one transfer
+at a time, and STATUS shows ``core_ready`` within 5 pclk cycles. The first
+trial then fails at every seed: ``core_ready`` is read as 1 about 7 cycles
+after the release, every lane leaves records of frames that started in
+the hold, and lane 3's frame of 24 words starts at offset 13 and ends at
+offset 0, with a ``sof_delta`` of 21 or 22 for a frame of 35 cycles. The
+first part of the ``reset_pclk`` run fails on the same two checks, with
+``core_ready`` read as 1 about 18 cycles after the release. The second
+trial passes on both releases.
+
 Stopped recovered clock
 -----------------------
 
@@ -545,7 +619,9 @@
 - The order of accesses from different lanes to one context or pending
   index within a few cycles of each other, which the specification leaves
   free. Outside the pipeline cases the tests keep related frames apart.
-- Frames that meet a reset or a disabled lane. Those frames may be missing.
+- Frames that meet a reset or a disabled lane. Those frames may be
+  missing, except that a frame whose SOF falls in the hold after a pclk
+  reset must be (section Reload after a pclk reset).
   A frame cut by a lane reset, a disable or a pclk reset must show
   ``truncated``, and one near a core reset only some damage. The word at
   which such a cut falls is not known, so its header and ``crc_error`` are
@@ -560,10 +636,13 @@
   65,535 events, far beyond the length of a run.
 
 Misses that sign-off's bench shows are listed in ``signoff/pending``. Other
-seeds show one more. Of seeds 1 to 100 of the ``reset_pclk`` run in four
-states, seeds 5, 62 and 84 give a record with ``sof_delta`` 1023 and seed
-95 two records out of order, on release 1.2's RTL and on 1.3's alike. The
-run enables the lanes in the first pclk cycle after ``rst_pclk_n``, and the
-reset offsets are loaded into the core over about 40 core cycles, so an
-offset can be lowered while its lane carries frames. Sign-off runs seed 1,
-which passes (doc/design_review.rst, Release 1.3, W1).
+seeds show one more. Of seeds 1 to 100 of the ``reset_lane`` run in four
+states, seeds 31, 32, 96 and 97 fail: the run finds its lane inside a frame,
+waits 3 to 4 ns and only then asserts the reset, and where the frame's EOF
+is captured in that gap the bench expects the frame to end normally, while
+the core cuts it as the interface requires (doc/design_review.rst, Release
+1.4, W2). The ``reset_pclk`` run fails on release 1.3's RTL at every seed
+from 1 to 100 and passes on release 1.4's at every one (section Reload
+after a pclk reset). With the bench of release 1.3, seeds 5, 62, 84 and 95
+failed on 1.3's RTL, where lane 3 ran frames while its offset fell from 13
+to 0.
--- a/tb/xcor_ref_model.sv
+++ b/tb/xcor_ref_model.sv
@@ -99,6 +99,47 @@
     return lane == 1 || lane == 2;
   endfunction
 
+  // SOF_DELTA
+  // Corrected EOF time less corrected SOF time. A negative difference reads 1023 like an
+  // overflow, which a frame gets when its offset was lowered between the two words.
+  function automatic int expected_sof_delta(real span_cycles, int sof_offset, int eof_offset);
+    int delta;
+    delta = int'(span_cycles + eof_offset - sof_offset + 0.5);
+    if (delta < 0 || delta > 1023)
+      return 1023;
+    return delta;
+  endfunction
+
+  // LANES HELD OFF AFTER A PCLK RESET
+  // From shortly after rst_pclk_n falls until the core accepts the WINDOW transfer of the
+  // reload, every lane is off whatever CONTROL says, and a frame whose SOF falls in that
+  // time gives no record. Times are SOF captures at the pin. Around the end of the hold
+  // the SOF may or may not be taken, so those frames are optional.
+  class ref_lane_hold;
+    real from_ns = 1.0e15;
+    real edge_ns = 1.0e15;  // first SOF that may be taken
+    real until_ns = 1.0e15;  // first SOF that must be taken
+
+    function void start(real t_ns);
+      from_ns = t_ns;
+      edge_ns = 1.0e15;
+      until_ns = 1.0e15;
+    endfunction
+
+    function void end_between(real low_ns, real high_ns);
+      edge_ns = low_ns;
+      until_ns = high_ns;
+    endfunction
+
+    function bit discards(real sof_ns);
+      return sof_ns >= from_ns && sof_ns < edge_ns;
+    endfunction
+
+    function bit uncertain(real sof_ns);
+      return sof_ns >= edge_ns && sof_ns < until_ns;
+    endfunction
+  endclass
+
   // ONE FRAME AS IT ENDED ON A LANE
   class ref_frame;
     int lane = 0;
@@ -112,6 +153,10 @@
     bit optional = 0;  // may never reach the parser
     bit loose = 0;  // end time and header not predictable
     bit any_damage = 0;  // cut where the error bits are not specified
+    bit held = 0;  // SOF discarded while the lanes were held off: no record
+    bit hold_edge = 0;  // SOF near the end of a hold: may be missing, never cut
+    int sof_offset_low = -1;  // offsets in force at the SOF capture, -1 unknown
+    int sof_offset_high = -1;
     longint eof_low = 0;  // window for the record's eof_time
     longint eof_high = 0;
     bit cut_known = 0;  // a cut at a known time may end this frame
--- a/tb/xcor_tb.sv
+++ b/tb/xcor_tb.sv
@@ -106,6 +106,7 @@
   int unsigned seed = 1;
   real core_period_ns = 12.549;
   int fail_count = 0;
+  string first_failure = "";
   bit debug = 0;
   int note_count = 0;
 
@@ -188,6 +189,8 @@
 
   // REPORTING
   function automatic void fail(string message);
+    if (fail_count == 0)
+      first_failure = message;
     fail_count++;
     if (fail_count <= 40)
       $display("%0.3f ns ERROR %s", $realtime, message);
@@ -204,7 +207,7 @@
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
-      $error("%0d check(s) failed in run %s", fail_count, test_name);
+      $error("%0d check(s) failed in run %s, first: %s", fail_count, test_name, first_failure);
     end
     $finish;
   endtask
@@ -370,6 +373,8 @@
   bit lane_word_log_on = 0;
   real lane_word_log_from = 0.0;
   real lane_word_log_to = 0.0;
+  ref_lane_hold lane_hold;
+  real pclk_release_ns = 0.0;
 
   // Frames that overlap a disturbed interval of their lane may be missing.
   function automatic void disturb(int lane, real from_ns, real to_ns);
@@ -395,15 +400,24 @@
   function automatic void frame_ended(ref_frame f);
     real cycles;
     real span;
+    int sof_offset;
     if (disturbed(f.lane, f.sof_ns, f.eof_ns))
       f.optional = 1;
+    if (lane_hold.discards(f.sof_ns)) begin
+      f.held = 1;
+      f.optional = 1;
+    end else if (lane_hold.uncertain(f.sof_ns)) begin
+      f.hold_edge = 1;
+      f.optional = 1;
+    end
     cycles = core_cycles_at(f.eof_ns);
     f.eof_low = longint'($floor(cycles + offset_low[f.lane] - lag_limit_high));
     f.eof_high = longint'($ceil(cycles + offset_high[f.lane] - lag_limit_low));
     span = (f.eof_ns - f.sof_ns) / core_period_ns;
-    f.sof_delta = int'(span + 0.5);
-    if (f.sof_delta > 1023)
-      f.sof_delta = 1023;
+    sof_offset = offset_low[f.lane];
+    if (f.sof_offset_low >= 0 && f.sof_offset_low == f.sof_offset_high && offset_low[f.lane] == offset_high[f.lane])
+      sof_offset = f.sof_offset_low;
+    f.sof_delta = expected_sof_delta(span, sof_offset, offset_low[f.lane]);
     f.sof_slack = 2 + offset_high[f.lane] - offset_low[f.lane];
     expect_q[f.lane].push_back(f);
     if (!f.optional)
@@ -419,6 +433,10 @@
         lane_word_log_count[n]++;
     end
     parser[n].word(data, k, err, $realtime, tag);
+    if (parser[n].in_frame && parser[n].current.sof_ns == $realtime) begin
+      parser[n].current.sof_offset_low = offset_low[n];
+      parser[n].current.sof_offset_high = offset_high[n];
+    end
     if (lane_overflow_expected[n])
       parser[n].mark_gap();
     while (parser[n].ended.size() > 0) begin
@@ -928,17 +946,70 @@
   int held_count = 0;
   int held_time_bit12 = 0;
 
+  function automatic bit same_header(ref_frame f, logic [127:0] record);
+    return record[83:60] == f.s_id && record[59:36] == f.d_id && record[35:20] == f.ox_id &&
+           record[19:12] == f.r_ctl;
+  endfunction
+
   function automatic bit strict_match(ref_frame f, logic [127:0] record);
     longint eof_time;
     eof_time = record[127:96];
-    if (f.loose)
+    if (f.loose || f.held)
       return 0;
     // A cut frame whose words all reached the parser matches by its header, and
     // check_cut judges its time.
     if (!(f.forced_truncation && f.cut_known) && (eof_time < f.eof_low || eof_time > f.eof_high))
       return 0;
-    return record[83:60] == f.s_id && record[59:36] == f.d_id && record[35:20] == f.ox_id &&
-           record[19:12] == f.r_ctl;
+    return same_header(f, record);
+  endfunction
+
+  // The offset that a record's eof_time implies, taking the middle of the timestamp lag.
+  localparam real LAG_MIDDLE = 2.32;
+
+  function automatic int offset_seen(ref_frame f, logic [127:0] record);
+    longint eof_time;
+    eof_time = record[127:96];
+    return int'($floor(eof_time - core_cycles_at(f.eof_ns) + LAG_MIDDLE + 0.5));
+  endfunction
+
+  // What a record of a frame that should have had none shows about the offsets.
+  function automatic string offset_story(ref_frame f, logic [127:0] record);
+    int delta;
+    int seen;
+    string story;
+    delta = record[95:86];
+    seen = offset_seen(f, record);
+    story = "";
+    if (delta == 1023 && f.sof_delta < 1023)
+      story = " (sof_delta 1023: its SOF carried a larger offset than its EOF)";
+    else if (delta > f.sof_delta + 2 || delta + 2 < f.sof_delta)
+      story = $sformatf(" (sof_delta %0d cycles off: the offset changed under the frame)", delta - f.sof_delta);
+    if (seen > 1 || seen < -1)
+      story = {story, $sformatf(" (eof_time carries an offset of about %0d)", seen)};
+    return story;
+  endfunction
+
+  // A frame whose SOF came while the lanes were held off must leave no record. The model
+  // still counts it, so that the counters show only this error.
+  function automatic void held_record(ref_frame f, logic [127:0] record);
+    string when;
+    if (f.sof_ns < pclk_release_ns)
+      when = "while rst_pclk_n was low";
+    else
+      when = $sformatf("%0.1f cycles after rst_pclk_n rose, before the reload ended,", (f.sof_ns - pclk_release_ns) /
+                       core_period_ns);
+    fail($sformatf("%s: record at eof_time %0d, sof_delta %0d for a frame of %0d cycles, but its SOF came %s so the lane must not have taken it%s",
+                   f.describe(), record[127:96], record[95:86], f.sof_delta, when, offset_story(f, record)));
+    void'(model.process(f, record[127:96]));
+    received++;
+  endfunction
+
+  function automatic void mistimed_record(ref_frame f, logic [127:0] record);
+    fail($sformatf("%s: record at eof_time %0d, expected %0d..%0d, sof_delta %0d, expected %0d +/- %0d%s",
+                   f.describe(), record[127:96], f.eof_low, f.eof_high, record[95:86], f.sof_delta, f.sof_slack,
+                   offset_story(f, record)));
+    void'(model.process(f, record[127:96]));
+    received++;
   endfunction
 
   function automatic void drop_frame(ref_frame f);
@@ -993,6 +1064,8 @@
     longint delta_low;
     longint delta_high;
     int delta;
+    int low_offset;
+    int high_offset;
     eof_time = record[127:96];
     delta = record[95:86];
     $display("%0.3f ns cut record lane %0d eof_time %0d, window %0d..%0d, sof_delta %0d", $realtime, f.lane, eof_time,
@@ -1000,9 +1073,12 @@
     if (eof_time < f.eof_low || eof_time > f.eof_high)
       fail($sformatf("%s: cut record at eof_time %0d, expected %0d..%0d", f.describe(), eof_time, f.eof_low,
                      f.eof_high));
+    // the SOF keeps the offset it was taken with, also when a pclk reset has cleared it since
     sof_cycles = core_cycles_at(f.sof_ns);
-    delta_low = longint'($floor(f.eof_low - (sof_cycles + offset_high[f.lane] - CUT_LAG_LOW)));
-    delta_high = longint'($ceil(f.eof_high - (sof_cycles + offset_low[f.lane] - CUT_LAG_HIGH)));
+    low_offset = f.sof_offset_low >= 0 ? f.sof_offset_low : offset_low[f.lane];
+    high_offset = f.sof_offset_high >= 0 ? f.sof_offset_high : offset_high[f.lane];
+    delta_low = longint'($floor(f.eof_low - (sof_cycles + high_offset - CUT_LAG_LOW)));
+    delta_high = longint'($ceil(f.eof_high - (sof_cycles + low_offset - CUT_LAG_HIGH)));
     if (delta_low > 1023)
       delta_low = 1023;
     if (delta_high > 1023)
@@ -1099,6 +1175,7 @@
     int lane;
     longint eof_time;
     int found;
+    bit mistimed;
     lane = record[85:84];
     eof_time = record[127:96];
     if (have_last) begin
@@ -1127,6 +1204,13 @@
       ref_frame candidate;
       bit cut_after_eof;
       candidate = expect_q[lane][i];
+      if (candidate.held) begin
+        if (same_header(candidate, record)) begin
+          found = i;
+          break;
+        end
+        continue;
+      end
       // A clean frame near a reset or a disable may have been cut although its EOF had
       // been captured, and then it can also match by its eof_time.
       cut_after_eof = candidate.optional && !candidate.damaged && record[10:8] != 3'b000;
@@ -1137,7 +1221,7 @@
       // A frame cut by a lane reset, a disable or a pclk reset ends as truncated. One cut by
       // a core reset is not specified beyond being damaged.
       if ((candidate.loose && record[FLAG_TRUNCATED]) ||
-          (!candidate.loose && candidate.optional && record[10:8] != 3'b000)) begin
+          (!candidate.loose && candidate.optional && !candidate.hold_edge && record[10:8] != 3'b000)) begin
         if (!candidate.loose) begin
           candidate.loose = 1;
           candidate.any_damage = 1;
@@ -1152,6 +1236,13 @@
         break;
       end
     end
+    // A frame that the record names by its header, but with the wrong time.
+    mistimed = 0;
+    for (int i = 0; i < expect_q[lane].size() && found < 0; i++)
+      if (!expect_q[lane][i].loose && same_header(expect_q[lane][i], record)) begin
+        found = i;
+        mistimed = 1;
+      end
     if (found < 0) begin
       fail($sformatf("record with no frame: lane %0d eof_time %0d s_id %06h d_id %06h ox_id %04h flags %03h (%0d frames waiting, first %s eof %0d..%0d)",
                      lane, eof_time, record[83:60], record[59:36], record[35:20], record[11:0], expect_q[lane].size(),
@@ -1171,7 +1262,12 @@
                          skipped.eof_low, skipped.eof_high, eof_time));
       end
     end
-    check_record(expect_q[lane].pop_front(), record, cycle);
+    if (expect_q[lane][0].held)
+      held_record(expect_q[lane].pop_front(), record);
+    else if (mistimed)
+      mistimed_record(expect_q[lane].pop_front(), record);
+    else
+      check_record(expect_q[lane].pop_front(), record, cycle);
   endfunction
 
   always @(posedge core_clk) begin
@@ -1675,14 +1771,14 @@
   int background_count = 0;
 
   // Every frame opens its own exchange, so its flags do not depend on what a reset removed.
-  function automatic tb_frame background_frame(int n);
+  function automatic tb_frame background_frame(int n, int words = -1);
     tb_frame f;
     logic [15:0] ox;
     logic [8:0] index;
     ox = free_ox(n / 2, 24'h700000 + 24'(n), 24'h710000 + 24'(background_count), index);
     live_ctx[n / 2][index] = 1;
     f = make_data(24'h700000 + 24'(n), 24'h710000 + 24'(background_count), 0, ox, 16'hFFFF, 8'h01, 0,
-                  random_range(0, 60));
+                  words < 0 ? random_range(0, 60) : words);
     background_count++;
     return f;
   endfunction
@@ -1820,14 +1916,10 @@
     logic [31:0] value;
     bit slverr;
     real assert_ns;
-    longint cut_low;
-    longint cut_high;
     real ready_ns;
-    int offsets[4];
     tb_frame f;
     logic [63:0] lun;
     logic [127:0] cdb;
-    offsets = start_offsets;
     background_on = 1;
     fork
       run_background();
@@ -1846,22 +1938,7 @@
         @(posedge pclk);
         #2;
         assert_ns = $realtime;
-        // The cleared enables cut every frame that has reached its parser, also one whose EOF
-        // is still in the lane. A frame whose SOF is still in the lane is discarded, so each
-        // cut frame may also be missing.
-        for (int n = 0; n < LANES; n++) begin
-          disturb(n, assert_ns - 2000.0, 1.0e13);
-          offset_low[n] = 0;
-          foreach (expect_q[n][i])
-            if (expect_q[n][i].eof_ns > assert_ns - 2000.0 && !expect_q[n][i].optional) begin
-              expect_q[n][i].optional = 1;
-              offered--;
-            end
-          if (parser[n].in_frame)
-            parser[n].current.optional = 1;
-          disable_cut_window(n, assert_ns, cut_low, cut_high);
-          cut_frame(n, assert_ns, cut_low, cut_high);
-        end
+        pclk_reset_cuts(assert_ns);
         rst_pclk_n = 1'b0;
       end
     join
@@ -1870,6 +1947,7 @@
     #(10 * PCLK_PERIOD_NS);
     @(negedge pclk);
     rst_pclk_n = 1'b1;
+    pclk_reset_released($realtime);
 
     // first cycle after the reset: enable the lanes again
     // The register block is still leaving reset, so this one access may wait a few cycles.
@@ -1892,18 +1970,11 @@
     end
     check_read(ADDR_ID, ID_VALUE, 0, "ID after pclk reset");
     wait_core_ready(ready_ns);
-    for (int n = 0; n < LANES; n++) begin
+    check_ready_sample(ready_ns - PCLK_PERIOD_NS - 1.0);
+    for (int n = 0; n < LANES; n++)
       check_read(ADDR_LANE_OFFSET + 12'(4 * n), 0, 0, "offset after pclk reset");
-      offset_high[n] = offsets[n];
-    end
     check_read(ADDR_WINDOW, 15'h7FFF, 0, "window after pclk reset");
-    model.window = 15'h7FFF;
-    window_written = 15'h7FFF;
-    #(2000);
-    close_disturbances($realtime);
-    for (int n = 0; n < LANES; n++)
-      offset_high[n] = 0;
-    #20000;
+    #22000;
     background_on = 0;
     wait_lanes_idle();
     wait_records();
@@ -1920,6 +1991,222 @@
     send_and_wait(1, f);
   endtask
 
+  // HOLD AFTER A PCLK RESET
+  // The core holds every lane off from 3 or 4 cycles after rst_pclk_n falls until the cycle
+  // after it accepts the WINDOW transfer of the reload. Five transfers of about eight cycles
+  // put that end about 40 cycles after the release, and the bench allows RELOAD_MIN to
+  // RELOAD_MAX. A SOF is read from the lane buffer 2 to SOF_READ_MAX cycles after its
+  // capture, which sets the edges of the band of optional frames.
+  localparam int HOLD_START = 5;
+  localparam int RELOAD_MIN = 30;
+  localparam int RELOAD_MAX = 50;
+  localparam int SOF_READ_MAX = 6;
+  localparam int ENABLE_LATE = 4;  // CONTROL to the core, a lost sample included
+
+  // The cleared enables cut every frame that has reached its parser, also one whose EOF is
+  // still in the lane. A frame whose SOF is still in the lane is discarded, so each cut frame
+  // may also be missing. A SOF that reaches the core after the reset gives no record.
+  function automatic void pclk_reset_cuts(real assert_ns);
+    longint cut_low;
+    longint cut_high;
+    real hold_ns;
+    hold_ns = assert_ns + HOLD_START * core_period_ns;
+    for (int n = 0; n < LANES; n++) begin
+      disturb(n, assert_ns - 2000.0, hold_ns);
+      offset_low[n] = 0;
+      foreach (expect_q[n][i])
+        if (expect_q[n][i].eof_ns > assert_ns - 2000.0 && !expect_q[n][i].optional) begin
+          expect_q[n][i].optional = 1;
+          offered--;
+        end
+      if (parser[n].in_frame)
+        parser[n].current.optional = 1;
+      disable_cut_window(n, assert_ns, cut_low, cut_high);
+      cut_frame(n, assert_ns, cut_low, cut_high);
+    end
+    lane_hold.start(hold_ns);
+  endfunction
+
+  // Every lane starts at its reset offset and the core takes the reset window.
+  function automatic void pclk_reset_released(real release_ns);
+    pclk_release_ns = release_ns;
+    lane_hold.end_between(release_ns + (RELOAD_MIN - SOF_READ_MAX) * core_period_ns,
+                          release_ns + (RELOAD_MAX + 1) * core_period_ns);
+    for (int n = 0; n < LANES; n++) begin
+      offset_low[n] = 0;
+      offset_high[n] = 0;
+    end
+    model.scrub(bench_now);
+    model.window = 15'h7FFF;
+    window_written = 15'h7FFF;
+  endfunction
+
+  // STATUS sampled core_ready as 1 at this pclk edge. The flag crosses two flops, so the
+  // reload ended at least two pclk cycles before.
+  function automatic void check_ready_sample(real sample_ns);
+    real cycles;
+    cycles = (sample_ns - pclk_release_ns) / core_period_ns;
+    if (sample_ns - 2 * PCLK_PERIOD_NS < pclk_release_ns + RELOAD_MIN * core_period_ns)
+      fail($sformatf("STATUS core_ready reads 1 %0.1f cycles (%0.0f pclk cycles) after rst_pclk_n rose, before the reload can have ended (%0d cycles at the earliest)",
+                     cycles, (sample_ns - pclk_release_ns) / PCLK_PERIOD_NS, RELOAD_MIN));
+  endfunction
+
+  // RELOAD UNDER TRAFFIC
+  localparam real RELOAD_LANE3_SOF = 10.0;  // core cycles after the release
+  int reload_offsets[4] = '{4, 9, 0, 13};
+  int reload_payload[4] = '{2, 4, 1, 0};  // frames of 11, 13, 10 and 9 words
+  bit reload_feed_on = 0;
+
+  task automatic feed_reload_frames();
+    while (reload_feed_on) begin
+      for (int n = 0; n < LANES; n++)
+        if (queued_words(n) < 40)
+          send(n, background_frame(n, reload_payload[n]), 2);
+      #50;
+    end
+  endtask
+
+  task automatic pclk_reload_cases();
+    pclk_reload_trial(0);
+    pclk_reload_trial(1);
+  endtask
+
+  // Every lane is inside a frame when rst_pclk_n falls, lane 3 at offset 13. After the
+  // release, short frames arrive on every lane through the reload, and lane 3 starts a frame
+  // of 24 words 10 cycles after the release. The first access after the release is either
+  // the CONTROL write, followed by STATUS at every other pclk cycle, or a LANE_OFFSET3 read.
+  task automatic pclk_reload_trial(bit read_first);
+    logic [31:0] value;
+    logic [31:0] status;
+    bit slverr;
+    int waits;
+    bit abandoned;
+    int drops_before[4];
+    int records_before;
+    real start_ns;
+    real assert_ns;
+    real release_ns;
+    real done_ns;
+    real sample_ns;
+    real ready_ns;
+    real limit_ns;
+    tb_frame f;
+    string name;
+    name = read_first ? "LANE_OFFSET3 read first" : "CONTROL first";
+
+    // offsets written with the lanes off
+    background_on = 0;
+    wait_lanes_idle();
+    wait_records();
+    set_enables(4'h0);
+    for (int n = 0; n < LANES; n++)
+      set_offset(n, reload_offsets[n]);
+    #(16 * core_period_ns);
+    set_enables(4'hF);
+    for (int n = 0; n < LANES; n++) begin
+      apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
+      drops_before[n] = value;
+    end
+    recycle_indexes();
+    records_before = received;
+
+    // a frame of 21 words on every lane, and the reset 11 words into it
+    start_ns = $realtime + 100.0;
+    for (int n = 0; n < LANES; n++) begin
+      f = background_frame(n, 12);
+      f.not_before_ns = start_ns;
+      send(n, f, 2);
+    end
+    #(start_ns - $realtime + 14 * RCLK_PERIOD_NS);
+    @(posedge pclk);
+    #2;
+    assert_ns = $realtime;
+    for (int n = 0; n < LANES; n++)
+      if (!parser[n].in_frame)
+        fail($sformatf("pclk_reload: lane %0d is not inside a frame when rst_pclk_n falls", n));
+    pclk_reset_cuts(assert_ns);
+    rst_pclk_n = 1'b0;
+
+    // The driver takes a frame at an rclk edge and sends two fill words first, so the SOF is
+    // captured at the third edge.
+    release_ns = assert_ns - 2.0 + 10.5 * PCLK_PERIOD_NS;
+    f = background_frame(3, 15);
+    f.not_before_ns = release_ns + RELOAD_LANE3_SOF * core_period_ns - 3 * RCLK_PERIOD_NS;
+    send(3, f, 2);
+    reload_feed_on = 1;
+    fork
+      feed_reload_frames();
+    join_none
+    #(10 * PCLK_PERIOD_NS - 2.0);
+    @(negedge pclk);
+    rst_pclk_n = 1'b1;
+    release_ns = $realtime;
+    pclk_reset_released(release_ns);
+
+    if (!read_first) begin
+      // CONTROL in the first pclk cycle after the release, then STATUS back to back
+      apb_transfer(1, ADDR_CONTROL, 32'hF, value, slverr, waits, abandoned, 1);
+      if (slverr || waits > FIRST_ACCESS_WAITS)
+        fail($sformatf("pclk_reload: CONTROL write in the first pclk cycle after rst_pclk_n: PSLVERR %0b, %0d wait states",
+                       slverr, waits));
+      limit_ns = release_ns + RELOAD_MAX * core_period_ns + 6 * PCLK_PERIOD_NS;
+      ready_ns = 0.0;
+      forever begin
+        sample_ns = pclk_rise_ns + PCLK_PERIOD_NS;
+        apb_read(ADDR_STATUS, status, slverr, 1);
+        if (slverr || status[31:1] !== '0)
+          fail($sformatf("pclk_reload: STATUS reads %08h, PSLVERR %0b, after the pclk reset", status, slverr));
+        if (status[0] === 1'b1) begin
+          ready_ns = sample_ns;
+          break;
+        end
+        if (sample_ns > limit_ns) begin
+          fail($sformatf("pclk_reload: STATUS core_ready still 0 %0.1f cycles after rst_pclk_n rose, limit %0d",
+                         (sample_ns - release_ns) / core_period_ns, RELOAD_MAX));
+          break;
+        end
+      end
+      if (ready_ns > 0.0) begin
+        check_ready_sample(ready_ns);
+        $display("pclk_reload: STATUS core_ready first read 1 at the pclk edge %0.1f cycles after the release",
+                 (ready_ns - release_ns) / core_period_ns);
+        // the reload has ended, so a SOF from here on is taken
+        if (ready_ns < lane_hold.until_ns)
+          lane_hold.end_between(lane_hold.edge_ns, ready_ns);
+      end
+    end else begin
+      // a core register read in the first pclk cycle after the release waits for the reload
+      apb_transfer(0, ADDR_LANE_OFFSET + 12'h00C, '0, value, slverr, waits, abandoned, 1);
+      done_ns = $realtime;
+      $display("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after the release took %0d wait states", waits);
+      if (slverr)
+        fail("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after rst_pclk_n ended with PSLVERR");
+      else if (value !== 32'h0)
+        fail($sformatf("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after rst_pclk_n returned %08h, expected 0",
+                       value));
+      if (done_ns < release_ns + RELOAD_MIN * core_period_ns)
+        fail($sformatf("pclk_reload: LANE_OFFSET3 read completed %0.1f cycles after rst_pclk_n rose, before the reload can have ended",
+                       (done_ns - release_ns) / core_period_ns));
+      apb_read(ADDR_STATUS, status, slverr, 1);
+      if (status[0] !== 1'b1)
+        fail($sformatf("pclk_reload: STATUS reads %08h after a core register read that waited for the reload", status));
+      set_enables(4'hF);
+      done_ns = $realtime;
+      lane_hold.end_between(done_ns + (1 - SOF_READ_MAX) * core_period_ns,
+                            done_ns + (ENABLE_LATE + 1) * core_period_ns);
+    end
+
+    #3000;
+    reload_feed_on = 0;
+    wait_lanes_idle();
+    wait_records();
+    for (int n = 0; n < LANES; n++)
+      check_read(ADDR_LANE_OFFSET + 12'(4 * n), 0, 0, "pclk_reload: offset after the reload");
+    for (int n = 0; n < LANES; n++)
+      check_read(ADDR_LANE_DROPS + 12'(4 * n), drops_before[n], 0, "pclk_reload: LANE_DROPS after the hold");
+    $display("pclk_reload (%s): released at %0.3f ns, %0d records", name, release_ns, received - records_before);
+  endtask
+
   // CUT WINDOWS
   // A cut record carries the core time of the cycle before the one in which the core cuts the
   // frame. A lane reset asserted in core cycle a is seen through a two-flop synchronizer, so
@@ -4108,6 +4395,7 @@
     random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
     void'(random32());
     model = new();
+    lane_hold = new();
     recycle_indexes();
     for (int n = 0; n < LANES; n++) begin
       parser[n] = new(n);
@@ -4146,7 +4434,7 @@
         start_offsets = '{11, 14, 17, 12};
         start_window = 300;
       end
-      "reset_pclk": begin
+      "reset_pclk", "pclk_reload": begin
         start_offsets = '{4, 9, 0, 13};
         start_window = 200;
       end
@@ -4161,9 +4449,12 @@
       "latency": run_latency();
       "deskew": run_deskew();
       "reset_core": run_reset_core();
-      "reset_pclk": run_reset_pclk();
-      // Sign-off takes at most twelve runs, so the clock stop, EOF and ordering
-      // cases also close the reset_lane, errors and order runs.
+      // Sign-off takes at most twelve runs, so the reload, clock stop, EOF and
+      // ordering cases also close the reset_pclk, reset_lane, errors and order runs.
+      "reset_pclk": begin
+        run_reset_pclk();
+        pclk_reload_cases();
+      end
       "reset_lane": begin
         run_reset_lane();
         clock_stop_cases();
@@ -4183,6 +4474,7 @@
       "eof_kflags": run_eof_kflags();
       "order_rules": run_order_rules();
       "clock_stop": clock_stop_cases();
+      "pclk_reload": pclk_reload_cases();
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();
