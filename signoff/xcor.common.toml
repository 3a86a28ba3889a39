# The layout is made with run-time copies of the SRAM LEFs that give each
# input pin a gate area, so antenna rules are checked on the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/xcor/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/xcor/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

# PORT BUDGETS IN SHIFT
# The specification gives port budgets for the functional mode only. In shift
# the functional ports keep their functional delays, and the scan ports get a
# shift budget of 10 ns against the chain's own clock (4 ns in func).
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [1.0, 7.5]

[[timing.port]]
name = "trace_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
# The chip's pad ring and neighbouring blocks are not chosen yet; every port
# is driven by a buf_4 and loaded with 5 fF, as the SDC of each mode sets.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and the chains stitched in the layout flow; the RTL ties scan_out low"

# SRAM PINS
[[timing.macro_pin]]
name = ["u_ctx_a.u_bank*.u_macro/addr0*", "u_ctx_a.u_bank*.u_macro/addr1*", "u_ctx_a.u_bank*.u_macro/wmask0*",
        "u_ctx_b.u_bank*.u_macro/addr0*", "u_ctx_b.u_bank*.u_macro/addr1*", "u_ctx_b.u_bank*.u_macro/wmask0*",
        "u_corr.u_bank*.u_macro/addr0*", "u_corr.u_bank*.u_macro/addr1*", "u_corr.u_bank*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive; the SDC holds these pins to 1.5 ns"

# CROSSINGS
# Every crossing is a two-flop synchronizer, a Gray bus, a reset synchronizer
# or a bus qualified by one of them (Changdel-XCOR specification, Clocks).
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage"]
reason = "core reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pclk_n"]
to = ["u_rst_pclk.stage"]
reason = "APB reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rclk*_n"]
to = ["u_lane*.u_rst_lane.stage"]
reason = "lane reset ports, each released through a synchronizer in its own rclk"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]", "u_lane*.u_core_seen.stage", "u_regs.pclk_reset_flag", "u_regs.u_core.core_reset_flag"]
reason = "one domain's reset state seen by the other through a two-flop synchronizer and used there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_write.write_gray", "u_lane*.u_read.read_gray", "u_time.lane_time_gray"]
reason = "Gray-coded write pointer, read pointer and timebase copy of each lane, one bit changing a step, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control", "u_regs.req_toggle", "u_regs.u_core.ack_toggle", "u_regs.u_core.core_ready"]
reason = "lane enables, handshake toggles and the ready flag, single bits through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_wdata", "u_regs.req_write", "u_regs.req_addr", "u_regs.req_load"]
reason = "APB request, sampled by the core only after its synchronized request toggle changes; it has no reset and changes only at a launch or after the core's answer, so neither reset changes it (Changdel-XCOR specification, Registers and handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.resp_ok", "u_regs.u_core.resp_data", "u_regs.u_core.resp_tag"]
reason = "APB response, sampled by pclk only after its synchronized acknowledge changes; it has no reset and changes only when the core serves a request, so neither reset changes it, and its tag tells pclk an acknowledge that a core reset dropped (Changdel-XCOR specification, Registers and handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_write.g_slot[*].slot_entry"]
reason = "lane buffer words, read only once the synchronized Gray write pointer shows them written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata*"]
reason = "byte-address bits 1:0 are ignored and the unused upper bits of every register ignore writes (doc/interface.rst, Registers)"

