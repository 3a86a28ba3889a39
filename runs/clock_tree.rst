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
   * - F
     - E with loads split under 0.25 pF, two feed chains to six arms, an
       express feed for the latest clock gates, late subtrees moved to
       nearer drivers, delay cells in the balance, and balancing against the
       extracted tree in the ECO stage
     - 2.75 to 3.30
     - 2.848 to 3.249, skew 0.400 after the closed loop; on RL1's placement
       2.713 to 3.199, skew 0.486

Design F is the committed one (below). For designs A to E the routed figures are the project's clock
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

Design F
--------

Design E was already unbalanced at the tree stage (2.87 to 3.52 ns on the
calibrated estimate), its only lever was a smaller driver, which stops at
``buf_4``, and it was balanced once, against the estimate. Design F changes
all three (specification, Clock budget):

- Tree stage: leaf, branch and SRAM-branch nets split under 0.25 pF
  estimated, SRAM taps paired only within the branch span, and two feed
  chains to six arms instead of one to four. The clock gates whose leaves
  come out within 0.25 ns of the latest leaf (at most six) move to express
  drivers on a third feed from the pin, and then the subtree with the latest
  leaf moves, round by round, to whichever nearby driver of its parent's
  level (or an arm or feed repeater) makes the latest leaf earliest. The
  balance steps gate drivers and branches on through ``clkbuf_4``,
  ``buf_2``, ``clkbuf_2`` and the ``clkdlybuf4s`` delay cells, and a step
  past the target is taken back once.
- ECO stage: the routed trees are extracted in openroad as sign-off extracts
  them (flow/extract.tcl), drivers above the latest leaves step back up, and
  early branch and gate drivers step slower towards the latest leaf, all on
  the extracted parasitics (flow/clock_balance.tcl). The touched nets are
  routed again and extracted; a round that would not narrow the core skew by
  5 ps is taken back. Hold and setup are repaired on the same extraction.

We closed the tree on two placements with commit ``ff40f08``: the current
one (placement identical to RL2's) and that of release 1.0 (RL1's
``place.odb``, whose scan chains end on other registers and which has no
``scan_out`` gates), each taken through the tree, route, finish and ECO
stages. Both routed with no global-route overflow. The current netlist
placed at a density of 0.38 or 0.42 instead of 0.40 left 3 and 2 tracks of
overflow after repair and was not routed.

Output arrivals of each level of core_clk at ss, in ns: the tree stage on
the calibrated estimate, after routing and after the closed loop on the
extraction (the ECO stage's SPEF files, whose extraction equals sign-off's).

.. list-table::
   :header-rows: 1

   * - Level
     - Count
     - Tree stage
     - Routed
     - Closed loop
     - Count (RL1)
     - Tree stage (RL1)
     - Routed (RL1)
     - Closed loop (RL1)
   * - Feed repeaters
     - 3
     - 0.62-0.76
     - 0.59-0.72
     - 0.59-0.72
     - 3
     - 0.62-0.80
     - 0.59-0.75
     - 0.59-0.75
   * - Arms
     - 6
     - 1.06-1.35
     - 1.01-1.31
     - 1.01-1.31
     - 6
     - 1.07-1.48
     - 1.01-1.36
     - 1.01-1.36
   * - Express drivers
     - 2
     - 1.44-1.56
     - 1.37-1.49
     - 1.37-1.50
     - 1
     - 1.40
     - 1.35
     - 1.35
   * - Sectors
     - 11
     - 1.32-1.86
     - 1.27-1.85
     - 1.27-1.85
     - 12
     - 1.37-1.97
     - 1.32-1.84
     - 1.32-1.84
   * - Regions
     - 19
     - 2.15-2.56
     - 2.11-2.54
     - 2.09-2.50
     - 20
     - 2.18-2.50
     - 2.12-2.45
     - 2.04-2.42
   * - Clock gates
     - 36
     - 1.65-2.38
     - 1.61-2.37
     - 1.61-2.32
     - 36
     - 1.56-2.37
     - 1.51-2.35
     - 1.51-2.34
   * - Branches
     - 113
     - 2.61-3.04
     - 2.52-3.07
     - 2.67-3.02
     - 119
     - 2.60-2.94
     - 2.50-2.93
     - 2.65-2.96
   * - Gate drivers
     - 104
     - 2.36-2.82
     - 2.32-2.82
     - 2.38-2.84
     - 103
     - 2.38-2.82
     - 2.30-2.82
     - 2.30-2.82
   * - Leaves
     - 1085
     - 2.75-3.30
     - 2.71-3.33
     - 2.85-3.25
     - 1102
     - 2.77-3.20
     - 2.71-3.20
     - 2.71-3.20
   * - SRAM taps
     - 20
     - 2.98-3.21
     - 2.79-3.25
     - 2.99-3.21
     - 20
     - 2.90-3.09
     - 2.81-3.04
     - 2.96-3.16
   * - Registers and SRAM pins
     - 11313
     - 2.745-3.302
     - 2.711-3.336
     - 2.848-3.249
     - 11313
     - 2.768-3.204
     - 2.711-3.203
     - 2.713-3.199

