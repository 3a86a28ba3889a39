Integration notes
=================

``xcor`` is handed to top-level integration as one hard block. These notes
say what the views are, how the block is clocked, powered and reset at the
top, and what the top must keep to. The ports and registers are in
doc/interface.rst, and the floorplan in doc/floorplan.rst.

Views
-----

``make views`` writes the views into build/xcor/views/ from the final
database, and the GDS is build/xcor/final/xcor.gds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - final/xcor.gds
     - Merged with the kit's cells and SRAMs, pins on datatype 20 as well
   * - Abstract
     - views/xcor.lef
     - Every layer the block uses is one obstruction over the whole block
   * - Netlist
     - views/xcor.v
     - Flat, scan chains stitched, without supply pins
   * - Timing models
     - views/xcor_ss_100C_1v60.lib, views/xcor_ff_n40C_1v95.lib
     - Each written in a session with one corner loaded
   * - Parasitics
     - views/xcor_ss_100C_1v60.spef, views/xcor_ff_n40C_1v95.spef
     - Maximum and minimum RC rules of sky130A
   * - Constraints
     - views/xcor_func.sdc, views/xcor_shift.sdc
     - Written from constraints/, with the clock tree built

The timing models leave out exceptions that name ``-through`` or ``-to``
points inside the block, so a crossing path can look tighter in the model
than it is. Paths through the SRAMs rest on their typical-only views with a
10% derate, and are estimates.

Clocks and ports
----------------

- ``core_clk`` enters at the north edge and drives the block's own trunk.
  The block's core insertion is 2.5 to 3.3 ns at ss, so the top balances its
  core_clk sinks against that.
- ``rclk0`` to ``rclk3`` come from the PHY CDRs at the west edge, each beside
  its lane's data pins. Lane inputs are timed against the lane's own clock
  at the pin (1.0 ns minimum and 7.5 ns maximum input delay), so the PHY's
  forwarded clock and data must reach the pins together.
- ``trace_*`` and ``apb_*`` are timed from the mean clock arrival at their
  registers (5.6 ns and 10 ns port budgets).
- Every port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 5 fF in
  the constraints.
- ``scan_en`` and ``test_mode`` are 0 in the functional mode. In shift both
  are 1 and every clock runs at 40 ns.

Resets
------

The six resets (``rst_core_n``, ``rst_pclk_n``, ``rst_rclk0_n`` to
``rst_rclk3_n``) are asynchronous and active low. Each is released through a
synchronizer in its own domain, and each may be asserted alone. A reset
pulse should last at least two periods of the slowest clock that sees it
(40 ns), so that the other domain of a lane buffer or of the register
handshake sees it too.

Power
-----

The block's supply pins are the met5 straps of VDD and VSS. The top grid
must join every strap. At the workload of the bench and the SRAM powers of
the specification (6 mW for each 512x32 and 4 mW for each 256x32), the block
draws about 153 mW at the typical corner. The 2.5% static drop is the block's
own, fed at its met5 pins; at the top the drop of the top grid adds to it, so
the top's share of the chip budget must leave the block's figure in runs/.

Routing
-------

The block uses met1 to met4 for signals and met4 and met5 for its grid. Its
abstract blocks every one of those layers over the whole block, so the top
routes round it and joins the supply on the met5 pins.
