#!/usr/bin/env tclsh
# chain_fault.tcl swap|cut NETLIST CHAIN_REPORT OUTPUT
# swap: the last flops of chains 5 and 9 trade their scan inputs, so each chain ends on the
# other's stream with its own length, and only the chain number in the stream tells them apart.
# cut: the last flop of chain 20 loses its scan input, so chain 20 shifts out unknowns.
lassign $argv fault netlist report output

set file [open $report]
set last_flop {}
foreach line [lrange [split [read $file] "\n"] 1 end] {
  if {[regexp {^(\d+)\s+\S+\s+\d+\s+(\S+)} $line -> chain flop]} {
    dict set last_flop $chain [string map {\\ ""} $flop]
  }
}
close $file

set file [open $netlist]
set lines [split [read $file] "\n"]
close $file

# the line of a flop's SI connection and the net on it
proc scan_input {flop} {
  set start [lsearch -regexp $::lines "^ *SDFH\\S+ \\\\[regsub -all {\W} $flop {\\&}] "]
  if {$start < 0} {
    error "no flop $flop in the netlist"
  }
  for {set index $start} {$index < $start + 8} {incr index} {
    if {[regexp {^ *\.SI\(([^)]*)\)} [lindex $::lines $index] -> net]} {
      return [list $index $net]
    }
  }
  error "flop $flop has no SI connection"
}

proc connect {index net} {
  lset ::lines $index [regsub {\.SI\([^)]*\)} [lindex $::lines $index] ".SI($net)"]
}

switch $fault {
  swap {
    lassign [scan_input [dict get $last_flop 5]] one one_net
    lassign [scan_input [dict get $last_flop 9]] other other_net
    connect $one $other_net
    connect $other $one_net
    set change "SI nets $one_net and $other_net of the last flops of chains 5 and 9 swapped"
  }
  cut {
    lassign [scan_input [dict get $last_flop 20]] index net
    connect $index ""
    set change "SI net $net of the last flop of chain 20 cut"
  }
  default {
    error "unknown fault $fault, expected swap or cut"
  }
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$output: $change"
