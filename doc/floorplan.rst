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

Runs
----

Every figure in this note comes from one of these runs. All of them used
the netlist of the synthesis script on the RTL of 21 December (sha256
``e03a5ac00a21``, 35,867 cells, 15,095 registers) and
``constraints/xcor_func.sdc`` (``a2be3236f4a0``). The RTL was still moving,
so the figures have to be renewed on the frozen netlist (see Open points).
P6 to P9 used the synthesis netlist ``build/xcor/synth/xcor.v`` (sha256
``5f12ec814cd1``, 35,998 cells) and the SDC ``87ed0fe0066c``, and
``runs/route_overflow.rst`` records them. Figures not marked P6 to P9 are
from P5.
``make picture`` draws the placed design with its cell density
(``flow/picture.tcl``). The routed layout is ``runs/xcor_layout.png`` and the
wire-demand map of the routed design ``runs/route_congestion.png``.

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
     - Global route overflow 1,487 tracks
   * - P2b
     - P2 at a placement density of 0.4
     - Overflow 6,134 tracks
   * - P3
     - P2 with a soft blockage over the street
     - Overflow 247 tracks
   * - P4
     - Read channels 130 um, south channel 62 um
     - Overflow 53 tracks, worst setup slack +0.350 ns
   * - P4b
     - P4 with lane regions 400 um wide
     - Overflow 52 tracks, worst setup slack -0.311 ns (dropped)
   * - P5
     - P4 with the core_clk pin over the sink centroid of P4
     - Overflow 27 tracks, worst setup slack +0.152 ns
   * - P6
     - P5 on the synthesis netlist
     - Overflow 33 tracks, worst setup slack +0.018 ns
   * - P7
     - Lane gates in the lane groups, channel mouth and correlator corner
       blockages
     - Overflow 25 tracks, worst setup slack +1.062 ns
   * - P8
     - Macro sides on the 6.9 um grid, placement density 0.45
     - Overflow 15 tracks, worst setup slack +0.459 ns
   * - P9
     - P8 at a placement density of 0.40
     - The state in ``flow/config.mk``: overflow 5 tracks, worst setup
       slack +0.661 ns

Die and core
------------

Utilization is the area of the standard cells, taps, endcaps and macros
over the core area, taken on the scan-inserted netlist at the floorplan,
before any repair. The target is 48 %, so the block has room for the clock
tree, repair and hold buffers. The floorplan step prints the die that meets
the target. Taps grow with the core, so their share of the free rows is
held constant in that sum, and the die is solved for a width of 1.5 times
its height with the core margins fixed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (run P5)
     - Value
     - Unit
   * - Standard cells, scan flops included
     - 596,715
     - um2
   * - Taps and endcaps
     - 87,642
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
     - 47.95
     - %

The core margins are 10.12 um (22 sites) at the sides and 10.88 um (four
rows) at the top and bottom, so no area is lost to snapping. The die ratio
is 1.50001. The cell area is a third above the 0.45 mm2 first estimated,
because 42 % of the cells are registers and the scan twins add about
6.3 um2 to each, and the die grew from the estimated 3.12 x 2.08 mm
accordingly.

Bands and macros
----------------

Distances are from the die origin (run P9). The lower pair of each engine is R0 and
the upper pair MX, so the read port (``dout1``, top edge) of all four banks
faces the engine's middle channel, where stages E1 to E3 are placed. The
correlator banks are stacked the same way. Write ports (left and bottom
edges) are reached round the outer edges of the macros.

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

- West band, 650 um. The registers of each rclk domain are held in a
  region of the western 300 um of their quarter of the core height, lane 0
  to the north, beside their pins. The gates that read two or more signals
  of a region's group, or drive nothing but the group, join it (620 to 622
  a lane in P9): the write-side logic and the read mux of the sixteen
  slots. The placer keeps every other cell out of a region, so with the
  registers alone the slot bits (864 wires a lane) all crossed the region's
  east edge. Now only the mux outputs do. The rest of the lanes' core sides
  and the parsers settle east of the regions.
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
  part of its tracks, and the correlator's corner tile (capacity 9) and
  the tiles beside the engines' west edge overflowed in P6.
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

   * - Channel (run P9)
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
read channels keep their logic. Three more soft blockages were added in P7:

- the west mouths of the street and of both read channels, 30 um deep on
  each side of the engines' west edge, because the centre band's logic and
  the read stages crowded the wires entering there,
- a band 24 um wide along the east edge of the upper correlator bank and
  the east 96 um of its top edge, where the compare results turn north.

