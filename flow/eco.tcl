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
# The routed wires are extracted as sign-off extracts them: openroad on the
# DEF, its via resistances, the kit's max rules for the slow corner and min
# rules for the fast one, each SPEF read back for its own corner after the
# constraints. The layout tool's own extraction was 27 ps optimistic on hold.
file mkdir $build/eco
read_sdc $::env(TIMING_SDC)

proc extract_corners {stem} {
  set def $::build/eco/$stem.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_STEM) $::build/eco/$stem
  exec openroad -threads $::env(BACKEND_THREADS) -no_splash -exit \
    -log $::build/eco/extract_$stem.log flow/extract.tcl >/dev/null 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco/${stem}_$corner.spef
  }
  file delete $def
}

proc worst {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# LEGALIZATION AND ROUTING OF AN EDIT
# Each cell is recorded before an edit, so that only new and resized cells
# move in legalization and only their nets are routed again.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Firm cells (the clock trees) that changed are freed for legalization and
# made firm again after it.
proc legalize_edit {before} {
  set changed {}
  set firm {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
      }
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement
  puts "cells new, resized or moved: [llength $changed]"
  check_abutments
  return $changed
}

# Every pair of NPC_PAIRS that still abuts stops the stage: a legalization
# ran without the padding.
proc check_abutments {} {
  set npc_pairs [dict create]
  foreach pair $::env(NPC_PAIRS) {
    dict set npc_pairs [string map {: " "} $pair] 1
  }
  set right_edges [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict set right_edges "[$box xMax] [$box yMin]" $inst
  }
  set abutments 0
  foreach inst [$::block getInsts] {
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
}

proc route_edit {changed} {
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
  detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1

  # Rerouted long nets can break an antenna rule again.
  set antenna_nets [check_antennas -report_file $::reports/eco_antenna.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $::reports/eco_antenna.rpt]
  }
  if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break an antenna rule, see $::reports/eco_antenna.rpt"
  }
}

extract_corners before

# CLOCK BALANCE ON THE ROUTED TREES
# Each round sizes the branch drivers against the extracted tree, routes the
# touched nets and extracts again. A round whose sizes would not narrow the
# core tree's skew by 5 ps on the present parasitics is taken back, and one
# that did not narrow it once routed is the last.
source flow/clock_balance.tcl
set own_trees {core_clk clk_core_ rclk0 clk_rclk0_ rclk1 clk_rclk1_ rclk2 clk_rclk2_ rclk3 clk_rclk3_}
proc show_skews {label} {
  set skews [tree_skews]
  dict for {clock figures} $skews {
    puts [format "%s: %s %.3f to %.3f ns, skew %.3f ns (leaf sinks, ss)" $label $clock {*}$figures]
  }
  return [lindex [dict get $skews core_clk] 2]
}
set skew [show_skews "before balance"]
set edited 0
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set edited 1
  set resized [dict create]
  foreach {clock prefix} $own_trees {
    balance_tree $clock $prefix
  }
  set predicted [lindex [dict get [tree_skews] core_clk] 2]
  puts [format "clock round %d: %d drivers resized, core skew %.3f ns expected" $round [dict size $resized] $predicted]
  if {[dict size $resized] == 0 || $predicted > $skew - 0.005} {
    dict for {name inst} $resized {
      replace_cell $name [lindex [dict get $before $name] 0]
    }
    global_route -end_incremental
    puts [format "clock balance stops: round %d would leave the core skew at %.3f ns (%.3f ns now)" \
      $round $predicted $skew]
    break
  }
  route_edit [legalize_edit $before]
  extract_corners clock_$round
  set new_skew [show_skews "clock round $round"]
  if {$new_skew > $skew - 0.005} {
    puts [format "clock balance stops: round %d left the core skew at %.3f ns (%.3f ns before it)" \
      $round $new_skew $skew]
    break
  }
  set skew $new_skew
}

# TIMING REPAIR
set setup_before [worst max]
set hold_before [worst min]
puts "before repair: setup $setup_before ns, hold $hold_before ns"

if {!$edited && $setup_before >= 0 && $hold_before >= $::env(ECO_HOLD_TARGET)} {
  puts "eco: nothing to repair, the database is passed on"
  write_db $build/eco.odb
  write_def $build/eco.def
  file copy -force $build/final/xcor.gds $build/eco/xcor.gds
  exit
}

if {$setup_before < 0 || $hold_before < $::env(ECO_HOLD_TARGET)} {
  set before [snapshot]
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
  route_edit [legalize_edit $before]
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
