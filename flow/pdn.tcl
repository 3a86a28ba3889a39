# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met5 straps are the block pins, so every strap is fed from above and the
# drop builds up only along met4 and the rails.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core_grid -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core_grid -layer met5 -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset $::env(PDN_MET5_OFFSET)
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The core grid's met5 straps run over every SRAM; vias drop them onto the
# macro's vccd1 and vssd1 columns on met4.
define_pdn_grid -name sram_grid -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
