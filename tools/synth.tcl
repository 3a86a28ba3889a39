# ARGUMENTS
# Output folder, constraints, then the RTL files in design.json's order.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The slow corner comes first, so it sets the time unit. The SRAMs have a
# typical view only and are read last.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_liberty $cell_lib/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
  read_liberty $sram_lib/lib/${sram}_TT_1p8V_25C.lib
}

read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
foreach sram $srams {
  read_lef $sram_lib/lef/$sram.lef
}

# Probe cells carry metal on every layer, and lpflow cells belong to
# power-gated domains, which this block does not have.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# DESIGN RULES
# Every register keeps its name and polarity, because sign-off pairs registers
# with the RTL by name. The four Gray copies of the time counter in timebase
# are equal from reset on and must still stay separate flops beside their
# lanes.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top xcor {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated clock gate whose enable turns out constant would otherwise
# be dissolved. The clock_gate wrapper names its kit cell u_cell.
set clock_gates [get_cells -hierarchical *.u_cell]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_count 3 -to [all_registers -clock $name -data_pins] > $out_dir/timing_$name.rpt
}
report_checks -path_count 10 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/xcor.v
