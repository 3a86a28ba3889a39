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

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / 1000.0}]]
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

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Moves a pin to another net and marks both nets for routing.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# SPARE CELLS
# A spare is free while its output drives nothing. Its inputs sit on its
# group's tie-low net, so a pin that should stay low is left there.
set spares_used [dict create]
proc take_spare {cell point} {
  set best ""
  dict for {name inst} [dict filter $::instances key "spare_*_$cell"] {
    set output [$inst findITerm [expr {$cell eq "mux2_2" || $cell eq "buf_4" ? "X" : "Y"}]]
    set net [$output getNet]
    if {[dict exists $::spares_used $name] || ($net ne "NULL" && [llength [loads $net]] > 0)} {
      continue
    }
    set reach [distance [center $inst] $point]
    if {$best eq "" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $cell left"
  }
  dict set ::spares_used [$best getName] 1
  $best setDoNotTouch 0
  puts "spare [$best getName] taken, [um $best_reach] um from its target"
  return $best
}

proc release_spares {} {
  foreach name [dict keys $::spares_used] {
    [dict get $::instances $name] setDoNotTouch 1
  }
}

set before [snapshot]
global_route -start_incremental

# SOURCES
# load_finished is the term that sets config_loaded: its o21bai gives
# config_loaded | ~(A1 | A2), so the WINDOW load is accepted when both A
# inputs are low.
set config_loaded [find_register "u_regs.u_core.config_loaded\$*"]
set load_gate [[[$config_loaded findITerm D] getNet] getFirstOutput]
set load_gate [$load_gate getInst]
if {[base_name $load_gate] ne "o21bai_1" ||
    [[$load_gate findITerm B1_N] getNet] ne [[$config_loaded findITerm Q] getNet]} {
  error "eco: config_loaded is not set through an o21bai ([base_name $load_gate])"
}
set not_window [[$load_gate findITerm A1] getNet]
set not_load_served [[$load_gate findITerm A2] getNet]
set pclk_in_reset [[[find_register "u_regs.u_core.u_pclk_reset_sync.stage\\\[1\\\]*"] findITerm Q] getNet]
set core_ready [find_register "u_regs.u_core.core_ready\$*"]
set ready_next [[$core_ready findITerm D] getNet]

# RELOAD FLAG
# reload_pending takes pclk_in_reset | (reload_pending & ~load_finished).
# It goes beside the load gate, one site into the nearest run of fill cells
# wide enough, and joins the nearest core_clk leaf and core reset net.
set flop_master [$db findMaster sky130_fd_sc_hd__dfrtp_1]
set flop [odb::dbInst_create $block $flop_master "u_regs.u_core.reload_pending\$_DFF_PP0_"]
set pending [new_net u_regs.u_core.reload_pending]
set pending_next [new_net eco_reload_pending_next]
[$flop findITerm Q] connect $pending
[$flop findITerm D] connect $pending_next

set target [center $load_gate]
set fill_masters [lmap cell $::env(FILL_CELLS) { string map {sky130_fd_sc_hd__ ""} $cell }]
set fills [dict create]
foreach inst [$block getInsts] {
  if {[base_name $inst] in $fill_masters} {
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set width [$flop_master getWidth]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set best ""
dict for {y row} $fills {
  set run {}
  foreach fill [lsort -integer -index 0 $row] {
    if {[llength $run] > 0 && [lindex $run end 1] != [lindex $fill 0]} {
      set run {}
    }
    lappend run $fill
    while {[lindex $run end 1] - [lindex $run 0 0] >= $width + 2 * $site} {
      set spot [list [expr {[lindex $run 0 0] + $site}] $y]
      set reach [distance $spot $target]
      if {$best eq "" || $reach < $best_reach} {
        set best [list $spot $run]
        set best_reach $reach
      }
      set run [lrange $run 1 end]
    }
  }
}
if {$best eq ""} {
  error "eco: no run of fill cells holds [um $width] um"
}
lassign $best spot run
lassign $spot flop_x flop_y
set orient [[lindex $run 0 2] getOrient]
set removed_fill {}
foreach fill $run {
  lassign $fill x0 x1 inst
  if {$x1 > $flop_x && $x0 < $flop_x + $width} {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
  }
}
$flop setOrient $orient
$flop setLocation $flop_x $flop_y
$flop setPlacementStatus PLACED
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {$flop_x >= [$box xMin] && $flop_x < [$box xMax] && $flop_y >= [$box yMin] && $flop_y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $flop
    }
  }
}
puts "reload_pending placed at [um $flop_x] [um $flop_y] um, [um $best_reach] um from the load gate, in place of [llength $removed_fill] fill cells"

set nearest_clock ""
set nearest_reset ""
foreach inst [$block getInsts] {
  if {![string match "u_regs.u_core.*" [$inst getName]] || $inst eq $flop} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set reset_pin [$inst findITerm RESET_B]
  if {$clock_pin eq "NULL" || $reset_pin eq "NULL"} {
    continue
  }
  set reach [distance [center $inst] $spot]
  if {$nearest_reset eq "" || $reach < $reset_reach} {
    set nearest_reset [$reset_pin getNet]
    set reset_reach $reach
  }
}
foreach net [$block getNets] {
  if {![string match "clk_core_leaf*" [$net getName]]} {
    continue
  }
  set reach [distance [center [[$net getFirstOutput] getInst]] $spot]
  if {$nearest_clock eq "" || $reach < $clock_reach} {
    set nearest_clock $net
    set clock_reach $reach
  }
}
move_pin [$flop findITerm CLK] $nearest_clock
move_pin [$flop findITerm RESET_B] $nearest_reset
puts "reload_pending clocked by [$nearest_clock getName], driver [um $clock_reach] um away, reset by [$nearest_reset getName]"

# NEXT STATE
# held = ~(reload_pending & ~load_finished) from an o21ai, then
# pclk_in_reset | ~held from a nand2 with the inverted pclk_in_reset.
set held_gate [take_spare o21ai_2 $target]
set held [new_net eco_reload_held]
move_pin [$held_gate findITerm A1] $not_window
move_pin [$held_gate findITerm A2] $not_load_served
move_pin [$held_gate findITerm B1] $pending
move_pin [$held_gate findITerm Y] $held

set reset_inverter [take_spare inv_2 $target]
set no_pclk_reset [new_net eco_no_pclk_reset]
move_pin [$reset_inverter findITerm A] $pclk_in_reset
move_pin [$reset_inverter findITerm Y] $no_pclk_reset

set next_gate [take_spare nand2_2 $target]
move_pin [$next_gate findITerm A] $no_pclk_reset
move_pin [$next_gate findITerm B] $held
move_pin [$next_gate findITerm Y] $pending_next

# CORE READY
# The ready flag's D takes 0 while the next state of the flag is set. The
# mux's A1 stays on its group's tie-low net.
set ready_mux [take_spare mux2_2 [center $core_ready]]
set ready_gated [new_net eco_core_ready_next]
move_pin [$ready_mux findITerm A0] $ready_next
move_pin [$ready_mux findITerm S] $pending_next
move_pin [$ready_mux findITerm X] $ready_gated
move_pin [$core_ready findITerm D] $ready_gated

# LANE ENABLES
# Every functional load of a synchronized enable moves behind a mux that
# gives 0 while the flag is set. Scan inputs keep the synchronizer output.
# The flag reaches the muxes through a spare buf_4 beside it, and a mux more
# than 800 um from that buffer through a second buf_4 on the way.
set near_buffer [take_spare buf_4 $target]
set pending_near [new_net eco_reload_pending_near]
move_pin [$near_buffer findITerm A] $pending
move_pin [$near_buffer findITerm X] $pending_near
set far_muxes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set sync [find_register "u_regs.u_core.u_enable_sync$lane.stage\\\[1\\\]*"]
  set enable [[$sync findITerm Q] getNet]
  set mux [take_spare mux2_2 [center $sync]]
  set gated [new_net eco_lane_enable$lane]
  set moved 0
  foreach iterm [loads $enable] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    move_pin $iterm $gated
    incr moved
  }
  move_pin [$mux findITerm A0] $enable
  move_pin [$mux findITerm X] $gated
  if {[distance [center $mux] [center $near_buffer]] > 800000} {
    lappend far_muxes $mux
  } else {
    move_pin [$mux findITerm S] $pending_near
  }
  puts "lane $lane: $moved loads of [$enable getName] behind [$mux getName]"
}
if {[llength $far_muxes] > 0} {
  lassign {0 0} x y
  foreach mux $far_muxes {
    lassign [center $mux] mux_x mux_y
    incr x $mux_x
    incr y $mux_y
  }
  lassign [center $near_buffer] near_x near_y
  set count [llength $far_muxes]
  set middle [list [expr {($near_x + $x / $count) / 2}] [expr {($near_y + $y / $count) / 2}]]
  set far_buffer [take_spare buf_4 $middle]
  set pending_far [new_net eco_reload_pending_far]
  move_pin [$far_buffer findITerm A] $pending_near
  move_pin [$far_buffer findITerm X] $pending_far
  foreach mux $far_muxes {
    move_pin [$mux findITerm S] $pending_far
  }
}
release_spares

