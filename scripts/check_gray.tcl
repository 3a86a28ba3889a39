set script [info script]
set delay_limit $::env(GRAY_DELAY_LIMIT)
set spread_limit $::env(GRAY_SPREAD_LIMIT)

# CORNER SESSIONS
# Each corner is timed in a session of its own, with only its libraries.
set check_name check_gray
source [file join [file dirname $script] timing_session.tcl]
puts "check_gray: $corner corner, $source"

# BUSES
# Launching registers and first synchronizer stages by their RTL names: the
# write side's pointer into the read side, the read side's pointer back, and
# each lane's copy of the time counter into the write side. The four copies
# of the time counter form one packed array, flattened to 64 bits with lane
# N in bits 16N to 16N+15.
set buses {}
foreach lane {0 1 2 3} {
  lappend buses write$lane rclk$lane \
    [list u_lane$lane.u_write.write_gray 0] [list u_lane$lane.u_read.u_write_sync.meta 0]
  lappend buses read$lane core_clk \
    [list u_lane$lane.u_read.read_gray 0] [list u_lane$lane.u_write.u_read_sync.meta 0]
  lappend buses time$lane core_clk \
    [list u_time.lane_time_gray [expr {16 * $lane}] 16] [list u_lane$lane.u_write.u_time_sync.meta 0]
}

proc bits {prefix first {count 0}} {
  set found [dict create]
  set pattern "^[string map {. \\.} $prefix]\\\[(\[0-9\]+)\\\]"
  foreach cell [get_cells -quiet "$prefix*"] {
    if {![regexp $pattern [get_full_name $cell] -> index]} {
      continue
    }
    set bit [expr {$index - $first}]
    if {$bit < 0 || ($count > 0 && $bit >= $count)} {
      continue
    }
    if {[dict exists $found $bit]} {
      fail "two registers for bit $bit of $prefix"
    }
    dict set found $bit $cell
  }
  return $found
}

# The arrival at D along the worst path from the launching register, clock
# latency included, and the delay from that register's clock pin to D. The
# path's points begin at Q, so the clock pin's own arrival is taken apart.
proc path_times {clock_pin data_pin} {
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
  if {[llength $ends] == 0} {
    fail "no path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
  }
  set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  set launched [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $launched]} {
    fail "no clock arrival at [get_full_name $clock_pin]"
  }
  list [expr {$arrival - $launched}] $arrival
}

set missed 0
foreach {bus clock launch capture} $buses {
  set sources [bits {*}$launch]
  set targets [bits {*}$capture]
  if {[dict size $sources] == 0 || [dict size $sources] != [dict size $targets]} {
    fail "$bus: [dict size $sources] registers in [lindex $launch 0], [dict size $targets] in [lindex $capture 0]"
  }
  set worst_delay -1e9
  set worst_bit ""
  set first 1e9
  set last -1e9
  dict for {bit source} $sources {
    if {![dict exists $targets $bit]} {
      fail "$bus: no synchronizer stage for bit $bit"
    }
    set clock_pin [get_pins -of_objects $source -filter "name == CLK"]
    set data_pin [get_pins -of_objects [dict get $targets $bit] -filter "name == D"]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
      fail "$bus: bit $bit has no CLK or D pin"
    }
    lassign [path_times $clock_pin $data_pin] delay arrival
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set worst_bit $bit
    }
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
  }
  set spread [expr {$last - $first}]
  set verdict pass
  if {$worst_delay > $delay_limit || $spread > $spread_limit} {
    set verdict FAIL
    incr missed
  }
  puts [format "%-7s %-4s %-9s %2d bits  delay %.3f ns (bit %s, limit %.2f)  spread %.3f ns (limit %.2f)  %s" \
    $bus $corner $clock [dict size $sources] $worst_delay $worst_bit $delay_limit $spread $spread_limit $verdict]
  puts [format "FIGURE gray_delay_%s_%s_ns %.3f" $bus $corner $worst_delay]
  puts [format "FIGURE gray_spread_%s_%s_ns %.3f" $bus $corner $spread]
}

if {$missed > 0} {
  fail "$missed buses over their limits at $corner"
}
exit 0
