Wire RC calibration
===================

The core clock tree of runs SO1 to SO4 was tuned against placement estimates
that read 2.68 to 3.40 ns of insertion, and sign-off's extraction of the same
tree read 4.92 to 5.52 ns. We measured how far the estimates are from the
extraction before building a new tree.

Method
------

``make rc-calibration`` (scripts/rc_calibration.tcl, openroad) reads a routed
layout and, in a first session, its SPEF as sign-off extracts it at ss (the
kit's max calibre rules with the kit's cut resistances). It records the late
arrival at a sample of pins: the clock pin and the data pin of every
twentieth register, and every SRAM clock pin. A second session estimates the
same layout from placement with each wire setting in turn and prints the
error against the extracted arrivals. We ran it on the ECO layout of run SO4
(commit e3b5819) with that run's ss SPEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Wire setting
     - Pins
     - Clock mean
     - Clock worst
     - Data mean
     - Data worst
   * - LEF layer values (met4 clock, met2 signal)
     - 775 / 754
     - -20.99%
     - -27.55%
     - -17.72%
     - -29.60%
   * - Fitted: clock 0.16 ohm and 0.17 fF a micron, signal 0.90 ohm and 0.17 fF a micron
     - 775 / 754
     - -0.41%
     - -4.42%
     - -0.03%
     - -7.48%

The fit came from a grid of clock resistance (0.12 to 0.30 ohm a micron) and
capacitance (0.17 to 0.25 fF a micron). Capacitance decides the result,
resistance hardly moves it at these lengths. Signal capacitance was fitted
the same way (0.15 to 0.23 fF a micron). The router's own rule-based
estimate, which the flow used until then, read 4.73 ns against the
extracted 4.92 ns at the earliest register of that tree (-4%), and the tree
stage's own latency report of that tree read 4.41 to 5.16 ns. The error of
the first tree therefore did not come from the wire values. We could not
trace where the figure of 2.68 to 3.40 ns came from. The tree was too deep
(runs/clock_tree.rst).

The flow now sets the fitted values with set_wire_rc in flow/setup.tcl
(flow/config.mk, CLOCK_WIRE_* and SIGNAL_WIRE_*), and gives each layer its
LEF values with the capacitance scaled (LAYER_RC).
A database keeps the layers' values from the last set_layer_rc, so they are
given outright: a first version scaled the stored values and compounded the
factor stage by stage (clock nets read 1.1 fF a micron at the tree stage).

Own trees
---------

The router prices clock nets at the tree stage by the layer values alone,
not by set_wire_rc. On the first routed own tree (design D2 of
runs/clock_tree.rst) its estimate with twice the LEF's capacitance read
early against the extraction of the same ECO layout, and 2.4 times matched:

.. list-table::
   :header-rows: 1

   * - core_clk late arrival at ss, ns
     - Earliest
     - Median
     - Latest
   * - Extracted
     - 2.934
     - 3.314
     - 3.743
   * - Estimate, layer capacitance 2.0 x LEF
     - 2.726
     - 3.079
     - 3.354
   * - Estimate, layer capacitance 2.4 x LEF
     - 2.954
     - 3.328
     - 3.614

LAYER_RC now carries 2.4 times the LEF's capacitance. The routed trees have
longer clock wires than the placement estimate assumes, and the double
spacing does not show in it.

Not done
--------

- The global-route estimates (LAYER_RC) were not compared with extraction
  layer by layer. They serve repair after global routing only.
- The fast corner was not calibrated: its estimates use the same values.
