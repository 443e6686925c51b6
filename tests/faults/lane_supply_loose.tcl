# The VDD pin of the row buffer 0 macro taken off its net

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set macro [$block findInst "u_row0.u_macro"]
foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
    }
}

write_db $::env(FAULT_OUT)
