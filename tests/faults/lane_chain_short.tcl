# Chain 0 starts at its 31st flop, so it is 30 flops shorter than the others and those 30 are on no chain

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set head [[$block findBTerm "scan_in\[0\]"] getNet]
set net $head
for {set stage 0} {$stage <= 30} {incr stage} {
    set serial NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set serial $iterm
        }
    }
    if {$serial eq "NULL"} {
        error "no scan flop at stage $stage of chain 0"
    }
    if {$stage == 0} {
        set first $serial
    }
    set net [[[$serial getInst] findITerm QN] getNet]
}
$first disconnect
$serial disconnect
$serial connect $head

write_db $::env(FAULT_OUT)
