set ::clock_tree_built 1
set design_db $::env(START_DB)
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
set reports $out/reports
set edit_dir $out/edit
file mkdir $reports $edit_dir
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $::env(CONB_PADDING) -right $::env(CONB_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
read_sdc $::env(TIMING_SDC)
source flow/edit.tcl

extract_corners before
set setup_before [worst max]
set hold_before [worst min]
puts "base: setup $setup_before ns, hold $hold_before ns"

proc base_name {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

# Runs of fill cells in each row are the free space for the new cells.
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

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {"\\" ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "patch: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc is_sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} {
      return 1
    }
  }
  return 0
}

# The registers and ports that a load reaches through logic alone
proc reach {inst} {
  set seen [dict create [$inst getName] 1]
  set found [dict create]
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          dict set found "port [$bterm getName]" 1
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set target [$load getInst]
          set name [$target getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          if {[is_sequential $target]} {
            dict set found $name 1
          } else {
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# Loads of a net behind its buffers and inverters, each with the net that
# feeds it and whether that net carries the complement
proc net_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [base_name $inst]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    if {[regexp {^(buf|clkbuf|bufbuf|dlygate\w+|clkdlybuf\w+)_\d+$} $cell]} {
      lappend loads {*}[net_loads [$output getNet] $inverted]
    } elseif {[regexp {^(inv|clkinv|bufinv)_\d+$} $cell]} {
      lappend loads {*}[net_loads [$output getNet] [expr {!$inverted}]]
    } else {
      lappend loads [list $iterm $net $inverted]
    }
  }
  return $loads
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
    error "patch: no free run of [expr {$width / 1000.0}] um left"
  }
  lassign [lindex $::free_runs $best] run_y run_x0 run_x1
  set ::free_runs [lreplace $::free_runs $best $best \
    [list $run_y $run_x0 $best_x] [list $run_y [expr {$best_x + $width}] $run_x1]]
  return [list $best_x $run_y]
}

# A new cell goes into the free run nearest to the middle of its loads.
proc place_near {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  lassign [take_run [expr {$x / $count}] [expr {$y / $count}] [[$inst getMaster] getWidth]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [region_group $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# EOF DECODE
# An ordered set needs k == 4'b1000. The parser's EOF test looked at k[3]
# alone, and k[3] reaches the parser nowhere else than in its ordered-set
# and K-flag terms, so every parser load of k[3] takes k[3] & ~k[2] & ~k[1]
# & ~k[0] instead (a K flag is still seen through k[2:0]). A gate goes
# between each net of the k[3] buffer tree and its parser loads, so no
# buffer is left without a load. Behind an odd number of inverters the net
# carries ~k[3], and an OR gives the complement. Scan inputs and the word
# register's own hold path keep k[3]. lane_word_t holds k in bits 37:34.
set patched 0
foreach lane {0 1 2 3} {
  set k {}
  foreach bit {34 35 36 37} {
    set register [find_register "u_lane$lane.u_read.word\\\[$bit\\\]*"]
    lappend k [[$register findITerm Q] getNet]
  }
  set groups [dict create]
  foreach load [net_loads [lindex $k 3] 0] {
    lassign $load iterm net inverted
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_sequential $inst]} {
      if {$pin ni {SCD SCE}} {
        error "patch: k\[3\] of lane $lane reaches [$inst getName]/$pin"
      }
      continue
    }
    set lane_side 0
    set parser_side 0
    foreach target [reach $inst] {
      if {[string match "u_lane$lane.*" $target]} {
        incr lane_side
      } else {
        incr parser_side
      }
    }
    if {$lane_side > 0 && $parser_side > 0} {
      error "patch: [$inst getName]/$pin of lane $lane feeds the lane and the parser"
    }
    if {$parser_side > 0} {
      dict lappend groups [list $net $inverted] $iterm
      puts "lane $lane: [$inst getName] ([base_name $inst])/$pin moves from [$net getName], inverted $inverted"
    }
  }
  if {[dict size $groups] == 0} {
    error "patch: no parser load of k\[3\] found on lane $lane"
  }

  # k[2:0] is ORed beside its registers, whose outputs are single-strength
  # and leave no room for a long wire, and the OR goes to a gate beside each
  # group of loads.
  set any_low [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or3_4] eco_eof_klow_$lane]
  set any_low_net [odb::dbNet_create $block eco_eof_klow_lane$lane]
  set register_pins {}
  foreach {pin index} {A 0 B 1 C 2} {
    [$any_low findITerm $pin] connect [lindex $k $index]
    lappend register_pins [[lindex $k $index] getFirstOutput]
  }
  [$any_low findITerm X] connect $any_low_net
  place_near $any_low $register_pins
  incr patched

  dict for {source iterms} $groups {
    lassign $source feed inverted
    set cell [expr {$inverted ? "or2_2" : "and2b_2"}]
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] eco_eof_decode_$patched]
    set net [odb::dbNet_create $block eco_eof_k3_lane${lane}_$patched]
    [$inst findITerm [expr {$inverted ? "A" : "A_N"}]] connect $any_low_net
    [$inst findITerm B] connect $feed
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $inst $iterms
    incr patched
  }
}
puts "decode cells added: $patched"

# SPARE CELLS
# Groups of common gates for later metal-only fixes, spread over each unit's
# registers in proportion to its register count, at least two a unit. Each
# group goes into the free run of one row nearest to its point, and joins
# the lane group where that run lies in a lane region. Every input is tied low by the group's tie
# cell and every output is left open. No flip-flop is included: its clock
# pin would have to join a frozen tree or stay tied, and a tied clock pin
# leaves an unclocked register in every timing check.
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

# PLACEMENT AND ROUTING
# Only the new cells are legalized, into free sites; every cell of the base
# keeps its place.
set changed [legalize_edit $before]
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    error "patch: base cell [$inst getName] changed"
  }
}
global_connect
route_edit $changed
extract_corners patched
set setup_patched [worst max]
set hold_patched [worst min]
puts "patched: setup $setup_patched ns, hold $hold_patched ns"

# REPAIR
# With new cells only: a hold end gets a delay cell of its own ahead of its
# pin. Setup has no repair here, since sizing would change base cells.
if {$setup_patched < 0} {
  error "patch: setup $setup_patched ns after the patch"
}
if {$hold_patched < $::env(ECO_HOLD_TARGET)} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  with_output_to_variable text {
    report_checks -path_delay min -corner fast -slack_max $::env(ECO_HOLD_TARGET) -group_path_count 100 \
      -endpoint_path_count 1 -format end
  }
  set mended 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
        -buffer_name patch_hold -net_name patch_hold_net
      incr mended
    }
  }
  puts "hold ends given a delay cell: $mended"
  route_edit [legalize_edit $before]
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DATABASE
write_db $out/xcor.odb
write_def $out/xcor.def

extract_corners after
puts "after: setup [worst max] ns, hold [worst min] ns"

# GDS
# Streamed with the merge script of the base's finish stage.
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
