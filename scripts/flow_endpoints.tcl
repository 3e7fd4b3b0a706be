# worst setup slack of every endpoint at the slow corner, read as the flow's final stage reads it
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
source flow/settings.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}

set out [open $::env(TSV_OUT) w]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 -endpoint_path_count 1] {
  puts $out [format "%s\t%.2f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
close $out
report_worst_slack -max
