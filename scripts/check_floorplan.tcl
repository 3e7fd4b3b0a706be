# Usage: DEF_IN=placed.def openroad -exit scripts/check_floorplan.tcl
#        CASES=tests/cases DEF_IN=placed.def openroad -exit scripts/check_floorplan.tcl
# FAULT names one file of tests/cases to apply before checking. The design must be placed and stitched.

set script [file normalize [info script]]
set repository [file dirname [file dirname $script]]
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
} else {
  set settings $repository/flow/settings.tcl
}

# limits of the specification
set utilization_target 52.0
# placement precedes the clock tree and hold buffers, for which the outline keeps about 3 points
set utilization_tolerance 4.0
set aspect_target 4.0
set aspect_tolerance 0.01
set separation_min 15.0
set slvt_max 32.0
set chain_max 400
set signal_top M7
set supply_top {M8 M9}
set supply_pin M9
set channel_rows_min 14.0
set west_ports {ahb_* fault_* bist_* scan_* clk rst_n hclk hresetn}

# the case runner starts one session for each case and expects its named check to fail
if {[info exists ::env(CASES)] && $::env(CASES) ne ""} {
  set misses 0
  foreach case [lsort [glob -directory $::env(CASES) *.tcl]] {
    set expected [file rootname [file tail $case]]
    regsub {^bad_} $expected {} expected
    regsub {_[0-9]+$} $expected {} expected
    set status [catch {exec env -u CASES FAULT=$case [info nameofexecutable] -no_init -exit $script 2>@1} output]
    set failed [regexp -line "^FAIL +$expected\\M" $output]
    set others [regexp -all -line {^FAIL } $output]
    if {$status != 0 && $failed && $others == 1} {
      puts [format "%-40s fails %s as expected" [file tail $case] $expected]
    } else {
      puts [format "%-40s MISSED: exit %s, %d checks failed, %s %s" [file tail $case] $status $others $expected \
        [expr {$failed ? "among them" : "not among them"}]]
      puts $output
      incr misses
    }
  }
  if {$misses > 0} {
    puts "$misses cases missed"
    exit 1
  }
  puts "every case failed its check"
  exit 0
}

source $settings
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  source $::env(FAULT)
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-12s %s" $name $detail]
  } else {
    puts [format "FAIL %-12s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {hypot($dx, $dy)}]
}

# the port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set clock_of_net($net) "?"
  set source "?"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne "?" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [[$driver findITerm A] getNet]]
    }
  }
  set clock_of_net($net) $source
  return $source
}

# loads reached from a net through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Repair may carry a net on a pair of inverters, so both walks pass buffers and inverters
# and count the inversions.
proc drives_port {net port} {
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current inverted]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port && !$inverted} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
      }
    }
  }
  return 0
}

proc driven_by_port {net port} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match INV* $master]}]
      }
    }
    set net $next
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
  }
}

# utilization
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f x %.1f um core, %.0f%% +/- %.0f allowed" $utilization \
    $core_width $core_height $utilization_target $utilization_tolerance]

# outline
set core_aspect [expr {$core_width / $core_height}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($die_aspect / $aspect_target - 1) <= $aspect_tolerance}] \
  [format "core %.3f:1, die %.3f x %.3f um (%.3f:1)" $core_aspect [um [$die dx]] [um [$die dy]] $die_aspect]

# columns from the write buffer row, where every column holds two macros
set lower_y [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set lower [lsort -integer -index 0 [lmap inst $macros {
  if {[[$inst getBBox] yMin] != $lower_y} continue
  list [[$inst getBBox] xMin] $inst
}]]
set columns {}
foreach {west east} $lower {
  if {$east eq ""} {
    break
  }
  set channel_x0 [[lindex $west 1] getBBox]
  set channel_x1 [[lindex $east 1] getBBox]
  lappend columns [list [$channel_x0 xMin] [$channel_x0 xMax] [$channel_x1 xMin] [$channel_x1 xMax]]
}
proc column_of {inst} {
  set box [$inst getBBox]
  foreach column $::columns {
    lassign $column x0 channel_x0 channel_x1 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      return $column
    }
  }
  return {}
}

