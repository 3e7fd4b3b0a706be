# one checker cell sits beside the main copy
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_sched_main.* [$inst getName]] && ![info exists near]} {
    set near [$inst getBBox]
  }
  if {[string match u_sched_check.* [$inst getName]] && ![info exists moved]} {
    set moved $inst
  }
}
$moved setLocation [expr {[$near xMin] - 5000}] [$near yMin]
