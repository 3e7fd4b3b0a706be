source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# flops are counted at the size of their scan twin, which replaces them after this step
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set twin [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$vt"]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# outline
set site_master [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area * (1.0 + $layout_growth) + $macro_area) * 100.0 / $core_utilization}]

# the die is the 4:1 outline, so the core is wider than 4:1 by the margins
set margin $core_margin
set linear [expr {(2 * $outline_aspect - 2) * $margin}]
set core_height [expr {(sqrt($linear * $linear + 4 * $outline_aspect * $core_area) - $linear) / (2 * $outline_aspect)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# the macro field sets a floor under the width, because rows under the tap minimum in a channel get no taps
set macro_master [$db findMaster fakeram7_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel_min [expr {$tap_row_min + 2 * $macro_halo + 2 * $site_width}]
set field_min [expr {10 * $macro_width + 5 * $channel_min + 4 * $column_gap}]
set width_min [expr {$logic_west + $field_min}]
if {$outline_aspect * ($core_height + 2 * $margin) - 2 * $margin < $width_min} {
  puts [format "core height raised from %.2f um to fit the macro field" $core_height]
  set core_height [expr {($width_min + 2 * $margin) / $outline_aspect - 2 * $margin}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
# the outline was frozen with the rtl from the first full pass; a netlist that would
# now derive another height is reported, and the frozen one is kept
if {[info exists frozen_core_height]} {
  if {abs($core_height - $frozen_core_height) > $row_height / 2} {
    puts [format "derived core height %.2f um, frozen %.2f um kept" $core_height $frozen_core_height]
  }
  set core_height $frozen_core_height
}
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($outline_aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $track_script

# macros
# a column is two macros with their pins facing a channel between them
set macros [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
if {[llength $macros] != 19} {
  error "expected 19 macros, found [llength $macros]"
}
set field_width [expr {$core_width - $logic_west}]
set channel [expr {($field_width - 10 * $macro_width - 4 * $column_gap) / 5.0}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $channel_min - 2 * $site_width} {
  error [format "lane channel %.2f um is under %.2f um: the core is too narrow" $channel $channel_min]
}
set column_width [expr {2 * $macro_width + $channel}]

# macro rows sit on the row grid and on the M4 tracks, so that their pins line up with the tracks
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set row_dbu [$site_master getHeight]
set y_step $row_dbu
while {$y_step % $m4_pitch != 0} {
  incr y_step $row_dbu
}
set manufacturing_grid [[$db getTech] getManufacturingGrid]
set x_step [$site_master getWidth]
if {$x_step % $manufacturing_grid != 0 || $y_step % $manufacturing_grid != 0} {
  error "placement grid is off the manufacturing grid"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set south_band [expr {($core_height - 2 * $macro_height - $row_gap) / 2.0}]
set wb_y [expr {[snap [expr {($core_y0 + $south_band) * $dbu}] $y_step] / double($dbu)}]
set rb_y [expr {[snap [expr {($wb_y + $macro_height + $row_gap) * $dbu}] $y_step] / double($dbu)}]

proc macro_named {pattern} {
  set found [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" $pattern]
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [get_full_name $found]
}

set column_macros {
  lane0 {*u_rbuf_data0* *u_rbuf_data4* *u_wbuf_data0* *u_wbuf_data4*}
  lane1 {*u_rbuf_data1* *u_rbuf_data5* *u_wbuf_data1* *u_wbuf_data5*}
  check {*u_rbuf_check* {} *u_wbuf_strb* *u_wbuf_check*}
  lane2 {*u_rbuf_data2* *u_rbuf_data6* *u_wbuf_data2* *u_wbuf_data6*}
  lane3 {*u_rbuf_data3* *u_rbuf_data7* *u_wbuf_data3* *u_wbuf_data7*}
}

set column_x {}
set east_macros {}
set placed 0
foreach column $column_order {
  set index [llength $column_x]
  set x [expr {$core_x0 + $logic_west + $index * ($column_width + $column_gap)}]
  set x [expr {$core_x0 + [snap [expr {($x - $core_x0) * $dbu}] $x_step] / double($dbu)}]
  lappend column_x $x
  set east_x [expr {$x + $macro_width + $channel}]
  foreach {pattern macro_x macro_y orient} [list \
      [lindex [dict get $column_macros $column] 0] $x $rb_y MY \
      [lindex [dict get $column_macros $column] 1] $east_x $rb_y R0 \
      [lindex [dict get $column_macros $column] 2] $x $wb_y MY \
      [lindex [dict get $column_macros $column] 3] $east_x $wb_y R0] {
    if {$pattern eq {}} {
      continue
    }
    place_macro -macro_name [macro_named $pattern] -location [list $macro_x $macro_y] -orientation $orient
    if {$orient eq "R0"} {
      lappend east_macros [list $macro_x $macro_y]
    }
    incr placed
  }
}
if {$placed != 19} {
  error "placed $placed macros of 19"
}

# halos and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach cell $macros {
  set inst [$block findInst [get_full_name $cell]]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# the gaps between the backs of neighbouring columns are too narrow for a tapped row
foreach corner $east_macros {
  lassign $corner x y
  set gap_x0 [expr {$x + $macro_width}]
  if {$gap_x0 + $column_gap < $core_x1} {
    create_blockage -region [list $gap_x0 $y [expr {$gap_x0 + $column_gap}] [expr {$y + $macro_height}]]
  }
}

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min

# lockstep regions
# inclusive, so that clock, scan enable and repeater cells may share them
foreach {name range} [list u_sched_check $check_region u_sched_main $main_region] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round(($core_x0 + [lindex $range 0]) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($core_x0 + [lindex $range 1]) * $dbu)}] [expr {round($core_y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^${name}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells under $name"
  }
  puts "region $name: $members cells"
}

# pins
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bus_bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# spreads pins evenly over a stretch of an edge, on the layer's tracks
proc place_edge_pins {pins edge from to layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set step [expr {($to - $from) / double([llength $pins])}]
  set used {}
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    set track [expr {round(($position * $dbu - $origin) / double($pitch))}]
    while {[dict exists $used $track]} {
      incr track
    }
    dict set used $track 1
    set coordinate [expr {double($origin + $track * $pitch) / $dbu}]
    switch $edge {
      north { set location [list $coordinate [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $coordinate [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $coordinate] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return [llength $pins]
}

set pin_count(north) 0
set pin_count(south) 0
set pin_count(west) 0

# lane data over and under their columns, byte by byte
foreach column $column_order x $column_x {
  if {![regexp {^lane([0-3])$} $column -> lane]} {
    continue
  }
  set north {}
  set south {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set bit [expr {64 * $lane + 8 * $byte}]
    set strobe [expr {8 * $lane + $byte}]
    lappend north {*}[bus_bits axi_wdata $bit 8] "axi_wstrb\[$strobe\]" {*}[bus_bits axi_rdata $bit 8]
    lappend south {*}[bus_bits be_wdata $bit 8] "be_wcheck\[$strobe\]" \
      {*}[bus_bits be_rdata $bit 8] "be_rcheck\[$strobe\]"
  }
  set x1 [expr {$x + $column_width}]
  incr pin_count(north) [place_edge_pins $north north $x $x1 $pin_layer_vertical]
  incr pin_count(south) [place_edge_pins $south south $x $x1 $pin_layer_vertical]
}

# control and command over the main copy
set main_x0 [expr {$core_x0 + [lindex $main_region 0]}]
set main_x1 [expr {$core_x0 + [lindex $main_region 1]}]
set axi_control [ports_of {axi_aw* axi_ar* axi_b* axi_wvalid axi_wready axi_wlast
  axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast}]
set backend_control [ports_of {be_cmd_* be_bank_ready* be_wvalid be_wready be_wlast
  be_rvalid be_rready be_rtag* be_rlast}]
incr pin_count(north) [place_edge_pins $axi_control north $main_x0 $main_x1 $pin_layer_vertical]
incr pin_count(south) [place_edge_pins $backend_control south $main_x0 $main_x1 $pin_layer_vertical]

# west edge, north to south
set west [ports_of {fault_* bist_* ahb_* clk rst_n hclk hresetn scan_en scan_mode}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west [lreverse $west]
incr pin_count(west) [place_edge_pins $west west $core_y0 $core_y1 $pin_layer_horizontal]

set all_ports [llength [get_ports *]]
if {$pin_count(north) + $pin_count(south) + $pin_count(west) != $all_ports} {
  error "placed [expr {$pin_count(north) + $pin_count(south) + $pin_count(west)}] pins of $all_ports"
}

# supply ties
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set report [open $report_dir/floorplan.rpt w]
puts $report [format "cells %d (flops %d), cell area %.1f um2 counted with scan flops, macro area %.1f um2" \
  $cell_count $flop_count $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um for %.1f%% with %.0f%% layout growth, die %.3f x %.3f um" \
  $core_width $core_height $core_utilization [expr {100 * $layout_growth}] $die_x1 $die_y1]
puts $report [format "columns %.3f um wide, channel %.3f um, gap %.1f um, at x %s" \
  $column_width $channel $column_gap [join [lmap x $column_x {format %.3f [expr {$x - $core_x0}]}] " "]]
puts $report [format "write buffer row at y %.3f, read buffer row at y %.3f" \
  [expr {$wb_y - $core_y0}] [expr {$rb_y - $core_y0}]]
puts $report "pins north $pin_count(north) south $pin_count(south) west $pin_count(west) east 0"
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
