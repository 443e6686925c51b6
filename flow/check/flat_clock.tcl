# Core clock tree across the partitions, sourced by flat_timing.tcl once the slack is read

# Targets in ps, judged at the slow corner and printed at the fast one
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 100.0}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 600.0}]

proc clock_result {name pass value limit} {
    global corner
    if {$corner eq "ss"} {
        result $name $pass $value $limit
    } else {
        puts "NOTE $name $value (judged at ss)"
    }
}

# Tree arrivals without margins
# OpenSTA's skew figures carry the clock uncertainty and the OCV derates, which the tree targets leave out, so both
# are cleared now that the slack has been read.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Active edge of each register cell
# A register's edge is the clock pin transition at which its data input is checked for setup: the rising edge of a
# flop or an SRAM, the closing edge of a latch (rising for the lockup latches), the falling edge of a negative-edge
# flop. The first setup check in the cell's arcs from its clock pin names it.
set active_edges {}

proc active_edge {pin} {
    global active_edges
    set cell [get_property [$pin instance] ref_name]
    if {![dict exists $active_edges $cell]} {
        sta::redirect_string_begin
        report_edges -from $pin
        set edge ""
        set setup 0
        foreach line [split [sta::redirect_string_end] \n] {
            if {[regexp {^\S+ -> \S+ (.*)$} $line -> role]} {
                set setup [expr {$role eq "setup"}]
            } elseif {$setup && [regexp {^\s+(\^|v) -> } $line -> edge]} {
                break
            }
        }
        if {$edge eq ""} {
            error "no setup check from the clock pin of $cell at [get_full_name $pin]"
        }
        dict set active_edges $cell [dict get {^ rise v fall} $edge]
    }
    return [dict get $active_edges $cell]
}

# Latency of every register and SRAM clock pin, by clock and partition
# report_arrival gives each clock edge's arrival at the pin, rise and fall, as min:max. A pin's latency is the
# arrival of its active transition less the time of the source edge that causes it, so the TAP's registers on
# the falling edge of tck count from that edge and never join the core clock's figures. Both clocks keep the default
# waveform, so a falling source edge comes half a period after the rising one. Pins that the mode stops (the SRAM
# bypass registers outside test) have no arrival and are left out. Integrated clock gates are nodes of the tree, whose
# enables have their own gating checks, so their clock pins are counted apart and left out of the skew.
set gates 0
set sinks {}
set tap_sinks {}
set srams {}
set stopped 0
set edge_times {}
foreach clock [all_clocks] {
    set period [get_property $clock period]
    dict set edge_times [get_name $clock] [list ^ 0.0 v [expr {$period / 2.0}]]
}
foreach pin [all_registers -clock_pins] {
    set full [get_full_name $pin]
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        incr gates
        continue
    }
    set transition [active_edge $pin]
    sta::redirect_string_begin
    report_arrival $pin
    set latencies {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_min rise_max fall_min \
            fall_max]} continue
        set early [set ${transition}_min]
        set late [set ${transition}_max]
        if {![string is double -strict $late]} continue
        set shift [dict get $edge_times $clock $source]
        dict set latencies $clock [list [expr {$early - $shift}] [expr {$late - $shift}]]
    }
    if {[dict exists $latencies clk]} {
        set partition [expr {[regexp {^(u_lane\d+)/} $full -> lane] ? $lane : "top"}]
        dict lappend sinks $partition [list {*}[dict get $latencies clk] $full]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            dict incr srams $partition
        }
    } elseif {[dict exists $latencies tck]} {
        lappend tap_sinks [list {*}[dict get $latencies tck] $full]
    } elseif {![dict size $latencies]} {
        incr stopped
    } else {
        error "$full is clocked by [dict keys $latencies], neither clk nor tck"
    }
}
puts "  $stopped register clock pins with the clock stopped in this mode, $gates clock gates left out"
if {![dict size $sinks]} {
    error "no register clock pin has an arrival of clk"
}
set latest {0 none}
foreach partition [lsort -dictionary [dict keys $sinks]] {
    set by_early [lsort -real -index 0 [dict get $sinks $partition]]
    set by_late [lsort -real -index 1 [dict get $sinks $partition]]
    lassign [lindex $by_early 0] early unused early_pin
    lassign [lindex $by_late end] unused late late_pin
    set count [expr {[dict exists $srams $partition] ? [dict get $srams $partition] : 0}]
    puts [format "  %-8s %6d sinks (%d SRAM)  %6.1f to %6.1f ps  (%s, %s)" $partition [llength $by_early] $count \
        $early $late $early_pin $late_pin]
    if {$late > [lindex $latest 0]} {
        set latest [list $late $late_pin]
    }
}
set sram_pins [tcl::mathop::+ 0 {*}[dict values $srams]]
if {$sram_pins != 6 * $lanes} {
    error "$sram_pins SRAM clock pins among the sinks, [expr {6 * $lanes}] expected"
}

