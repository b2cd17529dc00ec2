# CLOCKS
set core_period 1111
set fabric_period 2500
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# AXI READ AND WRITE MASTERS
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 444 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 444 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-LITE SLAVE
# ahb_hresetn is released synchronously to fabric_clk and is timed with the bus.
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# PASS-THROUGH BUS
set_input_delay {*}$core -max 611 [get_ports ref_in_*]
set_input_delay {*}$core -min 0 [get_ports ref_in_*]
set_output_delay {*}$core -max 556 [get_ports ref_out_*]
set_output_delay {*}$core -min 0 [get_ports ref_out_*]

# SCAN PORTS
# The chains carry no data in functional operation. Their ports keep the AXI
# budget on their own clock so that no path is left unconstrained.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 444 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 444 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[20]}]

# CORE RESET
# core_rst_n is asserted asynchronously ahead of the reset synchronizer. It is
# bounded to one core period, and hold does not apply to an asynchronous input.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK DOMAIN CROSSINGS
# Every crossing is a two-flop synchronizer or data held stable by a
# synchronized request. Each direction is bounded to one core period so that
# qualified data settles before its request is seen, and hold is not checked
# between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
