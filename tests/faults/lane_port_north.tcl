# scan_out[3] moved from the east edge to the north edge

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm "scan_out\[3\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[$die xMax] / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm "scan_out\[3\]"]]
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 120}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