# POWER FEED
# The chip's met5 straps meet the block's horizontal met5 straps at their
# ends, on the west and east core edges (x 10.12 and 3249.90 um), so every
# strap is fed there, 1.6 um in from each end. Each net has a strap every
# 40.8 um, VSS from y 24.48 um and VDD from 44.88 um (doc/floorplan.rst,
# Power grid).
[power]
sources.VDD = [
  ["met5", 11.72, 44.88], ["met5", 3248.30, 44.88],
  ["met5", 11.72, 85.68], ["met5", 3248.30, 85.68],
  ["met5", 11.72, 126.48], ["met5", 3248.30, 126.48],
  ["met5", 11.72, 167.28], ["met5", 3248.30, 167.28],
  ["met5", 11.72, 208.08], ["met5", 3248.30, 208.08],
  ["met5", 11.72, 248.88], ["met5", 3248.30, 248.88],
  ["met5", 11.72, 289.68], ["met5", 3248.30, 289.68],
  ["met5", 11.72, 330.48], ["met5", 3248.30, 330.48],
  ["met5", 11.72, 371.28], ["met5", 3248.30, 371.28],
  ["met5", 11.72, 412.08], ["met5", 3248.30, 412.08],
  ["met5", 11.72, 452.88], ["met5", 3248.30, 452.88],
  ["met5", 11.72, 493.68], ["met5", 3248.30, 493.68],
  ["met5", 11.72, 534.48], ["met5", 3248.30, 534.48],
  ["met5", 11.72, 575.28], ["met5", 3248.30, 575.28],
  ["met5", 11.72, 616.08], ["met5", 3248.30, 616.08],
  ["met5", 11.72, 656.88], ["met5", 3248.30, 656.88],
  ["met5", 11.72, 697.68], ["met5", 3248.30, 697.68],
  ["met5", 11.72, 738.48], ["met5", 3248.30, 738.48],
  ["met5", 11.72, 779.28], ["met5", 3248.30, 779.28],
  ["met5", 11.72, 820.08], ["met5", 3248.30, 820.08],
  ["met5", 11.72, 860.88], ["met5", 3248.30, 860.88],
  ["met5", 11.72, 901.68], ["met5", 3248.30, 901.68],
  ["met5", 11.72, 942.48], ["met5", 3248.30, 942.48],
  ["met5", 11.72, 983.28], ["met5", 3248.30, 983.28],
  ["met5", 11.72, 1024.08], ["met5", 3248.30, 1024.08],
  ["met5", 11.72, 1064.88], ["met5", 3248.30, 1064.88],
  ["met5", 11.72, 1105.68], ["met5", 3248.30, 1105.68],
  ["met5", 11.72, 1146.48], ["met5", 3248.30, 1146.48],
  ["met5", 11.72, 1187.28], ["met5", 3248.30, 1187.28],
  ["met5", 11.72, 1228.08], ["met5", 3248.30, 1228.08],
  ["met5", 11.72, 1268.88], ["met5", 3248.30, 1268.88],
  ["met5", 11.72, 1309.68], ["met5", 3248.30, 1309.68],
  ["met5", 11.72, 1350.48], ["met5", 3248.30, 1350.48],
  ["met5", 11.72, 1391.28], ["met5", 3248.30, 1391.28],
  ["met5", 11.72, 1432.08], ["met5", 3248.30, 1432.08],
  ["met5", 11.72, 1472.88], ["met5", 3248.30, 1472.88],
  ["met5", 11.72, 1513.68], ["met5", 3248.30, 1513.68],
  ["met5", 11.72, 1554.48], ["met5", 3248.30, 1554.48],
  ["met5", 11.72, 1595.28], ["met5", 3248.30, 1595.28],
  ["met5", 11.72, 1636.08], ["met5", 3248.30, 1636.08],
  ["met5", 11.72, 1676.88], ["met5", 3248.30, 1676.88],
  ["met5", 11.72, 1717.68], ["met5", 3248.30, 1717.68],
  ["met5", 11.72, 1758.48], ["met5", 3248.30, 1758.48],
  ["met5", 11.72, 1799.28], ["met5", 3248.30, 1799.28],
  ["met5", 11.72, 1840.08], ["met5", 3248.30, 1840.08],
  ["met5", 11.72, 1880.88], ["met5", 3248.30, 1880.88],
  ["met5", 11.72, 1921.68], ["met5", 3248.30, 1921.68],
  ["met5", 11.72, 1962.48], ["met5", 3248.30, 1962.48],
  ["met5", 11.72, 2003.28], ["met5", 3248.30, 2003.28],
  ["met5", 11.72, 2044.08], ["met5", 3248.30, 2044.08],
  ["met5", 11.72, 2084.88], ["met5", 3248.30, 2084.88],
  ["met5", 11.72, 2125.68], ["met5", 3248.30, 2125.68]
]
sources.VSS = [
  ["met5", 11.72, 24.48], ["met5", 3248.30, 24.48],
  ["met5", 11.72, 65.28], ["met5", 3248.30, 65.28],
  ["met5", 11.72, 106.08], ["met5", 3248.30, 106.08],
  ["met5", 11.72, 146.88], ["met5", 3248.30, 146.88],
  ["met5", 11.72, 187.68], ["met5", 3248.30, 187.68],
  ["met5", 11.72, 228.48], ["met5", 3248.30, 228.48],
  ["met5", 11.72, 269.28], ["met5", 3248.30, 269.28],
  ["met5", 11.72, 310.08], ["met5", 3248.30, 310.08],
  ["met5", 11.72, 350.88], ["met5", 3248.30, 350.88],
  ["met5", 11.72, 391.68], ["met5", 3248.30, 391.68],
  ["met5", 11.72, 432.48], ["met5", 3248.30, 432.48],
  ["met5", 11.72, 473.28], ["met5", 3248.30, 473.28],
  ["met5", 11.72, 514.08], ["met5", 3248.30, 514.08],
  ["met5", 11.72, 554.88], ["met5", 3248.30, 554.88],
  ["met5", 11.72, 595.68], ["met5", 3248.30, 595.68],
  ["met5", 11.72, 636.48], ["met5", 3248.30, 636.48],
  ["met5", 11.72, 677.28], ["met5", 3248.30, 677.28],
  ["met5", 11.72, 718.08], ["met5", 3248.30, 718.08],
  ["met5", 11.72, 758.88], ["met5", 3248.30, 758.88],
  ["met5", 11.72, 799.68], ["met5", 3248.30, 799.68],
  ["met5", 11.72, 840.48], ["met5", 3248.30, 840.48],
  ["met5", 11.72, 881.28], ["met5", 3248.30, 881.28],
  ["met5", 11.72, 922.08], ["met5", 3248.30, 922.08],
  ["met5", 11.72, 962.88], ["met5", 3248.30, 962.88],
  ["met5", 11.72, 1003.68], ["met5", 3248.30, 1003.68],
  ["met5", 11.72, 1044.48], ["met5", 3248.30, 1044.48],
  ["met5", 11.72, 1085.28], ["met5", 3248.30, 1085.28],
  ["met5", 11.72, 1126.08], ["met5", 3248.30, 1126.08],
  ["met5", 11.72, 1166.88], ["met5", 3248.30, 1166.88],
  ["met5", 11.72, 1207.68], ["met5", 3248.30, 1207.68],
  ["met5", 11.72, 1248.48], ["met5", 3248.30, 1248.48],
  ["met5", 11.72, 1289.28], ["met5", 3248.30, 1289.28],
  ["met5", 11.72, 1330.08], ["met5", 3248.30, 1330.08],
  ["met5", 11.72, 1370.88], ["met5", 3248.30, 1370.88],
  ["met5", 11.72, 1411.68], ["met5", 3248.30, 1411.68],
  ["met5", 11.72, 1452.48], ["met5", 3248.30, 1452.48],
  ["met5", 11.72, 1493.28], ["met5", 3248.30, 1493.28],
  ["met5", 11.72, 1534.08], ["met5", 3248.30, 1534.08],
  ["met5", 11.72, 1574.88], ["met5", 3248.30, 1574.88],
  ["met5", 11.72, 1615.68], ["met5", 3248.30, 1615.68],
  ["met5", 11.72, 1656.48], ["met5", 3248.30, 1656.48],
  ["met5", 11.72, 1697.28], ["met5", 3248.30, 1697.28],
  ["met5", 11.72, 1738.08], ["met5", 3248.30, 1738.08],
  ["met5", 11.72, 1778.88], ["met5", 3248.30, 1778.88],
  ["met5", 11.72, 1819.68], ["met5", 3248.30, 1819.68],
  ["met5", 11.72, 1860.48], ["met5", 3248.30, 1860.48],
  ["met5", 11.72, 1901.28], ["met5", 3248.30, 1901.28],
  ["met5", 11.72, 1942.08], ["met5", 3248.30, 1942.08],
  ["met5", 11.72, 1982.88], ["met5", 3248.30, 1982.88],
  ["met5", 11.72, 2023.68], ["met5", 3248.30, 2023.68],
  ["met5", 11.72, 2064.48], ["met5", 3248.30, 2064.48],
  ["met5", 11.72, 2105.28], ["met5", 3248.30, 2105.28],
  ["met5", 11.72, 2146.08], ["met5", 3248.30, 2146.08]
]
