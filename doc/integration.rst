Integration notes
=================

``xcor`` goes into the chip as one hard block of 3260.02 x 2173.28 um. Its
signal pins sit on the four edges on met2 and met3, its supply pins are the
met5 straps that cross it from west to east, and everything from met1 to
met4 inside the outline is the block's own. These notes are for the engineer
who places the block. The ports and registers are described in
doc/interface.rst and the floorplan in doc/floorplan.rst.

Views
-----

This tree builds release 1.6, whose sign-off configuration is
signoff/xcor.toml. Its layout is what rtl/, constraints/ and flow/ build
up to the flow's eco stage (build/xcor/eco.def), a full layout run that
also places the spare groups. ``make views`` writes every view into
build/xcor/views/ from that layout, and ``make check-views`` and
``make check-model`` check them. The views are build products and are not
committed.

Releases 1.2 to 1.5 were ECOs on release 1.1's routed database. Their
folders in eco/ are built by the tree of commit 10e71a2, and this tree
does not use them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Notes
   * - Layout
     - xcor.gds
     - Link to the layout's GDS, merged with the cell and SRAM layouts.
       Pins on datatype 16 and 20, labels on datatype 5
   * - Abstract
     - xcor.lef
     - Pins as in the DEF, obstructions as described under Routing
   * - Netlist
     - xcor.v, xcor_power.v
     - Flat, with the scan chains stitched. The second has supply pins
   * - Timing models
     - xcor_ss_100C_1v60.lib, xcor_ff_n40C_1v95.lib, xcor_tt_025C_1v80.lib
     - Functional mode, one corner loaded in each session
   * - Parasitics
     - xcor_ss_100C_1v60.spef, xcor_ff_n40C_1v95.spef, xcor_tt_025C_1v80.spef
     - Maximum, minimum and nominal RC rules of sky130A, with sign-off's via
       resistances. They are identical to sign-off's own extraction below
       the header
   * - Constraints
     - xcor_func_ss_100C_1v60.sdc, xcor_func_ff_n40C_1v95.sdc,
       xcor_shift_ss_100C_1v60.sdc, xcor_shift_ff_n40C_1v95.sdc
     - For the netlist and SPEF. Port budgets are plain delays against the
       clock at its port, so each corner has its own file
   * - Clock arrivals
     - xcor_func_latency.txt, xcor_shift_latency.txt
     - The mean arrivals used in the constraints

The constraints read on their own with the netlist, the SPEF and the
Liberty files of the kit. On the layout of run SO4, timed so in the
functional mode, they gave a worst setup and hold slack of +1.761 and
+0.428 ns at ss and +4.934 and +0.089 ns at ff, where sign-off found +1.760,
+0.428, +4.934 and +0.089 ns. That comparison was not repeated for release
run RL5 (sign-off: +1.536 and +0.394 ns at ss, +4.273 and +0.027 ns at ff).

Pins
----

Signal pins are 0.14 um wide on met2 and 0.30 um wide on met3, and reach
0.49 um and 0.80 um into the block. Pins on the north edge stand as close as
0.92 um apart.

.. list-table::
   :header-rows: 1
   :widths: 10 8 47 35

   * - Edge
     - Layer
     - Ports
     - Place (um from the die origin)
   * - West
     - met3
     - ``laneN_data``, ``laneN_k``, ``laneN_err``, ``rclkN``,
       ``rst_rclkN_n``
     - Lane 0 at y = 1650 to 1802, lane 1 at 1178 to 1351, lane 2 at 890
       to 1057, lane 3 at 376 to 523
   * - East
     - met3
     - ``trace_tdata``, ``trace_tvalid``, ``trace_tready``
     - y = 1087 to 1262
   * - North
     - met2
     - ``apb_*``, ``pclk``, ``rst_pclk_n``, ``rst_core_n``
     - x = 661 to 1711
   * - North
     - met2
     - ``core_clk``
     - x = 1267.1
   * - South
     - met2
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - x = 10 to 1847

Every switching port has a buffer of its own behind the pin. The block's
constraints drive every input with a ``sky130_fd_sc_hd__buf_4`` and load
every output with 5 fF, and the chip should stay near those figures or time
the ports again with its own.

Clocks
------

