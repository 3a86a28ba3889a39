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
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# PARASITICS
# The routed wires are extracted as sign-off extracts them: its via
# resistances, the kit's max rules for the slow corner and min rules for the
# fast one, each SPEF read back for its own corner after the constraints.
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
file mkdir $build/eco
read_sdc $::env(TIMING_SDC)

proc extract_corners {stem} {
  foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::build/eco/${stem}_$corner.spef
    read_spef -corner $corner $::build/eco/${stem}_$corner.spef
  }
}

proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

extract_corners before
set setup_before [worst max]
set hold_before [worst min]
puts "before: setup $setup_before ns, hold $hold_before ns"

if {$setup_before >= 0 && $hold_before >= $::env(ECO_HOLD_TARGET)} {
  puts "eco: nothing to repair, the database is passed on"
  write_db $build/eco.odb
  write_def $build/eco.def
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
  error "eco: $abutments cell pairs abut that break npc.2"
}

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

# Rerouted long nets can break an antenna rule again.
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
}
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break an antenna rule, see $reports/eco_antenna.rpt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE
write_db $build/eco.odb
write_def $build/eco.def

extract_corners after
puts "after: setup [worst max] ns, hold [worst min] ns"

# GDS
# Streamed as in the finish stage, with the merge script that stage wrote.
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
