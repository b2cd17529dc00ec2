source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Views are written without the input drivers. write_timing_model would
# otherwise count the clock port's driving cell into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if { $::env(VIEW_NAME) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
