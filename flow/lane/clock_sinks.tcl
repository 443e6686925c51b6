# Clock arrival by kind of sink, with the balancing delay on each path

# Clock pin of an instance, or NULL
proc sink_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells that drive the clock to a pin, nearest first
proc sink_clock_drivers {iterm} {
    set drivers {}
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                break
            }
        }
        if {$driver eq "NULL"} break
        lappend drivers $driver
        set iterm NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
                break
            }
        }
        if {$iterm eq "NULL"} break
    }
    return $drivers
}

# Earliest (min) or latest (max) rising arrival at a pin in one corner, in ps
# Only a propagated clock counts: an ideal clock, or none, leaves the pin without an arrival.
proc sink_arrival {pin_name corner side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found ""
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
    return $found
}

proc sink_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Report
# The tree builder's balancing buffers are named delaybuf_*. Their delay is read at SS, from the
# arrival at each one's output less that at its input.
proc report_clock_sinks {file} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max

    set sinks {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set iterm [sink_clock_pin $inst]
        if {$iterm eq "NULL"} continue
        if {[$master isBlock]} {
            set kind sram
        } elseif {[string match ICG* [$master getName]]} {
            set kind gate
        } elseif {[$master isSequential]} {
            set kind register
        } else {
            continue
        }
        set drivers [sink_clock_drivers $iterm]
        if {$kind eq "register"
            && [llength [lsearch -all -inline [lmap driver $drivers {[$driver getMaster] getName}] ICG*]]} {
            set kind gated
        }
        lappend sinks [list $kind $iterm $drivers]
    }

    set balancing {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match delaybuf_* $name]} continue
        set input [sink_arrival $name/A ss max]
        set output [sink_arrival $name/Y ss max]
        if {$input ne "" && $output ne ""} {
            dict set balancing $name [expr {$output - $input}]
        }
    }

    puts $file [format "%-6s %-9s %6s %8s %8s %11s  %s" corner kind sinks early late balancing "latest sink"]
    foreach corner {ss ff} {
        foreach kind {register gated sram gate} {
            set count 0
            set early ""
            set late ""
            set latest ""
            set padding_low ""
            set padding_high ""
            foreach sink $sinks {
                lassign $sink sink_kind iterm drivers
                if {$sink_kind ne $kind} continue
                set name [sink_pin_name $iterm]
                set low [sink_arrival $name $corner min]
                set high [sink_arrival $name $corner max]
                if {$low eq "" || $high eq ""} continue
                incr count
                if {$early eq "" || $low < $early} {
                    set early $low
                }
                if {$late eq "" || $high > $late} {
                    set late $high
                    set latest $name
                }
                set padding 0.0
                foreach driver $drivers {
                    if {[dict exists $balancing [$driver getName]]} {
                        set padding [expr {$padding + [dict get $balancing [$driver getName]]}]
                    }
                }
                if {$padding_low eq "" || $padding < $padding_low} {
                    set padding_low $padding
                }
                if {$padding_high eq "" || $padding > $padding_high} {
                    set padding_high $padding
                }
            }
            if {$count == 0} {
                if {$kind eq "register"} {
                    error "report_clock_sinks: no register has a clock arrival at $corner"
                }
                continue
            }
            set padding [expr {$corner eq "ss" ? [format "%.1f-%.1f" $padding_low $padding_high] : "-"}]
            puts $file [format "%-6s %-9s %6d %8.1f %8.1f %11s  %s" $corner $kind $count $early $late $padding $latest]
        }
    }
}
