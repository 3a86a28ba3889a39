set_thread_count $::env(NUM_CORES)
set build $::env(FLOW_BUILD)
set kit_copies $build/kit
file mkdir $kit_copies

# RUN-TIME KIT COPIES
# The SRAM LEFs carry no antenna values, so each input pin gets a gate area
# and the router can protect the nets into it. The SRAM Liberty limits
# address and mask slew to 0.04 ns, which no cell meets; the SDC sets the
# limit instead.
proc kit_copy {source target pattern replacement} {
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all -line $pattern $text $replacement text
  set out [open $target.tmp w]
  puts -nonewline $out $text
  close $out
  file rename -force $target.tmp $target
}

set sram_lefs {}
set sram_libs {}
foreach sram $::env(SRAM_MASTERS) {
  set lef $kit_copies/$sram.lef
  kit_copy $::env(SRAM_DIR)/lef/$sram.lef $lef \
    {^(\s*)DIRECTION INPUT ;\s*$} "&\n\\1ANTENNAGATEAREA 0.06 ;"
  lappend sram_lefs $lef

  set lib $kit_copies/${sram}_TT_1p8V_25C.lib
  kit_copy $::env(SRAM_DIR)/lib/${sram}_TT_1p8V_25C.lib $lib \
    {^\s*max_transition\s*:\s*0\.04\s*;\s*$} ""
  lappend sram_libs $lib
}

# LIBERTY
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# DESIGN
# A stage after the floorplan names the database it starts from in
# design_db; it holds the LEF views and the netlist.
if {[info exists design_db]} {
  read_db $design_db
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# WIRE RC
# Placement estimates use wire values fitted to sign-off's extraction of a
# routed layout at ss (runs/rc_calibration.rst): clock arrivals then lie
# within 5% of the extracted ones. The technology LEF's layer values give
# half the capacitance, and clock arrivals 20% early.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)

# Layer values serve global-route estimates, and the router's estimates of
# clock nets. They are given outright, since a database keeps the last
# set_layer_rc with its layers.
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
