Release run RL1
===============

Run RL1 is release 1.0: commit ``6ea635e``, cloned afresh with an empty
build folder (a link to a new folder under /var/cache), built and judged
with ``make signoff SIGNOFF_FLAGS=--record``. The flow took 8 minutes from
synthesis to the ECO stage on 8 threads, and the sign-off command about an hour
on 10 cores (DRC alone 56). A first attempt with ``--release --record``
stopped at once: the command compares a release with the record and refuses
to write the record in the same run. ``--release`` was therefore not run.

Sign-off
--------

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 746 s
           fail reset/u_rst_core.stage[1]: u_rst_core.stage[1] to
           u_lane2.u_core_seen.stage[0]: stage 1 of 2 (u_lane2.u_core_seen.stage[0])
           must feed one flip-flop of its own clock and nothing else, and feeds
           scan_out[10], u_lane2.u_core_seen.stage[1]
   PASS  slack        45 of 45 items passed, 1202 s
   PASS  clocks       40 of 40 items passed, 1708 s
   PASS  drc          3 of 3 items passed, 3369 s
   PASS  lvs          11 of 11 items passed, 1966 s
   PASS  mutants      2 of 2 items passed, 1653 s
   SIGNOFF FAIL xcor (not signed off): 28 passed; failed: crossings;
     not applicable: frozen, rebuilt, levels, faults, record

Scan chain 10 ended on the first stage of lane 2's reset-seen synchronizer.
Its D comes from the core's reset synchronizer through an OR with
``test_mode``, and the scan stitching looked for another clock's register
only through buffers, so it took the register for an ordinary one. Commit
``ad3993c`` after the release searches the logic cone of D as well, and
gates each ``scan_out`` with ``scan_en``. On its rebuilt layout ``signoff
run --only crossings`` passed (11 of 11).

