# CLOCK
set period 1111
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every engine port is registered on both sides of the boundary. The engine
# keeps 35% of the period for its side and the top 30% for the wire and
# buffers between the pins, so each delay outside the engine is 65% of the
# period (722 ps at 1111 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan_en is held by case analysis in every mode, so it has no budget.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_name $port] ne "scan_en" } {
    lappend inputs $port
  }
}
set budget [expr {0.65 * $period}]
set_input_delay {*}$outside -max $budget $inputs
# Every input comes from a flop of the top on the same balanced tree, whose
# clock-to-output is at least 33 ps at the fast corner (SDFHx1 with the
# early derate), so 30 ps of it is budgeted outside. Without it, each input
# port register took two to six hold buffers at the inner corner.
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
