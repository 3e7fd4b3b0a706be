source constraints/dfe_900_clocks.sdc

# scan is off in mission mode, so the test inputs are tied and scan_out is gated low
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

source constraints/dfe_900_ports.sdc
