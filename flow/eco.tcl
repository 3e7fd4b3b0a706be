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
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
  read_spef -corner ${corner}_shift $::env(SPEF_IN)
}

set block [ord::get_db_block]
set report $report_dir/eco.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

# fill out, so that new cells find room
set fill_pattern {^(DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# the layout as routed
proc net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [net_names $inst]]
}

# repair
global_route -start_incremental
set repair_args {}
if {[info exists ::env(ECO_REPAIR_ARGS)]} {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
repair_timing -setup -skip_pin_swap -skip_gate_cloning {*}$repair_args
repair_timing -hold -hold_margin 5 {*}$repair_args

# cells that changed
set moved {}
set held {}
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [net_names $inst]]
  if {![dict exists $before $name]} {
    lappend moved $inst
    lappend rewired $inst
    continue
  }
  set then [dict get $before $name]
  if {[lrange $then 0 2] eq [lrange $now 0 2]} {
    lappend held $inst [$inst getPlacementStatus]
  } else {
    lappend moved $inst
  }
  if {$then ne $now} {
    lappend rewired $inst
  }
}
set removed {}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# legal places for the new and resized cells, with every other cell held
foreach {inst status} $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

# wires of the touched nets go, the rest stay
set touched {}
foreach inst [concat $moved $rewired] {
  foreach name [net_names $inst] {
    dict set touched $name 1
  }
  if {[dict exists $before [$inst getName]]} {
    foreach name [lindex [dict get $before [$inst getName]] 3] {
      dict set touched $name 1
    }
  }
}
foreach name $removed {
  foreach net_name [lindex [dict get $before $name] 3] {
    dict set touched $net_name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $moved] cells new or resized, [llength $rewired] rewired, [llength $removed] removed, $destroyed nets unrouted"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# A detailed route on a routed block can stop with DRT-1231 on nets that were not touched.
# Destroy those nets' wires as well and run the stage again.
detailed_route -output_drc $report_dir/eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter 64 -verbose 1
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
puts [exec cat $report]

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(VERILOG_OUT)
