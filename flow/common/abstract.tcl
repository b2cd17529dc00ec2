source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The functional SDC without its input drivers. write_timing_model would
# otherwise count the clock port's driving cell into every arc.
set sdc [open $::env(VIEW_SDC_FILE)]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set ::clock_tree_built 1
eval $text

# VIEWS
report_worst_slack -max
report_worst_slack -min
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if { $::env(VIEW_NAME) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