A trial global route of each placed run
(met1 to met4 with capacity cut by 0.45 on met1, 0.35 on met2 and 0.1 on
met3 and met4) judged the channels:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Share of die over capacity
     - Tightest spot
   * - P2
     - 1,487
     - 0.3 %
     - 114 %, west mouth of the street
   * - P3
     - 247
     - 0.0 %
     - 99 %, west mouth of engine A's read channel
   * - P4
     - 53
     - 0.0 %
     - 98 %, lane region edges and channel mouths
   * - P5
     - 27
     - 0.0 %
     - 99 %, west mouth of the street
   * - P6
     - 33
     - 0.0 %
     - 97 %, west mouth of the street
   * - P7
     - 25
     - 0.0 %
     - 104 %, centre band
   * - P8
     - 15
     - 0.0 %
     - 94 %, north-east corner of the correlator
   * - P9
     - 5
     - 0.0 %
     - 95 %, centre band west of the correlator

A lower placement density made it worse in P2b (6,134 tracks), because the
logic then spread into the open street. With the street and the mouths
blocked, the density of 0.40 in P9 took the overflow from 15 to 5 tracks.
The trial is ``make -f tools/pnr.mk -f flow/flow.mk groute-trial``
(``flow/groute_trial.tcl``). The overflow left in P9 is one track in each
of five tiles: three in engine A's read channel (x = 1752 and 1835 um,
beside met4 straps, whose via stacks to the rails take tracks) and two at
the north-east corner of the upper correlator bank. Wider read channels
(137 um, P9b) cleared engine A's channel but left a north channel of 36 um
and 6 tracks at the correlator corner, so they were dropped.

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
     - x = 1267 um, over the centroid of its 11,168 sinks
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Scan pins at the ends of their chains

The first global placement of each run measures the centroid of the
registers, clock gates and SRAMs on core_clk. P4 put it at 1266.8 um and
P5, with the pin moved there, at 1268.7 um.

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
pitch. met5 carries no signals and is wide and dense. Every SRAM has its
vccd1 and vssd1 on two met4 columns (4.76 to 6.50 um and 676.60 to
678.34 um in the 512x32 macro). The met5 straps run over the macros, and a
macro grid puts met4 to met5 vias wherever a strap crosses a column of its
own net, so each 512x32 bank is reached by about five straps of each net,
each at both columns. The check of the power grid finds every shape of VDD
and VSS connected.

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

The static drop is judged by sign-off at the workload's power (155.7 mW
at tt_025C_1v80, 97.5 mW of it in the SRAMs) against a limit of 2.5 % per
rail. On the SO4 layout, whose grid the committed flow still builds:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - Whole length of every met5 strap
     - 1.03 mV (0.06 %)
     - 1.03 mV (0.06 %)
   * - Both ends of every met5 strap
     - 6.41 mV (0.36 %)
     - 6.37 mV (0.35 %)

The worst point is under engine B's bank 2 (2052.75, 827.93 um), near the
middle of the core width and so farthest along met5 from both feeds. The
grid keeps about seven times the margin, so the straps are left as they
are. Current density is not judged by sign-off. From its current files, we
read at most 3.9 mA in a met5 strap (limit 10.17 mA/um, so 32 mA for
3.2 um), 4.5 mA in a met4 strap (10.9 mA for 1.6 um) and 3.7 mA through
the two-cut via4 array on the vccd1 column of engine A's bank 1 at
(3154.57, 1350.48 um), 1.84 mA a cut against 2.49 mA.

Taps
----

Taps are placed at a distance of 14 um: in P5 a
sky130_fd_sc_hd__tapvpwrvgnd_1 stands every 27.6 um along each row, and the
rows alternate by 13.8 um, so every cell lies within 14 um of a tap along
both of its wells. A sky130_fd_sc_hd__decap_3 ends every row and every row
piece cut by a macro (55,874 taps and their endcaps take 87,642 um2).

Scan
----

Every flop is swapped for the mux-D scan flop of the same function and
drive (sdfrtp for dfrtp, sedfxtp for edfxtp and so on) after the floorplan,
and its scan enable joins ``scan_en``. After the first global placement the
chains are stitched by place:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (run P5)
   * - 0 to 7
     - core_clk
     - 1,389 or 1,390 each
   * - 8 to 11
     - rclk0 to rclk3
     - 963 each
   * - 12
     - pclk
     - 124

