# Sinks of the spine zones with their places, and each zone root's place, from a tree stage's database
source flow/top/corners.tcl
load_top $::env(TOP_BUILD)/4_cts_tree.odb ""
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc place {inst} {
    set box [$inst getBBox]
    return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
foreach inst [$block getInsts] {
    if {![regexp {^clock_spine_zone_\d+$} [$inst getName]]} continue
    puts "[$inst getName] [place $inst] input [[[$inst findITerm A] getNet] getName]"
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend pending [[$sink findITerm Y] getNet]
            } else {
                puts "    [$sink getName] $master [place $sink]"
            }
        }
    }
}
