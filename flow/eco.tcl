set ::clock_tree_built 1
set design_db $::env(FLOW_BUILD)/final.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)

# PARASITICS
# Sign-off's own extraction is read where it exists, corner by corner;
# otherwise the routed wires are extracted here.
set spef_files [dict create slow $::env(SIGNOFF_PARASITICS)/ss_100C_1v60.spef \
  fast $::env(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef]
set from_signoff 1
dict for {corner file} $spef_files {
  if {![file exists $file]} {
    set from_signoff 0
  }
}
if {$from_signoff} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
} else {
  extract_parasitics -for_timing
}
read_sdc $::env(TIMING_SDC)

proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

set setup_before [worst max]
set hold_before [worst min]
puts "before: setup $setup_before ns, hold $hold_before ns"

# ANTENNA PINS FROM SIGN-OFF
# Sign-off's antenna check can flag gate pins that the router's own check
# passes. Each flagged pin gets a diode of its own beside it.
set antenna_pins {}
if {[file exists $::env(SIGNOFF_ANTENNA)]} {
  set in [open $::env(SIGNOFF_ANTENNA)]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin]} {
      lappend antenna_pins [list $inst_name $pin]
    }
  }
  close $in
}
set antenna_pins [lsort -unique $antenna_pins]
puts "antenna pins flagged by sign-off: [llength $antenna_pins]"

# NPC MARKERS FROM SIGN-OFF
# Some cell pairs break the nitride poly-cut spacing rule (npc.2) where they
# abut, which the router's checker does not see. Each marker of sign-off's
# DRC report, kept in ECO_NPC_MARKERS, names the abutment, and the cell on
# its right moves one site to the right, into the fill that follows it.
set npc_markers {}
set in [open $::env(ECO_NPC_MARKERS)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> x y]} {
    lappend npc_markers [list $x $y]
  } elseif {![regexp {^\s*(#.*)?$} $line]} {
    error "eco: unread line in $::env(ECO_NPC_MARKERS): $line"
  }
}
close $in
puts "npc.2 markers from sign-off: [llength $npc_markers]"

if {$setup_before >= 0 && $hold_before >= $::env(ECO_HOLD_TARGET) && [llength $antenna_pins] == 0 &&
    [llength $npc_markers] == 0} {
  puts "eco: nothing to repair, the database is passed on"
  write_db $build/eco.odb
  write_def $build/eco.def
  file mkdir $build/eco
  file copy -force $build/final/xcor.gds $build/eco/xcor.gds
  exit
}

# EDITS
# Each cell is recorded before the repair, so that only new and resized
# cells move in legalization and only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
foreach entry $antenna_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    puts "antenna pin $inst_name/$pin not found"
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diodes]]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
}
puts "diodes added at flagged pins: $diodes"

set dbu [$block getDefUnits]
set site [expr {round(0.46 * $dbu)}]
set moved 0
foreach marker $npc_markers {
  lassign $marker marker_x marker_y
  set x [expr {round($marker_x * $dbu)}]
  set y [expr {round($marker_y * $dbu)}]
  set right ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y && abs([$box xMin] - $x) <= $site / 2 &&
        ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
      set right $inst
    }
  }
  if {$right eq ""} {
    puts "npc.2 marker at $marker_x $marker_y: no cell starts there"
    continue
  }
  set box [$right getBBox]
  set free 1
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $right && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
        [$other xMin] < [$box xMax] + $site && [$other xMax] > [$box xMax]} {
      set free 0
    }
  }
  if {!$free} {
    puts "npc.2 marker at $marker_x $marker_y: no free site right of [$right getName]"
    continue
  }
  lassign [$right getLocation] cell_x cell_y
  $right setLocation [expr {$cell_x + $site}] $cell_y
  incr moved
  puts "npc.2 marker at $marker_x $marker_y: [$right getName] moved one site right"
}
puts "cells moved for npc.2: $moved"

if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves
}
if {$hold_before < $::env(ECO_HOLD_TARGET)} {
  repair_timing -hold -hold_margin [expr {max($::env(HOLD_MARGIN), $::env(ECO_HOLD_TARGET))}] -skip_cell_moves

  # Hold repair can leave a few ends in every round; each gets a delay cell of
  # its own ahead of the pin.
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1 -format end
  }
  set mended 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> pin slack]} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
        -buffer_name eco_hold -net_name eco_hold
      incr mended
    }
  }
  puts "hold ends given a delay cell: $mended"
}

# LEGALIZATION
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "cells new, resized or moved: [llength $changed]"

# ROUTING OF THE TOUCHED NETS
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing
read_sdc $::env(TIMING_SDC)
puts "after: setup [worst max] ns, hold [worst min] ns"

# DATABASE
write_db $build/eco.odb
write_def $build/eco.def

# GDS
# Streamed as in the finish stage, with the merge script that stage wrote.
file mkdir $build/eco
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach sram $::env(SRAM_MASTERS) {
  lappend lefs [file normalize $build/kit/$sram.lef]
}
exec klayout -zz -r $build/final/merge_gds.py \
  -rd def_file=[file normalize $build/eco.def] \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join $lefs " "] \
  -rd gds_files=[join [concat [list $::env(CELL_GDS)] $::env(SRAM_GDS)] " "] \
  -rd gds_out=[file normalize $build/eco/xcor.gds] >@ stdout 2>@ stderr
puts "GDS: [file size $build/eco/xcor.gds] bytes"
