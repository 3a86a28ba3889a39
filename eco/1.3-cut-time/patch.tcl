set ::clock_tree_built 1
set design_db $::env(START_DB)
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set edit_dir $out/edit
file mkdir $edit_dir
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_sdc $::env(TIMING_SDC)
source flow/edit.tcl

extract_corners before
set setup_before [worst max]
set hold_before [worst min]
puts "start: setup $setup_before ns, hold $hold_before ns"

proc base_name {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {"\\" ""} [$inst getName]] $inst
}

proc find_register {pattern} {
  set found [dict values [dict filter $::instances key $pattern]]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Manhattan distance from a pin to the nearest other pin of a net
proc reach {iterm net} {
  lassign [pin_xy $iterm] x y
  set best -1
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [pin_xy $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Nets that carry the value of a net, behind its buffers and pairs of
# inverters
proc copies {net inverted} {
  set nets [expr {$inverted ? {} : [list $net]}]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set cell [base_name $inst]
    if {[regexp {^(buf|clkbuf|dlygate\w+|clkdlybuf\w+)_\d+$} $cell]} {
      lappend nets {*}[copies [[output_of $inst] getNet] $inverted]
    } elseif {[regexp {^(inv|clkinv)_\d+$} $cell]} {
      lappend nets {*}[copies [[output_of $inst] getNet] [expr {!$inverted}]]
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_slew {net} {
  set slew 0
  foreach iterm [$net getITerms] {
    set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $slew
}

# Spare cells carry dont_touch, which is lifted for the edit alone.
proc edit_spare {inst script} {
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch 1
}

set touched [dict create]
set round {}
set before_wire [dict create]
proc touch {net} {
  lappend ::round $net
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $net
    set wire [$net getWire]
    dict set ::before_wire [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
}

proc check_routes {} {
  set count 0
  set nets {}
  set report [open $::edit_dir/drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr count
    } elseif {[regexp {srcs:\s*(.*)$} $line -> sources]} {
      lappend nets {*}[string map {net: ""} $sources]
    }
  }
  close $report
  puts "router DRC violations: $count"
  if {$count > 0} {
    puts "nets in DRC violations: [lsort -unique $nets]"
  }
  set antenna_nets [check_antennas -report_file $::edit_dir/antenna.rpt]
  puts "antenna violations: $antenna_nets nets"
  if {$antenna_nets > 0} {
    set report [open $::edit_dir/antenna.rpt]
    puts [read $report]
    close $report
  }
  return [list $count $antenna_nets]
}

set new_loads {}
set spares_used [dict create]
global_route -start_incremental

# LAST_TIME LOADS NOW
# Each last_time[i] register of the four parsers takes the net nearest to
# its D pin among those that carry now[i]: the timebase register's output and
# the nets behind its buffers and inverter pairs.
set joined [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set source [find_register "u_time.now\\\[$bit\\\]*"]
  set candidates [copies [[$source findITerm Q] getNet] 0]
  foreach parser {0 1 2 3} {
    set pin [[find_register "u_parser$parser.last_time\\\[$bit\\\]*"] findITerm D]
    set best ""
    foreach net $candidates {
      set distance [reach $pin $net]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    touch [$pin getNet]
    touch $best
    $pin disconnect
    $pin connect $best
    lappend new_loads $pin
    dict lappend joined [$best getName] $pin
  }
}

# CONSTANT ENABLE
# The DE pins of each parser's last_time registers go to the free HI pin of
# the nearest spare tie not yet taken, one tie a parser.
set ties [dict values [dict filter $instances key spare_*_tie]]
set enable_pins [dict create]
set choices {}
foreach parser {0 1 2 3} {
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins [[find_register "u_parser$parser.last_time\\\[$bit\\\]*"] findITerm DE]
  }
  dict set enable_pins $parser $pins
  foreach tie $ties {
    lassign [pin_xy [$tie findITerm HI]] tie_x tie_y
    set sum 0
    foreach pin $pins {
      lassign [pin_xy $pin] pin_x pin_y
      incr sum [expr {abs($pin_x - $tie_x) + abs($pin_y - $tie_y)}]
    }
    lappend choices [list $sum $parser $tie]
  }
}
set tie_of [dict create]
foreach choice [lsort -integer -index 0 $choices] {
  lassign $choice sum parser tie
  if {[dict exists $tie_of $parser] || [dict exists $spares_used [$tie getName]]} {
    continue
  }
  dict set tie_of $parser $tie
  dict set spares_used [$tie getName] 1
}
dict for {parser tie} $tie_of {
  set one [odb::dbNet_create $block eco_time_enable_parser$parser]
  touch $one
  edit_spare $tie {
    [$tie findITerm HI] connect $one
  }
  foreach pin [dict get $enable_pins $parser] {
    touch [$pin getNet]
    $pin disconnect
    $pin connect $one
    lappend new_loads $pin
  }
  puts "parser $parser: DE pins on the HI pin of [$tie getName]"
}

# Nets left without a load are taken out with their wires. An incremental
# global route keeps the routes of a net that has lost every load.
set removed {}
dict for {name net} $touched {
  if {[llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    puts "no load left on $name, driven by [[$driver getInst] getName] ([base_name [$driver getInst]])"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $driver disconnect
    odb::dbNet_destroy $net
    dict unset touched $name
    set round [lsearch -all -inline -not -exact $round $net]
    lappend removed $name
  }
}

# ROUTING
route_nets [lsort -unique $round]
lassign [check_routes] drc_count antenna_count
extract_corners routed

# REPEATERS
# A now net whose extracted slew at ss comes within 5% of the 1.5 ns limit
# gets the free spare buf_4 nearest to the middle of its new loads, and those
# loads move to the buffer's output. The final extraction judges the result.
set repeater_slew 1.425
set slow_nets {}
dict for {name pins} $joined {
  set slew [worst_slew [$block findNet $name]]
  if {$slew > $repeater_slew} {
    lappend slow_nets $name $slew
  }
}
set repeaters {}
set round {}
if {[llength $slow_nets] > 0} {
  global_route -start_incremental
}
foreach {name slew} $slow_nets {
  set net [$block findNet $name]
  set pins [dict get $joined $name]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_xy $pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set buffer ""
  dict for {spare_name inst} [dict filter $instances key spare_*_buf_4] {
    if {[dict exists $spares_used $spare_name]} {
      continue
    }
    lassign [pin_xy [$inst findITerm A]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$buffer eq "" || $distance < $buffer_distance} {
      set buffer $inst
      set buffer_distance $distance
    }
  }
  dict set spares_used [$buffer getName] 1
  set repeated [odb::dbNet_create $block eco_now_repeat_[llength $repeaters]]
  touch $net
  touch [[$buffer findITerm A] getNet]
  touch $repeated
  edit_spare $buffer {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $repeated
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $repeated
  }
  lappend new_loads [$buffer findITerm A]
  lappend repeaters [$buffer getName]
  puts [format "repeater %s on %s (%s): slew %.3f ns at ss, buffer %.1f um from the middle of its %d loads" \
    [$buffer getName] $name [base_name [[$net getFirstOutput] getInst]] $slew [expr {$buffer_distance / 1000.0}] \
    [llength $pins]]
}
if {[llength $repeaters] > 0} {
  route_nets [lsort -unique $round]
  lassign [check_routes] drc_count antenna_count
}

# RECORD
set groups [lsort -unique [lmap name [dict keys $spares_used] { regsub {_(tie|buf_4)$} $name "" }]]
puts "spare groups used: [llength $groups] ([join $groups {, }])"
puts "repeaters: [llength $repeaters] ([join $repeaters {, }])"
puts "load pins reconnected: [llength $new_loads]"
puts "nets without a load removed: [llength $removed] ([join $removed {, }])"
set longest {0 "" ""}
foreach pin $new_loads {
  set distance [reach $pin [$pin getNet]]
  if {$distance > [lindex $longest 0]} {
    set longest [list $distance [[$pin getInst] getName]/[[$pin getMTerm] getName] [$pin getNet]]
  }
}
lassign $longest distance load net
set grown [expr {[[$net getWire] getLength] - [dict get $before_wire [$net getName]]}]
puts [format "longest new wire: %.1f um from %s to the nearest pin of %s, whose route grew by %.1f um" \
  [expr {$distance / 1000.0}] $load [$net getName] [expr {$grown / 1000.0}]]

# DATABASE
write_db $out/xcor.odb
write_def $out/xcor.def

# TIMING AND LIMITS
extract_corners after
set setup_after [worst max]
set hold_after [worst min]
foreach corner {slow fast} {
  puts "limits at the $corner corner:"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
}
puts "touched nets at ss (driver, loads, capacitance, worst slew):"
dict for {name net} $touched {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  with_output_to_variable text { report_net -corner slow -digits 4 $name }
  regexp {Total capacitance:\s*(?:\S+-)?([0-9.]+)} $text -> capacitance
  puts [format "  %-32s %-12s %3d %8.4f pF %6.3f ns" $name [base_name [$driver getInst]] \
    [llength [loads $net]] $capacitance [worst_slew $net]]
}
puts "nets rerouted: [dict size $touched]"
puts "router DRC violations $drc_count, antenna violations $antenna_count"
puts "setup: $setup_before ns before, $setup_after ns after"
puts "hold: $hold_before ns before, $hold_after ns after"

# GDS
# Streamed with the merge script of release 1.1's finish stage.
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach sram $::env(SRAM_MASTERS) {
  lappend lefs [file normalize $build/kit/$sram.lef]
}
exec klayout -zz -r $::env(MERGE_SCRIPT) \
  -rd def_file=[file normalize $out/xcor.def] \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join $lefs " "] \
  -rd gds_files=[join [concat [list $::env(CELL_GDS)] $::env(SRAM_GDS)] " "] \
  -rd gds_out=[file normalize $out/xcor.gds] >@ stdout 2>@ stderr
puts "GDS: [file size $out/xcor.gds] bytes"
