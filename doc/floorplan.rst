Changdel-XCOR floorplan
=======================

``xcor`` is one flat sky130hd block with ten SRAM macros. The floorplan
orders the block by its data flow from west to east: the four lanes and
their parsers, then the correlator, merger, record queue and registers, then
the two context engines. The wide parser buses to the correlator and the
merger never cross an engine, and only the engine keys and results and the
trace stream pass between the engine groups. The flow scripts are in
``flow/``, their settings in ``flow/config.mk``, and
``scripts/check_floorplan.tcl`` holds a placed design to everything below.

Release 1.6 is a full run of the flow on this tree: synthesis, floorplan,
placement, clock tree, route, finish and the eco stage, which also places
the spare groups. Releases 1.2 to 1.5 were ECOs on release 1.1's routed
layout, and the tree of commit 10e71a2 builds them. The figures in this
note come from the logs of release 1.6's build of this tree (commit
97fd87a), whose routed DEF has the hash in runs/layouts.sha256, unless
another run is named. ``make picture`` draws the placed design with its
cell density. ``make layout-picture`` draws the routed layout
(``runs/xcor_layout.png``) and its estimated wire demand (RUDY,
``runs/route_congestion.png``), and writes the second into the build's
reports folder, from where it is copied. Both committed pictures were drawn
from release 1.6's build.

Die and core
------------

Utilization is the area of the standard cells, taps, endcaps and macros
over the core area, taken on the scan-inserted netlist at the floorplan,
before any repair. The target is 48 %, so the block has room for the clock
tree, repair and hold buffers. The outline was fixed at RTL freeze, and
``scripts/check_floorplan.tcl`` fails if the utilization moves more than a
point from the target. The floorplan step also prints the die that would
meet the target exactly. Taps grow with the core, so their share of the
free rows is held constant in that sum, and the die is solved for a width
of 1.5 times its height with the core margins fixed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (floorplan.log)
     - Value
     - Unit
   * - Standard cells, scan flops included
     - 656,855
     - um2
   * - Taps and endcaps
     - 87,453
     - um2
   * - Macros, 8 x 512x32 and 2 x 256x32
     - 2,657,733
     - um2
   * - Core, 791 rows of 7,043 sites
     - 3239.78 x 2151.52 = 6,970,451
     - um, um2
   * - Die
     - 3260.02 x 2173.28
     - um
   * - Utilization
     - 48.81
     - %

For exactly 48 % the step gives 3288.54 x 2192.32 um (798 rows of 7,105
sites), 29 um wider and 19 um taller than the frozen die. Release 1.6's
netlist is 0.19 points inside the check's limit, which leaves room for
about 13,500 um2 more cells.

The core margins are 10.12 um (22 sites) at the sides and 10.88 um (four
rows) at the top and bottom, so no area is lost to snapping. The die ratio
is 1.50005. The cell area is about 46 % above the 0.45 mm2 first
estimated. About two cells in five are registers (15,862 of 41,920 after
synthesis), and each scan twin adds about 6.3 um2. The die grew from the
estimated 3.12 x 2.08 mm accordingly.

Bands and macros
----------------

Distances are from the die origin, as floorplan.log places the macros. The
lower pair of each engine is R0 and the upper pair MX, so the read port
(``dout1``, top edge) of all four banks faces the engine's middle channel,
where stages E1 to E3 are placed. The correlator banks are stacked the same
way. Write ports (left and bottom edges) are reached round the outer edges
of the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Instance
     - Orient
     - Lower left (um)
     - Upper right (um)
   * - ``u_ctx_a`` bank 2, 3
     - MX
     - 1711.20 / 2477.10, 1689.16
     - 2394.30 / 3160.20, 2105.70
   * - ``u_ctx_a`` bank 0, 1
     - R0
     - 1711.20 / 2477.10, 1144.06
     - 2394.30 / 3160.20, 1560.60
   * - ``u_ctx_b`` bank 2, 3
     - MX
     - 1711.20 / 2477.10, 619.66
     - 2394.30 / 3160.20, 1036.20
   * - ``u_ctx_b`` bank 0, 1
     - R0
     - 1711.20 / 2477.10, 74.56
     - 2394.30 / 3160.20, 491.10
   * - ``u_corr`` bank 1
     - MX
     - 817.42, 583.50
     - 1297.20, 981.00
   * - ``u_corr`` bank 0
     - R0
     - 817.42, 72.90
     - 1297.20, 470.40

