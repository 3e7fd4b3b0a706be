set script [file normalize [info script]]
cd [file dirname [file dirname $script]]
foreach input [list $::env(NETLIST) $::env(SPEF_IN) $::env(SDC)] {
  if {![file readable $input]} {
    puts "reset path: cannot read $input"
    exit 2
  }
}

# slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
      SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$release
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_verilog $::env(NETLIST)
link_design dfe
read_spef $::env(SPEF_IN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# core reset to its first synchronizer flop, with the cells' places
set paths [find_timing_paths -from [get_ports rst_n] -to [get_pins u_reset_sync.meta*/D] -path_delay max]
if {[llength $paths] != 1} {
  puts "reset path: [llength $paths] paths from rst_n to the synchronizer"
  exit 2
}
set path [lindex $paths 0]
puts "reset path: rst_n arrives at [get_full_name [get_property $path endpoint]] after [format %.1f [get_property [lindex [get_property $path points] end] arrival]] ps"
report_checks -from [get_ports rst_n] -to [get_pins u_reset_sync.meta*/D] -path_delay max \
  -format full -fields {cap slew fanout} -digits 1
