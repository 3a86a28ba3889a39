include = "signoff/xcor.limits.toml"
design = "design.json"

[files]
synth = "build/xcor/synth/xcor.v"
def = "build/xcor/final/xcor.def"
gds = "build/xcor/final/xcor.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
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