The bands are:

- West band, 650 um. The registers of each rclk domain (979 a lane) are
  held in a region of the western 300 um of their quarter of the core
  height, lane 0 to the north, beside their pins. The gates that read two
  or more signals of a region's group, or drive nothing but the group, join
  it (623 to 678 a lane): the write-side logic and the read mux of the
  sixteen slots. The placer keeps every other cell out of a region, so with
  the registers alone the slot bits (864 wires a lane) all crossed the
  region's east edge. Now only the mux outputs do. The rest of the lanes'
  core sides and the parsers settle east of the regions.
- Centre-west band, from 660 um to the engines. The correlator stands
  about 157 um east of the west band. The merger, the record queue and the
  register block fill the 414 um between it and the engines, and the
  register block is drawn to its pins at the north edge.
- East band, from 1711.20 um to the core edge: the two engine groups,
  engine A north and engine B south.

Rules from earlier layouts of this SRAM that the placement keeps:

- The upper edge of every macro lies 1.2 um above a multiple of 6.9 um.
  Columns placed so routed cleanly, and offsets of 2.5 and 3.6 um
  overflowed.
- Macros are at least 60 um apart. A macro is either flush with the core
  edge or at least 14 um from it, because shorter rows beside a macro get
  no tap cell.
- Macros lie on the site grid in x and on the 5 nm grid. The engine
  columns' sides and the correlator's east edge lie on a multiple of
  6.9 um, the global router's tile. A tile cut by a macro side kept only
  part of its tracks, and before RTL freeze the correlator's corner tile
  (capacity 9) and the tiles beside the engines' west edge overflowed.
- Rows keep 6 um clear of every macro (the tapcell halo), so no cell sits
  on the macro pins.

Channels
--------

Four rows of 416.54 um leave 485.36 um of the core height for five
channels. The read channels and the street get the most, because each
carries a whole engine's read data and pipeline or the traffic between the
groups.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Channel
     - Width (um)
     - Contents
   * - South edge
     - 63.68
     - Write ports of engine B's R0 banks, scan pins
   * - Engine B read
     - 128.56
     - ``dout1`` and read addresses of four banks, E1 to E3 of engine B
   * - Street
     - 107.86
     - Write ports of B's MX and A's R0 banks, the trace stream (130
       wires) to the east edge, keys and results. Soft placement blockage.
   * - Engine A read
     - 128.56
     - As engine B
   * - North edge
     - 56.70
     - Write ports of engine A's MX banks
   * - Engine columns
     - 82.80
     - Left port-0 pins of the east column, right port-1 pins of the west
       column. Soft placement blockage, one for each macro row.
   * - East edge
     - 89.70
     - Right port-1 pins of the east column, trace pins
   * - Correlator read
     - 113.10
     - ``dout1`` of both correlator banks and their compare stage

Left free, the placer filled the street and the column channels with
engine logic, and the mouths of these channels overflowed in global
routing. Soft placement blockages over them keep them for wires, while the
read channels keep their logic. Five more soft blockages keep room for
wires where they enter the channels or turn, ten in all:

- the west mouths of both read channels, 30 um deep on each side of the
  engines' west edge, and of the street on its west side, because the
  centre band's logic and the read stages crowded the wires entering there,
- a band 24 um wide along the east edge of the upper correlator bank and
  the east 96 um of its top edge, where the compare results turn north.

The route stage global-routes met1 to met4 with capacity cut by 0.20 on met1
and 0.10 on met2 (``flow/backend.mk``). In route.log it ends with no
overflow, before and after the repair on global routes, and the detailed
route with no violation:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1683.6, 1007.4) (1711.2, 1035.0) um: 115% of what detailed routing can fill; 0.7% of the die is above 100%.
   global route overflow: 0 tracks
   global route overflow after repair: 0 tracks
   router violations: 0

The tightest tile lies beside the north-west corner of engine B's bank 2,
just south of the street's west mouth.

Pins
----

Signal pins are on met2 (north and south edges) and met3 (west and east
edges).

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Ports
     - Place
   * - West
     - ``laneN_data``, ``laneN_k``, ``laneN_err``, ``rclkN``,
       ``rst_rclkN_n``
     - Lane N in quarter N of the edge, lane 0 to the north
   * - East
     - ``trace_tdata``, ``trace_tvalid``, ``trace_tready``
     - North half
   * - North
     - ``apb_*``, ``pclk``, ``rst_pclk_n``, ``rst_core_n``
     - Over the centre-west band
   * - North
     - ``core_clk``
     - x = 1267.07 um
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Scan pins at the ends of their chains