.. list-table::
   :header-rows: 1

   * - Figure
     - RL1
     - SO4
   * - Cells after synthesis (sign-off's count)
     - 39,013
     - 36,443
   * - Cells placed (sign-off's count)
     - 52,606
     - 50,284
   * - Utilization (cells, taps and macros over the core)
     - 50.0 %
     - 49.4 %
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.581 / +3.335 / +4.085
     - +1.760 / +3.960 / +4.934
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.434 / +0.223 / +0.137
     - +0.428 / +0.162 / +0.089
   * - Setup / hold slack, shift, ss (ns)
     - +1.942 / +0.434
     - +2.272 / +0.450
   * - Mean core_clk arrival at ss (ns)
     - 2.925
     - 4.862
   * - Clock sink slew, worst (ps)
     - 128.8
     - 130.7
   * - Power at tt (mW), of it clock and SRAMs
     - 158.2, 23.7 and 97.5
     - 155.7, 21.5 and 97.5
   * - Static IR drop, VDD / VSS
     - 0.344 % / 0.342 %, fed at the strap ends
     - 0.057 %, fed along every strap
   * - Wire length (m)
     - 4.39
     - 4.21
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Mutants caught, control mutants
     - 96.7 % (29 of 30), 100 %
     - 93.3 %, 100 %
   * - Line and branch coverage
     - 98.8 %, 98.4 %
     - 99.1 %, 98.6 %
   * - Bench: line rate, EOF to record, deskew spread, context loop
     - 100 %, 9 cycles, 0 cycles, 4 cycles
     - 100 %, 9 cycles, 0 cycles, not measured

runs/signoff.csv holds this run's figures (``--record``).

Project checks
--------------

The project's own checks ran on the same layout with this run's SPEF files
(``make signoff`` runs them after the sign-off command).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (check-floorplan)
     - 18 of 18 pass, utilization 48.33 % at the floorplan
   * - Scan shift, 13 chains, final netlist (scan-shift)
     - 13 of 13 pass
   * - Four-state reset, synthesized and final netlists (reset-xcheck)
     - **FAIL**: ``scan_out[4]`` and ``scan_out[7]`` unknown in 689 of 700
       samples on the final netlist; the synthesized netlist passes
   * - Clock insertion and skew, ss and ff (check-clocks)
     - **FAIL**: core_clk skew 0.636 ns at ss; every other tree and corner
       passes (table below)
   * - Gray buses, ss and ff (check-gray)
     - PASS, all twelve buses at both corners (table below)
   * - Lane deskew with delayed pointer buses (deskew)
     - 17 of 17 pass
   * - Views and timing models (check-views, check-model)
     - PASS: 401 pins, die and met5 straps of the LEF agree with the DEF and GDS; every port group of the ss and ff models within 7 ps of sign-off
   * - Bench figures against the limits (figures)
     - 3 of 3 pass (line rate 100 %, EOF to record 9 cycles, deskew spread 0 cycles)

Clock trees on this run's parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
   * - core_clk
     - 2.854 to 3.490
     - 0.636 (limit 0.6)
     - 0.995 to 1.274
     - 0.279
   * - rclk0
     - 1.678 to 1.890
     - 0.213
     - 0.621 to 0.700
     - 0.078
   * - rclk1
     - 1.592 to 1.817
     - 0.225
     - 0.607 to 0.676
     - 0.070
   * - rclk2
     - 1.714 to 1.918
     - 0.203
     - 0.636 to 0.711
     - 0.074
   * - rclk3
     - 1.696 to 1.869
     - 0.174
     - 0.643 to 0.697
     - 0.054
   * - pclk
     - 0.822 to 0.839
     - 0.016
     - 0.322 to 0.329
     - 0.007

Gray buses on this run's parasitics: the worst single bit's delay and the
spread across the bits, in ns (limits 8.0 and 1.5).

.. list-table::
   :header-rows: 1

   * - Bus
     - ss delay
     - ss spread
     - ff delay
     - ff spread
   * - lane 0 write pointer
     - 0.877
     - 0.113
     - 0.274
     - 0.045
   * - lane 0 read pointer
     - 0.962
     - 0.084
     - 0.304
     - 0.026
   * - lane 0 time copy
     - 1.052
     - 0.334
     - 0.326
     - 0.114
   * - lane 1 write pointer
     - 0.843
     - 0.125
     - 0.261
     - 0.049
   * - lane 1 read pointer
     - 0.888
     - 0.071
     - 0.274
     - 0.021
   * - lane 1 time copy
     - 0.901
     - 0.226
     - 0.276
     - 0.090
   * - lane 2 write pointer
     - 0.858
     - 0.058
     - 0.268
     - 0.018
   * - lane 2 read pointer
     - 1.020
     - 0.128
     - 0.314
     - 0.036
   * - lane 2 time copy
     - 0.885
     - 0.115
     - 0.271
     - 0.037
   * - lane 3 write pointer
     - 0.942
     - 0.061
     - 0.298
     - 0.017
   * - lane 3 read pointer
     - 0.968
     - 0.040
     - 0.297
     - 0.013
   * - lane 3 time copy
     - 1.015
     - 0.126
     - 0.326
     - 0.050

Deskew (``make deskew``, lane_deskew_tb with every Gray-bus bit delayed on
its own, rclk at 18.821 ns and +-100 ppm, full offset of 18 cycles): spread
1 cycle at 0, +100 and -100 ppm, no word dropped, largest bit delay 8.000 ns,
largest spread 1.497 ns. The top bench's deskew run gave a spread of 0
cycles.

Not run
-------

- ``signoff run --release``: the command refuses it together with
  ``--record``, and a second full run did not fit in the session.
- The typical corner of the clock and Gray-bus checks.
- A full sign-off of commit ``ad3993c``, which fixes the scan chain ends.

Run RL2 after the release
-------------------------

Commit ``6bcc85f`` on main carries the scan-chain fix of ``ad3993c`` on top
of release 1.0. A clean clone of it ran ``make signoff
SIGNOFF_FLAGS=--record`` as RL1 did.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 934 s
   PASS  slack        45 of 45 items passed, 1427 s
   PASS  clocks       40 of 40 items passed, 1935 s
   PASS  drc          3 of 3 items passed, 3728 s
   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - RL2
     - RL1
   * - Setup slack, func, ss / ff (ns)
     - +1.532 / +4.093
     - +1.581 / +4.085
   * - Hold slack, func, ss / ff (ns)
     - +0.376 / +0.086
     - +0.434 / +0.137
   * - Utilization
     - 50.0 %
     - 50.0 %
   * - Power at tt (mW)
     - 157.3
     - 158.2
   * - Static IR drop, VDD / VSS
     - 0.343 % / 0.341 %
     - 0.344 % / 0.342 %
   * - core_clk at ss, insertion and skew (project check)
     - 2.825 to 3.803 ns, 0.978 ns (fails)
     - 2.854 to 3.490 ns, 0.636 ns
   * - Four-state reset check
     - passes, 2 of 2
     - fails on scan_out[4] and [7]
   * - Mutants, coverage, bench figures
     - as RL1
     - 96.7 %, 98.8 / 98.4 %, 100 % / 9 / 0 / 4

The sign-off command passes every check on RL2, but the project's clock
check fails harder than in RL1: the change of the chain ends moved the
placement a little, and the core tree's outliers with it. Scan shift passed
13 of 13 chains, the reset check 2 of 2, the Gray-bus check at both
corners, the deskew bench 17 of 17, the view and model checks, and the bench
figures 3 of 3. The floorplan check failed its
scan-chain item, since it did not follow a chain through the new gate at
scan_out; commit ``ffea56f`` teaches it to, and it then passes 18 of 18 on
RL2's placement. runs/signoff.csv now holds RL2's figures.

Release run RL3
---------------

Run RL3 is release 1.1: commit ``ff40f08``, cloned afresh with an empty
build folder and built and judged with ``make signoff
SIGNOFF_FLAGS=--record``, 99 minutes in all: about 19 from synthesis to the
hand-off views on 8 threads, 53 for the sign-off command on 10 cores (DRC
alone 53, beside the other checks), and 27 for the project's checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 365 s
   PASS  crossings    11 of 11 items passed, 559 s
   PASS  slack        45 of 45 items passed, 1179 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  clocks       40 of 40 items passed, 1630 s
   PASS  lvs          11 of 11 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 3160 s
   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels,
     faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - RL3
     - RL1
   * - Cells after synthesis, placed (sign-off's count)
     - 39,013, 53,379
     - 39,013, 52,606
   * - Utilization (cells, taps and macros over the core)
     - 50.0 %
     - 50.0 %
   * - Setup slack, func, ss / tt / ff (ns)
     - +1.552 / +3.565 / +4.273
     - +1.581 / +3.335 / +4.085
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.394 / +0.100 / +0.026
     - +0.434 / +0.223 / +0.137
   * - Setup / hold slack, shift, ss (ns)
     - +1.819 / +0.394
     - +1.942 / +0.434
   * - Mean core_clk arrival at ss / ff (ns)
     - 2.967 / 1.068
     - 2.925 / 1.059
   * - Clock sink slew at tt, worst (ps, limit 150)
     - 125.4
     - 128.8
   * - Power at tt (mW), of it clock and SRAMs
     - 156.1, 21.7 and 97.5
     - 158.2, 23.7 and 97.5
   * - Static IR drop, VDD / VSS, fed at the strap ends
     - 0.341 % / 0.339 % (6.13 / 6.09 mV)
     - 0.344 % / 0.342 %
   * - Wire length (m), vias
     - 4.39, 517,697
     - 4.39
   * - DRC, LVS, antennas, router violations
     - clean
     - clean
   * - Mutants caught, control mutants
     - 96.7 % (29 of 30), 100 %
     - 96.7 % (29 of 30), 100 %
   * - Line and branch coverage
     - 98.8 %, 98.4 %
     - 98.8 %, 98.4 %
   * - Bench: line rate, EOF to record, deskew spread, context loop
     - 100 %, 9 cycles, 0 cycles, 4 cycles
     - 100 %, 9 cycles, 0 cycles, 4 cycles

Hold at ff is the thin figure: +26 ps from a merge-queue entry
(``u_merge.gen_lane[2].u_queue.gen_entry[1].stored[61]``) to a parser
register (``u_parser2.desc_fields[32]``), which the ECO stage had read as
+26 ps on its own extraction as well. The ECO stage repairs hold to zero slack (ECO_HOLD_TARGET),
so a layout that moves could land anywhere between. runs/signoff.csv holds
this run's figures (``--record``).

Project checks
~~~~~~~~~~~~~~

The project's own checks ran on the same layout with this run's SPEF files,
and all passed (``own checks exit 0``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (check-floorplan)
     - 18 of 18 pass, utilization 48.33 % at the floorplan, 13 chains
   * - Scan shift, 13 chains, final netlist (scan-shift)
     - 13 of 13 pass
   * - Four-state reset, synthesized and final netlists (reset-xcheck)
     - 2 of 2 pass, every ``scan_out`` known in all samples
   * - Clock insertion and skew, ss and ff (check-clocks)
     - PASS, every tree at both corners (table below)
   * - Gray buses, ss and ff (check-gray)
     - PASS, all twelve buses at both corners: worst bit 1.104 ns and
       spread 0.386 ns at ss (lane 0 time copy), 0.340 and 0.131 ns at ff
   * - Lane deskew with delayed pointer buses (deskew)
     - 17 of 17 pass: spread 1 cycle at 0 and +-100 ppm, no word dropped,
       largest bit delay 8.000 ns, largest spread 1.497 ns
   * - Views and timing models (check-views, check-model)
     - PASS: 401 pins, die and met5 straps of the LEF agree with the DEF
       and GDS; every port group of the ss and ff models within 9 ps of
       sign-off
   * - Bench figures against the limits (figures)
     - 3 of 3 pass (line rate 100 %, EOF to record 9 cycles, deskew spread
       0 cycles)

Clock trees on this run's parasitics (the project's clock check):

.. list-table::
   :header-rows: 1

   * - Tree
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
   * - core_clk
     - 2.849 to 3.248
     - 0.399
     - 0.991 to 1.208
     - 0.217
   * - rclk0
     - 1.683 to 1.910
     - 0.227
     - 0.635 to 0.709
     - 0.074
   * - rclk1
     - 1.591 to 1.820
     - 0.229
     - 0.560 to 0.677
     - 0.117
   * - rclk2
     - 1.737 to 1.921
     - 0.184
     - 0.605 to 0.712
     - 0.108
   * - rclk3
     - 1.741 to 1.923
     - 0.182
     - 0.649 to 0.714
     - 0.064
   * - pclk
     - 0.814 to 0.821
     - 0.006
     - 0.317 to 0.321
     - 0.004

The core tree is that of design F on this placement (runs/clock_tree.rst):
the ECO stage's first clock round took its skew from 0.625 to 0.400 ns on
its own extraction, and its second round was taken back.

Gray buses on this run's parasitics: the worst single bit's delay and the
spread across the bits, in ns (limits 8.0 and 1.5).

.. list-table::
   :header-rows: 1

   * - Bus
     - ss delay
     - ss spread
     - ff delay
     - ff spread
   * - lane 0 write pointer
     - 0.868
     - 0.097
     - 0.271
     - 0.030
   * - lane 0 read pointer
     - 1.039
     - 0.142
     - 0.324
     - 0.044
   * - lane 0 time copy
     - 1.104
     - 0.386
     - 0.340
     - 0.131
   * - lane 1 write pointer
     - 0.861
     - 0.043
     - 0.268
     - 0.016
   * - lane 1 read pointer
     - 0.904
     - 0.094
     - 0.274
     - 0.026
   * - lane 1 time copy
     - 0.941
     - 0.149
     - 0.285
     - 0.045
   * - lane 2 write pointer
     - 0.838
     - 0.040
     - 0.261
     - 0.016
   * - lane 2 read pointer
     - 1.008
     - 0.107
     - 0.309
     - 0.042
   * - lane 2 time copy
     - 0.856
     - 0.112
     - 0.261
     - 0.036
   * - lane 3 write pointer
     - 0.966
     - 0.056
     - 0.307
     - 0.015
   * - lane 3 read pointer
     - 0.957
     - 0.075
     - 0.294
     - 0.023
   * - lane 3 time copy
     - 1.060
     - 0.248
     - 0.328
     - 0.087

Release bars (RL3R)
~~~~~~~~~~~~~~~~~~~

With the record of RL3 committed (commit ``c6c38b7``) and pulled into the
same clone, ``signoff run signoff/xcor.toml --release -j 10 --out
build/signoff-release`` judged the same build again, in 62 minutes. Nothing
was rebuilt, and signoff/pending was empty.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  slack        45 of 45 items passed, 1247 s
   PASS  clocks       40 of 40 items passed, 1719 s
   PASS  lvs          11 of 11 items passed, 2200 s
   PASS  drc          3 of 3 items passed, 3675 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS xcor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run in RL3
~~~~~~~~~~~~~~

- The typical corner of the clock and Gray-bus checks (sign-off's own
  checks cover tt).
- The clock check on a third placement: the current netlist at a density of
  0.38 or 0.42 did not route (runs/clock_tree.rst).
