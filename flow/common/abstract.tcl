source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed block with its extracted parasitics, or the block after its
# clock tree with placement estimates, which lets the top start before the
# block is routed.
if { $::env(VIEW_STAGE) eq "6_final" } {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
# The functional SDC without its input drivers. write_timing_model would
# otherwise count the clock port's driving cell into every arc.
set sdc [open $::env(VIEW_SDC_FILE)]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set ::clock_tree_built 1
eval $text

# MEAN REGISTER ARRIVAL
# The engine's port budgets count from this arrival, so the top balances
# the registers that face the engine to it (one figure a corner).
file mkdir $::env(VIEW_DIR)
set arrival [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).arrival w]
puts $arrival [format %.1f [mean_clock_arrival core_clk]]
close $arrival

# VIEWS
report_worst_slack -max
report_worst_slack -min
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if { $::env(VIEW_NAME) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
