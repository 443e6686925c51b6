# East column of lanes moved 2 um east, which widens the spine to about 14 um and narrows the east strip

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdec_lane" || [$inst getOrient] ne "MY"} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2000}] $y
    $inst setPlacementStatus FIRM
}

write_db $::env(FAULT_OUT)
