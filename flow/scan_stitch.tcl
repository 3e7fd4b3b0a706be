set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        error "clock net [$net getName] is driven by $master"
      }
      set source [clock_source [$input getNet]]
    }
  }
  if {$source eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set clock_of_net($net) $source
  return $source
}

# a register whose data comes straight from a port or from another clock is a synchronizer's
# first stage, and so is the meta register of every synchronizer wrapper
proc first_stage {flop clock} {
  if {[regexp {\.meta(\$|$)} [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        return [expr {[clock_source [[$driver findITerm CLK] getNet]] ne $clock}]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port]
    $bterm connect $net
  }
  return $net
}

# the tie and port buffer that held an output low go once nothing reads them
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      } else {
        lappend inputs $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      remove_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# one buffer for each run of loads, placed at their centre; returns the buffer inputs
proc buffer_loads {loads fanout prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_driver]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [new_net "${prefix}_${index}_net"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [centre [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# scan flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $clock $inst
  }
}
if {[dict size $flops_of] == 0} {
  error "no scan flops"
}

# chains per clock, balanced in length
set chains_of {}
set used 0
dict for {clock flops} $flops_of {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_max)))}]
  dict set chains_of $clock $count
  incr used $count
}
if {$used > $chain_count} {
  set counts [join [lmap {clock flops} $flops_of {list $clock [llength $flops]}] ", "]
  error "$used chains of at most $scan_chain_max flops are needed for $counts, and $chain_count exist"
}
while {$used < $chain_count} {
  set longest ""
  set length 0
  dict for {clock count} $chains_of {
    set per_chain [expr {[llength [dict get $flops_of $clock]] / double($count)}]
    if {$per_chain > $length} {
      set length $per_chain
      set longest $clock
    }
  }
  dict incr chains_of $longest
  incr used
}

# order by location in upright stripes, up one and down the next
set stripe [expr {round(6.0 * $dbu)}]
set chains {}
dict for {clock flops} $flops_of {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set column [expr {$x / $stripe}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [dict get $chains_of $clock]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $ordered $first $last]]
  }
}

# stitching
set scan_enable_loads {}
set gate_master [$db findMaster $scan_gate]
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "last flop"]
set index 0
foreach chain [lsort -integer -index 0 [lmap item $chains {
    list [lindex [centre [lindex $item 1 0]] 0] {*}$item}]] {
  lassign $chain x clock flops

  # the last flop drives scan_out, so it must not be a synchronizer's first stage
  set end [expr {[llength $flops] - 1}]
  for {set candidate $end} {$candidate >= 0} {incr candidate -1} {
    if {![first_stage [lindex $flops $candidate] $clock]} {
      break
    }
  }
  if {$candidate < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  if {$candidate != $end} {
    set last [lindex $flops $candidate]
    set flops [linsert [lreplace $flops $candidate $candidate] end $last]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    lappend scan_enable_loads [$flop findITerm SE]
    set previous [output_net $flop QN]
  }

  # scan_out is held low outside scan mode
  set out [port_net "scan_out\[$index\]"]
  foreach iterm [$out getITerms] {
    $iterm disconnect
    remove_unloaded [$iterm getInst]
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm Y] connect $out
  lassign [centre [lindex $flops end]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  puts $report [format "%-6d %-8s %6d  %s" $index $clock [llength $flops] [[lindex $flops end] getName]]
  incr index
}
close $report

# scan enable tree: leaves of 24 loads, then 12 leaves to a branch, then the port
set leaves [buffer_loads $scan_enable_loads 24 scan_enable_leaf]
set branches [buffer_loads $leaves 12 scan_enable_branch]
set scan_enable [port_net scan_en]
foreach iterm $branches {
  $iterm connect $scan_enable
}
puts "scan: $index chains, [llength $scan_enable_loads] flops, [llength $leaves] leaf and [llength $branches] branch buffers on scan_en"