The project's clock check (scripts/check_clocks.tcl) on the closed-loop
layouts, with the ECO stage's SPEF files, passes at ss and ff on both:

::

    current  core_clk slow 11313 sinks (20 SRAM)  insertion 2.849..3.248 ns  skew 0.399 ns  limits 3.50 / 0.60 ns  pass
        earliest u_merge.gen_lane[1].u_queue.gen_entry[3].stored[43]$_DFF_P_/CLK, latest u_ctx_b.h1_context[33]$_DFF_P_/CLK
    current  core_clk fast 11313 sinks (20 SRAM)  insertion 0.991..1.208 ns  skew 0.217 ns  limits 3.50 / 0.60 ns  pass
        earliest u_merge.gen_lane[0].u_queue.gen_entry[1].stored[4]$_DFF_P_/CLK, latest u_merge.trace_tdata[120]$_DFFE_PP_/CLK
    RL1      core_clk slow 11313 sinks (20 SRAM)  insertion 2.713..3.197 ns  skew 0.484 ns  limits 3.50 / 0.60 ns  pass
        earliest u_ctx_b.e2_read[41]$_DFF_P_/CLK, latest u_merge.u_records.gen_entry[3].stored[29]$_DFF_P_/CLK
    RL1      core_clk fast 11313 sinks (20 SRAM)  insertion 0.950..1.171 ns  skew 0.221 ns  limits 3.50 / 0.60 ns  pass
        earliest u_ctx_b.e2_read[41]$_DFF_P_/CLK, latest u_lane3.u_read.stage[297]$_DFFE_PP_/CLK

The lane trees read 1.591 to 1.923 ns at ss (skew 0.229 ns at most) on the
current placement and 1.631 to 1.951 ns (0.209 ns) on RL1's, against 3.0
and 0.5 ns.

On the current placement the closed loop took the skew from 0.625 to
0.400 ns in one round, and its second round, which would not have narrowed
it, was taken back. On RL1's placement the routed tree was within its
limits already (0.492 ns), and the loop gained 6 ps: its earliest leaves
sit under branches whose other leaves are already near the latest. The
estimate of each round matched the routed result within 4 ps. On that
extraction the ECO stage read setup +1.553 and hold +0.026 ns on the
current placement, and +1.584 and +0.059 ns on RL1's.

The first version of design F (commit ``d0069ab``) had no express feed and
moved subtrees only among sectors and arms. It closed the current placement
(2.828 to 3.250 ns, skew 0.422 ns) but left RL1's at 3.017 to 3.614 ns, 0.11
ns over the insertion limit, with the latest registers under a context
engine's clock gate. Such a gate serves 130 to 280 registers spread over
about 1 mm, and below its sector the gate and its drivers take about
0.4 ns more than a region and its branches; none of the nearby drivers
could take it without making another subtree later. The express feed lifts
those gates two stages higher.

Release 1.6 placement
---------------------

Release 1.6 is a new layout run, with about 590 more registers (11,901 core
sinks against 11,313). With the express window at 0.25 ns its tree stage
found two gates in the window, the express feed left the latest leaf at
4.050 ns (estimate), and five subtree moves took it to 3.570 ns before no
move gained. Routed and extracted, the ECO stage's three rounds ended at
3.047 to 3.563 ns at ss, 63 ps over the limit; the latest leaves hung from
a region 450 um south of its sector (sector to region 0.81 ns) and from
branches the balance had slowed to delay cells. Six reparent choices in
place of three gave the same moves and 3.570 ns. A window of 0.45 ns put
four gates on two express drivers, and the moves then took the latest
leaf from 3.929 to 3.306 ns, the region above among them; after the tree
stage's balance the estimate read 2.850 to 3.246 ns. The ECO stage's one
round took the extracted tree from 2.776 to 3.615 ns to 2.906 to 3.339 ns.
The project's clock check on the eco stage's extraction:

.. code-block:: text

   core_clk slow 11901 sinks (20 SRAM)  insertion 2.906..3.337 ns  skew 0.431 ns  limits 3.50 / 0.60 ns  pass
   core_clk fast 11901 sinks (20 SRAM)  insertion 1.010..1.210 ns  skew 0.200 ns  limits 3.50 / 0.60 ns  pass

What is still open
------------------

- Placements at a density of 0.38 and 0.42 did not route (3 and 2 tracks of
  overflow after repair), so design F was tried on two placements only.
- The tree stage's moves and the express feed are greedy and judged on the
  estimate; a third placement may need more rounds (CLOCK_REPARENT_ROUNDS)
  or more express gates.
- The loop only slows early subtrees and restores drivers the tree stage
  slowed. It cannot speed up a late subtree whose drivers are all at full
  size, and it resizes no leaf: a smaller leaf loads its branch less, so its
  siblings came out earlier and the skew grew.
- The typical corner was not run.

Design E: open items at release 1.0
-----------------------------------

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
