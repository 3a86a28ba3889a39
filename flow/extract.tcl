# Run in openroad on a DEF written by the layout tool: its own extraction
# gave 5 % more wire capacitance than sign-off's.
set build $::env(FLOW_BUILD)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach sram $::env(SRAM_MASTERS) {
  read_lef $build/kit/$sram.lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_STEM)_$corner.spef
}
