#!/usr/bin/env tclsh
# plain_fold.tcl OUTPUT_DIR
# A copy of the scheduler whose signatures fold entries and lines by plain XOR, with every
# position weighted alike: two equal differences at two positions then cancel.
lassign $argv output_dir
set repository [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set source $repository/rtl/dfe_sched.sv

set file [open $source]
set text [read $file]
close $file

foreach {weight plain} [list "6'(i + 1) &" "6'b111111 &" "8'(l + 1) &" "8'hff &"] {
  set count [expr {[llength [split [string map [list $weight \x00] $text] \x00]] - 1}]
  set text [string map [list $weight $plain] $text]
  if {$count != 1} {
    error "expected one fold weighted by '$weight' in $source, found $count"
  }
}

file mkdir $output_dir
set output [file join $output_dir [file tail $source]]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "$output: entry and line weights replaced by all ones"
