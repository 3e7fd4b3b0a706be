set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {axi_* be_*} -filter "direction == output"]
set_load 10 [get_ports {ahb_* fault_* bist_* scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# axi, north edge
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# back-end link, south edge
set link_inputs [get_ports be_* -filter "direction == input"]
set link_outputs [get_ports be_* -filter "direction == output"]
set_input_delay {*}$core -max 440 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 440 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# ahb-lite and its reset, fabric clock
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fault and bist status to the safety island
set status_outputs [get_ports {fault_* bist_*}]
set_output_delay {*}$core -max 680 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted asynchronously and feeds the reset synchronizer and the
# gates on the handshake outputs, so it is bounded to one core period with no hold
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous and meet only at synchronizers and held
# handshake data: bound each crossing to one core period and drop its hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn reaches the core only through its synchronizer and changes on hclk edges,
# so its core copy is bounded to one fabric period: the input delay already holds
# the fabric tree's latency, which a one-core-period bound cannot absorb
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
