set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
foreach input [list $::env(DEF_IN) $::env(SPEF_IN)] {
  if {![file readable $input]} {
    puts "supply feed: cannot read $input"
    exit 2
  }
}

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_def $::env(DEF_IN)

# load as in the final stage
set ::clock_tree_built 1
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
} else {
  read_sdc constraints/dfe_func.sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc drop {feed args} {
  foreach net {VDD VSS} {
    puts "=== $feed $net"
    analyze_power_grid -net $net -corner slow {*}$args
  }
}

proc scale_grid {scale} {
  set_layer_rc -layer M5 -resistance [expr {1.93005e-2 * $scale}]
  foreach {via ohms} {V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3} {
    set_layer_rc -via $via -resistance [expr {$ohms * $scale}]
  }
}

proc scale_mesh {scale} {
  set_layer_rc -layer M8 -resistance [expr {8.4e-3 * $scale}]
  set_layer_rc -layer M9 -resistance [expr {8.9e-3 * $scale}]
  set_layer_rc -via V8 -resistance [expr {6.3e-3 * $scale}]
}

# fed at the pins
# The source model is given too, to show that the pins override it.
drop pins
foreach model {FULL STRAPS BUMPS} {
  drop "pins, $model source model" -source_type $model
}
scale_grid 0.5
drop "pins, M5 and V2 to V7 at half resistance"
scale_grid 1.0
scale_mesh 0.5
drop "pins, M8, M9 and V8 at half resistance"
scale_mesh 1.0

# fed from above
# The analysis feeds a net at its pins whenever it has some, so the pin shapes are
# turned into plain straps first and the source model then places the feed points.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  set straps [odb::dbSWire_create $supply ROUTED]
  foreach term [$supply getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# pad straps, in tracks of 0.08 um
foreach tracks {135 270 625} {
  set_pdnsim_source_settings -strap_track_pitch $tracks
  drop "pad straps at [expr {$tracks * 0.08}] um" -source_type STRAPS
}

set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1
drop "16 um bumps at 50 um" -source_type BUMPS
scale_grid 0.5
drop "16 um bumps at 50 um, M5 and V2 to V7 at half resistance" -source_type BUMPS
scale_grid 1.0
scale_mesh 0.5
drop "16 um bumps at 50 um, M8, M9 and V8 at half resistance" -source_type BUMPS
scale_grid 0.5
drop "16 um bumps at 50 um, both at half resistance" -source_type BUMPS
