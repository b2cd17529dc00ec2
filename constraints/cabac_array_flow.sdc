source constraints/cabac_array_func.sdc

# The flow also times the shift paths so that they get hold repair. The
# sign-off modes hold the scan enable by case analysis instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
