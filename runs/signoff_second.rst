Second full sign-off run and the clock slew
============================================

Run SO2 judged the layout of commit ``92ee19e``: the current RTL, the flow
reading the platform LEFs, buffered ports, and the crossings, scan and SRAM
pins listed in the configuration. It took 55 minutes on 10 cores, 33 of them
in the DRC deck, and wrote runs/signoff.csv with ``--record``.

Result
------

27 checks passed and 2 failed. Every fault of the first run (SO1,
runs/signoff_first.rst) was gone: the netlist matched the RTL, gate-level
runs passed from every start, the crossings matched their schemes, the
antenna and port-buffer checks passed, and the benches caught 28 of 30
mutants over all modules.

.. code-block:: text

   PASS  rtl          6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   FAIL  clocks       38 of 40 items passed
           fail slew/func/tt_025C_1v80: 151.06 ps (at most 150),
           u_merge.trace_tdata[5]$_DFFE_PP_/CLK; 12 of 15116 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at
           (1832.72, 605.44) in xcor
   figures: setup_slack_ns=0.99313 hold_slack_ns=0.10868 synth_cells=36443
            power_mw=153.28

Causes and fixes
----------------

- *clocks*: the tree builder aimed at the library's slew on its own. Twelve
  clock pins of the trace skid register, behind their clock gate, reached
  151 ps at the typical corner. The tree now takes a sink slew limit of
  0.20 ns at the slow corner, which it aims at 4/5 of. The largest slow-corner
  sink slew of the core quadrants fell from 202 to 178 ps, and a sign-off run
  of the clocks and slack checks alone on the new layout passed 40 of 40
  clock items, with setup +1.760 ns and hold +0.089 ns.
- *drc*: one marker of the nitride poly-cut spacing rule (npc.2) at
  (1832.72, 605.44), in engine A's read channel. The layout of that run was
  rebuilt before the marker was read, so its cells were not identified. The
  flow already pads ``conb_1`` before every legalization. The next full run
  (SO3) shows whether the marker comes back.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - SO1
     - SO2
   * - Checks failed
     - 8
     - 2
   * - Mutants caught, all / control
     - 23 of 30 / passed
     - 28 of 30 / passed
   * - Worst setup slack at ss (ns)
     - +1.286
     - +0.993
   * - Worst hold slack (ns)
     - +0.114
     - +0.109
   * - Clock pins over 150 ps at tt
     - 0
     - 12
