# PARASITICS
# The routed wires are extracted as sign-off extracts them: openroad on the
# DEF, its via resistances, the kit's max rules for the slow corner and min
# rules for the fast one, each SPEF read back for its own corner after the
# constraints. The layout tool's own extraction was 27 ps optimistic on hold.
# Files go to edit_dir, which the stage sets.
proc extract_corners {stem} {
  set def $::edit_dir/$stem.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_STEM) $::edit_dir/$stem
  exec openroad -threads $::env(BACKEND_THREADS) -no_splash -exit \
    -log $::edit_dir/extract_$stem.log flow/extract.tcl >/dev/null 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::edit_dir/${stem}_$corner.spef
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
    error "edit: $abutments cell pairs abut that break npc.2"
  }
}

# The wires of the given nets are removed and the nets routed again, inside
# an incremental global route that the caller has started.
proc route_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [llength $nets]"
  global_route -end_incremental
  detailed_route -output_drc $::edit_dir/drc.rpt -verbose 1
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
  route_nets [dict values $touched]

  # Rerouted long nets can break an antenna rule again.
  set antenna_nets [check_antennas -report_file $::edit_dir/antenna.rpt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::edit_dir/drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $::edit_dir/antenna.rpt]
  }
  if {$antenna_nets > 0} {
    error "edit: $antenna_nets nets break an antenna rule, see $::edit_dir/antenna.rpt"
  }
}
