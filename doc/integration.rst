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

The released configuration is release 1.5, signoff/xcor-1.5.toml. Its
layout is release 1.4's, which is release 1.1's routed database with the
ECOs of eco/1.2-eof-decode, eco/1.3-cut-time and eco/1.4-reload-hold;
release 1.5 changes only the bench (eco/1.5-bench-checks). ``make views``
rebuilds the chain of releases and writes every view into
build/release-1.5/views/ from the released layout, and
``make check-views`` and ``make check-model`` check them. ``RELEASE=1.1``
takes release 1.1's own layout (build/xcor/views/). The views are build
products and are not committed.

Releases are rebuilt from this tree alone. Release 1.1 is what rtl/, tb/,
constraints/ and flow/ build up to the flow's eco stage (build/xcor/eco.def).
Each later release has a folder in eco/ with its RTL and bench changes as
patches and its script, which make applies to a copy of rtl/ and tb/ in
build/release-N/tree and runs on the previous release's database
(build/release-N/xcor.def and xcor.gds). A release without a script, such
as 1.5, copies the previous layout.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Notes
   * - Layout
     - xcor.gds
     - Link to the released layout's GDS, merged with the cell and SRAM layouts.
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
     - Lane 0 at y = 1650 to 1809, lane 1 at 1224 to 1401, lane 2 at 886
       to 1049, lane 3 at 387 to 523
   * - East
     - met3
     - ``trace_tdata``, ``trace_tvalid``, ``trace_tready``
     - y = 1087 to 2146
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
     - x = 10 to 1844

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

The insertion delays come from release run RL5 on the released layout, as the
late arrival with the 5 % derate from the clock pin to the earliest and
latest sink, on sign-off's parasitics. The mean arrival is
taken without derate over the registers, as the port budgets use it.

The lane inputs are timed at the pin against their own ``rclkN`` (1.0 ns
minimum and 7.5 ns maximum input delay), so the PHY's forwarded clock and
data must reach the pins together. The PHY hand-off gives each lane tree a
window of 3.0 ns, and the latest lane sink sits at 1.923 ns (``rclk3``, ss).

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
with sign-off's flat timing of release run RL7 (``make check-model``, which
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
     - 9.624 (-0.001)
     - 0.743 (-0.001)
     - 10.504 (-0.001)
     - 0.764 (+0.001)
   * - Lane 1 in
     - 9.639 (+0.000)
     - 0.658 (-0.001)
     - 10.516 (-0.000)
     - 0.740 (+0.000)
   * - Lane 2 in
     - 9.624 (-0.009)
     - 0.644 (+0.002)
     - 10.476 (-0.002)
     - 0.775 (-0.000)
   * - Lane 3 in
     - 9.956 (-0.006)
     - 0.511 (+0.005)
     - 10.622 (-0.000)
     - 0.696 (+0.002)
   * - Trace in
     - 2.173 (+0.001)
     - 1.726 (-0.003)
     - 5.017 (+0.000)
     - 0.542 (-0.000)
   * - Trace out
     - 2.894 (-0.007)
     - 0.915 (+0.003)
     - 5.374 (-0.003)
     - 0.294 (+0.000)
   * - APB in
     - 4.700 (+0.001)
     - 0.653 (-0.001)
     - 7.957 (+0.000)
     - 0.160 (-0.000)
   * - APB out
     - 8.149 (-0.003)
     - 0.769 (+0.001)
     - 9.002 (-0.001)
     - 0.214 (+0.000)

The SRAMs have typical views only, so every arc through them rests on the
typical tables with a 10 % derate and is an estimate at ss and ff.

Known limits and open items
---------------------------

- The model figures above are those of release 1.5 (run RL7), whose layout
  is release 1.4's. The clock table and the constraint comparison under
  Views come from the earlier runs named there. RL7's sign-off gave
  +1.536 and +0.394 ns at ss and +4.274 and +0.027 ns at ff, against
  +1.536, +0.394, +4.273 and +0.027 ns in RL5.
  Release 1.2 placed 54 groups of spare cells (doc/floorplan.rst, Spare
  cells), which the views carry as ordinary cells; release 1.3 uses the
  free outputs of four of their tie cells and one of their buffers, and
  release 1.4 ten of their gates and adds one flop. Release 1.0 had
  a scan chain ending on a synchronizer's first stage, two scan outputs
  unknown after reset and a core clock skew of 0.636 ns at ss; all three
  are fixed in release 1.1.
- Hold at ff is +26 ps on a path inside the block (a merge-queue entry to
  a parser register). A derate or hold uncertainty at the chip beyond
  sign-off's own, applied to the block's registers, would eat into it.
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
