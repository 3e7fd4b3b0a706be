# the gate of scan_out[3] takes scan_mode through one inverter, so it passes the chain
# only in functional mode
set block [ord::get_db_block]
set pin [[$block findInst scan_out_gate_3] findITerm B]
set source [$pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_mode_inverted]
set inverted [odb::dbNet_create $block scan_mode_inverted]
[$inverter findITerm A] connect $source
$pin disconnect
$pin connect $inverted
[$inverter findITerm Y] connect $inverted