The first global placement measures the centroid of the registers, clock
gates and SRAMs on core_clk, and before RTL freeze the pin was put over it
(P5, History). On release 1.6's netlist place.log reads ``core_clk sinks:
11927, centroid x 1228.1 um``, so the pin now stands 39 um east of the
centroid. We left it there, because the core tree meets its limits of
3.5 ns insertion and 0.6 ns skew with the pin in place. For this placement
the tree's express window was widened from 0.25 to 0.45 ns
(flow/backend.mk), and the eco stage's extraction gives 2.906 to 3.339 ns
and a skew of 0.433 ns at ss (eco.log).

Power grid
----------

The grid has met1 rails along the rows, met4 straps across them and met5
straps over everything. The met5 straps are the block's supply pins.
Signals keep to met1 to met4.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
   * - met1 rails
     - 0.48
     - row
     - row
   * - met4, vertical
     - 1.6
     - 54.28
     - 13.57
   * - met5, horizontal
     - 3.2
     - 40.8
     - 13.6

The pitch is that of one VDD and one VSS strap. met4 is a signal layer, so
its straps are sparse: the pair takes about 6 of the 59 met4 tracks in a
pitch. met5 carries no signals and is wide and dense. Every SRAM has vccd1
and vssd1 each on two met4 columns near its sides (in the 512x32 macro
vccd1 at 4.76 to 6.50 um and 676.60 to 678.34 um, vssd1 at 1.36 to 3.10 um
and 680.00 to 681.74 um). The met5 straps run over the macros, and a macro
grid puts met4 to met5 vias wherever a strap crosses a column of its own
net, so each bank is reached by nine or ten straps of each net, each at
both of its columns. The check of the power grid in place.log finds every
shape of VDD and VSS connected.

met5 is the top metal, so the chip feeds the block only where its own met5
straps or ring meet the block's straps, and those run east to west over the
whole core. They can therefore be joined only at their ends, on the west
and east core edges (x = 10.12 and 3249.90 um). Along the north and south
edges a chip strap would run beside a single block strap. The sign-off
configuration feeds every met5 strap at both ends, on a 3.2 um square at
the end of the strap:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap (y, um)
     - Feed points
   * - VDD
     - 52
     - 44.88
     - 104
   * - VSS
     - 53
     - 24.48
     - 106

Sign-off judges the static drop at the workload's power against a limit of
2.5 % per rail. In RL3, on release 1.1's layout, the block drew 156.1 mW
at tt_025C_1v80, 97.5 mW of it in the SRAMs, and the drop was 6.13 mV
(0.341 %) on VDD and 6.09 mV (0.339 %) on VSS. The worst point is under
engine B's bank 2 (Integration notes, Power), near the middle of the core
width and so farthest along met5 from both feeds. The grid keeps about
seven times the margin, so the straps are left as they are.

Taps
----

Taps are placed at a distance of 14 um: a sky130_fd_sc_hd__tapvpwrvgnd_1
stands every 27.6 um along each row, and the rows alternate by 13.8 um, so
every cell lies within 14 um of a tap along both of its wells. A
sky130_fd_sc_hd__decap_3 ends every row and every row piece cut by a macro.
The 791 rows are cut into 2,362 pieces, and floorplan.def holds 55,723 taps
and 4,724 endcaps, which take 87,453 um2.

Scan
----

Every flop is swapped for the mux-D scan flop of the same function and
drive (sdfrtp for dfrtp, sedfxtp for edfxtp and so on) after the floorplan,
and its scan enable joins ``scan_en``. The floorplan swaps 15,862 flops.
After the first global placement the chains are stitched by place:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 7
     - core_clk
     - 1,485 or 1,486 each
   * - 8 to 11
     - rclk0 to rclk3
     - 963 each
   * - 12
     - pclk
     - 129

