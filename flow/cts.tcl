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

# clock wires are estimated on M5, where the tree's trunks are routed
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder puts the macros on a tree of their own, which clocks them well before
# their registers and costs hold buffers on every macro input, so they are hung on the
# register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin [$pin getNet]
    $pin disconnect
  }
}
if {[llength $macro_pins] != 38} {
  error "expected 19 macro clock pins, found [expr {[llength $macro_pins] / 2}]"
}

# clock trees
# strong LVT buffers keep the insertion delay short, and with it the derate taken on the tree
set tree_buffers [list BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_args

# each macro joins the leaf net of its own clock whose driver stands nearest its pin
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [list $net [centre_of [[$driver getInst] getBBox]]]
      }
    }
  }
  return $leaves
}

set leaves_of {}
foreach {pin old_net} $macro_pins {
  set name [$old_net getName]
  if {![dict exists $leaves_of $name]} {
    dict set leaves_of $name [leaf_nets $old_net]
  }
  set leaves [dict get $leaves_of $name]
  if {[llength $leaves] == 0} {
    error "clock net $name of [[$pin getInst] getName] has no register leaves"
  }
  lassign [centre_of [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net centre
    lassign $centre x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s clock on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# scan nets
# The functional constraints hold the scan ports still, so the timer gives their nets no slew
# and repairs leave them as long as they are. They are repaired with the case analysis lifted,
# which the constraints read below put back.
unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
estimate_parasitics -placement
repair_design

# port budgets now follow the tree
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

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_worst_slack -max > $report_dir/cts_before_repair.rpt
report_tns -max >> $report_dir/cts_before_repair.rpt
report_worst_slack -min >> $report_dir/cts_before_repair.rpt

# timing repair
repair_design
repair_timing -setup -setup_margin 10

# Hold is repaired to 15 ps in both modes at both corners, because routed wires and the
# block's place in the top take part of it back.
repair_timing -hold -hold_margin 15

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $report_dir/cts_final.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    > $report_dir/cts_hold_$corner.rpt
}
report_clock_skew >> $report
puts [exec cat $report]

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
