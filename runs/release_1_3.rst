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
The script's layout has sha256 ``c59f5de748a7...`` in each of the three
builds made (the working build, a scratch copy and RL5's clean clone). The
new ``now`` to ``last_time`` paths have about 8.3 ns of setup slack.

The frozen check
----------------

signoff/xcor-1.3.toml keeps ``base_layers`` (every cell of release 1.2,
fill and taps included, with its master and place), the clock trees,
ports, pins, pin order and outline against release 1.2's DEF, and compares
the layers via4 and met5 as well. Sign-off's ``layers`` key names layers
that must stay unchanged, not those that may change: a first trial that
listed met1 to met4 with their vias failed on every one of them (42 to 175
changes a layer), and one that added li1 failed with 43 changes, all of
them the li1 pads of the new mcon vias at pin accesses. The drawn li1 of
the cells is unchanged. The ECO therefore changes li1 pads, mcon, met1 to
met4 and via to via3, and nothing else. A copy of the layout with one fill
cell removed failed the check (``base_layers: FILLER_0_1045 ... gone``),
and release 1.2's layout failed ``equiv`` against the 1.3 synthesis on
exactly the 128 ``last_time`` registers.

Run RL5
-------

A clean clone of ``98ea6d0``, with the specification's lock folder beside
it and an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``
in 59 minutes: release 1.1 from the tree, the ECOs of 1.2 and 1.3, the
synthesis of each release's RTL, the views, the sign-off command on 10
cores (31 minutes, DRC the longest) and the project's own checks. The
three layouts had the hashes above (release 1.1 ``23c72bd9f118...``, 1.2
``670bccc47bf6...``, 1.3 ``c59f5de748a7...``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 569 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  rtl          6 of 6 items passed, 889 s
   PASS  bench        20 of 20 items passed, 712 s
   PASS  slack        45 of 45 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1891 s
   SIGNOFF PASS xcor: 30 passed; not applicable: rebuilt, levels, faults, record
   sign-off exit 0
   own checks exit 0

The frozen check gave 0 changes on each of its eight items, 0 cells added,
removed, resized or moved, and 178 nets rerouted: the 173 of the script,
the 4 removed nets, and one scan-enable net of ``u_parser2`` that the router
moved as a neighbour without a change of its connections.

Every project check passed on the released layout: floorplan 18 of 18 (on
release 1.1's placement), scan shift 13 of 13 chains, the reset check 2 of 2
(the 1.3 synthesis and the final netlist), clocks and Gray buses at ss and
ff, deskew 17 of 17 on the release's RTL copy, the views, the timing models
against sign-off (largest difference 9 ps) and the bench figures 3 of 3.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - RL4 (release 1.2)
     - RL5 (release 1.3)
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.551 / +3.565 / +4.273
     - +1.536 / +3.567 / +4.273
   * - Hold slack, func, ff / tt / ss (ns)
     - +0.026 / - / +0.394
     - +0.0266 / +0.100 / +0.394
   * - Setup / hold slack, shift, ss (ns)
     - +1.819 / +0.394
     - +1.819 / +0.394
   * - core_clk insertion and skew, ss (ns)
     - 2.849 to 3.248, 0.399
     - 2.849 to 3.248, 0.399
   * - core_clk insertion and skew, ff (ns)
     - 0.991 to 1.208, 0.217
     - 0.990 to 1.208, 0.218
   * - Static IR drop, VDD / VSS
     - 0.341 % / 0.339 %
     - 0.340 % / 0.339 %
   * - Power (mW), of it clock and SRAM
     - 156.1, 21.7, 97.5
     - 156.1, 21.7, 97.5
   * - Cells placed, cell area (um2), utilization
     - 53,819, 762,051, 50.1 %
     - 53,819, 762,051, 50.1 %
   * - Wire length (m), vias
     - 4.397, 518,724
     - 4.411, 519,189
   * - Timed endpoints
     - 73,011
     - 72,755
   * - Cells after synthesis (reference for equiv)
     - 39,044
     - 39,031
   * - DRC, LVS, antennas, router violations
     - clean
     - clean
   * - Mutants caught, line and branch coverage
     - 96.7 %, 98.8 %, 98.4 %
     - 96.7 %, 98.8 %, 98.4 %

Hold at ff stays on the same path (a merge-queue entry to
``u_parser2.desc_fields[32]``), which the ECO does not touch, and rose by
0.3 ps. Setup at ss fell by 15 ps. RL5's worst path runs from
``u_time.now[2]`` to ``u_merge.release_mark[30]``, and the ``now`` nets now
also carry the ``last_time`` loads; RL4's worst path was not kept, so that
this is the path that lost the 15 ps is an inference. Of the 256 fewer
timed endpoints, 128 are the ``last_time`` enable pins, now tied high; the
rest were not traced.

Run RL5R
--------

Once RL5's record was committed (``f37a89b``) and pulled into the clone,
``signoff run signoff/xcor-1.3.toml --release -j 10 --out
build/signoff-release`` ran on RL5's build in 37 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 31 passed; not applicable: rebuilt, levels, faults

Earlier configurations
----------------------

On RL5's build, ``make signoff-1.2`` and ``make signoff-1.1`` (runs SO12
and SO11) judged releases 1.2 and 1.1 against their own configurations:

.. code-block:: text

   SO12: SIGNOFF PASS xcor: 31 passed; not applicable: rebuilt, levels, faults
         frozen 6 of 6, goals 6 of 6; cells_added 440, removed, resized, moved 0, nets_rerouted 108
   SO11: SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both gave RL3's and RL4's slacks (setup +1.552 and +1.551 ns, hold +0.026
ns), and their ``record`` item passed against RL5's record, within its 2 %.
Their project checks passed too, but the clock and Gray-bus checks in
those two runs read the released layout's DEF, which the calling make
exported as ``CHECK_DEF``, with the earlier release's parasitics. The
Makefile now passes each release's layout to its checks (commit after the
release), and run alone on the right DEFs both checks pass for releases
1.1 and 1.2, core_clk 2.849 to 3.248 ns at ss and 0.991 to 1.208 ns at ff.

Rebuilt from a tarball
----------------------

After the release the build machine was replaced. Run TR1 took a tarball
of commit ``7394610`` (``git archive``, no history) with an empty build
folder and ran ``make signoff`` in 100 minutes, with CI beside it for the
first 25. It rebuilt the three releases with the same bytes as before and
gave SIGNOFF PASS with RL5's figures:

.. code-block:: text

   build/xcor/eco.def           sha256 23c72bd9...  release 1.1, as RL3
   build/release-1.2/xcor.def   sha256 670bccc4...  release 1.2, as the build of RL4's commit
   build/release-1.3/xcor.def   sha256 c59f5de7...  release 1.3, as RL5
   SIGNOFF PASS xcor: 31 passed; not applicable: rebuilt, levels, faults
   figures: synth_cells=39031 power_mw=156.08 setup_slack_ns=1.5357 hold_slack_ns=0.026584

Its ``record`` item passed against RL5's record (19 of 19), and every
project check passed. On the same build ``make signoff-1.2`` (run TR12)
gave SIGNOFF PASS, 31 of 31, with cells_added 440, nets_rerouted 108 and
RL4's slacks (+1.551 ns, +0.026 ns), and ``make signoff-1.1`` (run TR11)
gave SIGNOFF PASS, 30 of 30, with RL3's slacks (+1.552 ns, +0.026 ns).
Every project check passed in both runs, and the clock and Gray-bus checks
read their own release's DEF.

Seeds of the pclk reset run
---------------------------

The bench's ``reset_pclk`` run was taken with seeds 1 to 100 in four states
(``poppy sim -nospecify``, ``+test=reset_pclk``) on the released bench and
RTL (build/release-1.3/tree), after the release. Four seeds fail:

.. code-block:: text

   seed 5   ERROR lane 3 frame 20 (7 words, ...): sof_delta 1023, expected 12 +/- 15
   seed 62  ERROR lane 3 frame 20 (7 words, ...): sof_delta 1023, expected 12 +/- 15
   seed 84  ERROR lane 3 frame 19 (7 words, ...): sof_delta 1023, expected 12 +/- 15
   seed 95  ERROR record order: eof_time 1842 lane 3 after eof_time 1846 lane 1, taken in core cycle 1865

The same four seeds on release 1.2's RTL give the same lines, besides the
cut-time errors of review item C1. The run writes ``CONTROL`` = 4'hF in the
first pclk cycle after ``rst_pclk_n``. The enables reach the core through
their synchronizers within a few cycles, but the reset offsets and window
reach it through the handshake, one register at a time: in seed 5
``LANE_OFFSET0`` was loaded in core cycle 1814 and ``LANE_OFFSET3`` in 1838,
with the window after it. Lane 3 was enabled at 1815 and its offset fell
from 13 to 0 at 1839, inside frame 20: its SOF was corrected to 1828 and its EOF
to 1827, and ``frame_parser`` saturates the negative difference to 1023.
In seed 95 the same drop sends a lane 3 record behind one of lane 1. STATUS
``core_ready`` read 1 at about cycle 1827, before the reload ended. The
cycle numbers come from ``$display`` probes in a scratch copy of the bench.

The interface allows a wrong ``sof_delta`` and a break in order for an
offset changed while its lane carries frames, but it says neither when the
reload after a pclk reset lands nor how software can tell. The item stays
open as review item W1, because a fix needs the RTL. One candidate was
simulated in a scratch copy outside this tree: a core-clock flop in
``regs_core``, set while the core sees the pclk reset and cleared when the
reload's WINDOW transfer is accepted, holds the four synchronized lane
enables low. With it, seeds 1 to 100 of the run passed, each with a worst
release-to-record time of 8 cycles, and the other runs passed at seed 1.
It adds one flop and five gates, so the spare groups, which hold no flops,
cannot make it. Verilator, the netlist benches and the crossing check were
not run on it. The bench's sequence was not changed, so the four seeds
still fail.

Not checked
-----------

- A lane disabled or the core leaving ready inside a frame is checked
  against a window, not an exact time: the bench does not know which word
  was the last one accepted. With offsets of 9 and 13 the window also
  admits release 1.2's time, so there only the lane reset cases tell the
  releases apart.
- No case clears ``core_ready`` without a core reset, which gives no
  record, so that cause of a cut has no window.
- Seeds 5, 62, 84 and 95 of the ``reset_pclk`` run fail on release 1.2's
  RTL and on 1.3's alike (section Seeds of the pclk reset run, and design
  review, Release 1.3, W1). Sign-off runs seed 1.
- The typical corner of the project's clock and Gray-bus checks was not
  run, as in RL3 and RL4.
