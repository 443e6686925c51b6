# Row buffer 1 mirrored in place, so that its pins face away from the channel it shares with row buffer 0

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set inst [$block findInst u_row1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation $x $y
$inst setPlacementStatus FIRM

write_db $::env(FAULT_OUT)
