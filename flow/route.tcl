set ::clock_tree_built 1
set design_db $::env(FLOW_BUILD)/cts.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Port budgets follow the tree, and the tree's arrivals follow the wires.
estimate_parasitics -placement
read_sdc $::env(TIMING_SDC)

# CLOCK WIRE SPACING
# The nets of the own trees above the leaves carry a rule of double spacing
# on met3 and met4, which lowers their coupling capacitance; with it the
# core's latest register came 0.15 ns earlier. On met1 and met2 the rule left
# a gcell beside three gate drivers one track over, once the core had six
# arms. It is set here, after the tree stage's repairs, which stopped on such
# rules.
create_ndr -name clock_spacing -spacing $::env(CLOCK_NDR_SPACING)
set spaced 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|rclk[0-3])_(feed|arm|express|sector|region|branch|gate_driver)} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        assign_ndr -ndr clock_spacing -net [[$iterm getNet] getName]
        incr spaced
      }
    }
  }
}
puts "clock nets with double spacing: $spaced"

# LAYERS
# Signals stay on met1 to met4; met5 holds the grid and the block pins.
# The adjustments are set here and not earlier, because the placer reads
# them too and packed a flat block until it overflowed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3-met4 $::env(ROUTE_ADJUST_UPPER)

# GLOBAL ROUTE
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set total 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  close $in
  return $total
}

set congestion $reports/route_congestion.rpt
file delete $congestion
set start [clock seconds]
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"
set tracks [overflow $congestion]
puts "global route overflow: $tracks tracks"
if {$tracks > 0 && !$::env(ALLOW_OVERFLOW)} {
  error "global route: $tracks tracks of overflow, see $congestion"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
puts "repair on global routes: [expr {[clock seconds] - $start}] s"
set tracks [overflow $congestion]
puts "global route overflow after repair: $tracks tracks"
if {$tracks > 0 && !$::env(ALLOW_OVERFLOW)} {
  error "global route: $tracks tracks of overflow after repair, see $congestion"
}

# ANTENNAS
# The SRAM pins carry a gate area only in the run-time LEF copies, so the
# nets into them are protected here.
estimate_parasitics -global_routing
set diodes [repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)]
puts "antenna repair: $diodes"
check_placement

# NPC ABUTMENTS
# Every pair of NPC_PAIRS that still abuts stops the stage: a legalization
# ran without the padding.
set npc_pairs [dict create]
foreach pair $::env(NPC_PAIRS) {
  dict set npc_pairs [string map {: " "} $pair] 1
}
set right_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set right_edges "[$box xMax] [$box yMin]" $inst
}
set abutments 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[$box xMin] [$box yMin]"
  if {![dict exists $right_edges $key]} {
    continue
  }
  set left [dict get $right_edges $key]
  set pair [lmap cell [list $left $inst] { string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName] }]
  if {[dict exists $npc_pairs $pair]} {
    puts "npc.2 abutment: [$left getName] ([lindex $pair 0]) | [$inst getName] ([lindex $pair 1])"
    incr abutments
  }
}
puts "npc.2 abutments: $abutments"
if {$abutments > 0} {
  error "route: $abutments cell pairs abut that break npc.2"
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/grt_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# ANTENNAS ON THE ROUTED WIRES
# Detailed routes can differ from the guides the repair judged, so the check
# is repeated on the wires, and each round that finds a net repairs it and
# routes again.
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  file delete $reports/route_drc.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
}
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break an antenna rule, see $reports/route_antenna.rpt"
}

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set in [open $reports/route_drc.rpt]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $in
}
puts "router violations: $markers"

report_design_area

# DATABASE
# The DEF is written before any extraction, which drops the router's patches.
write_db $build/route.odb
write_def $build/route.def

# TIMING ON THE ROUTED WIRES
extract_parasitics -for_timing
read_sdc $::env(TIMING_SDC)
report_checks -path_delay max -corner slow -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/route_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