# PLACEMENT AND ROUTING
# Only the flop is new. Legalization may move it within free sites and
# keeps every other cell, and the fill cells round it are put back.
set changed [legalize_edit $before]
foreach inst $changed {
  if {$inst ne $flop} {
    error "eco: [$inst getName] moved in legalization"
  }
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
set added_fill [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ECO_FILL_*]]
set cells_before [llength [$block getInsts]]

# Only the touched nets are routed again. The layout tool's settings may
# hold options for this route.
if {![info exists eco_route_options]} {
  set eco_route_options {}
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$eco_route_options -output_drc $edit_dir/drc.rpt -verbose 1
set drc_count 0
set report [open $edit_dir/drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $report
set antenna_count [check_antennas -report_file $edit_dir/antenna.rpt]
puts "router DRC violations $drc_count, antenna violations $antenna_count"
set cells_after [llength [$block getInsts]]
if {$drc_count > 0 || $antenna_count > 0} {
  error "eco: $drc_count router DRC violations and $antenna_count antenna violations left"
}

# RECORD
if {$cells_after != $cells_before} {
  error "eco: the route added [expr {$cells_after - $cells_before}] cells"
}
set groups [lsort -unique [lmap name [dict keys $spares_used] { regsub {_[a-z0-9]+_[0-9]$} $name "" }]]
puts "spare groups used: [llength $groups] ([join $groups {, }])"
puts "spare cells used: [dict size $spares_used] ([join [lsort [dict keys $spares_used]] {, }])"
puts "cells added: 1 flop, [llength $removed_fill] fill cells removed, $added_fill fill cells added"
set longest 0
dict for {name net} $touched {
  if {[string match "clk_*" $name] || [$net getWire] eq "NULL"} {
    continue
  }
  set length [[$net getWire] getLength]
  if {$length > $longest} {
    set longest $length
    set longest_net $name
  }
}
puts "longest new or rerouted signal wire: [um $longest] um ($longest_net)"
puts "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"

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
puts "touched nets at ss (loads, worst slew):"
dict for {name net} $touched {
  if {[$net getFirstOutput] ne "NULL"} {
    puts [format "  %-40s %4d %6.3f ns" $name [llength [loads $net]] [worst_slew $net]]
  }
}
foreach {label pin} [list "reload_pending D" [$flop findITerm D] "core_ready D" [$core_ready findITerm D]] {
  puts "$label:"
  report_checks -path_delay min_max -to [sta_pin $pin] -format end
}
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
