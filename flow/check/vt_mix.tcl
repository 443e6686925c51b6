# Share of SLVT cells in one level's database, named by VT_LEVEL and VT_DB; VT_LIMIT (%) can replace the target

set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 25.0}]

set status [catch {
    set level $::env(VT_LEVEL)
    set path $::env(VT_DB)
    if {![file isfile $path]} {
        error "no database $path"
    }
    read_db $path

    # Standard cells by flavour, without fill, taps, decaps and blocks
    set counts {R 0 L 0 SL 0}
    set other {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr other $name
            continue
        }
        dict incr counts $flavour
    }
    if {[dict size $other]} {
        error "cells of no known flavour: [dict keys $other]"
    }

    set cells [tcl::mathop::+ {*}[dict values $counts]]
    if {!$cells} {
        error "no standard cells in $path"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "vt $level on %s: %d cells, RVT %d, LVT %d, SLVT %d" $path $cells \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    set value [format %.2f%% $share]
} message]

if {$status} {
    puts "FAIL vt.check error \"$message\""
    exit 1
}
if {$share < $limit} {
    puts "PASS $level.slvt_share $value"
    exit 0
}
puts "FAIL $level.slvt_share $value <$limit%"
exit 1
