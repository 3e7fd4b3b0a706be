source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set started [clock seconds]

proc step {name} {
  puts [format "eco: %s after %d s" $name [expr {[clock seconds] - $::started}]]
}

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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scenes [concat $corners [lmap corner $corners {set corner ${corner}_shift}]]

proc slack_row {label} {
  set row [list $label]
  foreach scene $::scenes {
    lappend row [format "%.1f" [worst_slack -max -scene $scene]] [format "%.1f" [worst_slack -min -scene $scene]]
  }
  return $row
}

# timing as released
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
  read_spef -corner ${corner}_shift $::env(SPEF_IN)
}
set base_label [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "release 1.0"}]
set slack_before [slack_row $base_label]
step "released database read"

# released cells, places and sizes
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# fill out, so that new cells find room
set fill_pattern {^(DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_}
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    dict unset released [$inst getName]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill cells removed"

global_route -start_incremental

# registers by their name without the cell tag of synthesis
source $::env(CONES)
proc plain {name} {
  return [lindex [split [string map {\\ {}} $name] \$] 0]
}
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set register_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set register_of [plain [$inst getName]] $inst
  }
}

# nets that the ECO rewires, for the sweep and the router
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# the released net that carries a cone's leaf: a register's output at its driver, an input
# port's net behind its port buffer, a macro's or clock gate's pin
proc leaf_net {signal} {
  regexp {^([a-z]+):(.*)$} $signal -> kind name
  switch $kind {
    new {
      return [new_net $name]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "released net $name has no driver in the layout"
      }
      return $net
    }
    q {
      if {![dict exists $::register_of $name]} {
        error "no register $name in the layout"
      }
      set iterm [[dict get $::register_of $name] findITerm QN]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "${::eco_prefix}_[odb_name $name]_qn"]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [$::block findInst [odb_name [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        error "no instance for $signal"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net "${::eco_prefix}_[$inst getName]_[[$iterm getMTerm] getName]"]
      }
      return [$iterm getNet]
    }
    default {
      error "cannot connect $signal"
    }
  }
}

# new registers
# each is the scan twin of its synthesized flop, placed and stitched once its cone stands
set group_of {}
dict for {name inst} $register_of {
  set module [lindex [split $name .] 0]
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $module} {
    dict set group_of $module [$inst getGroup]
  }
}
set new_registers {}
foreach record $eco_registers {
  lassign $record kind name master clock signal
  if {$kind ne "new"} {
    continue
  }
  regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> flop vt
  set twin [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
  set inst [odb::dbInst_create $block $twin [odb_name $name]]
  dict set register_of [plain $name] $inst
  set module [lindex [split $name .] 0]
  if {[dict exists $group_of $module]} {
    [dict get $group_of $module] addInst $inst
  }
  lappend new_registers [list $inst $clock]
}

# cone cells
set eco_count 0
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin signal} $connections {
    set net [leaf_net $signal]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  incr eco_count
}

# next states of changed and new registers
set swept_from {}
foreach record $eco_registers {
  lassign $record kind name master clock signal
  if {$kind ni {changed new}} {
    continue
  }
  set inst [dict get $register_of [plain $name]]
  set pin [$inst findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    touch $old
    $pin disconnect
    lappend swept_from $old
  }
  set net [leaf_net $signal]
  $pin connect $net
  touch $net
}
step "$eco_count cone cells and [llength $new_registers] registers built"

# scan chains as stitched, from each scan_in port through buffers to the next SI pin
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

proc scan_chains {} {
  set chains {}
  for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    while {[set next [scan_successor $net]] ne "NULL" && [[$next getMTerm] getName] eq "SI"} {
      set flop [$next getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        error "scan chain $index runs in a ring"
      }
    }
    lappend chains $flops
  }
  return $chains
}

set chains [scan_chains]
set chain_of {}
set index 0
foreach flops $chains {
  foreach flop $flops {
    dict set chain_of $flop $index
  }
  incr index
}
set expected_lengths [lmap flops $chains {llength $flops}]

# the walk must find the chains that the release's stitch reported
set channel [open $::env(CHAINS_IN)]
set stitched {}
foreach line [lrange [split [read $channel] \n] 1 end] {
  if {[llength $line] >= 3} {
    lappend stitched [lindex $line 2]
  }
}
close $channel
if {$stitched ne $expected_lengths} {
  error "the scan chains walked ($expected_lengths) are not those of $::env(CHAINS_IN) ($stitched)"
}

