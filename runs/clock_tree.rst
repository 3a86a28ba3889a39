Core clock tree
===============

Run SO4 passed every check of the sign-off command, but the project's clock
check failed on core_clk: 4.924 to 5.523 ns of insertion at ss on sign-off's
parasitics, against 3.5 ns, with a skew of 0.599 ns against 0.6 ns.

::

    core_clk slow 11179 sinks (40 SRAM)  insertion 4.924..5.523 ns  skew 0.599 ns  limits 3.50 / 0.60 ns  FAIL

Cause
-----

The latest register of that tree went through fifteen stages: the port, a
feed repeater, a centre buffer driving four quadrant taps over 0.38 pF
(0.76 ns), three padding buffers (0.88 ns), the tap, three levels of the tree
builder, the clock gate, and four more levels of the tree builder below the
gate, for about 120 registers. The wire values were not at fault
(runs/rc_calibration.rst): the tree stage's own report read 4.41 to 5.16 ns.
The tree was simply too deep, and the gates (``sdlclkp_1`` from synthesis)
too weak to drive what hung below them.

Designs
-------

We kept the stage count fixed and every stage's load under about 0.3 pF
(specification, Clock budget), and judged each design at the tree stage with
the calibrated estimate before routing it.

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Design
     - Tree
     - Tree stage (estimate), ns
     - Routed (extracted), ns
   * - A
     - SO4: own trunk to four quadrant taps, the tree builder below each,
       padding buffers to even the quadrants
     - 4.41 to 5.16
     - 4.924 to 5.523, skew 0.599
   * - B
     - Own leaves (24 registers) and branch buffers, the tree builder above
       them
     - 5.34 to 6.54
     - not routed
   * - C
     - Own tree level by level at load centroids: leaves, branches, regions,
       octants, quadrants, a centre; gates as built by synthesis
     - 3.05 to 5.52 (one gate at 1.6 ns)
     - not routed
   * - D
     - As C with buf_16 throughout, gates at ``sdlclkp_4`` driving their
       leaves through buffers beside them and hanging from the sector
       level, four arm repeaters, twelve sectors, and balancing by driver
       size; lanes still on the tree builder
     - 2.72 to 3.36
     - 2.970 to 3.896, skew 0.926; lanes up to 3.307 (fail)
   * - D2
     - D with the lane trees built the same way and double spacing on the
       clock nets above the leaves
     - 2.72 to 3.35
     - 2.934 to 3.743, skew 0.809; lanes 1.86 to 2.02
   * - E
     - D2 with the estimate's layer capacitance raised to match the routed
       trees, balancing to the 75th percentile of the subtrees instead of
       the latest, and branches kept within 600 um
     - 2.87 to 3.52
     - 2.848 to 3.520, skew 0.672; lanes 1.59 to 1.92

Design E is the committed one. The routed figures are the project's clock
check (scripts/check_clocks.tcl) on the ECO layout, extracted as sign-off
extracts (the kit's max rules and cut resistances, read through a SPEF); for
design D they were also read from sign-off's own SPEF of the same layout and
agreed to the picosecond. Sign-off's slack on design E was +1.592 ns setup at
ss and +0.103 ns hold (``signoff run --only slack``).

.. list-table::
   :header-rows: 1

   * - Tree at ss
     - SO4 (design A)
     - Design E
     - Limit
   * - core_clk insertion, ns
     - 4.924 to 5.523
     - 2.848 to 3.520
     - 3.5
   * - core_clk skew, ns
     - 0.599
     - 0.672
     - 0.6
   * - rclk0 to rclk3 insertion, ns
     - 2.427 to 2.873
     - 1.587 to 1.919
     - 3.0
   * - rclk0 to rclk3 skew, ns
     - 0.134 to 0.205
     - 0.164 to 0.236
     - 0.5
   * - core_clk at ff, ns
     - not recorded
     - 0.987 to 1.288, skew 0.301
     - 3.5 / 0.6

The release run RL1 rebuilt design E from a clean checkout (commit
``6ea635e``, with ``and2_0`` padded in the tree stage too) and read 2.854 to
3.490 ns with a skew of 0.636 ns at ss, and 0.995 to 1.274 ns (0.279 ns) at
ff, on sign-off's parasitics: insertion within its limit, skew 36 ps over.
Commit ``ad3993c`` then changed only the scan chains' ends; on its rebuilt
layout the same tree read 2.825 to 3.803 ns with a skew of 0.978 ns.

What is still open
------------------

The core clock misses its skew limit at ss after five designs, by 36 ps in
release 1.0, and its insertion is 10 ps inside the limit there. The latest registers hang from the heaviest
sector and branch nets (up to 0.3 pF routed), and the earliest subtrees near
the arms cannot be slowed further by driver size once their driver is at
``buf_4``. Small changes to the grouping move the outliers from one part of
the core to another (a trial with one SRAM tap per branch read 4.24 ns at
the tree stage), so the next step is a load-aware grouping that splits any
net over about 0.25 pF, and balancing against the extracted tree in the ECO
stage rather than against the estimate. The item stays in signoff/pending.

The fast corner and the lane trees pass. Not run: the typical corner, and a
clock check on the trees' slews (sign-off's clocks check covers the sinks'
slew).
