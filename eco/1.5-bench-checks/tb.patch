--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,9 +89,12 @@
        cases.
    * - ``reset_lane``
      - ``rst_rclk0_n`` to ``rst_rclk3_n`` one after the other, three rounds
-       at varying phases, each in the middle of a frame. The cut frame must
-       leave a truncated record with the ``eof_time`` of a lane reset (see
-       Cut records below) and the other lanes carry on. A lane reset
+       at varying phases, each asserted 3 to 4 ns after its lane is found
+       200 ns or more into a frame. The cut frame must leave a truncated
+       record with the ``eof_time`` of a lane reset (see Cut records below)
+       and the other lanes carry on. A frame that ends in those 3 to 4 ns,
+       or any other frame whose EOF may still be in the lane buffer, must
+       leave either its clean record or that cut record. A lane reset
        is not an overflow, so ``LANE_DROPSn`` must read 0 in the first pclk
        cycle after the release and at the end. A new frame starts in the
        first rclk cycle.
@@ -108,8 +111,10 @@
        offset of 60, each followed once by IDLE and once by ARB (the short
        frames fit the lane buffer only when the fill words after each EOF
        are deleted, so ``LANE_DROPS`` must stay 0), and a lane buffer
-       overflow from an offset of 60. The live exchanges' next records must
-       carry no flag, and later records leave.
+       overflow from an offset of 60. Four trains of nine-word frames on
+       lanes 2 and 3 are then released back to back when both offsets drop
+       from 40 to 0 in traffic. The live exchanges' next records must carry
+       no flag, and later records leave.
    * - ``backpressure``
      - ``trace_tready`` low for 4 us with traffic on all lanes: drops counted
        in ``RECORD_DROPS``, exactly one record with ``loss``, then random
@@ -392,9 +397,15 @@
 A lane reset is asserted at least 0.5 ns away from a core edge, so that c
 is known. A frame whose EOF was captured but had not reached the parser
 when its lane was disabled is cut too, and its record gets the window of
-that disable. The third cause of the interface document, the core leaving
-the ready state, comes only with a core reset, which cuts the frame
-without a record, so no case checks a window for it.
+that disable. A lane reset also cuts a frame whose EOF is still in the lane
+buffer, and the words left there are lost. The ``reset_lane`` run takes a
+word captured less than offset + ``RELEASE_LATENCY`` + 8 cycles before the
+reset as possibly still in the buffer. A frame whose EOF is that late must
+leave either its clean record or a cut record with the window of the reset,
+and it may be missing only when its SOF is that late too. The third cause
+of the interface document, the core leaving the ready state, comes only
+with a core reset, which cuts the frame without a record, so no case checks
+a window for it.
 
 Reload after a pclk reset
 -------------------------
@@ -491,16 +502,23 @@
 ----------------------------
 
 - Two context results outstanding on one parser. A result returns at most
-  6 cycles after its EOF (3 for the access and 2 of waiting in the
-  rotation, plus the cycle of the decision), and the next clean frame of
-  the lane ends at least 9 words and so 9 cycles later, since the release
-  stage puts out at most one word a cycle. The second slot of a parser's
-  outstanding results is therefore never used by traffic that the
-  specification allows, also after an offset is lowered and the lane
-  releases its words back to back. The mutant of ``rtl/frame_parser.sv``
-  line 338 that also writes the first slot's command flag when a frame
-  fills the second slot survives for this reason, since the second slot
-  is never filled.
+  6 cycles after its clean EOF (3 for the access and 2 of waiting in the
+  rotation, plus the cycle of the decision), and the lane's next clean EOF
+  comes at least 9 cycles later, because a clean frame has at least 9
+  words and the release stage puts out at most one word a cycle. The
+  second slot of a parser's outstanding results is therefore never used,
+  and the mutant of ``rtl/frame_parser.sv`` that also writes the first
+  slot's command flag when a frame fills the second slot survives for this
+  reason.
+
+  ``make prove-slot`` proves it for every input at the ports
+  (scripts/prove_slot.sh, formal/). The back-to-back trains at the end of
+  the ``errors`` run bring clean EOFs of lanes 2 and 3 within 9 cycles of
+  each other, with results after 4 or 5 cycles, which is the closest that
+  the bench comes. The rotation wait of 2 cycles needs a peer access in the
+  cycle in which both parsers of an engine ask, which only the proof
+  covers. The bench cannot watch the slot itself, since it may only use the
+  design's ports.
 - The order among correlator requests of different lanes in one cycle. A
   parser offers a correlator request at most once a frame, at least 17
   words apart, so no request waits behind more than the three other lanes
@@ -621,7 +639,9 @@
   free. Outside the pipeline cases the tests keep related frames apart.
 - Frames that meet a reset or a disabled lane. Those frames may be
   missing, except that a frame whose SOF falls in the hold after a pclk
-  reset must be (section Reload after a pclk reset).
+  reset must be (section Reload after a pclk reset), and that in the
+  ``reset_lane`` run a frame whose SOF has reached the parser must leave
+  a record (section Cut records).
   A frame cut by a lane reset, a disable or a pclk reset must show
   ``truncated``, and one near a core reset only some damage. The word at
   which such a cut falls is not known, so its header and ``crc_error`` are
@@ -635,14 +655,13 @@
 - Counter saturation at ``16'hFFFF`` is not reached: it needs more than
   65,535 events, far beyond the length of a run.
 