# TAP clock, for the record only
if {[llength $tap_sinks]} {
    lassign [lindex [lsort -real -index 0 $tap_sinks] 0] early unused early_pin
    lassign [lindex [lsort -real -index 1 $tap_sinks] end] unused late late_pin
    puts [format "NOTE flat.%s.tck_tree %d sinks, %.1f to %.1f ps from the edge of tck that each uses (%s, %s)" \
        $name [llength $tap_sinks] $early $late $early_pin $late_pin]
}

# Spread over every sink, for the record
set all_sinks [concat {*}[dict values $sinks]]
set sink_pins {}
foreach sink $all_sinks {
    dict set sink_pins [lindex $sink 2] 1
}
lassign [lindex [lsort -real -index 0 $all_sinks] 0] early unused early_pin
lassign [lindex [lsort -real -index 1 $all_sinks] end] unused late late_pin
puts [format "NOTE flat.%s.clock_spread %.1f ps over %d sinks, %.1f ps (%s) to %.1f ps (%s)" $name [expr {$late - $early}] \
    [llength $all_sinks] $early $early_pin $late $late_pin]

# Skew between sinks that exchange data
# report_clock_skew takes every check on a clock pin, and a clock gate's enable check is one. The gate's clock pin
# comes a whole subtree before its registers, so the first final top read 235.6 ps between u_merge.m_valid and the
# output gate. The report does not honour disabled arcs or pins, so each gate's enable and test pins are taken
# off their nets here, once the slack has been read, which leaves only register, latch and SRAM clock pins.
# report_clock_skew -clocks stops on an unset variable in this OpenSTA, so every clock is reported and the core
# clock's section is read.
# A gate whose output the mode stops (the SRAM bypass gates outside test, whose enables the case analysis holds at 0)
# would pass the clock once its enables are off their nets: in the run on a copy of the fifth clean run's build, the
# hold skew then named u_lane1/u_row0.bypass_q[1], a register that the mode stops, and the check could not judge it
# (runs/2026-12-27-signoff-run6.rst). So such a gate's clock pin comes off its net as well.
proc has_arrival {pin} {
    sta::redirect_string_begin
    report_arrival $pin
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^\((\S+) (\^|v)\) r \S+:(\S+) f \S+:(\S+)} $line -> clock source rise_max fall_max]
            && ([string is double -strict $rise_max] || [string is double -strict $fall_max])} {
            return 1
        }
    }
    return 0
}
set gates 0
set stopped_gates 0
foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} continue
    if {![has_arrival [get_pins [get_full_name $cell]/GCLK]]} {
        set pin [get_pins [get_full_name $cell]/CLK]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            disconnect_pin $net $pin
        }
        incr stopped_gates
    }
    foreach enable {ENA SE} {
        set pin [get_pins [get_full_name $cell]/$enable]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            disconnect_pin $net $pin
        }
    }
    incr gates
}
if {!$gates} {
    error "no clock gate in the design"
}
puts "  $gates clock gates taken out of the skew, $stopped_gates of them stopped in this mode and cut from the clock"
set skews {}
foreach side {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$side -digits 1
    set clock ""
    set figures {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {$clock eq "clk" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency|setup skew|hold skew) ?(\S*)} \
            $line -> value item pin]} {
            dict set figures [lindex $item 0] [list $value $pin]
        }
    }
    if {![dict exists $figures source] || ![dict exists $figures target] || ![dict exists $figures $side]} {
        error "no $side skew of clk in the report"
    }
    foreach end {source target} {
        set pin [lindex [dict get $figures $end] 1]
        if {![dict exists $sink_pins $pin]} {
            error "the $side skew's $end pin $pin is no register, latch or SRAM clock pin"
        }
    }
    lassign [dict get $figures $side] skew
    lappend skews [expr {abs($skew)}]
    puts [format "  %s skew %s ps: %s (%s) to %s (%s)" $side $skew [lindex [dict get $figures source] 1] \
        [lindex [dict get $figures source] 0] [lindex [dict get $figures target] 1] \
        [expr {-[lindex [dict get $figures target] 0]}]]
}
set skew [tcl::mathfunc::max {*}$skews]
clock_result flat.$name.clock_skew [expr {$skew < $skew_limit}] [format "%.1f ps" $skew] "<$skew_limit ps"

# Insertion: the latest latency from the clk port, whose source latency is zero
lassign $latest insertion insertion_pin
clock_result flat.$name.clock_insertion [expr {$insertion < $insertion_limit}] \
    [format "%.1f ps at %s" $insertion $insertion_pin] "<$insertion_limit ps"
