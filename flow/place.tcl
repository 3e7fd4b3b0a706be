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

# each copy's logic joins its region when every load of the cell lies in that copy,
# so that the lockstep separation holds for the copy's gates and not only its flops
proc fill_regions {} {
  set block [ord::get_db_block]
  set member {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      dict set member $inst [$inst getGroup]
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $member $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set target ""
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
          break
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            continue
          }
          set load [$other getInst]
          if {![dict exists $member $load]} {
            set inside 0
            break
          }
          if {$target eq ""} {
            set target [dict get $member $load]
          } elseif {$target ne [dict get $member $load]} {
            set inside 0
            break
          }
        }
        if {!$inside} {
          break
        }
      }
      if {$inside && $target ne ""} {
        dict set member $inst $target
        $target addInst $inst
        set changed 1
        incr joined
      }
    }
  }
  return $joined
}

# synchronizers beside their ports
# A level may hold the first stages of a port's synchronizer in a small region at the
# port's pin, because the integration notes bound the delay from the port to that flop
# and the timing-driven placer would otherwise pull the flops towards their loads.
if {[info exists synchronizer_regions]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round($synchronizer_reach * $dbu)}]
  foreach {port pattern} $synchronizer_regions {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name sync_$port
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$core xMin] [expr {max([$core yMin], $pin_y - $reach)}] \
      [expr {[$core xMin] + 2 * $reach}] [expr {min([$core yMax], $pin_y + $reach)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no cell matches $pattern"
    }
    puts "region $name: $members cells"
  }
}

puts "region members added before global placement: [fill_regions]"

# global placement
global_placement -timing_driven -density $place_density
puts "region members added after global placement: [join_regions]"

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# a buffer at every port that switches
buffer_ports -inputs -outputs

# the scan ports are held by case analysis in these constraints, so buffer_ports
# leaves them out: each gets its own buffer
set port_master BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$bterm getName] _ base
  insert_buffer -net [$net getName] -buffer_cell $port_master -buffer_name ${base}_port -net_name ${base}_port_net
}

# synchronizers fed from their ports
# A level may give the first stage of a port's synchronizer a branch of its own from the
# port, held from repair. Setup repair rebuffers the rest of the port's tree for the
# handshake gates and would otherwise leave the synchronizer at the end of a long chain.
# The branch copies the inverters that synthesis put between the port buffer and the flop.
if {[info exists port_synchronizers]} {
  foreach {port pattern} $port_synchronizers {
    set port_net [[$block findBTerm $port] getNet]
    set first [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $first] != 1} {
      error "$pattern matches [llength $first] cells"
    }
    set data [[$block findInst [lindex $first 0]] findITerm D]

    # the cells between the port buffer and the flop, from the port side
    set path {}
    set net [$data getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      set inputs [lsearch -all -inline -exact [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : ""}}] [[[$driver findITerm A] getNet] getName]]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [llength $inputs] != 1} {
        error "$port reaches [lindex $first 0] through [$driver getName], not a buffer or inverter"
      }
      set input_net [[$driver findITerm A] getNet]
      if {[$input_net getName] eq [$port_net getName]} {
        break
      }
      set path [linsert $path 0 $driver]
      set net $input_net
      if {[llength $path] > 4} {
        error "$port reaches [lindex $first 0] through more than four inverters"
      }
    }

    regsub -all {[^A-Za-z0-9]} $port _ base
    set feed $port_net
    set index 0
    set held {}
    foreach master [concat [list [[ord::get_db] findMaster $port_master]] [lmap cell $path {$cell getMaster}]] {
      set cell [odb::dbInst_create $block $master ${base}_synchronizer$index]
      set out [odb::dbNet_create $block ${base}_synchronizer_net$index]
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $out
      $cell setLocation {*}[$driver getLocation]
      $cell setPlacementStatus PLACED
      lappend held $cell $out
      set feed $out
      incr index
    }
    $data disconnect
    $data connect $feed
    foreach object $held {
      $object setDoNotTouch 1
    }

    # copied cells that drive nothing now go
    foreach cell [lreverse $path] {
      set out [[$cell findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
      }
    }
    puts "$port: [lindex $first 0] fed through $index cells of its own"
  }
}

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
