create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# shift: every flop takes its scan input and the reset synchronizer is bypassed
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# the tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports {rst_n hresetn}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core ports at the tester's budget
set core_inputs [get_ports {axi_* be_*} -filter "direction == input"]
set core_outputs [get_ports {axi_* be_* fault_* bist_*} -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric ports at the tester's budget
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, each on the clock of its flops
set fabric_flops [lmap cell [all_registers -clock hclk -cells] {get_full_name $cell}]
set core_chains {}
set fabric_chains {}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  set first [get_fanout -from $port -endpoints_only -only_cells -flat]
  if {[llength $first] && [get_full_name [lindex $first 0]] in $fabric_flops} {
    lappend fabric_chains $chain
  } else {
    lappend core_chains $chain
  }
}
foreach {clock chains} [list $core $core_chains $fabric $fabric_chains] {
  if {![llength $chains]} continue
  set chain_inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set chain_outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}$clock -max 4000 $chain_inputs
  set_input_delay {*}$clock -min 0 $chain_inputs
  set_output_delay {*}$clock -max 4000 $chain_outputs
  set_output_delay {*}$clock -min 0 $chain_outputs
}

# clk and hclk are asynchronous and meet only at synchronizers and held
# handshake data: bound each crossing to one core period and drop its hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
