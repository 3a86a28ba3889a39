# CLOCKS
# Every clock runs at the tester's shift rate.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rclk$lane -period 40.0 [get_ports rclk$lane]
}
create_clock -name pclk -period 40.0 [get_ports pclk]

# The layout flow sources this file again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs are characterized at the typical corner only, so their own delays
# get twice the margin of the cells.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# MODE
# Scan flops take their scan input, and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The synchronized resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]

# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets.
# Their setup and hold tables do not depend on slew, so those pins are held
# to this design limit instead.
set_max_transition 1.5 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 7 shift in core_clk, 8 to 11 in rclk0 to rclk3, 12 in pclk.
foreach {clock chains} {core_clk {0 1 2 3 4 5 6 7} rclk0 8 rclk1 9 rclk2 10 rclk3 11 pclk 12} {
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
  set scan_outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
  set_input_delay {*}$outside -max 10.0 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 10.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# FUNCTIONAL PORTS
# They keep their functional budgets, so that paths through flops that are
# not yet scan flops stay constrained. In shift the lane inputs count from
# the mean arrival like every other port, since pin timing serves only the
# functional hand-off from the PHY.
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rclk$lane]
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_k* lane${lane}_err]]
  set_input_delay {*}$outside -max 7.5 $lane_inputs
  set_input_delay {*}$outside -min 1.0 $lane_inputs
}

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.6 [get_ports trace_tready]
set_input_delay {*}$outside -min 0.0 [get_ports trace_tready]
set_output_delay {*}$outside -max 5.6 [get_ports {trace_tdata* trace_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {trace_tdata* trace_tvalid}]

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# CROSSINGS
# All clocks are asynchronous to each other. Each crossing is bounded by a
# maximum delay that ignores clock latency, so the clock tree cannot stretch
# it, and has no hold check, since a synchronizer or a held bus takes an
# early change as well as a late one. No bound is longer than 8 ns.

# RESET INPUTS
# Each raw reset asserts asynchronously and is released through a reset
# synchronizer in its own domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_rst_core.stage*]
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells u_rst_core.stage*] ;# reset asserts asynchronously
# The APB reset is released in pclk the same way.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_pclk_n] -to [get_cells u_rst_pclk.stage*]
set_false_path -hold -from [get_ports rst_pclk_n] -to [get_cells u_rst_pclk.stage*] ;# reset asserts asynchronously
foreach lane {0 1 2 3} {
  # Lane reset, released in its own rclk.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_rclk${lane}_n] -to [get_cells u_lane$lane.u_rst_lane.stage*]
  set_false_path -hold -from [get_ports rst_rclk${lane}_n] -to [get_cells u_lane$lane.u_rst_lane.stage*] ;# reset asserts asynchronously
}

# LANES, RCLK TO CORE_CLK
foreach lane {0 1 2 3} {
  set write u_lane$lane.u_write
  set read u_lane$lane.u_read

  # Gray write pointer into the core side, where one bit changes per word.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells $write.write_gray*] -to [get_cells $read.u_write_sync.meta*]
  set_false_path -hold -from [get_cells $write.write_gray*] -to [get_cells $read.u_write_sync.meta*] ;# Gray bus into a synchronizer

  # Buffer entries are read only once the synchronized write pointer shows
  # them, so they are stable whenever the core side samples them.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells $write.g_slot*.slot_entry*] -to [get_clocks core_clk]
  set_false_path -hold -from [get_cells $write.g_slot*.slot_entry*] -to [get_clocks core_clk] ;# held FIFO words

  # The write side's running flag, seen by the core side.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells "u_lane$lane.u_core_seen.stage\[1\]*"] -to [get_cells "u_lane$lane.u_lane_seen.stage\[0\]*"]
  set_false_path -hold -from [get_cells "u_lane$lane.u_core_seen.stage\[1\]*"] -to [get_cells "u_lane$lane.u_lane_seen.stage\[0\]*"] ;# level into a synchronizer
}

