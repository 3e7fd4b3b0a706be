# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef]
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

# corners
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set vt_tags {RVT LVT SLVT}
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_128x64.lib]

proc corner_libs {corner} {
  set tag $::corner_tag($corner)
  set libs {}
  foreach vt $::vt_tags {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
        SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
    }
  }
  # the macro has a typical view only, read at both corners
  return [concat $libs $::macro_libs]
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}
set supply_pin_layer M9
set pin_layer_horizontal M4
set pin_layer_vertical M5

# floorplan
set core_utilization 52.0
set outline_aspect 4.0
set core_margin 1.62
# room for the clock tree, hold buffers on the macro inputs and repair
set layout_growth 0.12
# core height of the first full pass (die 407.16 x 101.79 um), frozen with the rtl
set frozen_core_height 98.55
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set logic_west 113.0
set column_gap 1.0
set row_gap 4.32
set macro_halo 0.5
set tap_row_min 14.0
set tap_distance 25.0
set check_region {25.0 60.0}
set main_region {78.0 113.0}
set column_order {lane0 lane1 check lane2 lane3}

# power grid
set m5_strap_width 0.12
set m5_strap_spacing 0.6
set m5_strap_pitch 2.7
set m5_strap_offset 1.35
set trim_bar_end_vias 0

# placement
set place_density 0.62

# scan
set scan_chain_max 400
set scan_driver BUFx4_ASAP7_75t_R
set scan_gate AND2x2_ASAP7_75t_R

# a level's own settings, read after these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
