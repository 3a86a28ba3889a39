# NETLIST OF A STAGE
# Writes the logic netlist of one stage's database for equivalence and
# simulation. Taps, endcaps and fill carry no logic and are left out.
set stage $::env(NETLIST_STAGE)
read_db $::env(FLOW_BUILD)/$stage.odb
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[string match *tapvpwrvgnd* $name] || [string match *decap* $name] || [string match *fill* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/$stage.v
