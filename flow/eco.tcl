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

set edit_dir $build/eco
file mkdir $edit_dir
read_sdc $::env(TIMING_SDC)
source flow/edit.tcl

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
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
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

source flow/spares.tcl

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
