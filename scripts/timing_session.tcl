if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -no_splash -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "$check_name: FAIL"
    exit 1
  }
  puts "$check_name: PASS"
  exit 0
}

proc fail {message} {
  puts "$::check_name: $message"
  exit 1
}

# DESIGN
set corner $::env(CHECK_CORNER)
set build $::env(FLOW_BUILD)
set def $::env(CHECK_DEF)
if {![file exists $def]} {
  fail "no layout $def"
}
if {$corner eq "slow"} {
  set library $::env(SLOW_LIB)
  set rules $::env(RC_RULES_SLOW)
} else {
  set library $::env(FAST_LIB)
  set rules $::env(RC_RULES_FAST)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $::env(SRAM_MASTERS) {
  read_lef $build/kit/$sram.lef
}
read_liberty $library
foreach sram $::env(SRAM_MASTERS) {
  read_liberty $build/kit/${sram}_TT_1p8V_25C.lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PARASITICS
# A SPEF of the corner is read if one is given, a routed layout is extracted
# with the corner's rules, and a placed one is estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_variable [string toupper $corner]_SPEF
if {[info exists ::env($spef_variable)] && [file exists $::env($spef_variable)]} {
  read_spef $::env($spef_variable)
  set source "SPEF $::env($spef_variable)"
} elseif {$routed} {
  foreach {layer ohms} $::env(CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # The extraction is annotated through its SPEF: read straight from the
  # extractor, the clock nets of a routed layout kept about half their delay.
  set spef $build/[file rootname [file tail $def]]_$corner.spef
  write_spef $spef
  read_spef $spef
  set source "extracted with [file tail $rules]"
} else {
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  set_wire_rc -signal -resistance $::env(SIGNAL_WIRE_RES) -capacitance $::env(SIGNAL_WIRE_CAP)
  estimate_parasitics -placement
  set source "estimated from placement"
}
read_sdc $::env(TIMING_SDC)
