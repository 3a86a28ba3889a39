set design_db $::env(FLOW_BUILD)/place.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

# LAYERS
# The adjustments stay in this stage, because the placer reads them too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
set congestion $reports/groute_trial_congestion.rpt
file delete $congestion
set start [clock seconds]
global_route -congestion_report_file $congestion -allow_congestion -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

set tracks 0
if {[file exists $congestion]} {
  set in [open $congestion]
  while {[gets $in line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr tracks $count
    }
  }
  close $in
}
puts "global route overflow: $tracks tracks"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_trial_wns.rpt
report_tns -digits 3 >> $reports/groute_trial_wns.rpt
puts [exec cat $reports/groute_trial_wns.rpt]
