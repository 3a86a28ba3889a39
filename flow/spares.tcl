# SPARE GROUPS
# Groups of common gates for later metal-only fixes, spread over each unit's
# registers in proportion to its register count, at least two a unit. Each
# group goes into the free run of one row nearest to its point, and joins
# the lane group where that run lies in a lane region. Every input is tied
# low by the group's tie cell and every output is left open. No flip-flop is
# included: its clock pin would have to join a tree or stay tied, and a tied
# clock pin leaves an unclocked register in every timing check.
proc base_name {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} {
      return 1
    }
  }
  return 0
}

proc region_group {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc take_run {x y width} {
  set best -1
  set best_distance 0
  set index 0
  foreach run $::free_runs {
    lassign $run run_y run_x0 run_x1
    if {$run_x1 - $run_x0 >= $width} {
      set near [expr {min(max($x, $run_x0), $run_x1 - $width)}]
      set distance [expr {abs($near - $x) + abs($run_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_x $near
      }
    }
    incr index
  }
  if {$best < 0} {
    error "spares: no free run of [expr {$width / 1000.0}] um left"
  }
  lassign [lindex $::free_runs $best] run_y run_x0 run_x1
  set ::free_runs [lreplace $::free_runs $best $best \
    [list $run_y $run_x0 $best_x] [list $run_y [expr {$best_x + $width}] $run_x1]]
  return [list $best_x $run_y]
}

# Runs of fill cells in each row are the free space for the groups.
filler_placement $::env(FILL_CELLS)
set fill_masters [lmap cell $::env(FILL_CELLS) { string map {sky130_fd_sc_hd__ ""} $cell }]
set fills {}
foreach inst [$block getInsts] {
  if {[base_name $inst] in $fill_masters} {
    set box [$inst getBBox]
    lappend fills [list [$box yMin] [$box xMin] [$box xMax]]
  }
}
set free_runs {}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x0 x1
  lassign [lindex $free_runs end] last_y last_x0 last_x1
  if {[llength $free_runs] > 0 && $last_y == $y && $last_x1 == $x0} {
    lset free_runs end 2 $x1
  } else {
    lappend free_runs [list $y $x0 $x1]
  }
}

set before [snapshot]
remove_fillers
global_route -start_incremental

set units [dict create]
foreach inst [$block getInsts] {
  if {[is_sequential $inst] && [regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    if {[string match "u_rst*" $unit]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend units $unit [list [$box xMin] [$box yMin]]
  }
}
set registers 0
dict for {unit points} $units {
  incr registers [llength $points]
}

set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {$::env(CONB_PADDING) * $site_width}]
set group_width [expr {2 * $padding + [[$db findMaster sky130_fd_sc_hd__conb_1] getWidth]}]
foreach cell $::env(SPARE_CELLS) {
  incr group_width [[$db findMaster sky130_fd_sc_hd__$cell] getWidth]
}

set spares 0
set spare_groups 0
dict for {unit points} [lsort -stride 2 -index 0 $units] {
  set count [expr {max(2, round(double([llength $points]) * $::env(SPARE_GROUPS) / $registers))}]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set slice [expr {double([llength $points]) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {int($group * $slice)}]
    set last [expr {max($first, int(($group + 1) * $slice) - 1)}]
    set members [lrange $points $first $last]
    lassign [lindex [lsort -integer -index [expr {1 - $axis}] $members] [expr {[llength $members] / 2}]] x y
    lassign [take_run $x $y $group_width] x y
    set region_group [region_group $x $y]

    set prefix spare_${unit}_$group
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach cell $::env(SPARE_CELLS) {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${prefix}_$cell]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
    set place_x [expr {$x + $padding}]
    foreach inst $cells {
      $inst setLocation $place_x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      if {$region_group ne "NULL"} {
        $region_group addInst $inst
      }
      incr place_x [[$inst getMaster] getWidth]
      if {$inst eq $tie} {
        incr place_x $padding
      }
      incr spares
    }
    incr spare_groups
    puts [format "spare group %s at %.2f %.2f um%s" $prefix [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {$region_group ne "NULL" ? " in [$region_group getName]" : ""}]]
  }
}
puts "spare groups: $spare_groups, cells $spares"

# Only the new cells are legalized, into free sites; every other cell keeps
# its place.
set changed [legalize_edit $before]
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    error "spares: cell [$inst getName] changed"
  }
}
global_connect
route_edit $changed
