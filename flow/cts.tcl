set design_db $::env(FLOW_BUILD)/place.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_clock_gate {inst} {
  string match *dlclkp* [[$inst getMaster] getName]
}

proc is_tree_cell {inst} {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc db_inst {inst} {
  if {[catch {$inst getName}] == 0} {
    return $inst
  }
  return [$::block findInst [get_full_name $inst]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_buffer {master x y name pins} {
  set inst [insert_buffer -buffer_cell $master -location [list $x $y] \
    -buffer_name $name -net_name $name \
    -load_pins [lmap pin $pins { get_pins [pin_name $pin] }]]
  return [db_inst $inst]
}

# Gated nets below a clock net, and the gates on the way.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_gate $inst]} {
      continue
    }
    set gated [output_net $inst]
    if {$gated ne "NULL"} {
      lappend found $gated
      lappend found {*}[gated_nets $gated]
    }
  }
  return $found
}

# CLOCK SINKS AND GATES
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set sram_tap_cell sky130_fd_sc_hd__clkbuf_8
set pad_cell sky130_fd_sc_hd__clkbuf_8

set core_net [[$block findBTerm core_clk] getNet]
set core_sinks [load_pins $core_net]
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} {
    return 1
  }
  set gated [output_net $inst]
  expr {$gated eq "NULL" ? 1 : max(1, [llength [$gated getITerms]] - 1)}
}

# Median of a list of {coordinate weight} pairs, by weight.
proc weighted_median {points} {
  set total 0
  foreach point $points {
    incr total [lindex $point 1]
  }
  set sum 0
  foreach point [lsort -real -index 0 $points] {
    incr sum [lindex $point 1]
    if {2 * $sum >= $total} {
      return [lindex $point 0]
    }
  }
  return [lindex $points end 0]
}

# CORE_CLK TRUNK
# The trunk runs from the north pin, through repeaters at most 1200 um apart,
# to a centre buffer that drives one tap in each of four quadrants of equal
# load (registers behind a clock gate count in full). Each tap stands at the
# centroid of its load. The trunk's nets are left out of
# clock_tree_synthesis, which would otherwise buffer them again, and its arms
# are evened out by padding once the trees are built.
set sinks {}
set sram_pins [dict create]
foreach iterm $core_sinks {
  lassign [iterm_center $iterm] x y
  lappend sinks [list $iterm $x $y [sink_weight $iterm]]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend sram_pins [[$iterm getInst] getName] $iterm
  }
}
set split_x [weighted_median [lmap sink $sinks { list [lindex $sink 1] [lindex $sink 3] }]]
set halves [dict create west {} east {}]
foreach sink $sinks {
  dict lappend halves [expr {[lindex $sink 1] < $split_x ? "west" : "east"}] $sink
}
set quadrant_sinks [dict create]
foreach {side north south} {west 0 2 east 1 3} {
  set half [dict get $halves $side]
  set split_y [weighted_median [lmap sink $half { list [lindex $sink 2] [lindex $sink 3] }]]
  dict set quadrant_sinks $north {}
  dict set quadrant_sinks $south {}
  foreach sink $half {
    dict lappend quadrant_sinks [expr {[lindex $sink 2] >= $split_y ? $north : $south}] $sink
  }
}

set quadrant_taps {}
set tap_points {}
foreach quadrant {0 1 2 3} {
  set group [dict get $quadrant_sinks $quadrant]
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach sink $group {
    lassign $sink iterm x y load
    set sum_x [expr {$sum_x + $x * $load}]
    set sum_y [expr {$sum_y + $y * $load}]
    incr weight $load
  }
  set x [expr {$sum_x / $weight}]
  set y [expr {$sum_y / $weight}]
  set tap [add_buffer $trunk_cell $x $y clk_core_q$quadrant [lmap sink $group { lindex $sink 0 }]]
  lappend quadrant_taps $tap
  lappend tap_points [list $x $y]
  puts [format "core_clk quadrant %d: %d sinks, load %d, tap at %.0f %.0f" \
    $quadrant [llength $group] $weight $x $y]
}

# The centre drives the four taps itself: they lie a few hundred microns
# apart, and a level of side buffers cost more delay than the longer wires.
set center_x 0.0
set center_y 0.0
foreach point $tap_points {
  set center_x [expr {$center_x + [lindex $point 0] / 4.0}]
  set center_y [expr {$center_y + [lindex $point 1] / 4.0}]
}
set trunk_loads [load_pins $core_net]
set hub [add_buffer $trunk_cell $center_x $center_y clk_core_centre $trunk_loads]