# removed registers leave their chain joined
set removed_registers {}
foreach record $eco_registers {
  lassign $record kind name
  if {$kind ne "removed"} {
    continue
  }
  set inst [dict get $register_of [plain $name]]
  set chain [dict get $chain_of $inst]
  set next [scan_successor [[$inst findITerm QN] getNet]]
  if {$next eq "NULL"} {
    error "$name ends no chain link"
  }
  set previous [[$inst findITerm SI] getNet]
  touch [$next getNet]
  lappend swept_from [$next getNet]
  $next disconnect
  $next connect $previous
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
      lappend swept_from $net
    }
  }
  lset expected_lengths $chain [expr {[lindex $expected_lengths $chain] - 1}]
  lappend removed_registers [$inst getName]
  dict unset register_of [plain $name]
  odb::dbInst_destroy $inst
}

# dead gates behind the rewired pins
proc sweep {nets} {
  set swept {}
  set pending [lmap net $nets {$net getName}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
      } else {
        lappend inputs [$other getName]
      }
    }
    set dead 1
    foreach output $outputs {
      if {[llength [$output getBTerms]] > 0} {
        set dead 0
      }
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          set dead 0
        }
      }
    }
    if {!$dead} {
      continue
    }
    dict set ::touched $name 1
    foreach input $inputs {
      dict set ::touched $input 1
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend pending {*}$inputs
  }
  return $swept
}

set swept [sweep $swept_from]
step "[llength $removed_registers] registers removed, [llength $swept] dead cells swept"

# new cells near their connections
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_insts $inst
  }
}

# cells whose every load lies in one scheduler copy join that copy's region
set joined 1
while {$joined > 0} {
  set joined 0
  foreach inst $new_insts {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend groups NULL
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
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
}

# each pass places the cells that have a placed neighbour, at the mean of their neighbours;
# nets of more than 24 pins say little about where a cell belongs, so they count only for
# cells, such as a walking register, that are joined to placed cells by wide nets alone
set unplaced $new_insts
set net_limit 24
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [centre $neighbour] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    if {$net_limit < 100000} {
      set net_limit 100000
      continue
    }
    error "[llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
  }
  set net_limit 24
  set unplaced $waiting
}

# clock gate or port behind a clock net
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
  }
  set root_of($net) $root
  return $root
}

# new registers take the clock leaf and scan enable of the nearest released register of the
# same clock, and go into its chain just ahead of it
set released_registers {}
dict for {name inst} $register_of {
  if {[dict exists $released [$inst getName]]} {
    lappend released_registers $inst
  }
}
foreach item $new_registers {
  lassign $item inst clock
  lassign [centre $inst] x y
  set distances {}
  foreach other $released_registers {
    lassign [centre $other] other_x other_y
    lappend distances [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }
  set neighbour ""
  foreach pair [lsort -integer -index 0 $distances] {
    set other [lindex $pair 1]
    set chain [dict get $chain_of $other]
    if {[clock_root [[$other findITerm CLK] getNet]] eq $clock && [lindex $expected_lengths $chain] < $scan_chain_max} {
      set neighbour $other
      break
    }
  }
  if {$neighbour eq ""} {
    error "no register on clock $clock with room in its chain for [$inst getName]"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    touch [[$neighbour findITerm $pin] getNet]
  }
  set head [$neighbour findITerm SI]
  set previous [$head getNet]
  $head disconnect
  [$inst findITerm SI] connect $previous
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net "${eco_prefix}_[$inst getName]_qn"]
    [$inst findITerm QN] connect $output
  }
  $head connect $output
  touch $previous
  touch $output
  lset expected_lengths $chain [expr {[lindex $expected_lengths $chain] + 1}]
  dict set chain_of $inst $chain
  puts "eco: [$inst getName] on chain $chain ahead of [$neighbour getName]"
}
global_connect

# legal places for the new cells, with every released cell held
# Released cells stay LOCKED and dont_touch from here to the fill, so that neither the
# legalizer nor the repairs size or move them, and the clock tree keeps its buffers. The
# repair of slew moves neighbours aside unless they are locked.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}

