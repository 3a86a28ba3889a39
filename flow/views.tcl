set build $::env(FLOW_BUILD)
set views $build/views
file mkdir $views
set session $::env(VIEW_SESSION)
set design $::env(DESIGN_NAME)
set ::clock_tree_built 1

proc read_views {libraries} {
  set build $::env(FLOW_BUILD)
  foreach library $libraries {
    read_liberty $library
  }
  foreach sram $::env(SRAM_MASTERS) {
    read_liberty $build/kit/${sram}_TT_1p8V_25C.lib
  }
  read_db $build/eco.odb
}

# SESSIONS
# Each session writes its own views: abstract (LEF and netlist), func and
# shift (constraints), slow and fast (Liberty and SPEF). A timing view is
# written with one corner loaded, since a second corner leaks its delays into
# the model's arcs.
switch $session {
  abstract {
    read_views $::env(SLOW_LIB)
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    read_sdc $::env(TIMING_SDC)
    write_sdc $views/${design}_func.sdc
  }
  shift {
    read_views $::env(SLOW_LIB)
    read_sdc $::env(SHIFT_SDC)
    write_sdc $views/${design}_shift.sdc
  }
  slow - fast {
    if {$session eq "slow"} {
      set library $::env(SLOW_LIB)
      set rules $::env(RC_RULES_SLOW)
      set corner ss_100C_1v60
    } else {
      set library $::env(FAST_LIB)
      set rules $::env(RC_RULES_FAST)
      set corner ff_n40C_1v95
    }
    read_views $library

    # The model would count the input driver's delay into every arc, so
    # the constraints are read without set_driving_cell.
    set in [open $::env(TIMING_SDC)]
    set text [read $in]
    close $in
    set out [open $build/${design}_undriven.sdc w]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $out $line
      }
    }
    close $out

    read_sdc $build/${design}_undriven.sdc
    set_extraction_rules_file $rules
    extract_parasitics -ext_model_file $rules
    write_spef $views/${design}_$corner.spef
    read_sdc $build/${design}_undriven.sdc
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  }
  default {
    error "views: no session $session"
  }
}
