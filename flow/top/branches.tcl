# Clock branches of the top's registers, shared by the chain stitching and the clock tree
# The west strip, the east strip and the rest of the core (spine and channels) each get a branch of their own. A
# register behind a clock gate belongs to the gate's branch.

proc lane_columns {} {
    set west {}
    set east {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        lappend west [$box xMin]
        lappend east [$box xMax]
    }
    return [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]]
}

# The instance that takes the clock from the ungated clock net: the register itself or its clock gate
proc clock_sink {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return $inst
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [$driver getInst]
    }
    return $inst
}

proc clock_branch {inst columns} {
    lassign $columns west east
    set box [[clock_sink $inst] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $west} {
        return west
    }
    if {$centre > $east} {
        return east
    }
    return spine
}