# legal places for the new cells, and a list of those that went far from where they were put
proc legalize {report} {
  set wanted {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::released [$inst getName]]} {
      lappend wanted $inst [$inst getLocation]
    }
  }
  detailed_placement
  set channel [open $report w]
  foreach {inst location} $wanted {
    lassign $location x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($::dbu)}]
    if {$distance > 10.0} {
      set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
      puts $channel [format "%-40s %-28s %7.1f um from (%.1f, %.1f) %s" [$inst getName] [[$inst getMaster] getName] \
        $distance [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $group]
    }
  }
  close $channel
}
# The cones of a large change place poorly at their neighbours' mean alone: they pile up
# where many meet, and routing overflows there. The placer spreads them from those
# starting points by density and wire length, around the held cells.
global_placement -incremental -density $place_density \
  -pad_left 2 -pad_right 2
legalize $report_dir/eco_place.rpt
step "new cells placed"

# repair of the new logic, on nets that the ECO made or rewired
set new_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
# Setup is repaired to a margin that covers the estimate's error against extraction, so that
# new loads on released nets, whose drivers stay as they are, get buffers where they would
# make a path fail. Up to the release's worst slack (about 100 ps) the buffers crowded the
# separation channel until the router stopped with 384 markers.
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin 15 -skip_cell_moves
legalize $report_dir/eco_repair_place.rpt
foreach {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
step "new logic repaired"

# what changed
proc changes {} {
  global added resized moved removed
  set added {}
  set resized {}
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::released $name]} {
      lappend added $name
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      continue
    }
    lassign [dict get $::released $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name state} $::released {
    if {[$::block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
}
changes

# wires of the touched nets go, the rest stay
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
step "$rerouted nets globally routed"

# repair on the global routes
# With ECO_ROUTE_REPAIR=1 the new logic is repaired again on the global routes, as the release's
# route stage does, with the released cells and nets held as before. At placement the
# estimate can give the slowest new paths about 40 ps more than extraction after the route.
set route_repair [expr {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR)}]
proc touched_nets {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
if {$route_repair} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  foreach {inst status} $held {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  repair_design
  repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -skip_cell_moves
  repair_timing -hold -hold_margin 15 -skip_cell_moves
  legalize $report_dir/eco_route_repair_place.rpt
  foreach {inst status} $held {
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  check_placement -verbose
  changes
  set rerouted [touched_nets]
  global_route -end_incremental -congestion_report_file $report_dir/eco_route_repair_congestion.rpt
  step "new logic repaired on the global routes, $rerouted nets globally routed"
}

# fill
# Fillers go in ahead of the router, as in the release, so that it sees their M1 shapes.
proc fill {} {
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}
fill

# detailed route
# The router ends a call once its count stops falling, and a further call goes on from
# the wires it left, so it is called again while markers remain, until two calls in a
# row leave more than the fewest seen. Later calls draw other random choices and may
# spend ten minutes on new starts.
proc route_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
proc route {} {
  set report $::report_dir/eco_drc.rpt
  set_thread_count $::env(ROUTE_THREADS)
  set fewest -1
  set stalled 0
  for {set call 1} {$call <= 8} {incr call} {
    set later {}
    if {$call > 1} {
      set later [list -or_seed $call -droute_time_limit 600]
    }
    detailed_route -output_drc $report \
      -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
      -droute_end_iter 64 -verbose 1 {*}$later
    set markers [route_markers $report]
    step "detailed route call $call, $markers markers"
    if {$markers == 0} {
      break
    }
    if {$fewest < 0 || $markers < $fewest} {
      set fewest $markers
      set stalled 0
    } elseif {[incr stalled] == 2} {
      break
    }
  }
  set_thread_count $::env(THREADS)
  step "detailed route, $markers markers"
  return $markers
}
set markers [route]

# slew after the detailed route
# The router moves released wires aside to make way for new ones, and can take a released
# net around the new cells past its driver's slew limit, which no repair before the route
# can see. Each net over a slew or capacitance limit after extraction gets a buffer half way
# between its driver and its loads, with every other cell held, and is routed again.
proc limit_nets {report} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF_OUT)
    read_spef -corner ${corner}_shift $::env(SPEF_OUT)
  }
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} {
      set inst [$::block findInst [odb_name $inst_name]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $channel
  return [dict values $nets]
}

if {$route_repair} {
  for {set pass 1} {$pass <= 2} {incr pass} {
    set violating [limit_nets $report_dir/eco_route_limits.rpt]
    step "[llength $violating] nets over a limit after extraction"
    if {[llength $violating] == 0} {
      break
    }
    global_route -start_incremental
    foreach inst [$block getInsts] {
      if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    set placed {}
    foreach inst [$block getInsts] {
      lappend placed $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    foreach net $violating {
      set driver [$net getFirstOutput]
      set x 0
      set y 0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [centre [$iterm getInst]] load_x load_y
          incr x $load_x
          incr y $load_y
          incr count
        }
      }
      if {$driver eq "NULL" || $count == 0} {
        continue
      }
      lassign [centre [$driver getInst]] driver_x driver_y
      set location [list [expr {($driver_x + $x / $count) / 2.0 / $dbu}] [expr {($driver_y + $y / $count) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location $location \
        -buffer_name ${eco_prefix}_slew -net_name ${eco_prefix}_slew
      set input [$driver getNet]
      foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach split [list $input $output] {
        touch $split
        if {[$split getWire] ne "NULL"} {
          odb::dbWire_destroy [$split getWire]
        }
      }
    }
    legalize $report_dir/eco_slew_place.rpt
    foreach {inst status} $placed {
      $inst setPlacementStatus $status
    }
    changes
    set rerouted [touched_nets]
    global_route -end_incremental -congestion_report_file $report_dir/eco_slew_congestion.rpt
    fill
    set markers [route]
  }
}

# scan chains against the expected lengths, and the report that the scan shift check reads
set chains [scan_chains]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "last flop"]
set index 0
set problems {}
foreach flops $chains {
  set length [llength $flops]
  if {$length != [lindex $expected_lengths $index]} {
    lappend problems "chain $index holds $length flops, [lindex $expected_lengths $index] expected"
  }
  if {$length > $scan_chain_max} {
    lappend problems "chain $index holds $length flops"
  }
  set clock [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $report [format "%-6d %-8s %6d  %s" $index [lindex [split $clock /] 0] $length [[lindex $flops end] getName]]
  incr index
}
close $report
if {[llength $problems] > 0} {
  error "scan chains after the ECO: [join $problems {; }]"
}

# outputs, before extraction, which drops the router's patches
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
write_verilog -remove_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::env(VERILOG_OUT)

# cells of the release that the ECO removed, each with its reason, as the frozen check's exceptions
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco"}]
set report [open $report_dir/eco_removed.toml w]
puts $report "# written by flow/eco1.tcl (make $target) and copied here by make $target-removed, the released cells"
puts $report "# that the ECO removes"
puts $report "\[frozen\]"
puts $report "except = \["
foreach name $removed {
  set reason [expr {[lsearch -exact $removed_registers $name] >= 0 ? "register removed by the change" :
    "dead once the changed cones were rebuilt"}]
  puts $report "  \"[string map {\\ \\\\} $name]\",  # $reason"
}
puts $report "\]"
close $report

# parasitics
# The rules hold one process model, so the one SPEF is read for each corner in turn.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_OUT)
  read_spef -corner ${corner}_shift $::env(SPEF_OUT)
}
set slack_after [slack_row "ECO"]
step "parasitics extracted"

# timing
set report $report_dir/eco_final.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner $corners {
  report_check_types -max_delay -min_delay -corner $corner >> $report
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_hold_$corner.rpt
  report_check_types -min_delay -corner ${corner}_shift >> $report
  report_checks -path_delay min -corner ${corner}_shift -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_hold_${corner}_shift.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt
report_design_area >> $report

# summary
set report [open $report_dir/eco.rpt w]
puts $report [format "cells added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts $report [format "nets rerouted %d, router markers %d" $rerouted $markers]
puts $report [format "%-14s%s" "worst slack" [join [lmap scene $scenes {format "%24s" "$scene setup / hold"}] ""]]
foreach row [list $slack_before $slack_after] {
  set line [format "%-14s" [lindex $row 0]]
  foreach {setup hold} [lrange $row 1 end] {
    append line [format "%24s" "$setup / $hold"]
  }
  puts $report $line
}
puts $report [format "run time %d s" [expr {[clock seconds] - $started}]]
close $report
puts [exec cat $report_dir/eco.rpt]
foreach name [concat $resized $moved] {
  puts "eco: released cell $name was resized or moved"
}
