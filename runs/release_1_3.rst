Release 1.3: cut record time, metal-only ECO on release 1.2
===========================================================

Release 1.3 fixes the order of a cut record when a lane's recovered clock
stops inside a frame (design review, Release 1.3, C1), and makes the change
on release 1.2's routed database in the metal layers alone. Every cell of
release 1.2, fill and taps included, keeps its master and place.

Cause
-----

Release 1.2's frame parser gave a frame cut by a lane reset the corrected
time of its last word. The merger releases a lane's record once its time
is ``RELEASE_LATENCY`` + 3 cycles old, whether or not the other lanes have a
record waiting, so records of lanes 0, 2 and 3 kept leaving while ``rclk1``
was stopped. When the reset finally cut the frame, its record carried a
time far older than theirs and left after them.

The bench now stops ``rclk1`` inside a frame for 30 rclk periods and for
1,100 core cycles while the other lanes carry traffic, then resets, restarts
and sends a frame on lane 1 from the first cycle that keeps it. Every cut
record's time is checked against its window (tb/README.rst of the release's
bench, Cut records). On release 1.2's RTL four of the twelve runs fail in
Verilator (sign-off's bench check, 16 of 20 items) and six cases fail in the
four-state simulator:

.. code-block:: text

   ERROR record order: eof_time 7617 lane 1 after eof_time 7642 lane 0, taken in core cycle 7663
   ERROR lane 1 frame 104 (61 words, ...): cut record at eof_time 7617, expected 7658..7659
   ERROR record order: eof_time 8028 lane 1 after eof_time 9103 lane 3, taken in core cycle 9129
   ERROR lane 1 frame 106 (60 words, ...): cut record sof_delta 88, expected 1023..1023
   ERROR lane 0 frame 8 (30 words, ...): cut record at eof_time 1210, expected 1221..1222
   bench: 16 of 20 items passed; failing runs: reset_pclk, reset_lane, errors, order

Fix
---

A cut frame now ends at the core time of the cycle before the cut (doc/
interface.rst, Trace records). Each parser's ``last_time`` register loads
``now[31:0]`` in every cycle, where it took the lane word's time on SOF and
data words before. A lane reset cuts the frame 2 cycles after
``rst_rclkN_n`` is asserted in every case the bench ran (the ruling allows
3), and a disable cuts it ``RELEASE_LATENCY`` after the last accepted
word's corrected time. That time is never earlier than a record already
sent, so the merger puts the cut record in its place. On the changed RTL
sign-off's bench check passes 20 of 20 items, every case passes in the
four-state simulator, and the mutant score stays 96.7 % (29 of 30).

The ECO
-------

eco/1.3-cut-time/patch.tcl works on release 1.2's database:

- It follows each ``now[i]`` from its ``u_time`` register through buffers
  and inverter pairs and joins each of the 128 ``last_time[i]`` D pins to
  the nearest net that carries the bit.
- The 32 DE pins of each parser go to the free HI pin of the nearest spare
  group's tie cell, whose LO pin still ties the group's gates.
- Four nets left without a load are removed, and only the changed nets are
  routed again. No cell is placed, no fill is touched and no antenna diode
  is added.
- After an extraction as sign-off makes it, a ``now`` net whose slew at ss
  comes within 5 % of the 1.5 ns limit gets a spare buf_4 as a repeater.

.. code-block:: text

   parser 0: DE pins on the HI pin of spare_u_parser0_0_tie
   parser 1: DE pins on the HI pin of spare_u_lane0_4_tie
   parser 2: DE pins on the HI pin of spare_u_time_1_tie
   parser 3: DE pins on the HI pin of spare_u_merge_0_tie
   repeater spare_u_parser0_0_buf_4 on u_time.now_25_ (sdfrtp_1): slew 1.481 ns at ss
   load pins reconnected: 257
   longest new wire: 288.2 um from u_parser0.last_time[0]/D to the nearest pin of net2866, whose route grew by 353.4 um
   router DRC violations 0, antenna violations 0
   setup: 1.5524 ns before, 1.5334 ns after
   hold: 0.0263 ns before, 0.0266 ns after

Four of the 54 spare groups gave their tie's free output and one its buf_4,
so 49 groups are untouched. The tie nets carry 0.21 to 0.25 pF with 32
loads each, and the repeater took ``now[25]`` from 1.481 to 0.821 ns.
The script's layout has sha256 ``c59f5de748a7...`` in each of the two
builds made, the working build and a scratch copy.

Sign-off of the release is run RL5.
