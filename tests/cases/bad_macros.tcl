# one read buffer macro turns its pins away from the channel
set macro [[ord::get_db_block] findInst u_rbuf.u_rbuf_data0.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