# keep-outs
set problems {}
set gaps 0
set halo_min [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_min || [$halo yMin] < $halo_min || \
      [$halo xMax] < $halo_min || [$halo yMax] < $halo_min} {
    lappend problems "[$inst getName] has no halo of $macro_halo um"
  }
}
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {[$east_box yMin] != [$west_box yMin] || $gap <= 0 || $gap >= $channel_rows_min * $dbu} {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] && \
          [$keep xMin] <= [$west_box xMax] + $halo_min && [$keep xMax] >= [$east_box xMin] - $halo_min && \
          [$keep yMin] <= [$west_box yMin] && [$keep yMax] >= [$west_box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems [format "no keep-out in the %.2f um gap between %s and %s" [um $gap] [$west getName] [$east getName]]
    }
    incr gaps
  }
}
foreach column $columns {
  lassign $column x0 channel_x0 channel_x1 x1
  if {[um [expr {$channel_x1 - $channel_x0}]] < $channel_rows_min + 2 * $macro_halo} {
    lappend problems [format "channel at x %.1f is %.2f um wide" [um $channel_x0] [um [expr {$channel_x1 - $channel_x0}]]]
  }
}
verdict keepouts [expr {[llength $macros] == 19 && [llength $columns] == 5 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : \
    "[llength $macros] macro halos, $gaps gaps between columns kept out, [llength $columns] channels"}]

# macro orientation
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
  }
  set column [column_of $inst]
  if {$pins == 0 || $column eq {}} {
    lappend problems "[$inst getName] stands in no column"
    continue
  }
  lassign $column x0 channel_x0 channel_x1 x1
  set pin_x [expr {$pin_x / $pins}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set channel_centre [expr {($channel_x0 + $channel_x1) / 2.0}]
  if {($pin_x > $centre) != ($channel_centre > $centre)} {
    lappend problems "[$inst getName] ([$inst getOrient]) turns its pins away from the channel"
  }
}
verdict macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : "pins of all [llength $macros] macros face their channel"}]

# pin sides
set problems {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  dict incr counts $side
  set wanted east
  if {[string match axi_* $name]} {
    set wanted north
  } elseif {[string match be_* $name]} {
    set wanted south
  } else {
    foreach pattern $west_ports {
      if {[string match $pattern $name]} {
        set wanted west
      }
    }
  }
  if {$side ne $wanted || $side eq "east"} {
    lappend problems "$name on the $side edge"
    continue
  }

  # lane data sits over or under its own column
  if {[regexp {^(axi_wdata|axi_rdata|be_wdata|be_rdata)\[([0-9]+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / 64}]
  } elseif {[regexp {^(axi_wstrb|be_wcheck|be_rcheck)\[([0-9]+)\]$} $name -> bus bit]} {
    set lane [expr {$bit / 8}]
  } else {
    continue
  }
  set column [lindex $columns [expr {$lane < 2 ? $lane : $lane + 1}]]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$column eq {} || $pin_x < [lindex $column 0] || $pin_x > [lindex $column 3]} {
    lappend problems [format "%s at x %.1f is outside the column of lane %d" $name [um $pin_x] $lane]
  }
}
verdict pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : [join [lmap {side count} $counts {list $side $count}] ", "]}]

# routing layers
set problems {}
set signal_range [lmap layer $signal_layers {layer_number $layer}]
set clock_range [lmap layer $clock_layers {layer_number $layer}]
if {[tcl::mathfunc::max {*}$signal_range {*}$clock_range] > [layer_number $signal_top]} {
  lappend problems "signals or clocks are routed up to [lindex $signal_layers 1] and [lindex $clock_layers 1]"
}
if {$supply_layers ne $supply_top || $supply_pin_layer ne $supply_pin} {
  lappend problems "supply on $supply_layers with pins on $supply_pin_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] eq "SIGNAL" && $level > [layer_number $signal_top]} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $supply_pin} {
        lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer $supply_top {
    if {![dict exists $layers $layer]} {
      lappend problems "$net_name has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {[layer_number $layer] > [layer_number [lindex $supply_top end]]} {
      lappend problems "$net_name has straps on $layer"
    }
  }
}
verdict layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : \
    "signals [join $signal_layers -], supply $supply_layers with pins on $supply_pin_layer"}]

