source constraints/cabac_array_func.sdc

# SCAN ENABLE AND TEST MODE
# The flow leaves both free, so that the shift paths through the scan inputs
# get hold repair. The sign-off modes hold them by case analysis instead.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Neither sign-off mode times an edge on scan_en or test_mode: func holds
# both at 0 and scan_shift at 1. They change only while the clocks run at
# the shift period, so their own paths are bounded by that period (10 ns)
# and not by core_clk. Hold keeps its check against core_clk.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
