include = "signoff/xcor.limits.toml"
design = "design.json"

# The layout judged is the ECO stage's, which takes the finished database
# and mends what the last sign-off run reported; -D layout=final judges the
# finished one.
[vars]
layout = "eco"

[files]
synth = "build/xcor/synth/xcor.v"
def = "build/xcor/$layout.def"
gds = "build/xcor/$layout/xcor.gds"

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
# or a bus qualified by one of them (doc/specification.rst, Clocks).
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
reason = "APB request held stable while the request toggle crosses; the core samples it only after its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.resp_ok", "u_regs.u_core.resp_data"]
reason = "APB response held stable while the acknowledge toggle crosses; pclk samples it only after its synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_write.g_slot[*].slot_entry"]
reason = "lane buffer words, read only once the synchronized Gray write pointer shows them written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata*"]
reason = "byte-address bits 1:0 are ignored and the unused upper bits of every register ignore writes (doc/interface.rst, Registers)"
