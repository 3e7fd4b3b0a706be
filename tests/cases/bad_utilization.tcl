# the netlist grows after the outline is fixed
set block [ord::get_db_block]
set filler [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set needed [expr {0.08 * [$core dx] * [$core dy]}]
set size [expr {[$filler getWidth] * [$filler getHeight]}]
for {set index 0} {$index * $size < $needed} {incr index} {
  odb::dbInst_create $block $filler added_$index
}
