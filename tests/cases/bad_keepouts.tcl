# the gap behind lane 0 loses its keep-out
set block [ord::get_db_block]
set box [[$block findInst u_wbuf.u_wbuf_data4.u_macro] getBBox]
foreach blockage [$block getBlockages] {
  set keep [$blockage getBBox]
  if {[$keep xMin] == [$box xMax] && [$keep yMin] == [$box yMin]} {
    odb::dbBlockage_destroy $blockage
  }
}
