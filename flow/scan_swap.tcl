source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# plain flops to scan flops
# SDFH has the pins of DFFHQN and adds SE and SI, which stay open until stitching.
# The masters differ in pin count, so each flop is made again under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $name -> flop vt]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      lappend refused "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
  set instance_name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# a register that has no scan twin would be left out of every chain
if {[llength $refused] > 0} {
  error "no scan twin for [llength $refused] registers, first [lindex $refused 0]"
}

set report [open $report_dir/scan_swap.rpt w]
puts $report "scan flops swapped $swapped"
close $report
puts "scan flops swapped $swapped"

write_db $::env(ODB_OUT)
