source constraints/dfe_900_clocks.sdc

# scan is off while the march runs, so the test inputs are tied and scan_out is gated low
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# the march owns all 19 macros: hold every collar select register at bist, so
# that only the collar paths reach the macro pins (the flops keep it on QN)
set select_pins [get_pins *.u_collar.select*/QN]
if {[llength $select_pins] != 19} {
  error "expected the select registers of 19 collars, found [llength $select_pins]"
}
set_case_analysis 0 $select_pins

source constraints/dfe_900_ports.sdc
