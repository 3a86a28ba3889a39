set design_db $::env(FLOW_BUILD)/floorplan.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NPC PADDING
# The nitride poly-cut shapes of some abutting pairs end closer than 0.27 um
# across the shared edge (npc.2), which the router's checker does not see.
# conb_1 breaks it beside o21ai_0, and3_1 and a few others, and and2_0 with
# thirteen masters on its left (o21ai_1, buf_1, a2111oi_0 and more), so both
# keep a free site on those sides through every legalization. NPC_PAIRS in
# flow/backend.mk lists the pairs.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# FIRST PLACEMENT
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
puts "first global placement: [expr {[clock seconds] - $start}] s"

# CORE CLOCK CENTROID
set sum_x 0.0
set sinks 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm clk0]
  }
  if {$clock eq "NULL" || [clock_root $clock] ne "core_clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + double($x) / $dbu + [[$inst getMaster] getWidth] / 2.0 / $dbu}]
  incr sinks
}
puts [format "core_clk sinks: %d, centroid x %.1f um (pin at %.1f um)" $sinks \
  [expr {$sum_x / $sinks}] $::env(CORE_CLK_PIN_X)]

# SCAN CHAINS
scan_stitch

# TIMING-DRIVEN PLACEMENT
set start [clock seconds]
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
puts "timing-driven global placement: [expr {[clock seconds] - $start}] s"

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, so the block's
# port load and drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

# DESIGN REPAIR
# scan_en is held by case analysis in the functional SDC, so its tree is
# built only with -case_ports.
estimate_parasitics -placement
set start [clock seconds]
repair_design -case_ports
puts "repair_design: [expr {[clock seconds] - $start}] s"

# LEGALIZATION
set start [clock seconds]
detailed_placement
puts "detailed placement: [expr {[clock seconds] - $start}] s"
check_placement -verbose

# POWER GRID
check_power_grid -net VDD
check_power_grid -net VSS

# SCAN ENABLE TREE
set fanout_max 0
set tree_nets 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  set fanout_max [expr {max($fanout_max, $loads)}]
}
puts "scan_en tree: $tree_nets nets, largest fanout $fanout_max"

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $::env(SETUP_PATH_COUNT) -corner slow \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_wns -digits 3 >> $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area
puts [exec cat $reports/place_wns.rpt]

# DATABASE
write_db $build/place.odb
write_def $build/place.def
