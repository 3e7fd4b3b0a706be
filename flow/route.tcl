source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_libraries
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global route
# Only M6 crosses the macro rows horizontally, and the horizontal layers carry the lane buses
# along the strip, so M4 and M6 keep little in reserve. M2 keeps room for pin access beside
# its rails, and M5 for the supply straps.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.20
# without -allow_congestion, any overflow left stops the stage here
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/global_route.rpt
report_tns -max >> $report_dir/global_route.rpt
report_worst_slack -min >> $report_dir/global_route.rpt
global_route -start_incremental

# scan nets
# The functional constraints hold the scan ports still, so the timer gives their nets no slew.
# They are repaired with the case analysis lifted, which the constraints read below put back.
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
repair_design

# functional and shift modes
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold the scan inputs still, so the paths from scan_in to the
# head of each chain get their hold repair only under the shift constraints.
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty [corner_libs $corner]
}
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max >> $report_dir/global_route.rpt
report_tns -max >> $report_dir/global_route.rpt
report_worst_slack -min >> $report_dir/global_route.rpt
report_design_area >> $report_dir/global_route.rpt
puts [exec cat $report_dir/global_route.rpt]

if {[info exists ::env(GRT_ODB_OUT)]} {
  write_db $::env(GRT_ODB_OUT)
}

# fill
# Fillers and decaps go in ahead of the router, so that it sees their M1 shapes. Every
# threshold needs its own, to keep the implant layers whole.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter 64 -verbose 1

# antenna check
# The technology LEF of ASAP7 has no antenna rules, so this check finds nothing there.
check_antennas -report_file $report_dir/antenna.rpt

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(VERILOG_OUT)