Six clocks enter the block, each on its own pin, and each drives its own
tree inside the block. All six are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 15 15

   * - Clock
     - Period (ns)
     - Insertion at ss (ns)
     - Insertion at ff (ns)
     - Mean arrival at ss (ns)
     - Mean arrival at ff (ns)
   * - ``core_clk``
     - 12.549
     - 2.849 to 3.248
     - 0.990 to 1.208
     - 2.968
     - 1.068
   * - ``rclk0``
     - 18.821
     - 1.683 to 1.910
     - 0.635 to 0.709
     - 1.742
     - 0.645
   * - ``rclk1``
     - 18.821
     - 1.592 to 1.820
     - 0.560 to 0.677
     - 1.670
     - 0.618
   * - ``rclk2``
     - 18.821
     - 1.737 to 1.921
     - 0.605 to 0.712
     - 1.749
     - 0.643
   * - ``rclk3``
     - 18.821
     - 1.741 to 1.923
     - 0.649 to 0.714
     - 1.765
     - 0.655
   * - ``pclk``
     - 20.0
     - 0.814 to 0.821
     - 0.317 to 0.321
     - 0.778
     - 0.304

The insertion delays come from release run RL5 on release 1.3's layout, as
the late arrival with the 5 % derate from the clock pin to the earliest and
latest sink, on sign-off's parasitics. The mean arrival is
taken without derate over the registers, as the port budgets use it.

The lane inputs are timed at the pin against their own ``rclkN`` (1.0 ns
minimum and 7.5 ns maximum input delay), so the PHY's forwarded clock and
data must reach the pins together. The PHY hand-off gives each lane tree a
window of 3.0 ns, and the latest lane sink sat at 1.923 ns in RL5
(``rclk3``, ss).

The trace, APB and scan ports are timed from the mean clock arrival at the
block's registers. In the view constraints this arrival is written into the
delays: the late arrival (1.05 times the mean) is added to a maximum input
delay and taken from a maximum output delay, and the early arrival (0.95
times the mean) does the same for the minimum delays. The chip must
therefore assume that the block sees its ``core_clk`` and ``pclk`` edges the
mean arrival of the table after the edge at the pin. A chip register that
talks to these ports is best clocked at that time, and its skew from it
comes out of the port budget.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional (func)
     - 0
     - 0
     - As in the table above
   * - Scan shift (shift)
     - 1
     - 1
     - Every clock at 40 ns

In shift the scan ports have a budget of 10 ns against their chain's clock,
and 4 ns in the functional mode. ``test_mode`` holds every synchronized
reset inactive, so the chip must hold it at 0 outside test.

Scan
----

Every flop is a mux-D scan flop, and each chain stays in one clock domain,
so no chain needs a lockup latch. All scan pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8 to 11
     - ``rclk0`` to ``rclk3``
     - ``scan_in[11:8]``, ``scan_out[11:8]``
   * - 12
     - ``pclk``
     - ``scan_in[12]``, ``scan_out[12]``

``scan_en`` drives a buffer tree inside the block and opens every clock
gate in shift.

Resets
------

The six resets are asynchronous and active low. Each asserts at once and is
released through a two-flop synchronizer in its own domain, and each may be
asserted alone. A pulse should last at least two periods of the slowest
clock that sees it (40 ns), so that the other side of a lane buffer or of
the register handshake sees it too.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect of asserting it alone
   * - ``rst_rclkN_n``
     - Lane N's input registers and buffer write side clear, and the core
       side of that buffer clears once it sees the reset. A frame in
       progress on the lane ends as truncated. The other lanes carry on.
   * - ``rst_core_n``
     - Everything in core_clk clears. The engines and the correlator sweep
       their entries invalid (512 cycles), arriving lane words are discarded
       and counted until the pclk side has loaded the configuration again,
       and ``trace_tvalid`` is low.
   * - ``rst_pclk_n``
     - The APB registers return to their reset values and are loaded into
       the core again. Lane enables go to 0, and an access in progress is
       abandoned.

Power
-----

The supply pins are 105 met5 straps, 52 of VDD and 53 of VSS, each 3.2 um
wide. They run from x = 10.12 to 3249.90 um at a pitch of 40.8 um for a
pair, from a VSS strap at y = 22.88 um, with each VDD strap 20.4 um above a
VSS strap and a VSS strap at the top (y = 2144.48 um). met5
is the top metal, so the chip's met5 straps or ring cannot cross the block.
They must meet the block's straps at their ends on the west and east edges,
at the same height and width, and every strap should be fed at both ends.

At sign-off's power corner (typical, 1.8 V) the block draws 156.1 mW in
run RL5, of which 97.5 mW is in the SRAMs, so each rail carries about
87 mA. The
largest current in any one segment of the grid in run SO4 (fed along the
straps) was 2.23 mA on VDD and
2.22 mA on VSS.

