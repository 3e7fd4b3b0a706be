source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_libraries
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]

# scan shift mode
# The functional constraints hold the scan inputs still, so the paths from scan_in to the
# head of each chain get their hold repair only under the shift constraints.
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach corner $corners {
  define_scene ${corner}_shift -mode shift -liberty [corner_libs $corner]
}

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(VERILOG_OUT)

# parasitics
# The rules hold one process model, so the one SPEF is read for each corner in turn.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_OUT)
  read_spef -corner ${corner}_shift $::env(SPEF_OUT)
}

# timing
set report $report_dir/final.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner $corners {
  report_check_types -max_delay -min_delay -corner $corner >> $report
  report_clock_skew -corner $corner >> $report
  report_clock_skew -hold -corner $corner >> $report
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/final_hold_$corner.rpt
  report_check_types -min_delay -corner ${corner}_shift >> $report
  report_checks -path_delay min -corner ${corner}_shift -group_path_count 10 -format full_clock_expanded \
    > $report_dir/final_hold_${corner}_shift.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_clock_min_period >> $report
report_design_area >> $report

# power at the slow corner, with the Liberty's default activity
report_power -corner slow > $report_dir/final_power.rpt

# supply drop
# the platform leaves M8 and M9 without resistance, and the drop analysis stops on that
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}

puts [exec cat $report]