# supply grid
# each level's M5 straps have the width that its settings give
set problems {}
set straps 0
set width_dbu [expr {round($m5_strap_width * $dbu)}]
foreach net_name {VDD VSS} {
  set count 0
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        incr count
        if {[$wire getDX] != $width_dbu} {
          lappend problems "$net_name strap at x [um [$wire xMin]] is [um [$wire getDX]] um wide"
        }
      }
    }
  }
  if {$count == 0} {
    lappend problems "$net_name has no M5 straps"
  }
  incr straps $count
}
verdict grid [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 2] "; "]" : \
    "$straps M5 straps, each $m5_strap_width um wide"}]

# lockstep separation
set main {}
set check {}
foreach inst $cells {
  if {[regexp {^u_sched_main[./]} [$inst getName]]} {
    lappend main [$inst getBBox]
  } elseif {[regexp {^u_sched_check[./]} [$inst getName]]} {
    lappend check [$inst getBBox]
  }
}
set bin [expr {round($separation_min * $dbu)}]
foreach box $check {
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $box
}
set closest 1e9
foreach box $main {
  set bin_x [expr {[$box xMin] / $bin}]
  set bin_y [expr {[$box yMin] / $bin}]
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach other [dict get $bins $key] {
        set closest [expr {min($closest, [box_distance $box $other])}]
      }
    }
  }
}
set closest [expr {$closest < 1e9 ? [um $closest] : 1e9}]
set region_types {}
foreach region [$block getRegions] {
  lappend region_types "[$region getName] [$region getRegionType]"
}
set regions_ok [expr {[lsearch -regexp $region_types {^u_sched_main .*INCLUSIVE}] >= 0 && \
  [lsearch -regexp $region_types {^u_sched_check .*INCLUSIVE}] >= 0}]
verdict lockstep [expr {[llength $main] > 0 && [llength $check] > 0 && $closest >= $separation_min && $regions_ok}] \
  [format "%d and %d cells, %s apart, regions %s" [llength $main] [llength $check] \
    [expr {$closest == 1e9 ? "over [expr {2 * $separation_min}] um" : [format "%.2f um" $closest]}] \
    [expr {[llength $region_types] ? [join $region_types ", "] : "missing"}]]

# threshold voltage mix
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
verdict slvt [expr {$logic > 0 && $share <= $slvt_max}] \
  [format "%d of %d cells (%.1f%%), at most %.0f%%" $slvt $logic $share $slvt_max]

# scan chains
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain_flops
  }
}
set problems {}
if {$plain_flops > 0} {
  lappend problems "$plain_flops registers have no scan"
}
set lengths {}
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        if {$next ne "NULL"} {
          lappend problems "chain $index forks"
        }
        incr length
        dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
        set next [[$inst findITerm QN] getNet]
      } elseif {[string match AND* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
        if {[drives_port $out "scan_out\[$index\]"] && [driven_by_port $other scan_mode]} {
          set ended 1
        }
      }
    }
    if {$ended == 1 && $next ne "NULL"} {
      lappend problems "chain $index runs on past scan_out\[$index\]"
      set ended 2
    }
    set net $next
  }
  incr chained $length
  lappend lengths $length
  if {!$ended} {
    lappend problems "chain $index does not reach scan_out\[$index\] through a gate on scan_mode"
  }
  if {$length > $chain_max} {
    lappend problems "chain $index holds $length flops"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $index runs on clocks [dict keys $clocks]"
  }
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops are in chains"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan [expr {[llength $lengths] > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : \
    "[llength $lengths] chains, $chained flops, longest $longest"}]

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
exit 0