# Repeaters from the centre back to the pin, along x first, then y.
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [$pin_box yMin]]
set feed_length [expr {abs($pin_x - $center_x) + abs($pin_y - $center_y)}]
set repeaters [expr {max(1, int(ceil($feed_length / 1200.0)))}]
set load [$hub findITerm A]
for {set step 1} {$step <= $repeaters} {incr step} {
  set along [expr {$feed_length * $step / double($repeaters)}]
  set dx [expr {abs($pin_x - $center_x)}]
  if {$along <= $dx} {
    set x [expr {$center_x + ($pin_x > $center_x ? $along : -$along)}]
    set y $center_y
  } else {
    set x $pin_x
    set y [expr {$center_y + ($along - $dx)}]
  }
  if {$step == $repeaters} {
    set y [expr {$pin_y - 20.0}]
  }
  set repeater [add_buffer $trunk_cell $x $y clk_core_feed$step [list $load]]
  set load [$repeater findITerm A]
}
puts "core_clk trunk: $repeaters feed repeaters over [format %.0f $feed_length] um"

# SRAM TAPS
# Each SRAM clock pin takes its clock from a tap of its own on the quadrant
# net, just outside the macro edge that holds the pin, so that its arrival can
# be padded to that of the flops.
set sram_taps [dict create]
dict for {name pins} $sram_pins {
  set box [[$block findInst $name] getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  foreach iterm $pins {
    lassign [iterm_center $iterm] x y
    set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {$left - 4.0}] }
      1 { set x [expr {$right + 4.0}] }
      2 { set y [expr {$bottom - 4.0}] }
      3 { set y [expr {$top + 4.0}] }
    }
    set tap [add_buffer $sram_tap_cell $x $y clk_core_sram [list $iterm]]
    dict set sram_taps [$tap getName] [pin_name $iterm]
  }
}

# The nets above the quadrant taps are clock nets, so that estimates take
# them for wires on the upper layers, as the router will lay them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk_core_* $name]} {
    $inst setPlacementStatus PLACED
    if {[regexp {^clk_core_(feed|centre)} $name]} {
      [output_net $inst] setSigType CLOCK
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TREE NETS
set core_nets {}
set quadrant_nets {}
foreach tap $quadrant_taps {
  set net [output_net $tap]
  lappend quadrant_nets $net
  lappend core_nets $net
  lappend core_nets {*}[gated_nets $net]
}

set lane_nets [dict create]
foreach lane {0 1 2 3} {
  set net [[$block findBTerm rclk$lane] getNet]
  dict set lane_nets $lane [concat [list $net] [gated_nets $net]]
}
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_nets [concat [list $pclk_net] [gated_nets $pclk_net]]

proc net_names {nets} {
  lmap net $nets { $net getName }
}

# CLOCK TREES
# Each call bounds the skew of its own clocks. Gated nets are listed, since a
# net behind a gate gets no tree otherwise, and their trees are built first:
# the trees above the gates are then balanced against the delay behind each
# gate, which a single call leaves unbalanced. The trees carry no non-default
# rule: with one, repair after the tree stopped on the rule's records, and the
# global router underflowed on clock nets.
proc split_roots {nets roots} {
  set gated {}
  set root_names {}
  foreach net $nets {
    if {[lsearch -exact $roots [$net getName]] < 0} {
      lappend gated [$net getName]
    } else {
      lappend root_names [$net getName]
    }
  }
  list $gated $root_names
}

set lane_gated {}
set lane_roots {}
set lane_list {}
dict for {lane nets} $lane_nets {
  lassign [split_roots $nets [list [[lindex $nets 0] getName]]] gated roots
  lappend lane_gated {*}$gated
  lappend lane_roots {*}$roots
  lappend lane_list {*}[net_names $nets]
}
lassign [split_roots $pclk_nets [list [$pclk_net getName]]] gated roots
lappend lane_gated {*}$gated
lappend lane_roots {*}$roots
lassign [split_roots $core_nets [net_names $quadrant_nets]] core_gated core_roots

# The sink slew limit is set at the slow corner so that the clock pins stay
# under sign-off's 150 ps at the typical one; the tree builder alone left a
# few gated leaves at 151 ps there.
set tree_options [list -buf_list $clock_cells -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr none \
  -max_sink_slew $::env(CLOCK_SINK_SLEW)]
set start [clock seconds]
foreach {nets skew} [list $lane_gated $::env(LANE_CLOCK_SKEW) $lane_roots $::env(LANE_CLOCK_SKEW) \
    $core_gated $::env(CORE_CLOCK_SKEW) $core_roots $::env(CORE_CLOCK_SKEW)] {
  if {[llength $nets] > 0} {
    clock_tree_synthesis -clk_nets $nets -max_skew $skew {*}$tree_options
  }
}
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# A clock of a few registers can be left without a tree, which sign-off does
# not accept, so such a net gets one buffer.
foreach net [concat $core_nets $lane_list $pclk_nets] {
  if {[catch {$net getName}]} {
    set net [$block findNet $net]
  }
  set driver [$net getFirstOutput]
  set sinks [llength [load_pins $net]]
  if {$driver eq "NULL" || $sinks == 0} {
    continue
  }
  set tree_loads [lmap iterm [load_pins $net] { is_tree_cell [$iterm getInst] }]
  if {$sinks <= 10 && 1 ni $tree_loads && ![is_tree_cell [$driver getInst]]} {
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -buffer_name clk_leaf -net_name clk_leaf
    puts "clock net [$net getName]: $sinks sinks, one buffer added"
  }
}

# LANE TREES IN THEIR REGIONS
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || !([is_tree_cell $inst] || [is_clock_gate $inst])} {
      continue
    }
    lappend found $inst
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend found {*}[tree_cells $next]
    }
  }
  return $found
}

