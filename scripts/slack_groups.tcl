# Usage: ODB_IN=db SDC=constraints/LEVEL_func.sdc [SPEF_IN=final.spef] laypnr -exit scripts/slack_groups.tcl
# Failing setup endpoints at the slow corner, grouped by the units of their start and end points,
# with the paths through macro pins apart. Without SPEF_IN the placement or global-route estimate
# is used, whichever the database has.
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
foreach name {ODB_IN SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL slack groups: $name names no readable file"
    exit 2
  }
}

read_libraries
read_db $::env(ODB_IN)
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $rc_script
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_IN)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_IN)
  }
  set source "extracted parasitics"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set source "global routes"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[get_property -quiet $pin direction] ne "" && ![string match */* $name] && ![string match *.* $name]} {
    return "port"
  }
  return "top"
}

set limit 200000
set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
if {[llength $ends] >= $limit} {
  puts "FAIL slack groups: $limit or more failing endpoints, the list is cut"
  exit 1
}

set groups {}
set macro_ends 0
set macro_worst 0.0
set total 0.0
set worst 0.0
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set path [$end path]
  set pins [$path pins]
  set start [$end startpoint]
  set finish [$end endpoint]
  set key "[unit_of $start] -> [unit_of $finish]"
  set through_macro 0
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell ref_name] eq "fakeram7_128x64"} {
      set through_macro 1
      break
    }
  }
  if {$through_macro} {
    incr macro_ends
    set macro_worst [expr {min($macro_worst, $slack)}]
  }
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 0.0 [get_full_name $start] [get_full_name $finish]]
  }
  lassign [dict get $groups $key] count group_total group_worst first last
  if {$slack < $group_worst} {
    set first [get_full_name $start]
    set last [get_full_name $finish]
  }
  dict set groups $key [list [expr {$count + 1}] [expr {$group_total + $slack}] [expr {min($group_worst, $slack)}] $first $last]
  set total [expr {$total + $slack}]
  set worst [expr {min($worst, $slack)}]
}

puts "slack groups: [llength $ends] failing setup endpoints at the slow corner, $source"
puts [format "worst %.1f ps, total %.1f ps, through a macro pin %d (worst %.1f ps)" $worst $total $macro_ends $macro_worst]
puts [format "%-36s %8s %10s %10s  %s" "start unit -> end unit" endpoints "worst ps" "total ps" "worst path"]
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row key count group_total group_worst first last
  puts [format "%-36s %8d %10.1f %10.1f  %s to %s" $key $count $group_worst $group_total $first $last]
}

# the worst path of each watched pair of register groups, and of the macro and collar paths
proc worst_path {from to} {
  set arguments [list -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend arguments -from $from
  }
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set ends [find_timing_paths {*}$arguments]
  if {[llength $ends] == 0} {
    return "no path"
  }
  set end [lindex $ends 0]
  return [format "%.1f ps, %s to %s" [sta::time_sta_ui [$end slack]] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}

proc cells_matching {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts "FAIL slack groups: no cell matches $pattern"
    exit 1
  }
  return $cells
}

# the release's and ECO 1's worst paths
set watched {
  u_axi_write.aw_full* u_axi_write.free_line*
  u_sched_main.grant_buf_q* u_be_link.cmd_mask*
}
if {[info exists ::env(WATCHED)]} {
  lappend watched {*}$::env(WATCHED)
}
foreach {from to} $watched {
  puts [format "watched %-28s -> %-22s %s" $from $to [worst_path [cells_matching $from] [cells_matching $to]]]
}

set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set collar_registers [all_registers -cells]
set collar_registers [lsearch -all -inline -glob [lmap cell $collar_registers {get_full_name $cell}] *.u_collar.*]
puts "macro inputs: [worst_path {} $macro_inputs]"
puts "macro outputs: [worst_path $macro_outputs {}]"
puts "collar registers, from: [worst_path [get_cells $collar_registers] {}]"
puts "collar registers, to: [worst_path {} [get_cells $collar_registers]]"

# the threshold mix of the standard cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
