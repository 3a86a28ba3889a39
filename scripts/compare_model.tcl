set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
set corner $::env(MODEL_CORNER)
set work $::env(COMPARE_DIR)
file mkdir $work

# WRAPPER
# One instance of the block's model, every port brought out under its own
# name, taken from the netlist's module header.
set in [open $views/$design.v]
set header {}
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\M} $line]} {
    lappend declarations $line
  } elseif {[llength $declarations] > 0} {
    break
  } else {
    append header $line
  }
}
close $in
if {![regexp {module\s+\S+\s*\(([^)]*)\)} $header -> port_list]} {
  error "compare_model: no module header in $views/$design.v"
}
set ports [lmap port [split $port_list ","] { string trim $port }]
set out [open $work/${design}_top.v w]
puts $out "module ${design}_top ([join $ports ", "]);"
puts $out [join $declarations "\n"]
puts $out "  $design u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] ", "]);"
puts $out "endmodule"
close $out

read_liberty $::env(CELL_LIB)
read_liberty $views/${design}_$corner.lib
read_verilog $work/${design}_top.v
link_design ${design}_top

# PORT CONSTRAINTS
# Only the lines of the view constraints that name clocks and ports, and the
# design-wide derates, which reach the model's delay arcs as they would at
# the top.
set kept {}
set in [open $views/${design}_func_$corner.sdc]
while {[gets $in line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_driving_cell|set_load|set_case_analysis|set_timing_derate -(early|late) [0-9.]+$)\M} $line]} {
    if {![string match {*get_pins*} $line] && ![string match {*get_cells*} $line]} {
      lappend kept $line
    }
  }
}
close $in
set out [open $work/${design}_ports_$corner.sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $work/${design}_ports_$corner.sdc

# SLACK BY PORT
set table [open $work/model_$corner.tsv w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set port [expr {[string match u_block/* $end] ? [string range $end 8 end] : $end}]
    puts $table [join [list $side $port [format %.4f [get_property $path slack]] $start] "\t"]
  }
}
close $table
puts "compare_model: $corner written to $work/model_$corner.tsv"