-Misses that sign-off's bench shows are listed in ``signoff/pending``. Other
-seeds show one more. Of seeds 1 to 100 of the ``reset_lane`` run in four
-states, seeds 31, 32, 96 and 97 fail: the run finds its lane inside a frame,
-waits 3 to 4 ns and only then asserts the reset, and where the frame's EOF
-is captured in that gap the bench expects the frame to end normally, while
-the core cuts it as the interface requires (doc/design_review.rst, Release
-1.4, W2). The ``reset_pclk`` run fails on release 1.3's RTL at every seed
-from 1 to 100 and passes on release 1.4's at every one (section Reload
-after a pclk reset). With the bench of release 1.3, seeds 5, 62, 84 and 95
-failed on 1.3's RTL, where lane 3 ran frames while its offset fell from 13
-to 0.
+Misses that sign-off's bench shows are listed in ``signoff/pending``. In
+seeds 31, 32, 96 and 97 of the ``reset_lane`` run, a frame's EOF is
+captured in the 3 to 4 ns before the reset and the core cuts the frame 2
+cycles after the reset, as the interface requires (doc/design_review.rst,
+Release 1.4, W2). The bench checks that cut record, and the run passes at
+seeds 1 to 100 in four states on release 1.4's RTL. The ``reset_pclk`` run
+fails on release 1.3's RTL at every seed from 1 to 100 and passes on
+release 1.4's at every one (section Reload after a pclk reset). With the
+bench of release 1.3, seeds 5, 62, 84 and 95 failed on 1.3's RTL, where
+lane 3 ran frames while its offset fell from 13 to 0.
--- a/tb/xcor_tb.sv
+++ b/tb/xcor_tb.sv
@@ -2281,6 +2281,7 @@
     longint cut_high;
     tb_frame f;
     int offsets[4];
+    ref_frame possibly_cut[$];
     offsets = start_offsets;
     background_on = 1;
     fork
@@ -2297,6 +2298,19 @@
       avoid_core_edge();
       assert_ns = $realtime;
       reach_ns = assert_ns - (offsets[n] + RELEASE_LATENCY + 8) * core_period_ns;
+
+      // ended frames still in the lane buffer
+      // The frame may have ended during the wait, and the reset then cuts it at the lane
+      // reset's time. Such frames match as clean or as cut, and each must still leave a
+      // record unless its SOF may also have been lost.
+      possibly_cut.delete();
+      for (int i = 0; i < expect_q[n].size(); i++)
+        if (expect_q[n][i].eof_ns > reach_ns && !expect_q[n][i].optional) begin
+          expect_q[n][i].optional = 1;
+          offered--;
+          if (expect_q[n][i].sof_ns <= reach_ns)
+            possibly_cut.push_back(expect_q[n][i]);
+        end
       if (parser[n].current.sof_ns > reach_ns)
         parser[n].current.optional = 1;
       reset_cut_window(assert_ns, cut_low, cut_high);
@@ -2320,6 +2334,10 @@
         end
       join_none
       #(4000.0 + random_range(0, 3000));
+      foreach (possibly_cut[i])
+        if (!frames_by_tag[possibly_cut[i].tag].seen)
+          fail($sformatf("no record for %s, whose EOF came %0.1f ns before rst_rclk%0d_n", possibly_cut[i].describe(),
+                         assert_ns - possibly_cut[i].eof_ns, n));
     end
     #5000;
     background_on = 0;
@@ -2656,6 +2674,8 @@
     if (slverr || value == 0)
       fail($sformatf("LANE_DROPS1 reads %0d after an overflow", value));
 
+    back_to_back_release();
+
     // later traffic still leaves
     for (int n = 0; n < LANES; n++)
       send(n, make_data(24'h111100 + 24'(n), target, 0, 16'h0070 + 16'(n), 16'hFFFF, 8'h01, 0, 30));
@@ -2674,6 +2694,40 @@
     return f;
   endfunction
 
+  // BACK-TO-BACK RELEASE
+  // Lanes 2 and 3 carry trains of nine-word frames at offset 40. Lowering both
+  // offsets to 0 releases the queued words one a cycle, so clean EOFs of one
+  // lane come 9 cycles apart and both parsers of engine B ask for contexts in
+  // the same or adjacent cycles. This is the closest that two context requests
+  // of one parser can come. Record order and sof_delta are only counted, as the
+  // interface leaves them open when an offset is lowered in traffic.
+  task automatic back_to_back_release();
+    for (int trial = 0; trial < 4; trial++) begin
+      recycle_indexes();
+      for (int n = 2; n < LANES; n++) begin
+        set_offset(n, 40);
+        offset_low[n] = 0;
+      end
+      for (int i = 0; i < 10; i++)
+        for (int n = 2; n < LANES; n++)
+          send(n, short_frame(n, 0), 6);
+      #(1200.0 + 70.0 * trial);
+      order_breaks = 0;
+      order_odd_deltas = 0;
+      order_free = 1;
+      for (int n = LANES - 1; n >= 2; n--)
+        write_ok(ADDR_LANE_OFFSET + 12'(4 * n), 0, "LANE_OFFSET");
+      wait_lanes_idle();
+      wait_records();
+      order_free = 0;
+      have_last = 0;
+      for (int n = 2; n < LANES; n++)
+        offset_high[n] = 0;
+      note($sformatf("back-to-back release %0d: %0d records out of order, %0d sof_delta off", trial, order_breaks,
+                     order_odd_deltas));
+    end
+  endtask
+
   // BACK-PRESSURE
   task automatic run_backpressure();
     real until_ns;
