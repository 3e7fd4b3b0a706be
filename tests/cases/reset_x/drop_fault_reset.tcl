#!/usr/bin/env tclsh
# drop_fault_reset.tcl OUTPUT_DIR
# A copy of the lockstep comparator whose alarm register loses its reset. The register holds
# its own value, so fault_lockstep stays unknown after the reset is released.
lassign $argv output_dir
set repository [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set source $repository/rtl/dfe_lockstep.sv

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set matches [lsearch -all -regexp $lines {^\s*fault_q <= 1'b0;\s*$}]
if {[llength $matches] != 1} {
  error "expected one reset of fault_q in $source, found [llength $matches]"
}
set lines [lreplace $lines [lindex $matches 0] [lindex $matches 0]]

file mkdir $output_dir
set output [file join $output_dir [file tail $source]]
set file [open $output w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$output: reset of fault_q removed at line [expr {[lindex $matches 0] + 1}]"
