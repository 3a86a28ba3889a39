source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# DIE AND CORE
# The margins are whole sites and rows, so nothing is lost to snapping.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# SCAN FLOPS
scan_swap

# MACROS
# Every macro's upper edge lies 1.2 um above a multiple of 6.9 um, where the
# columns of this SRAM routed cleanly.
proc top_on_grid {y height} {
  set grid $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  set top [expr {round(($y + $height - $offset) / $grid) * $grid + $offset}]
  return [expr {$top - $height}]
}

set engines [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {[regexp {u_ctx_([ab])[./].*u_bank([0-3])[./]} $name -> side bank]} {
    dict set engines $side $bank $inst
  } elseif {[regexp {u_corr[./].*u_bank([0-1])[./]} $name -> bank]} {
    dict set banks $bank $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}
foreach side {a b} {
  if {![dict exists $engines $side] || [dict size [dict get $engines $side]] != 4} {
    error "floorplan: engine $side does not have four banks"
  }
}
if {[dict size $banks] != 2} {
  error "floorplan: the correlator does not have two banks"
}

# The side edges lie on the 6.9 um grid of the global router's tiles. A tile
# cut by a macro side kept a fraction of its tracks, and the corner tiles of
# the correlator and of the engines' west column overflowed.
proc side_on_grid {x} {
  set grid $::env(MACRO_SIDE_GRID)
  return [expr {round($x / $grid) * $grid}]
}

proc place_bank {inst x y orient} {
  set master [$inst getMaster]
  set height [um [$master getHeight]]
  set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] 0.46]}]
  set y [top_on_grid $y $height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# Engines: east band, engine B south and engine A north. In each group the
# lower pair is R0 and the upper pair MX, so all read edges face the middle.
set engine_width [um [[[dict get $engines a 0] getMaster] getWidth]]
set engine_height [um [[[dict get $engines a 0] getMaster] getHeight]]
set east_column [side_on_grid [expr {$core_x1 - $::env(ENGINE_EAST_CHANNEL) - $engine_width}]]
set west_column [side_on_grid [expr {$east_column - $::env(ENGINE_COLUMN_CHANNEL) - $engine_width}]]
set row_y [expr {$core_y0 + $::env(CHANNEL_SOUTH)}]
set rows {}
foreach side {b a} {
  foreach {orient west east} {R0 0 1 MX 2 3} {
    place_bank [dict get $engines $side $west] $west_column $row_y $orient
    place_bank [dict get $engines $side $east] $east_column $row_y $orient
    lappend rows [top_on_grid $row_y $engine_height]
    if {$orient eq "R0"} {
      set row_y [expr {$row_y + $engine_height + $::env(CHANNEL_READ)}]
    } else {
      set row_y [expr {$row_y + $engine_height + $::env(CHANNEL_STREET)}]
    }
  }
}
set north_channel [expr {$core_y1 - [lindex $rows end] - $engine_height}]
puts [format "engine rows at %s, north channel %.2f um" $rows $north_channel]

# Correlator: centre-west band, banks stacked with read edges facing.
set corr_height [um [[[dict get $banks 0] getMaster] getHeight]]
set corr_width [um [[[dict get $banks 0] getMaster] getWidth]]
set corr_x [expr {[side_on_grid [expr {$core_x0 + $::env(WEST_BAND) + $::env(CORR_WEST_CHANNEL) + $corr_width}]] - $corr_width}]
set corr_y [expr {$core_y0 + $::env(CHANNEL_SOUTH)}]
place_bank [dict get $banks 0] $corr_x $corr_y R0
place_bank [dict get $banks 1] $corr_x [expr {$corr_y + $corr_height + $::env(CORR_READ_CHANNEL)}] MX

# LANE REGIONS
# The registers of each rclk domain stay in the western half of their
# quarter of the west band, beside their pins, lane 0 to the north. Core
# sides and parsers are left free to settle east of them.
# The placer keeps every cell outside a group out of its region. With the
# registers alone in the regions, the write-side logic and the read mux of
# the sixteen slots (864 wires a lane) piled up at the east edge and
# overflowed it. Gates that read two or more signals of a region, or that
# drive nothing but the region, join its group. Nets of more than
# LANE_JOIN_FANOUT pins (pointers, resets, scan enable) are not followed.
proc input_drivers {inst group} {
  set inside 0
  set outside 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver_group NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_group [[$other getInst] getGroup]
        break
      }
    }
    if {$driver_group ne "NULL" && [$driver_group getName] eq [$group getName]} {
      incr inside
    } else {
      incr outside
    }
  }
  return [list $inside $outside]
}

proc feeds_only {inst group} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        continue
      }
      set load_group [[$other getInst] getGroup]
      if {$load_group eq "NULL" || [$load_group getName] ne [$group getName]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc join_lane_logic {group} {
  set joined 0
  set frontier [$group getInsts]
  while {[llength $frontier] > 0} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [$net getITermCount] > $::env(LANE_JOIN_FANOUT)} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[$cell getGroup] ne "NULL" || [$master getType] ne "CORE"
              || [is_register $master] || [$cell findITerm CLK] ne "NULL"} {
            continue
          }
          dict set candidates $cell 1
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $candidates] {
      lassign [input_drivers $cell $group] inside outside
      if {$inside >= 2 || [feeds_only $cell $group]} {
        $group addInst $cell
        lappend frontier $cell
        incr joined
      }
    }
  }
  return $joined
}

