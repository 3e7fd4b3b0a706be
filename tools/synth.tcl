# gatesyn tools/synth.tcl top T sdc S netlist N reports R threads N libs {..} lefs {..} files {..}
set top [dict get $argv top]
set reports [dict get $argv reports]
file mkdir $reports

foreach lib [dict get $argv libs] {
  read_liberty $lib
}
read_lef [dict get $argv lefs]

# cells
# every flop needs a scan twin: DFFHQN becomes SDFH after the floorplan, and DFFHQx4 has none
# the full adder's sum output is about 180 ps at SS: the signature folds map to XOR trees instead
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* FAx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count [dict get $argv threads]

# lockstep
# the scheduler copies and the delay line keep their borders and every register,
# so that no logic is shared between the copies and no stage of the delay is merged
set_keep_hierarchy -in_place dfe_sched dfe_lockstep
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top $top {*}[dict get $argv files]
read_sdc -read_dir /opt/signoff [dict get $argv sdc]

synthesize -stages $reports/stages
write_netlist -flat [dict get $argv netlist]

# the same netlist with the kept modules standing, for the comparator's fault campaign
if {[dict exists $argv hierarchy]} {
  write_netlist [dict get $argv hierarchy]
}

# reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_check_types > $reports/electrical.txt

# size as signoff counts it (buffers and ties aside), and the threshold mix
set counts [dict create cells 0 buffers 0 ties 0 macros 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]

set summary [open $reports/summary.txt w]
puts $summary "cells [dict get $counts cells]"
puts $summary "logic_cells $logic"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "ties [dict get $counts ties]"
puts $summary "macros [dict get $counts macros]"
foreach vt {RVT LVT SLVT} {
  puts $summary [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $standard}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack]]
close $summary

# the specification allows SLVT on at most 32% of the cells
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $standard}]
if {$slvt_share > 32.0} {
  error [format "SLVT on %.1f%% of the cells, over 32%%" $slvt_share]
}
