source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_db $::env(ODB_IN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set faults {}

# constraints
file mkdir $::env(REPORT_DIR)
set report [file join $::env(REPORT_DIR) gate_check_setup.txt]
check_setup -verbose > $report
set channel [open $report]
set warnings [regexp -all -line {^Warning} [read $channel]]
close $channel
if {$warnings} {
  lappend faults "check_setup: $warnings warnings, see $report"
}

# macros inside the core, on the grid, apart from each other and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  lappend faults "no macro is placed"
}

# standard cells
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

# supplies: every supply pin on a net, every supply net one connected grid
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {![llength $supplies]} {
  lappend faults "no supply net"
}
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins are unconnected"
}
foreach name $supplies {
  if {[catch {check_power_grid -net $name} message]} {
    lappend faults "check_power_grid $name: $message"
  }
}

foreach fault $faults {
  puts "gate: $fault"
}
puts "gate: [llength $macros] macros, supplies $supplies, [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