Sign-off judges the static drop with the grid fed at both ends of every
met5 strap, at the west and east edges, where the chip's straps join it. In
release run RL5 the drop was 6.13 mV (0.340 %) on VDD and 6.09 mV (0.339 %)
on VSS, worst under engine B's bank 2 in the middle of the core, against
2.5 %. That leaves about 2.16 % of the supply to the chip's own grid up to
the strap ends. Run SO4's 0.06 % was taken with every strap fed along its
whole length and said nothing about the ends. A strap fed at one end
alone was not analysed, so both ends must be fed.

Keep-outs and routing
---------------------

The abstract obstructs li1 and met1 to met4 over the whole block. On met5
it obstructs the gaps between the straps and leaves each strap's band open
from edge to edge, so the chip's straps can run up to the strap ends. No
layer is left for chip routing over the block, and met5 above it carries
only the block's own power.

The block's cells keep 10.12 um from the west and east edges and 10.88 um
from the north and south edges. We ask for a placement halo of 10 um round
the block, so that every pin can be reached on its own layer without cells
in the way.

The chip must not:

- route any signal over the block, in particular not on met4 over the
  SRAMs, whose supply columns and pins are on met4,
- drop its own met5 straps across the block or join them anywhere but at
  the strap ends,
- drive ``scan_en`` or ``test_mode`` high outside test,
- read a model of one corner with the constraints of another,
- leave out its design-wide derate on the block's instance. The model's
  clock-to-output arcs are written without derate, while its setup and hold
  arcs already carry it (5 % on cells and wires, 10 % on the SRAMs).

Timing model against sign-off
-----------------------------

Each model was instantiated alone under the port lines of its view
constraints and the design-wide derates, and its worst port slack compared
with sign-off's flat timing of release run RL8 (``make check-model``, which
fails at a difference over 0.02 ns). The table gives the sign-off slack and,
in brackets, the model's difference from it, in ns.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Ports
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - Lane 0 in
     - 9.707 (-0.001)
     - 0.601 (-0.001)
     - 10.552 (-0.000)
     - 0.723 (+0.000)
   * - Lane 1 in
     - 9.682 (-0.002)
     - 0.577 (+0.001)
     - 10.524 (-0.000)
     - 0.709 (+0.001)
   * - Lane 2 in
     - 10.120 (-0.006)
     - 0.608 (+0.001)
     - 10.638 (+0.000)
     - 0.730 (+0.002)
   * - Lane 3 in
     - 9.951 (-0.004)
     - 0.656 (+0.001)
     - 10.582 (-0.000)
     - 0.752 (+0.001)
   * - Trace in
     - 2.319 (+0.002)
     - 1.006 (-0.002)
     - 5.123 (+0.000)
     - 0.339 (+0.000)
   * - Trace out
     - 2.700 (-0.008)
     - 0.832 (+0.003)
     - 5.345 (-0.002)
     - 0.230 (+0.001)
   * - APB in
     - 3.217 (+0.001)
     - 0.647 (-0.001)
     - 7.538 (+0.000)
     - 0.160 (-0.001)
   * - APB out
     - 8.090 (-0.004)
     - 0.767 (+0.001)
     - 8.981 (-0.001)
     - 0.212 (+0.000)

The SRAMs have typical views only, so every arc through them rests on the
typical tables with a 10 % derate and is an estimate at ss and ff.

Known limits and open items
---------------------------

- The model figures above are those of release 1.6 (run RL8). The clock
  table and the constraint comparison under Views come from the earlier
  runs named there. RL8's sign-off gave +1.229 and +0.340 ns at ss and
  +4.203 and +0.028 ns at ff.
  The eco stage places 50 groups of spare cells (doc/floorplan.rst, Spare
  cells), which the views carry as ordinary cells, and none is wired into
  a fix yet. Release 1.0 had a scan chain ending on a synchronizer's first
  stage, two scan outputs unknown after reset and a core clock skew of
  0.636 ns at ss; all three are fixed in release 1.1.
- Hold at ff was +28 ps in run RL8 (worst register path, sign-off slack). A derate or hold uncertainty at
  the chip beyond sign-off's own, applied to the block's registers, would
  eat into it.
- The models cover the functional mode only. In shift ``scan_en`` and
  ``test_mode`` have no arcs, and shift timing needs the netlist with the
  shift constraints.
- The models leave out exceptions that name ``-through`` or ``-to`` points
  inside the block. The reset inputs therefore appear with setup and hold
  arcs to their own clocks, where the block bounds them by a maximum delay
  of 8 ns that ignores clock latency. The chip should treat them as
  asynchronous inputs.
- Sign-off's sink slew and port-register checks were made with the buf_4
  drivers and 5 fF loads of the constraints. Stronger loads or weaker
  drivers at the chip are not covered.
- The comparison above uses the worst path to each register, as sign-off
  lists it, so an input port whose paths are never the worst at a register
  is not in it.
