# Placement gate for CI: legal placement with legal macros, and every supply pin on its net
# Reads GATE_DB; prints one line an item and exits 1 on any failure.

set failures 0

proc item {name ok value} {
    global failures
    if {$ok} {
        puts "PASS $name $value"
    } else {
        puts "FAIL $name $value"
        incr failures
    }
}

if {![info exists ::env(GATE_DB)] || ![file exists $::env(GATE_DB)]} {
    puts "FAIL database missing"
    exit 1
}
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros inside the core, placed and fixed, on no other macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
item macro_count [expr {[llength $macros] > 0}] [llength $macros]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    item macro_inside.[$inst getName] $inside [$inst getPlacementStatus]
    item macro_fixed.[$inst getName] [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
item macro_overlaps [expr {$overlaps == 0}] $overlaps

# Every instance placed, and the detailed placement legal
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
item unplaced [expr {$unplaced == 0}] $unplaced
item check_placement [expr {![catch {check_placement} message]}] [string range $message 0 80]

# Supply pins of every instance on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 5} {
                puts "  unconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
item supply_pins [expr {$loose == 0}] "$loose unconnected"
foreach net {VDD VSS} {
    item grid.$net [expr {![catch {check_power_grid -net $net} message]}] [string range $message 0 80]
}

exit [expr {$failures > 0}]
