source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(ODB_IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails rise to the M8 and M9 mesh through M5 straps, which also cross the macros
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# wider cut pitches keep the stacked V6 and the V8 arrays within the spacing rules.
# Five rows keep the M6 landing of the stack under its 640 nm height limit, and give the
# V6 and V7 arrays the same extent, so that M7 encloses each V7 cut at both ends.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# macros
# their supply pins are M4 bars across the whole width, so every M5 strap over them picks up each bar
define_pdn_grid -name macro -macro -cells fakeram7_128x64 -voltage_domains CORE
add_pdn_connect -grid macro -layers {M4 M5}

pdngen

# A strap that only partly covers the ends of a macro's supply bars gets a via as tall as
# the bar. The macro's layout leaves its bars undrawn, so that M4 landing stands alone and
# breaks M4.W.3. A level with such straps removes those vias, and the macro keeps the rest.
if {$trim_bar_end_vias} {
  set block [ord::get_db_block]
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" && [$box getDY] > 0.05 * [$block getDbUnitsPerMicron]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "bar-end vias removed: $removed"
}

# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
