source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_libraries
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# new buffers on nets inside one scheduler copy join that copy's region
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 1
  set total 0
  while {$joined > 0} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend groups NULL
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend groups [[$other getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr joined
      }
    }
    incr total $joined
  }
  return $total
}

# global placement
global_placement -timing_driven -density $place_density
puts "region members added after global placement: [join_regions]"

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# electrical repair
estimate_parasitics -placement
repair_design
puts "region members added after repair: [join_regions]"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $report_dir/place.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/place_paths.rpt

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set report [open $report_dir/place.rpt a]
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
close $report
puts [exec cat $report_dir/place.rpt]

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(VERILOG_OUT)
