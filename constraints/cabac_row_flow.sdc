source constraints/cabac_row_func.sdc

# The flow also times the shift paths so that they get hold repair. The
# sign-off modes hold the scan enable by case analysis instead, so its own
# paths get the whole period here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
