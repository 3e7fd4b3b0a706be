set script [file normalize [info script]]
set repository [file dirname [file dirname $script]]
cd $repository
if {[info exists ::env(SETTINGS)]} {
  set settings $::env(SETTINGS)
} else {
  set settings flow/settings.tcl
}
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
} else {
  set sdc constraints/dfe_func.sdc
}
set macro_cell fakeram7_128x64
set path_limit 2000

if {![info exists ::env(DEF_IN)]} {
  puts "FAIL sram timing: DEF_IN names no placed or routed DEF"
  exit 2
}
foreach input [list $settings $sdc $::env(DEF_IN)] {
  if {![file readable $input]} {
    puts "FAIL sram timing: cannot read $input"
    exit 2
  }
}

# a check that stops is a failure too
try {
  source $settings
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries
  read_def $::env(DEF_IN)

  # exceptions are held back while the constraints are read, so that the paths can be
  # traced once without them and once with them
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_case_analysis set_disable_timing}
  set held_back {}
  foreach command $exception_commands {
    rename ::$command ::original_$command
    proc ::$command {args} "lappend ::held_back \[list ::$command {*}\$args\]"
  }
  source $sdc
  foreach command $exception_commands {
    rename ::$command {}
    rename ::original_$command ::$command
  }

  set macros [get_cells -quiet -filter "ref_name == $macro_cell" *]
  if {[llength $macros] == 0} {
    puts "FAIL sram timing: no $macro_cell instance in $::env(DEF_IN)"
    exit 2
  }

  # every path through a macro pin, one for each distinct route, by its pins
  proc macro_paths {pin delay} {
    if {[get_property $pin direction] eq "input"} {
      set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count $::path_limit \
        -endpoint_path_count $::path_limit -unique_paths_to_endpoint]
    } else {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count $::path_limit \
        -endpoint_path_count $::path_limit -unique_paths_to_endpoint]
    }
    if {[llength $ends] >= $::path_limit} {
      error "more than $::path_limit paths through [get_full_name $pin]"
    }
    set paths {}
    foreach end $ends {
      set route [lmap point [[$end path] pins] {get_full_name $point}]
      dict set paths [join [lreverse $route] " "] $end
    }
    return $paths
  }

  # a register check or output delay on the macro clock, a period after launch for setup and
  # at the launch edge for hold, with no path delay
  proc ordinary {end delay clock period} {
    if {[$end is_unconstrained] || [$end is_path_delay]} {
      return 0
    }
    if {![$end is_check] && ![$end is_output_delay]} {
      return 0
    }
    if {[get_name [$end startpoint_clock]] ne $clock || [get_name [$end endpoint_clock]] ne $clock} {
      return 0
    }
    set expected [expr {$delay eq "max" ? $period : 0.0}]
    return [expr {abs([sta::time_sta_ui [$end target_clk_time]] - $expected) < 0.001}]
  }

  proc describe {end} {
    set kind [expr {[$end is_path_delay] ? "path delay" : [$end check_role]}]
    return "[get_full_name [$end startpoint]] to [get_full_name [$end endpoint]], $kind at\
      [format %.0f [sta::time_sta_ui [$end target_clk_time]]]"
  }

  set pins_of {}
  set clock_pin_of {}
  foreach macro $macros {
    set pins {}
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_clock]} {
        dict lappend clock_pin_of [get_full_name $macro] $pin
      } elseif {[get_property $pin direction] in {input output}} {
        lappend pins $pin
      }
    }
    dict set pins_of [get_full_name $macro] $pins
  }

  # baseline with no exception
  set baseline {}
  dict for {macro pins} $pins_of {
    foreach pin $pins {
      foreach delay {max min} {
        set starts {}
        dict for {route end} [macro_paths $pin $delay] {
          dict set starts $route [get_full_name [$end startpoint]]
        }
        dict set baseline $macro [get_full_name $pin] $delay $starts
      }
    }
  }

  foreach command $held_back {
    {*}$command
  }

  # exceptions as the timer holds them
  set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/sram_timing"}]
  file mkdir $work
  set held_sdc $work/held.sdc
  write_sdc $held_sdc
  set file [open $held_sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set exceptions 0
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[lindex [split $line " "] 0] in $exception_commands} {
      puts "exception: $line"
      incr exceptions
    }
  }
  puts "exceptions: $exceptions in [file tail $sdc] as the timer holds them"

  set failures 0
  dict for {macro pins} $pins_of {
    set clocks {}
    if {[dict exists $clock_pin_of $macro] && [llength [dict get $clock_pin_of $macro]] == 1} {
      set clocks [get_property [dict get $clock_pin_of $macro] clocks]
    }
    if {[llength $clocks] != 1} {
      puts "FAIL $macro: clocked by [llength $clocks] clocks"
      incr failures
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set period [get_property [lindex $clocks 0] period]

    set counts {max 0 min 0}
    set faults {}
    foreach pin $pins {
      set name [get_full_name $pin]
      set short [get_property $pin lib_pin_name]
      foreach delay {max min} {
        set paths [macro_paths $pin $delay]
        dict incr counts $delay [dict size $paths]
        if {[dict size $paths] == 0} {
          lappend faults "$short has no $delay path"
          continue
        }
        dict for {route end} $paths {
          if {![ordinary $end $delay $clock $period]} {
            lappend faults "$short: [describe $end]"
          }
        }
        dict for {route start} [dict get $baseline $macro $name $delay] {
          if {![dict exists $paths $route]} {
            lappend faults "$short: $delay path from $start removed by an exception"
          }
        }
      }
    }

    set summary "[llength $pins] pins, [dict get $counts max] setup and [dict get $counts min] hold paths"
    if {[llength $faults] == 0} {
      puts "PASS $macro: $summary, all on $clock with no exception"
    } else {
      puts "FAIL $macro: $summary, [llength $faults] faults, first [lindex $faults 0]"
      incr failures
    }
  }

  if {$failures > 0} {
    puts "FAIL sram timing: $failures of [dict size $pins_of] macros have an excepted or unconstrained path"
    exit 1
  }
  puts "PASS sram timing: every path of the [dict size $pins_of] macros is an ordinary $clock path"
  exit 0
} on error {message} {
  puts "FAIL sram timing: the check stopped, $message"
  exit 2
}