foreach lane {0 1 2 3} {
  set group [$block findGroup lane${lane}_group]
  if {$group eq "NULL"} {
    continue
  }
  set added 0
  foreach inst [tree_cells [[$block findBTerm rclk$lane] getNet]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "rclk$lane: $added tree cells joined lane${lane}_group"
}

# QUADRANT AND SRAM PADDING
# The quadrant trees come out with different depths, and the SRAM taps hang
# wherever the tree builder put them. Early quadrants get clock buffers ahead
# of their tap until their mean flop arrival at ss meets the latest
# quadrant's, and then each early SRAM tap is padded to that mean.
estimate_parasitics -placement

proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  if {![info exists ::arrival_warned]} {
    puts "no core_clk arrival at $pin: $text"
    set ::arrival_warned 1
  }
  return ""
}

proc subtree_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst] || [is_clock_gate $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 300)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [late_arrival [lindex $pins $index]]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

proc add_pads {tap count} {
  lassign [iterm_center [$tap findITerm A]] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -load_pins [get_pins [pin_name [$tap findITerm A]]] \
      -buffer_cell $::pad_cell -location [list $x $y] \
      -buffer_name clk_core_pad -net_name clk_core_pad
  }
}

# taps: tap instance name -> script that returns its arrival; targets alike.
# A first pad on each early tap measures a pad's delay, the rest follow from
# it, and a last round trims.
proc pad_taps {taps targets} {
  set pads [dict create]
  set steps [dict create]
  foreach round {measure fill trim} {
    set before [dict create]
    dict for {tap_name measure} $taps {
      set arrival [eval $measure]
      set target [eval [dict get $targets $tap_name]]
      if {$arrival eq "" || $target eq ""} {
        continue
      }
      set step [expr {[dict exists $steps $tap_name] ? [dict get $steps $tap_name] : 0.2}]
      set gap [expr {$target - $arrival}]
      if {$gap < $step / 2.0} {
        continue
      }
      dict set before $tap_name $arrival
      set count [expr {$round eq "fill" ? max(1, int(round($gap / $step))) : 1}]
      add_pads [$::block findInst $tap_name] $count
      dict incr pads $tap_name $count
    }
    estimate_parasitics -placement
    if {$round eq "measure"} {
      dict for {tap_name arrival} $before {
        dict set steps $tap_name [expr {max(0.05, [eval [dict get $taps $tap_name]] - $arrival)}]
      }
    }
  }
  dict for {tap_name measure} $taps {
    set pad_count [expr {[dict exists $pads $tap_name] ? [dict get $pads $tap_name] : 0}]
    puts [format "%-24s %2d pads, arrival %s ns, target %s ns" $tap_name $pad_count \
      [eval $measure] [eval [dict get $targets $tap_name]]]
  }
}

set quadrant_pins [dict create]
foreach tap $quadrant_taps {
  dict set quadrant_pins [$tap getName] [subtree_clock_pins [output_net $tap]]
}
set quadrant_means [dict create]
dict for {tap_name pins} $quadrant_pins {
  set mean [mean_arrival $pins]
  puts "$tap_name: [llength $pins] register clock pins, mean arrival $mean ns"
  if {$mean ne ""} {
    dict set quadrant_means $tap_name $mean
  }
}
if {[dict size $quadrant_means] == 0} {
  error "cts: no arrival found below the quadrant taps"
}
set latest [tcl::mathfunc::max {*}[dict values $quadrant_means]]
set taps [dict create]
set targets [dict create]
dict for {tap_name pins} $quadrant_pins {
  dict set taps $tap_name [list mean_arrival $pins]
  dict set targets $tap_name [list expr $latest]
}
pad_taps $taps $targets

set taps [dict create]
set targets [dict create]
dict for {tap_name pin} $sram_taps {
  dict set taps $tap_name [list late_arrival $pin]
  dict set targets $tap_name [list expr $latest]
}
pad_taps $taps $targets

detailed_placement
check_placement

# TREE REPORT
report_cts -out_file $reports/cts_tree.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 > $reports/cts_latency_$corner.rpt
}
puts [exec cat $reports/cts_latency_slow.rpt]

# CONSTRAINTS FOR THE BUILT TREE
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# TIMING REPAIR
# Setup is repaired at ss and hold at ff, with both corners loaded.
estimate_parasitics -placement
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0
puts "setup repair: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "hold repair: [expr {[clock seconds] - $start}] s"

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $::env(SETUP_PATH_COUNT) \
  -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_design_area

# DATABASE
write_db $build/cts.odb
write_def $build/cts.def
