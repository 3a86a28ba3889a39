Third full sign-off run, the clock insertion and the npc.2 ECO
===============================================================

Run SO3 judged the layout of commit ``a57cfdb``, whose clock tree aims at a
0.20 ns sink slew at the slow corner. It took 57 minutes on 10 cores.

Result
------

28 checks passed and 1 failed. The clock slew miss of SO2 was gone, and
the one npc.2 marker of SO2 came back at the same place.

.. code-block:: text

   PASS  clocks       40 of 40 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 3430 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be
           manually merged if less than : 0.27um' at (1832.72, 605.44) in xcor
   figures: setup_slack_ns=1.7603 hold_slack_ns=0.088929 clock_latency_ns=4.86
            clock_skew_ns=0.569 clock_slew_ps=130.7 ir_drop_pct=0.057
            power_mw=155.65 utilisation_pct=49.38

The project's own checks ran on the same layout with this run's
parasitics (``make check-clocks check-gray`` with ``SLOW_SPEF`` and
``FAST_SPEF``):

.. code-block:: text

   core_clk slow 11179 sinks (40 SRAM)  insertion 4.924..5.524 ns
            skew 0.600 ns  limits 3.50 / 0.60 ns  FAIL
   rclk3    slow   963 sinks ( 0 SRAM)  insertion 2.873 ns, skew 0.189 ns
   check_gray: PASS (worst delay 1.599 ns, worst spread 0.761 ns, lane 0
               time copy at ss)

The scan shift and the four-state reset checks passed on the placed netlist
(13 of 13 chains, 2 of 2 netlists).

The npc.2 marker
----------------

The marker sits where an ``o21ai_1`` (``_36516_``) abuts an ``and2_0``
(``_36664_``) in engine A's read channel. The nitride poly-cut shapes of the
two cells come closer than 0.27 um across the shared edge, which the router's
checker does not see. The ECO stage (flow/eco.tcl) now takes the markers of
sign-off's DRC report from flow/eco_npc.txt and moves the cell that starts at
each marker one site to the right, into the fill beside it, with every other
cell locked. On this layout it moved ``_36664_``, rerouted its three nets
with no router violation and no antenna violation, and left setup at
+1.905 ns and hold at +0.097 ns by the flow's own extraction. Run SO4 judges
the ECO's layout. The committed scripts, run again from the floorplan in a
separate build folder with the same thread counts, gave an ECO DEF equal to
the judged one byte for byte.

Clock insertion
---------------

The core clock tree fails its insertion limit by 2 ns at ss with sign-off's
parasitics. The flow's own extraction of the same layout reads 2.68 to
3.40 ns, and the tree was built and checked against that figure in runs R1
to SO2, so the miss went unseen until the check read sign-off's SPEF. The
latest path runs through the trunk (1.2 ns to the centre buffer), three
padding buffers of 0.2 ns that balance the quadrants, and eight levels of
the quadrant tree. A trunk of fewer, larger stages and quadrant trees of
fewer levels are the next step; the item stands in signoff/pending. The lane
trees pass with the same parasitics (2.87 ns and 0.21 ns at most).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - SO2
     - SO3
   * - Checks failed
     - 2
     - 1
   * - Clock pins over 150 ps at tt
     - 12
     - 0
   * - Worst clock slew at tt (ps)
     - 151.1
     - 130.7
   * - Worst setup slack at ss (ns)
     - +0.993
     - +1.760
   * - Worst hold slack (ns)
     - +0.109
     - +0.089
   * - npc.2 markers
     - 1
     - 1 (moved by the ECO for SO4)

Run SO4
-------

SO4 judged the ECO's layout (commit ``e3b5819`` builds it) in 59 minutes
and wrote runs/signoff.csv with ``--record``. All 29 checks passed, DRC
among them, so the command's verdict was SIGNOFF PASS. The project's own
checks on the same layout and parasitics (``make -k check-clocks check-gray
check-floorplan scan-shift reset-xcheck`` and scripts/figures.sh):

.. code-block:: text

   SIGNOFF PASS xcor: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   core_clk slow 11179 sinks (40 SRAM)  insertion 4.924..5.523 ns
            skew 0.599 ns  limits 3.50 / 0.60 ns  FAIL
   check_gray: PASS
   18 passed, 0 failed          (floorplan targets)
   scan-shift: 13 passed, 0 failed
   reset-xcheck: 2 passed, 0 failed
   figures: 3 passed, 0 failed

The design is therefore not signed off: the core clock insertion stays open.
