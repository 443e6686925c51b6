# Clock figures of the top's tree stage by sink, sourced at the end of a scratch copy of flow/top/cts.tcl
# Writes $TOP_BUILD/reports/4_cts_figures.rpt: extremes at SS and FF over all partitions with their names, the
# clock path of the latest and earliest top sinks, the lanes' pins, balancing buffers and the SLVT share.

# Earliest or latest rising arrival of a propagated clock at a pin in one scene, in ps
proc scene_arrival {pin corner side} {
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> scene] || $scene ne $corner} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# Lane latency from its pin, per corner, from the views
proc lane_latency {corner} {
    set view [open $::env(TOP_LANE_VIEWS)/rdec_lane_$corner.lib]
    set text [read $view]
    close $view
    set result {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
        regexp $pattern $text -> value
        lappend result $value
    }
    return $result
}

# Cells from the clock port to a pin, with the late SS arrival at each cell's output
proc clock_path {iterm} {
    set steps {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend steps [format "  %-60s %-24s %7.1f" [$inst getName] [[$inst getMaster] getName] \
            [scene_arrival $out ss max]]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} break
    }
    return [lreverse $steps]
}

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
# The path iterators below read arrivals that only a timing update computes
sta::worst_slack_cmd max
set figures [open $::env(TOP_BUILD)/reports/4_cts_figures.rpt w]
set db_block [ord::get_db_block]

# Top sinks
set rows {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend rows [list [get_full_name $pin] [scene_arrival $pin ss max] [scene_arrival $pin ss min] \
        [scene_arrival $pin ff max] [scene_arrival $pin ff min]]
}
set rows [lsearch -all -inline -not -index 1 $rows {}]

# Lanes
lassign [lane_latency ss] ss_lane_min ss_lane_max
lassign [lane_latency ff] ff_lane_min ff_lane_max
puts $figures [format "lane inside: ss %.1f to %.1f ps, ff %.1f to %.1f ps" $ss_lane_min $ss_lane_max $ff_lane_min $ff_lane_max]
set lane_rows {}
foreach inst [$db_block getInsts] {
    if {![$inst isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set ss_max [scene_arrival $pin ss max]
    set ss_min [scene_arrival $pin ss min]
    set ff_max [scene_arrival $pin ff max]
    set ff_min [scene_arrival $pin ff min]
    puts $figures [format "%-12s pin ss %.1f/%.1f ff %.1f/%.1f  registers ss %.1f to %.1f, ff %.1f to %.1f" \
        [$inst getName] $ss_min $ss_max $ff_min $ff_max [expr {$ss_min + $ss_lane_min}] [expr {$ss_max + $ss_lane_max}] \
        [expr {$ff_min + $ff_lane_min}] [expr {$ff_max + $ff_lane_max}]]
    lappend lane_rows [list "[$inst getName] latest register" [expr {$ss_max + $ss_lane_max}] {} \
        [expr {$ff_max + $ff_lane_max}] {}]
    lappend lane_rows [list "[$inst getName] earliest register" [expr {$ss_max + $ss_lane_min}] {} \
        [expr {$ff_max + $ff_lane_min}] {}]
}

# Extremes over all partitions; skew is latest late arrival less earliest late arrival, as the stage's report
foreach {label index} {"ss late" 1 "ff late" 3} {
    set all [concat $rows $lane_rows]
    set sorted [lsort -real -index $index $all]
    set top_sorted [lsort -real -index $index $rows]
    set lane_sorted [lsort -real -index $index $lane_rows]
    puts $figures [format "%s: insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" $label \
        [lindex $sorted end $index] [lindex $sorted end 0] [lindex $sorted 0 $index] [lindex $sorted 0 0] \
        [expr {[lindex $sorted end $index] - [lindex $sorted 0 $index]}]]
    puts $figures [format "  top sinks %.1f (%s) to %.1f (%s); lane registers %.1f to %.1f" \
        [lindex $top_sorted 0 $index] [lindex $top_sorted 0 0] [lindex $top_sorted end $index] [lindex $top_sorted end 0] \
        [lindex $lane_sorted 0 $index] [lindex $lane_sorted end $index]]
}

# Ten latest top sinks at SS
puts $figures "latest top sinks at ss:"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    puts $figures [format "  %-70s %7.1f" [lindex $row 0] [lindex $row 1]]
}
puts $figures "earliest top sinks at ss:"
foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
    puts $figures [format "  %-70s %7.1f" [lindex $row 0] [lindex $row 1]]
}

# Clock paths of the extremes
foreach row [list [lindex [lsort -real -index 1 $rows] end] [lindex [lsort -real -index 1 $rows] 0]] {
    set name [lindex $row 0]
    puts $figures "clock path of $name (late ss arrival at each cell's output):"
    foreach line [clock_path [sta::sta_to_db_pin [get_pins $name]]] {
        puts $figures $line
    }
}

# Cells
set total 0
set slvt 0
set clock_delay 0
set icg {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
    incr total
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[string match delaybuf_* [$inst getName]]} {
        incr clock_delay
    }
    if {[string match ICG* $master]} {
        dict incr icg $master
    }
}
puts $figures [format "cells %d, SLVT %d (%.1f%%), tree balancing buffers (delaybuf_*) %d, clock gates %s" \
    $total $slvt [expr {100.0 * $slvt / $total}] $clock_delay $icg]
close $figures
