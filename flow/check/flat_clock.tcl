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

# Arrival at every register and SRAM clock pin, by partition
# Registers whose clock the mode stops (the SRAM bypass registers outside test) have no arrival and are left out.
set sinks {}
set srams {}
set stopped 0
foreach pin [all_registers -clock_pins] {
    set full [get_full_name $pin]
    set partition [expr {[regexp {^(u_lane\d+)/} $full -> lane] ? $lane : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at $full"
    }
    if {$arrival < -1e6} {
        incr stopped
        continue
    }
    dict lappend sinks $partition [list $arrival $full]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        dict incr srams $partition
    }
}
puts "  $stopped register clock pins with the clock stopped in this mode"
set latest {0 none}
foreach partition [lsort -dictionary [dict keys $sinks]] {
    set arrivals [lsort -real -index 0 [dict get $sinks $partition]]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set count [expr {[dict exists $srams $partition] ? [dict get $srams $partition] : 0}]
    puts [format "  %-8s %6d sinks (%d SRAM)  %6.1f to %6.1f ps  (%s, %s)" $partition [llength $arrivals] $count \
        $early $late $early_pin $late_pin]
    if {$late > [lindex $latest 0]} {
        set latest [list $late $late_pin]
    }
}
set sram_pins [tcl::mathop::+ 0 {*}[dict values $srams]]
if {$sram_pins != 6 * $lanes} {
    error "$sram_pins SRAM clock pins among the sinks, [expr {6 * $lanes}] expected"
}

# Skew between registers that exchange data
# report_clock_skew -clocks stops on an unset variable in this OpenSTA, so every clock is reported and the core
# clock's section is read.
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
    lassign [dict get $figures $side] skew
    lappend skews [expr {abs($skew)}]
    puts [format "  %s skew %s ps: %s (%s) to %s (%s)" $side $skew [lindex [dict get $figures source] 1] \
        [lindex [dict get $figures source] 0] [lindex [dict get $figures target] 1] \
        [expr {-[lindex [dict get $figures target] 0]}]]
}
set skew [tcl::mathfunc::max {*}$skews]
clock_result flat.$name.clock_skew [expr {$skew < $skew_limit}] [format "%.1f ps" $skew] "<$skew_limit ps"

# Insertion: the latest arrival from the clk port, whose source latency is zero
lassign $latest insertion insertion_pin
clock_result flat.$name.clock_insertion [expr {$insertion < $insertion_limit}] \
    [format "%.1f ps at %s" $insertion $insertion_pin] "<$insertion_limit ps"
