# an AXI pin lands on the east edge
set block [ord::get_db_block]
set bterm [$block findBTerm axi_awvalid]
set layer [[[ord::get_db] getTech] findLayer M4]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]
$pin setPlacementStatus PLACED
