# Top scan: flops to SDFH, scan enable on the flops and clock gates, scan inputs tied until stitching

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/2_scan.rpt w]

set scan_enable [[$block findBTerm scan_en] getNet]

# Tie for the scan inputs
# stitch.tcl connects the chains in placement order and removes this tie.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Flop swap
# SDFH keeps the DFFHQN pins (CLK, D, QN) and adds SE and SI. odb cannot swap masters with different pins, so each
# flop is made again under its own name and put back into its unit's fence. The TAP runs on tck and the reset
# synchronizer resets asynchronously; they and the mode synchronizers stay off the chains, so the modes hold through
# shift and capture.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(u_tap|u_reset_sync)\.|(^|\.)u_sync_} $name]} {
        lappend kept $name
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}

# Clock gates
# Every ICG passes the clock while scan_en is high. Gates whose test enable the RTL tied elsewhere are moved onto
# scan_en and listed.
set gates 0
set moved {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        lappend moved [$inst getName]
        $enable disconnect
        $enable connect $scan_enable
    }
}

# Sequential cells left as they are
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]] && [$inst getName] ni $kept} {
        lappend others "[$inst getName] [$master getName]"
    }
}

# Fences after the swap
foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set fence 0.0
    foreach box [[$group getRegion] getBoundaries] {
        set fence [expr {$fence + double([$box getDX]) * [$box getDY]}]
    }
    puts $report [format "fence %s: %.0f um2 of cells in %.0f um2, %.1f%%" [$group getName] \
        [expr {$area / 1e6}] [expr {$fence / 1e6}] [expr {100 * $area / $fence}]]
}

puts $report "scan flops $swapped, kept off the chains [llength $kept], clock gates $gates"
puts $report "clock gates moved onto scan_en: [llength $moved]"
foreach name [lsort $moved] {
    puts $report "  $name"
}
puts $report "off the chains: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
puts $report "other sequential cells not swapped: [llength $others]"
foreach line [lsort $others] {
    puts $report "  $line"
}
close $report

write_db $::env(TOP_BUILD)/2_scan.odb
