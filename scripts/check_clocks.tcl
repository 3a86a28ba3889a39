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
set check_name check_clocks
source [file join [file dirname $script] timing_session.tcl]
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

# The register search already returns the SRAM clock pins, so the macro
# loop adds a pin only when it has not been taken for its clock.
set sinks [dict create]
set taken [dict create]
foreach clock_name [dict keys $limits] {
  set clock [get_clocks $clock_name]
  if {[llength $clock] == 0} {
    fail "no clock $clock_name in the SDC"
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![dict exists $taken $clock_name $pin_name]} {
      dict set taken $clock_name $pin_name 1
      dict lappend sinks $clock_name $pin
    }
  }
}
foreach inst [get_cells -filter "ref_name =~ sky130_sram*"] {
  foreach pin [get_pins -of_objects $inst -filter "name =~ clk*"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock_name [get_name $clocks]
    set pin_name [get_full_name $pin]
    if {![dict exists $taken $clock_name $pin_name]} {
      dict set taken $clock_name $pin_name 1
      dict lappend sinks $clock_name $pin
    }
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
