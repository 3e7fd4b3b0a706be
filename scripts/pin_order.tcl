source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set top_edge [$die yMax]
set bottom_edge [$die yMin]

# pins of the north and south edges, west to east
set north {}
set south {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == $top_edge} {
        lappend north [list $x [$bterm getName] $layer]
      } elseif {[$box yMin] == $bottom_edge} {
        lappend south [list $x [$bterm getName] $layer]
      }
    }
  }
}

foreach {edge pins} [list north $north south $south] {
  if {[llength $pins] == 0} {
    error "no pins found on the $edge edge"
  }
  set out [open $::env(OUT_DIR)/$::env(TOP)_${edge}_pins.txt w]
  puts $out "# $edge edge of $::env(TOP), west to east: pin, x (um), layer"
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x name layer
    puts $out [format "%s %.3f %s" $name $x $layer]
  }
  close $out
  puts "$edge: [llength $pins] pins"
}
