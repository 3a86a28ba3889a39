set script [info script]
set limits [dict create \
  core_clk [list $::env(CORE_CLOCK_INSERTION) $::env(CORE_CLOCK_SKEW_LIMIT)] \
  rclk0 [list $::env(LANE_CLOCK_INSERTION) $::env(LANE_CLOCK_SKEW_LIMIT)] \
  rclk1 [list $::env(LANE_CLOCK_INSERTION) $::env(LANE_CLOCK_SKEW_LIMIT)] \
  rclk2 [list $::env(LANE_CLOCK_INSERTION) $::env(LANE_CLOCK_SKEW_LIMIT)] \
  rclk3 [list $::env(LANE_CLOCK_INSERTION) $::env(LANE_CLOCK_SKEW_LIMIT)] \
  pclk {}]

# CORNER SESSIONS
# Each corner is timed in a session of its own, with only its libraries.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_splash -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "check_clocks: FAIL"
    exit 1
  }
  puts "check_clocks: PASS"
  exit 0
}

proc fail {message} {
  puts "check_clocks: $message"
  exit 1
}

# DESIGN
set corner $::env(CHECK_CORNER)
set build $::env(FLOW_BUILD)
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  fail "no layout $def"
}
if {$corner eq "slow"} {
  set library $::env(SLOW_LIB)
  set rules $::env(RC_RULES_SLOW)
} else {
  set library $::env(FAST_LIB)
  set rules $::env(RC_RULES_FAST)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $::env(SRAM_MASTERS) {
  read_lef $build/kit/$sram.lef
}
read_liberty $library
foreach sram $::env(SRAM_MASTERS) {
  read_liberty $build/kit/${sram}_TT_1p8V_25C.lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PARASITICS
# A SPEF of the corner is read if one is given, a routed layout is extracted
# with the corner's rules, and a placed one is estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_variable [string toupper $corner]_SPEF
if {[info exists ::env($spef_variable)] && [file exists $::env($spef_variable)]} {
  read_spef $::env($spef_variable)
  set source "SPEF $::env($spef_variable)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set source "extracted with [file tail $rules]"
} else {
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
  set source "estimated from placement"
}
read_sdc $::env(TIMING_SDC)
puts "check_clocks: $corner corner, $source"

# SINKS
# Every register clock pin and every SRAM clock pin, with its latest
# arrival (late derate) from the clock's source.
proc late_arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [lindex $times 0]
}

set sinks [dict create]
foreach clock_name [dict keys $limits] {
  set clock [get_clocks $clock_name]
  if {[llength $clock] == 0} {
    fail "no clock $clock_name in the SDC"
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict lappend sinks $clock_name $pin
  }
}
foreach inst [get_cells -filter "ref_name =~ sky130_sram*"] {
  foreach pin [get_pins -of_objects $inst -filter "name =~ clk*"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    dict lappend sinks [get_name $clocks] $pin
  }
}

# TREES
set missed 0
dict for {clock_name pins} $sinks {
  set first 1e9
  set last -1e9
  set first_pin ""
  set last_pin ""
  set srams 0
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time eq ""} {
      fail "no arrival at [get_full_name $pin]"
    }
    if {$time < $first} {
      set first $time
      set first_pin [get_full_name $pin]
    }
    if {$time > $last} {
      set last $time
      set last_pin [get_full_name $pin]
    }
    if {[string match sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr srams
    }
  }
  set skew [expr {$last - $first}]
  set verdict pass
  set limit [dict get $limits $clock_name]
  if {[llength $limit] == 2} {
    lassign $limit insertion_limit skew_limit
    if {$last > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr missed
    }
    set bounds [format "limits %.2f / %.2f ns" $insertion_limit $skew_limit]
  } else {
    set bounds "reported only"
  }
  puts [format "%-8s %-4s %5d sinks (%2d SRAM)  insertion %.3f..%.3f ns  skew %.3f ns  %s  %s" \
    $clock_name $corner [llength $pins] $srams $first $last $skew $bounds $verdict]
  puts [format "    earliest %s, latest %s" $first_pin $last_pin]
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock_name $corner $last]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock_name $corner $skew]
}

if {$missed > 0} {
  fail "$missed trees over their limits at $corner"
}
exit 0
