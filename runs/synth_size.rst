First syntheses and the lane buffer depth
=========================================

We synthesized the full RTL at commit d090e7a (all units, design.json as
committed there) against constraints/xcor_func.sdc at ss_100C_1v60, with every
register kept under its RTL name. The plan puts the block at about 36,000
cells and lets ``LANE_BUFFER_DEPTH`` trim it by about 420 cells a step, within
12 to 24. The other depths were built from a scratch copy of rtl/xcor_pkg.sv
with only that value changed.

Cell counts
-----------

Logic cells are all cells less buffers and tie cells. They include the 103
instantiated clock gates and the 10 SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``LANE_BUFFER_DEPTH``
     - Cells
     - Buffers and ties
     - Logic cells
     - Registers
   * - 12
     - 34,505
     - 15
     - 34,490
     - 14,231
   * - 16
     - 36,008
     - 15
     - 35,993
     - 15,095
   * - 20
     - 37,813
     - 15
     - 37,798
     - 15,999
   * - 24
     - 39,709
     - 15
     - 39,694
     - 16,863

From 16 to 20 the logic count rises by 1,805 cells, 451 a step, of which 216
are the buffer's flops (4 lanes of 54 bits) and the rest its read multiplexer.
The slope grows with depth (376 a step from 12 to 16, 474 from 20 to 24),
since the multiplexer widens with the entry count. Depth 16 comes nearest
36,000, 7 cells short, so ``LANE_BUFFER_DEPTH`` stays at 16.

The netlist is flat, so synthesis gives no count per unit. By instance
name, the flops and clock gates split as follows at depth 16; the 20,800
combinational cells carry no unit name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - SRAMs
   * - ``u_lane0`` .. ``3`` (each)
     - 1,462
     - 16
     - 0
   * - ``u_parser0`` .. ``3`` (each)
     - 503
     - 0
     - 0
   * - ``u_ctx_a``, ``u_ctx_b`` (each)
     - 1,209
     - 5
     - 4
   * - ``u_corr``
     - 789
     - 5
     - 2
   * - ``u_merge``
     - 3,422
     - 24
     - 0
   * - ``u_regs``
     - 506
     - 0
     - 0
   * - ``u_time``
     - 96
     - 0
     - 0
   * - ``u_rst_core``, ``u_rst_pclk``
     - 4
     - 0
     - 0

``u_time`` keeps its four Gray copies (64 flops) apart, as required. Bits
47:32 of ``now`` are read nowhere and have no flop.

Timing at the end of synthesis
------------------------------

The estimate of synthesis, which counts the buffers that layout will add,
meets 12.549 ns with 5 ps to spare. The latest path runs in the correlator
from ``u_corr.from_h2`` to ``u_corr.e3_entry[63]``, through a chain of full
adders. A plain timing of the netlist with ideal clocks and no wires
(OpenSTA, ss_100C_1v60, func) still shows the high-fanout nets unbuffered:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ns)
   * - core_clk
     - ``u_merge.trace_tdata[0]``, enable pin (128 loads)
     - -6.51
   * - rclk0, 2, 3
     - ``u_laneN.u_write.g_slot[0].slot_entry[0]``
     - 1.70
   * - rclk1
     - ``u_lane1.u_write.g_slot[0].slot_entry[0]``
     - 0.73
   * - pclk
     - ``u_regs.apb_prdata[4]``
     - 4.33
   * - path delay (crossings)
     - ``u_lane0.u_core_seen.stage[0]``
     - -46.11
   * - recovery
     - ``u_corr.result[1]``
     - -64.88

The last two and the core_clk miss come from the synchronized core reset and
the trace enable, which each drive thousands or hundreds of pins with no
buffer yet; layout repair has to build those trees before the figures mean
anything. The rclk paths end at the buffer entries behind the timestamp's
Gray-to-binary decode, a 15-deep XOR chain.

Not checked
-----------

- Counts after layout, which adds the clock tree, repair buffers and scan.
- Whether depth 16 also meets the lane buffer budget; that is derived in the
  specification, not here.