The core_clk registers are cut into eight stripes of equal count from west
to east. Each chain runs up the western half of its region and down the
eastern half in bands of 20 um, so it starts and ends at the south edge,
and its scan pins move to its two ends. The tie that holds each
``scan_out`` low in the RTL is cut and the chain end drives the port
through the port's buffer. A register that takes its data from another
clock or from a tie (a synchronizer's first stage), or that sits under an
instance named ``*sync*``, never opens or ends a chain; such runs are moved
to the middle of their chain. ``scan_en`` gets a buffer tree in design
repair (815 nets, fanout at most 58 in P5).

Placement
---------

The placement is a first global placement at a density of 0.40, the clock
centroid and the stitching, a timing-driven incremental global placement,
design repair and legalization. Run times in P5 on 8 threads were 5 s,
15 s, 2 s and 1 s, about 40 s for the floorplan and placement together.
Repair resized 176 cells and added 438 buffers.

At ss_100C_1v60 with ideal clocks, the SDC's derates and uncertainty, and
the scan flops and clock gates in, the worst setup slack of P5 is
+0.152 ns and the total negative slack 0. The worst paths end in the
parsers' CRC terms and the record queue count:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_lane0.u_read.word[65]``
     - ``u_parser0.held_term[18]``
     - +0.152
   * - ``u_lane0.u_read.word[65]``
     - ``u_parser0.held_term[7]``
     - +0.168
   * - ``u_merge.gen_lane[3].u_queue.read_pointer[1]``
     - ``u_merge.u_records.count[2]``
     - +0.213
   * - ``u_lane0.u_read.cut``
     - ``u_parser0.desc_fields[83]``
     - +0.448

The CRC path has 14 levels of XOR after the lane's release register. It
will lose slack to the clock tree.

On the synthesis netlist the worst setup slack after placement is +0.018 ns
in P6 and +0.661 ns in P9 (+0.602 ns on the trial's global routes). Repair
added 347 buffers in P9.

Spare cells
-----------

Release 1.2 places spare cells into release 1.1's layout, so that a later
fix can be made in the metal layers alone. The ECO script (eco/1.2-eof-decode)
puts them into free sites only, where fill cells stood, and no cell of
release 1.1 moves. Each group is one tie cell and seven gates:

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
Groups of a lane whose segment lies in the lane's region join its group.
Flip-flops are left out, since the clock trees are frozen and a spare flop
would either join a tree or have its clock pin tied, which leaves an
unclocked register in every timing check. A tied-off flop was not tried
against sign-off's checks.

The 54 groups hold 432 cells, about 0.8% of the placed cells and 3,040 um2
(0.4% of the cell area). Their places, in um, from the patch stage's log
of run RL4:

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 24 20

   * - Unit
     - Groups
     - x
     - y
     - In a lane region
   * - ``u_lane0``
     - 5
     - 12 to 535
     - 1640 to 1901
     - 3
   * - ``u_lane1``
     - 5
     - 71 to 430
     - 1341 to 1395
     - 4
   * - ``u_lane2``
     - 5
     - 154 to 369
     - 672 to 1058
     - 4
   * - ``u_lane3``
     - 5
     - 164 to 458
     - 44 to 639
     - 3
   * - ``u_parser0`` to ``u_parser3``
     - 2 each
     - 673 to 1461
     - 509 to 1605
     - 0
   * - ``u_time``
     - 2
     - 320 to 535
     - 536 to 1227
     - 0
   * - ``u_corr``
     - 3
     - 1065 to 1170
     - 1074 to 1341
     - 0
   * - ``u_merge``
     - 11
     - 742 to 3186
     - 1104 to 1452
     - 0
   * - ``u_regs``
     - 2
     - 937 to 963
     - 1746 to 1926
     - 0
   * - ``u_ctx_a``
     - 4
     - 1474 to 2605
     - 1523 to 1640
     - 0
   * - ``u_ctx_b``
     - 4
     - 1641 to 2017
     - 506 to 1200
     - 0

None lies over a macro or its halo, since free sites exist only in rows.
The merger's count follows its record queue and its per-lane descriptor
queues, which hold a fifth of the registers.

Open points
-----------

- All figures are from an RTL that was still changing. The die, the
  core_clk pin and the engine rows must be renewed on the frozen netlist,
  and ``scripts/check_floorplan.tcl`` fails when the utilization has moved
  by more than a point.
- Global routing still overflows by 5 tracks in P9, in engine A's read
  channel and at the correlator's north-east corner. Overflow must be zero
  before the engine groups are accepted.