# LANES, CORE_CLK TO RCLK
foreach lane {0 1 2 3} {
  set write u_lane$lane.u_write
  set read u_lane$lane.u_read

  # Gray read pointer back into the write side.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells $read.read_gray*] -to [get_cells $write.u_read_sync.meta*]
  set_false_path -hold -from [get_cells $read.read_gray*] -to [get_cells $write.u_read_sync.meta*] ;# Gray bus into a synchronizer

  # The four Gray copies of the time counter lie flattened in one bus, 16 bits
  # a lane.
  set time_copy [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    format {u_time.lane_time_gray[%d]*} [expr {16 * $lane + $bit}]
  }]

  # This lane's own Gray copy of the time counter into its timestamp synchronizer.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells $time_copy] -to [get_cells $write.u_time_sync.meta*]
  set_false_path -hold -from [get_cells $time_copy] -to [get_cells $write.u_time_sync.meta*] ;# Gray bus into a synchronizer

  # The synchronized core reset, which the write side also sees as data, is
  # held inactive by test_mode here, so it needs no bound in this mode.
}

# APB, PCLK TO CORE_CLK
foreach lane {0 1 2 3} {
  # Lane enable into its own synchronizer.
  set_max_delay 8.0 -ignore_clock_latency -from [get_cells "u_regs.control\[$lane\]*"] -to [get_cells "u_regs.u_core.u_enable_sync$lane.stage\[0\]*"]
  set_false_path -hold -from [get_cells "u_regs.control\[$lane\]*"] -to [get_cells "u_regs.u_core.u_enable_sync$lane.stage\[0\]*"] ;# level into a synchronizer
}

# Request toggle of the handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regs.req_toggle*] -to [get_cells {u_regs.u_core.u_req_sync.stage[0]*}]
set_false_path -hold -from [get_cells u_regs.req_toggle*] -to [get_cells {u_regs.u_core.u_req_sync.stage[0]*}] ;# toggle into a synchronizer

# The APB side's reset flag, seen by the core side.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regs.pclk_reset_flag*] -to [get_cells {u_regs.u_core.u_pclk_reset_sync.stage[0]*}]
set_false_path -hold -from [get_cells u_regs.pclk_reset_flag*] -to [get_cells {u_regs.u_core.u_pclk_reset_sync.stage[0]*}] ;# level into a synchronizer

# Address, data and kind of a request, changed only while no request is open.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_regs.req_addr* u_regs.req_wdata* u_regs.req_write* u_regs.req_load*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_regs.req_addr* u_regs.req_wdata* u_regs.req_write* u_regs.req_load*}] -to [get_clocks core_clk] ;# held request bus

# APB, CORE_CLK TO PCLK
# Acknowledge toggle of the handshake.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regs.u_core.ack_toggle*] -to [get_cells {u_regs.u_ack_sync.stage[0]*}]
set_false_path -hold -from [get_cells u_regs.u_core.ack_toggle*] -to [get_cells {u_regs.u_ack_sync.stage[0]*}] ;# toggle into a synchronizer

# The core side's reset flag, seen by the APB side.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regs.u_core.core_reset_flag*] -to [get_cells {u_regs.u_core_reset_sync.stage[0]*}]
set_false_path -hold -from [get_cells u_regs.u_core.core_reset_flag*] -to [get_cells {u_regs.u_core_reset_sync.stage[0]*}] ;# level into a synchronizer

# Core ready flag for the status register.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_regs.u_core.core_ready*] -to [get_cells {u_regs.u_core_ready_sync.stage[0]*}]
set_false_path -hold -from [get_cells u_regs.u_core.core_ready*] -to [get_cells {u_regs.u_core_ready_sync.stage[0]*}] ;# level into a synchronizer

# Response data, status and tag, changed only when a request is served.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_regs.u_core.resp_data* u_regs.u_core.resp_ok* u_regs.u_core.resp_tag*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_regs.u_core.resp_data* u_regs.u_core.resp_ok* u_regs.u_core.resp_tag*}] -to [get_clocks pclk] ;# held response bus
