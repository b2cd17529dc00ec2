source $::env(BLOCK_DIR)/setup.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2, and M5 straps that are also the block's supply
# pins. The top reaches them from its M8 and M9 mesh through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
  -pitch $::strap_pitch -offset $::strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
# The M5 straps run on over the SRAMs and drop onto their M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
