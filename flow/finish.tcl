set ::clock_tree_built 1
set design_db $::env(FLOW_BUILD)/route.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_thread_count $::env(BACKEND_THREADS)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports $build/final

# FILL
# Plain fill only: decap cells placed after routing broke spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# NET NAMES
# Netgen takes an escaped bracket for a bus bit and merges such a net with
# its namesake, so escaped net names are made plain. Ports keep their names.
set taken [dict create]
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first "\\" $name] < 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set plain [string map {"\\\[" "_" "\\\]" "_" "\\" "_"} $name]
  set candidate $plain
  set suffix 0
  while {[dict exists $taken $candidate]} {
    set candidate ${plain}_[incr suffix]
  }
  $net rename $candidate
  dict set taken $candidate 1
  incr renamed
}
puts "escaped net names made plain: $renamed"

# DATABASE
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# GDS
# The DEF is streamed with the LEF files named by absolute paths: a
# technology file's own LEF paths count from the DEF's folder, and the signal
# vias went missing, with only a warning, when the DEF lay elsewhere. Pin
# shapes (datatype 16) are copied to drawing (datatype 20), which the sky130
# rules read as metal.
set merge $build/final/merge_gds.py
set out [open $merge w]
puts $out {import pya

lefs = lef_files.split()
gds_list = gds_files.split()

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in gds_list:
    layout.read(path)

# The libraries' unused cells would stand as further top cells.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.is_ghost_cell() is False and not cell.bbox().empty():
        continue
    empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

for number in (67, 68, 69, 70, 71, 72):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    top.shapes(target).insert(top.shapes(source))

layout.write(gds_out)
print("wrote", gds_out, "with", layout.cells(), "cells under", top.name)
}
close $out

set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach sram $::env(SRAM_MASTERS) {
  lappend lefs [file normalize $build/kit/$sram.lef]
}
set gds_files [concat [list $::env(CELL_GDS)] $::env(SRAM_GDS)]
set start [clock seconds]
exec klayout -zz -r $merge \
  -rd def_file=[file normalize $build/final.def] \
  -rd tech_file=$::env(KLAYOUT_TECH) \
  -rd lef_files=[join $lefs " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd gds_out=[file normalize $build/final/xcor.gds] >@ stdout 2>@ stderr
puts "GDS merge: [expr {[clock seconds] - $start}] s, [file size $build/final/xcor.gds] bytes"
