#!/usr/bin/env python3
"""Scratch variants of flow/top/cts.tcl: variant.py SOURCE_FLOW DEST_FLOW CHANGE... (gates, dummy, width)"""
import shutil, sys

source, dest, changes = sys.argv[1], sys.argv[2], sys.argv[3:]
shutil.rmtree(dest, ignore_errors=True)
shutil.copytree(source, dest)
path = dest + '/top/cts.tcl'
text = open(path).read()

def replace(old, new):
    global text
    assert text.count(old) == 1, old
    text = text.replace(old, new)

if 'gates' in changes:
    replace('''# Subtrees
''', '''# Clock gates in SLVT
# Every register behind a gate is the gate's delay later than the plain registers beside it, and the tree builder pads
# the plain ones to match. ICGx1 in RVT takes 33 to 45 ps at SS, ICGx2 in SLVT about 20. ICGx2 is one site wider, and
# the legalisation after the tree places it.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

# Subtrees
''')
if 'dummy' in changes:
    replace('''    -apply_ndr none \\
''', '''    -apply_ndr none \\
    -dont_use_dummy_load \\
''')
if 'width' in changes:
    replace('''proc zones {iterms} {
    global zone_height zone_registers
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [sink_point $iterm] 1] [sink_weight $iterm]}]]
    set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 2}]]
    if {([lindex $sorted end 1] - [lindex $sorted 0 1] <= $zone_height && $total <= $zone_registers)
        || [llength $iterms] < 2} {
        return [list $iterms]
    }
''', '''proc zones {iterms} {
    global zone_height zone_registers
    set xs [lmap iterm $iterms {lindex [sink_point $iterm] 0}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $zone_height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [sink_point $iterm] $axis] [sink_weight $iterm]}]]
    set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 2}]]
    if {($axis == 1 && [lindex $sorted end 1] - [lindex $sorted 0 1] <= $zone_height && $total <= $zone_registers)
        || [llength $iterms] < 2} {
        return [list $iterms]
    }
''')
if 'split' in changes:
    replace('''    set group_zones [expr {[llength $others] ? [zones $others] : {}}]
''', '''    # Clock gates and plain registers go to zones of their own, so that the builder does not pad the plain registers
    # to the gated ones and the balance below sets each kind apart.
    set kinds {}
    foreach iterm $others {
        dict lappend kinds [string match ICG* [[[$iterm getInst] getMaster] getName]] $iterm
    }
    set group_zones {}
    foreach kind [dict keys $kinds] {
        lappend group_zones {*}[zones [dict get $kinds $kind]]
    }
''')
if 'recount' in changes:
    replace('''for {set index 0} {$index < $lane_delays} {incr index} {
    add_delay clock_tree_delay_$index $centre_net $loads $root_master
    set loads [list [[$block findInst clock_tree_delay_$index] findITerm A]]
}
lassign [gaps] target gaps
''', '''set lane_start $target
for {set index 0} {$index < $lane_delays} {incr index} {
    add_delay clock_tree_delay_$index $centre_net $loads $root_master
    set loads [list [[$block findInst clock_tree_delay_$index] findITerm A]]
}
lassign [gaps] target gaps
set lane_target $target
set lane_loads $loads
set lane_step [expr {$lane_delays ? max(10.0, ($lane_target - $lane_start) / $lane_delays) : $step}]
''')
    replace('''for {set round 0} {$round < 10} {incr round} {
    set places {}
''', '''for {set round 0} {$round < 10} {incr round} {
    # Lanes after the first round
    # The first round's group delays take the branches off the centre net, and the H-tree then comes about 20 ps
    # earlier, which undoes part of the lanes' delay. The lanes get it back once, and the zones follow the new target.
    if {$round == 1 && $lane_delays > 0 && $lane_target - $target > $lane_step / 2} {
        set extra [expr {int(round(($lane_target - $target) / $lane_step))}]
        for {set index $lane_delays} {$index < $lane_delays + $extra} {incr index} {
            add_delay clock_tree_delay_$index $centre_net $lane_loads $root_master
            set lane_loads [list [[$block findInst clock_tree_delay_$index] findITerm A]]
        }
        set before_lanes $target
        lassign [gaps] target gaps
        puts [format "lanes delayed by %d more buffers: target %.1f ps after the first round, now %.1f ps" $extra \\
            $before_lanes $target]
        set lane_delays [expr {$lane_delays + $extra}]
    }
    set places {}
''')
open(path, 'w').write(text)
print('variant', dest, changes)
