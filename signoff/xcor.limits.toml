kind = "block"
kit = "sky130hd"
cells = 36000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.549
uncertainty_ns = [0.05, 0.377]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 18.821
uncertainty_ns = [0.05, 0.565]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.0, 7.5]
against = "pin"

[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_line_rate_pct"
min = 100

# Outline fixed at RTL freeze: 48% starting utilization at 3:2 gives a die of
# 3260.02 x 2173.28 um.
[[goal]]
figure = "die_area_um2"
max = 7085000