The core_clk registers are cut into eight stripes of equal count from west
to east. Each chain runs up the western half of its region and down the
eastern half in bands of 20 um, so it starts and ends at the south edge,
and its scan pins move to its two ends. A register that takes its data
from another clock or from a tie (a synchronizer's first stage), has
another clock's register within a few cells of its D pin, or sits under an
instance named ``*sync*``, never opens or ends a chain. Such runs are moved
to the middle of their chain, and the last flop of a chain is one with a
reset. The tie that holds each ``scan_out`` low in the RTL is cut, and the
chain end drives the port through an AND with ``scan_en`` and the port's
buffer, so the port stays low outside shift. ``scan_en`` gets a buffer
tree in design repair (946 nets, fanout at most 63).

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the routed
layout (build/xcor/eco.def), and ``make check-floorplan-place`` on the
placement. A register without scan fails the check unless
flow/scan_exceptions.tcl lists it, with its reason, from a release on. The
list is empty, since every register of release 1.6 is a scan flop on a
chain, ``reload_pending`` among them. Both targets print:

.. code-block:: text

   PASS scan_chains: 13 chains of 1485 1485 1485 1485 1485 1485 1485 1486 963 963 963 963 129 flops, one clock each; faults:
   PASS scan_coverage: 15862 scan flops on chains, 0 off every chain, 0 registers without scan (0 listed for release 1.6); not listed: ; listed but absent:

Placement
---------

The placement is a first global placement at a density of 0.40, the clock
centroid and the stitching, a timing-driven incremental global placement,
a buffer on every switching port, design repair and legalization. On 8
threads the two global placements took 14 s and 28 s, and repair and
legalization 3 s together. Besides the 359 port buffers, repair resized
137 cells and added 273 buffers.

At ss_100C_1v60 with ideal clocks, the SDC's derates and uncertainty, and
the scan flops and clock gates in, the worst setup slack after placement is
-0.213 ns and the total negative slack -3.309 ns (place.log). The worst
paths run inside the correlator, and the worst outside it in the merger
(reports/place_setup.rpt):

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_corr.c1_lane[0]``
     - ``u_corr.peer_a[2]``
     - -0.213
   * - ``u_corr.c1_lane[0]``
     - ``u_corr.peer_b[29]``
     - -0.213
   * - ``u_corr.c1_lane[0]``
     - ``u_corr.peer_a[12]``
     - -0.209
   * - ``u_merge.gen_lane[1].u_queue.read_pointer[0]``
     - ``u_merge.loss_pending``
     - -0.148

The first paths pass 45 cells between the registers. After the clock tree
and its setup repair the worst slack is +1.624 ns (cts.log), and the eco
stage's extraction of the routed layout gives +1.227 ns for setup and
+0.028 ns for hold (eco.log).

Spare cells
-----------

The eco stage places spare cells into the finished layout, so that a later
fix can be made in the metal layers alone. After the stage's clock balance
and timing repair, flow/spares.tcl puts them into free sites only, where
fill cells stood, and no other cell moves. Each group is one tie cell and
seven gates:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Width (um)
     - Use
   * - ``conb_1``
     - 1.38
     - ties every input of the group low
   * - ``inv_2``
     - 1.38
     - inverter
   * - ``nand2_2``, ``nor2_2``
     - 2.30 each
     - two-input NAND and NOR
   * - ``a21oi_2``, ``o21ai_2``
     - 3.22 each
     - AOI21 and OAI21
   * - ``mux2_2``
     - 4.14
     - two-input multiplexer
   * - ``buf_4``
     - 2.76
     - buffer

A group takes 20.70 um of one row (56.3 um2) plus the tie cell's padding.
Outputs are left open, and every cell is marked do-not-touch so that no
repair uses or removes it. The groups are spread over the registers of each
unit, in proportion to the unit's register count and at least two to a
unit, and each group goes into the free row segment nearest to its point.
The minimum of two lifts the 48 groups set in flow/release.mk to 50. A
group whose segment lies in a lane region joins that region's group.
Flip-flops are left out, because a spare flop would either join a clock
tree or have its clock pin tied, which leaves an unclocked register in
every timing check. Release 1.2's ECO placed 54 groups by the same rule
into release 1.1's layout.

The 50 groups hold 400 cells, about 0.7 % of the placed cells and 2,815 um2
(0.4 % of the cell area). Their places, in um, from eco.log:

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Unit
     - Groups
     - x
     - y
     - In a lane region
   * - ``u_lane0``
     - 4
     - 56 to 565
     - 1667 to 1890
     - 3
   * - ``u_lane1``
     - 4
     - 99 to 403
     - 1349 to 1390
     - 3
   * - ``u_lane2``
     - 4
     - 38 to 483
     - 813 to 938
     - 2
   * - ``u_lane3``
     - 4
     - 162 to 411
     - 22 to 511
     - 3
   * - ``u_parser0`` to ``u_parser3``
     - 2 each
     - 720 to 1542
     - 397 to 1632
     - 0
   * - ``u_time``
     - 2
     - 318 to 513
     - 1123 to 1194
     - 0
   * - ``u_corr``
     - 3
     - 1171 to 1203
     - 1017 to 1499
     - 0
   * - ``u_merge``
     - 11
     - 674 to 3195
     - 906 to 1360
     - 0
   * - ``u_regs``
     - 2
     - 1051 to 1073
     - 1773 to 1915
     - 0
   * - ``u_ctx_a``
     - 4
     - 1460 to 2633
     - 1591 to 1627
     - 0
   * - ``u_ctx_b``
     - 4
     - 1599 to 1990
     - 522 to 1300
     - 0

None lies over a macro or its halo, since free sites exist only in rows.
The merger's count follows its record queue and its per-lane descriptor
queues, which hold nearly a quarter of the registers.

Open points
-----------

Closed since the runs before RTL freeze:

- Renewal on release 1.6's netlist. The outline stayed as frozen, and on
  release 1.6's netlist it gives 48.81 % at the floorplan (floorplan.log).
  The engine rows are built at 74.56, 619.66, 1144.06 and 1689.16 um with a
  north channel of 56.70 um, and the core_clk pin stays at 1267.07 um
  (Pins). ``make check-floorplan`` on the routed layout and ``make
  check-floorplan-place`` on place.def both end with
  ``18 passed, 0 failed``.
- Global-route overflow. Release 1.6's route stage ends with 0 tracks of
  overflow before and after repair and no router violation (route.log),
  and the eco stage's routes end with no router or antenna violation
  (eco.log).

Still open:

- Current density is not judged by sign-off, and it was last read on run
  SO4's layout, before the change of review case S1 (at most 3.9 mA in a
  met5 strap against 32 mA, 4.5 mA in a met4 strap against 10.9 mA, and
  1.84 mA a cut against 2.49 mA in a via4 array of engine A's bank 1). It
  has not been read on release 1.6.
- No gate of the spare groups is wired into a fix yet, so the wiring room
  round a group's gates on this layout is not known.

History
-------

Runs P1 to P9 set the floorplan before RTL freeze, on earlier netlists of
the block. P5 used a stand-in netlist of the RTL of 21 December (35,867
cells, 15,095 registers), and P6 to P9 the synthesis netlist of that time
(35,998 cells). A trial global route of each placed run (``make -f
tools/pnr.mk -f flow/flow.mk groute-trial``, with capacity cut by 0.45 on
met1, 0.35 on met2 and 0.1 on met3 and met4) judged the channels, and
runs/route_overflow.rst records P6 to P9. The slacks are at ss after
placement with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Change
     - Result
   * - P1
     - Die 3174.46 x 2116.16 um
     - Utilization 50.50 %, which set the die of P2
   * - P2
     - Die 3260.02 x 2173.28 um, read channels 115 um, south channel
       70 um, street open to the placer
     - Overflow 1,487 tracks, 6,134 at a density of 0.4 (P2b)
   * - P3
     - Soft blockage over the street
     - Overflow 247 tracks
   * - P4
     - Read channels 130 um, south channel 62 um
     - Overflow 53 tracks, slack +0.350 ns. Lane regions 400 um wide
       (P4b) gave -0.311 ns and were dropped
   * - P5
     - core_clk pin over P4's sink centroid (1266.8 um)
     - Overflow 27 tracks, slack +0.152 ns
   * - P6
     - P5 on the synthesis netlist
     - Overflow 33 tracks, slack +0.018 ns
   * - P7
     - Lane gates in the lane groups, mouth and correlator corner
       blockages
     - Overflow 25 tracks, slack +1.062 ns
   * - P8
     - Macro sides on the 6.9 um grid, density 0.45
     - Overflow 15 tracks, slack +0.459 ns
   * - P9
     - Density 0.40, the floorplan settings release 1.6 still uses
     - Overflow 5 tracks, slack +0.661 ns. Read channels of 137 um (P9b)
       gave 6 tracks and were dropped

P2b overflowed because the logic spread into the open street, and 0.40
helped only once the street and the mouths were blocked. P9's five tracks
lay one to a tile in engine A's read channel and at the correlator's
north-east corner. The first detailed route (R1), with cuts of 0.20, 0.10
and 0.05, had no overflow, so they came from the trial's stricter cuts.
The trial was not run on release 1.6.
