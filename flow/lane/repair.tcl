# Timing repair in every mode and the macro channel groups, for the clock tree and routing stages

# Channel groups
# The legalizer keeps other cells out of a macro channel, so a new cell that repair left in a
# channel, or over one of the two macros beside it, joins that channel's group. Cells above the
# macros stay free: every net of a channel cell must leave by the channel's mouth.
proc join_channel_groups {} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set areas {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL" || ![string match channel_* [$group getName]]} continue
        set channel [lindex [$region getBoundaries] 0]
        lappend areas $group [list [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]
        foreach box $macros {
            if {[$box xMax] == [$channel xMin] || [$box xMin] == [$channel xMax]} {
                lappend areas $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach {group area} $areas {
            lassign $area x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "cells joined to a channel group: $joined"
}

# Mode switch
# The SDC is read again for each mode. A mode that leaves scan_en or bist_mode free does not undo
# another mode's case analysis on it, so that goes first. The clock keeps its name, so each port keeps its
# reference pin, and the flow mode's multicycle paths from scan_en stay in force in the other
# modes, where they leave hold as it is.
# In shift, test_mode holds the macro bypass gates' ENA at 1, and OpenSTA passes no clock edge
# through a gate whose enable is held at 1, which would leave the bypass registers' chain paths
# untimed. So test_mode is left free in shift.
proc read_mode {mode} {
    unset_case_analysis [get_ports {scan_en bist_mode}]
    unset_case_analysis [get_pins u_static_bist*/QN]
    read_sdc flow/sdc/rdec_lane_$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
        unset_case_analysis [get_pins u_static_test*/QN]
    }
}

# Slew and capacitance in every mode
# A net that case analysis holds in one mode is left alone there, so every mode has its turn.
# The static test registers' outputs are held in every mode, so their nets get a pass with the
# case analysis off. The margin is in percent of the slew limit; a wire length limit, in um, is
# applied as well when one is given.
proc repair_design_modes {{slew_margin 0} {max_wire_length 0}} {
    set options [list -slew_margin $slew_margin]
    if {$max_wire_length > 0} {
        lappend options -max_wire_length $max_wire_length
    }
    foreach mode {shift bist flow} {
        read_mode $mode
        repair_design {*}$options
    }
    unset_case_analysis [get_pins u_static_*/QN]
    repair_design {*}$options
    read_mode flow
}

# Setup and hold in every mode
# Both corners are loaded throughout, so hold repair keeps setup at SS in the mode at hand. Hold
# buffers for shift and BIST can land on a path that is also functional, so the flow mode
# (functional, scan_en free) comes last, and its last setup repair keeps every buffer.
proc repair_timing_modes {hold_margin {setup_margin 0}} {
    foreach mode {bist flow} {
        read_mode $mode
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
    foreach mode {shift bist flow} {
        read_mode $mode
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

    # Hold once more
    # The last setup pass swaps cells to faster thresholds on paths that the hold pass had just met: in the fourth
    # clean run's route stage hold fell from +12.0 to +0.1 ps in every mode.
    foreach mode {shift bist flow} {
        read_mode $mode
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    report_modes
}

# Worst slack of each mode, both corners
proc report_modes {} {
    foreach mode {shift bist flow} {
        read_mode $mode
        puts [format "mode %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $mode \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    }
}
