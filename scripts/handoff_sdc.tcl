source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)
set prefix constraints/dfe
if {[info exists ::env(SDC_PREFIX)]} {
  set prefix $::env(SDC_PREFIX)
}
set sdc ${prefix}_$mode.sdc
set out_path $::env(SDC_OUT)
set helper /opt/signoff/sdc.tcl

read_libraries
read_db $::env(ODB_IN)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}

# replay of the mode's constraints
# The project SDC is run in a second interpreter whose constraint commands only record
# their arguments, so that loops and design queries end as plain commands with names.
set records {}
set replay [interp create]
foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs
    all_registers get_fanout get_full_name} {
  interp alias $replay $command {} $command
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing} {
  interp alias $replay $command {} record $command
}
interp alias $replay source {} replay_file
interp alias $replay at_mean_arrival {} mean_reference

proc record {command args} {
  lappend ::records [list command $command $args]
  # the scan chain loop of the shift mode looks up registers by clock
  if {$command eq "create_clock"} {
    create_clock {*}$args
  }
}

proc mean_reference {clock} {
  return [list -clock $clock -reference_pin mean]
}

proc replay_file {path} {
  if {$path eq $::helper} {
    return
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set chunk ""
  foreach line [split $text \n] {
    if {$chunk eq ""} {
      if {[string trim $line] eq ""} {
        lappend ::records [list blank]
        continue
      }
      if {[string index [string trim $line] 0] eq "#"} {
        lappend ::records [list comment [string trim $line]]
        continue
      }
    }
    append chunk $line \n
    if {[info complete $chunk]} {
      $::replay eval $chunk
      set chunk ""
    }
  }
  if {$chunk ne ""} {
    error "$path ends inside a command"
  }
}

replay_file $sdc
interp delete $replay

# mean clock arrival at the registers
# Measured with the mode's own constraints read in full, as the sign-off timing reads them.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock {clk hclk} {
  foreach corner $corners {
    set arrival($clock,$corner) [expr {round([mean_clock_arrival $clock $corner])}]
  }
}

# object lists as names
proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc port_names {ports} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  foreach {query all} [list all_inputs [all_inputs] all_outputs [all_outputs]] {
    set every [lsort -dictionary [lmap port $all {get_full_name $port}]]
    if {$names eq $every} {
      return "\[$query\]"
    }
  }
  # whole buses by their base name
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      if {[llength [dict get $bits $base]] == [llength [get_ports "$base\[*\]"]]} {
        if {"$base\[*\]" ni $words} {
          lappend words "$base\[*\]"
        }
        continue
      }
    }
    lappend words $name
  }
  return "\[get_ports {$words}\]"
}

proc format_word {word} {
  set first [lindex $word 0]
  set type [object_type $first]
  switch -- $type {
    "" {
      if {[regexp {^[-\w.]+$} $word]} {
        return $word
      }
      return "{$word}"
    }
    Port {
      return [port_names $word]
    }
    Pin {
      return "\[get_pins {[lsort -dictionary [lmap pin $word {get_full_name $pin}]]}\]"
    }
    Clock {
      return "\[get_clocks {[lsort [lmap clock $word {get_name $clock}]]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[lsort -unique [lmap cell $word {string cat */ [get_name $cell]}]]}\]"
    }
    default {
      error "no name form for a $type"
    }
  }
}

# port delays against the mean arrival
# The maximum counts from the slow corner's arrival and the minimum from the fast one's,
# since setup is signed off at the slow corner and hold at the fast one.
proc delay_lines {command words} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set value ""
  set objects {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr index]]
      }
      -reference_pin {
        set reference [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides $word
      }
      default {
        if {[string index $word 0] eq "-"} {
          lappend flags $word
        } elseif {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {$clock eq "" || $value eq "" || [llength $objects] != 1} {
    error "$command $words: expected one clock, one delay and one list of ports"
  }
  if {$reference ne "" && $reference ne "mean"} {
    error "$command $words: a reference pin other than the mean arrival"
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set lines {}
  foreach side $sides {
    set corner [expr {$side eq "-max" ? "slow" : "fast"}]
    set delay $value
    if {$reference eq "mean"} {
      set mean $::arrival($clock,$corner)
      set delay [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
      set delay [expr {$delay == round($delay) ? round($delay) : $delay}]
      lappend lines "# $side: $value ps outside the block, after the mean $clock arrival at the registers ($mean ps at the $corner corner)"
    }
    lappend lines [join [list $command -clock $clock {*}$flags $side $delay [format_word [lindex $objects 0]]]]
  }
  return $lines
}

set lines [list "# generated by scripts/handoff_sdc.tcl from $sdc and the routed layout, do not edit" \
  "set_units -time ps -capacitance fF" ""]
foreach item $records {
  switch -- [lindex $item 0] {
    blank {
      if {[lindex $lines end] ne ""} {
        lappend lines ""
      }
    }
    comment {
      lappend lines [lindex $item 1]
    }
    command {
      lassign $item kind command words
      if {$command in {set_input_delay set_output_delay}} {
        lappend lines {*}[delay_lines $command $words]
      } else {
        lappend lines [join [concat $command [lmap word $words {format_word $word}]]]
      }
    }
  }
}

# reset bound that the timing model cannot carry
if {$mode ne "shift"} {
  if {[lindex $lines end] ne ""} {
    lappend lines ""
  }
  lappend lines "# reset timing at the block's ports" \
    "# rst_n and the core copy of hresetn reach their first synchronizer flop within 200 ps" \
    "# of the port at both corners. The bounds above ignore clock latency, which a timing" \
    "# model cannot express, so at the top rst_n must reach the port within 1050 ps of the" \
    "# clk edge that launches it, clock latency not counted. hresetn meets its bound" \
    "# whenever it meets its hclk input delay."
}

set channel [open $out_path w]
puts $channel [join $lines \n]
close $channel
puts "$out_path: [llength $records] items, mean arrivals [array get arrival]"