set quarter [expr {($core_y1 - $core_y0) / 4.0}]
set lane_members [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [regexp {^rclk([0-3])$} [clock_root $clock] -> lane]} {
    dict lappend lane_members $lane $inst
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $lane_members $lane]} {
    error "floorplan: no registers in rclk$lane"
  }
  set region [odb::dbRegion_create $block lane${lane}_region]
  set top [expr {$core_y1 - $lane * $quarter}]
  odb::dbBox_create $region \
    [expr {round($core_x0 * $dbu)}] [expr {round(($top - $quarter) * $dbu)}] \
    [expr {round(($core_x0 + $::env(LANE_WRITE_WIDTH)) * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_group]
  foreach inst [dict get $lane_members $lane] {
    $group addInst $inst
  }
  set gates [join_lane_logic $group]
  puts "lane $lane region: [llength [dict get $lane_members $lane]] registers of rclk$lane, $gates gates"
}

# TAPS AND ENDCAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(ENDCAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# CHANNEL BLOCKAGES
# Soft blockages keep logic out of the channels that are there for wires:
# those between the engine columns and the street between the two engines.
# Filled with logic, their mouths overflow in global routing.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}
set column_x0 [expr {$core_x0 + [snap [expr {$west_column - $core_x0}] 0.46] + $engine_width}]
set column_x1 [expr {$core_x0 + [snap [expr {$east_column - $core_x0}] 0.46]}]
foreach y $rows {
  soft_blockage $column_x0 $y $column_x1 [expr {$y + $engine_height}]
}
soft_blockage [expr {$column_x0 - $engine_width}] [expr {[lindex $rows 1] + $engine_height}] \
  [expr {$column_x1 + $engine_width}] [lindex $rows 2]

# Channel mouths
# The wires into the street and the read channels enter at their west
# mouths, beside the centre band's densest logic and the read stages. A
# soft blockage CHANNEL_MOUTH deep on each side of the engines' west edge
# leaves those tracks to the wires.
set engine_x0 [expr {$column_x0 - $engine_width}]
set mouth $::env(CHANNEL_MOUTH)
foreach {y0 y1} [list \
    [expr {[lindex $rows 0] + $engine_height}] [lindex $rows 1] \
    [expr {[lindex $rows 2] + $engine_height}] [lindex $rows 3]] {
  soft_blockage [expr {$engine_x0 - $mouth}] $y0 [expr {$engine_x0 + $mouth}] $y1
}
soft_blockage [expr {$engine_x0 - $mouth}] [expr {[lindex $rows 1] + $engine_height}] \
  $engine_x0 [lindex $rows 2]

# Correlator corner
# The compare results leave the correlator's read channel eastward and turn
# north round the upper bank's north-east corner into the centre band. A
# band CORR_CORNER_BAND wide along the bank's east edge and the east end of
# its top edge keeps that corner for the turn.
set corner_band $::env(CORR_CORNER_BAND)
set upper [[dict get $banks 1] getBBox]
set upper_x1 [um [$upper xMax]]
set upper_y0 [um [$upper yMin]]
set upper_y1 [um [$upper yMax]]
soft_blockage $upper_x1 $upper_y0 [expr {$upper_x1 + $corner_band}] [expr {$upper_y1 + $corner_band}]
soft_blockage [expr {$upper_x1 - 4 * $corner_band}] $upper_y1 $upper_x1 [expr {$upper_y1 + $corner_band}]

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set lane_pitch [expr {$die_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$die_height - $lane * $lane_pitch}]
  set names [port_names [list lane${lane}_* rclk$lane rst_rclk${lane}_n]]
  set_io_pin_constraint -pin_names $names \
    -region left:[expr {$top - $lane_pitch + 20}]-[expr {$top - 20}]
}
set_io_pin_constraint -pin_names [port_names {trace_*}] \
  -region right:[expr {$die_height / 2.0}]-[expr {$die_height - 20}]
set_io_pin_constraint -pin_names [port_names {apb_* pclk rst_pclk_n rst_core_n}] \
  -region top:[expr {$core_x0 + $::env(WEST_BAND)}]-[expr {$west_column}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:*

# The core clock enters over the centroid of its sinks from the first
# placement (doc/floorplan.rst).
set clock_x [expr {[snap [expr {$::env(CORE_CLK_PIN_X) - 0.23}] 0.46] + 0.23}]
place_pin -pin_name core_clk -layer $::env(PIN_VER_LAYER) \
  -location [list $clock_x $die_height] -force_to_die_boundary
place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER) \
  -corner_avoidance 20

# POWER GRID
source flow/pdn.tcl

# UTILIZATION
# Cells with taps and macros over the core, on the scan-inserted netlist.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in [list $::env(TAP_CELL) $::env(ENDCAP_CELL)]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "cells %.0f um2, taps and endcaps %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.2f %%" $utilization]

# Die for the target: taps grow with the core, and the die is 3:2 with the
# core margin on every side.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_density [expr {$tap_area / ($core_area - $macro_area)}]
set target_core [expr {($cell_area + $macro_area * (1.0 - $tap_density)) / ($target - $tap_density)}]
set ratio $::env(DIE_ASPECT_RATIO)
set b [expr {2.0 * $margin_x + 2.0 * $margin_y * $ratio}]
set c [expr {4.0 * $margin_x * $margin_y - $target_core}]
set target_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set rows [expr {round(($target_height - 2 * $margin_y) / 2.72)}]
set target_height [expr {$rows * 2.72 + 2 * $margin_y}]
set sites [expr {round(($target_height * $ratio - 2 * $margin_x) / 0.46)}]
puts [format "die for %s %%: %.2f x %.2f um (%d rows of %d sites), core %.0f um2" \
  $::env(CORE_UTILIZATION) [expr {$sites * 0.46 + 2 * $margin_x}] $target_height \
  $rows $sites $target_core]

# DATABASE
write_db $build/floorplan.odb
write_def $build/floorplan.def
