# Lane timing model against the lane's netlist, on the lane port paths of the top in the func mode

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        error "no file $::env($variable) ($variable)"
    }
    return $::env($variable)
}

# Worst slack at a set of pins, in ps; empty where no path is timed
proc worst_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || abs($slack) > 1e9} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Largest slew at a set of pins, in ps
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set status [catch {
    set view $::env(MODEL_VIEW)
    set corner $::env(MODEL_CORNER)
    if {$view ni {model flat} || $corner ni {ss tt ff}} {
        error "MODEL_VIEW must be model or flat and MODEL_CORNER ss, tt or ff"
    }
    set lanes [expr {[info exists ::env(MODEL_LANES)] ? $::env(MODEL_LANES) : 8}]
    set top_netlist [input_file MODEL_TOP_NETLIST]
    set top_spef [input_file MODEL_TOP_SPEF]
    set table $::env(MODEL_TABLE)
    if {$view eq "model"} {
        set lane_lib [input_file MODEL_LANE_LIB]
        puts "model $corner: $top_netlist $top_spef, $lanes x $lane_lib"
    } else {
        set lane_netlist [input_file MODEL_LANE_NETLIST]
        set lane_spef [input_file MODEL_LANE_SPEF]
        set model_table [input_file MODEL_TABLE]
        puts "flat $corner: $top_netlist $top_spef, $lanes x $lane_netlist $lane_spef"
    }

    # Libraries of the corner
    # The first library read sets the session's units, so the standard cells (ps) come first. The SRAMs ship one
    # typical view, which serves every corner.
    set kit $::env(FLOW_HOME)/platforms/asap7
    set tag [dict get {ss SS ff FF tt TT} $corner]
    suppress_msg 1212
    foreach vt {RVT LVT SLVT} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

    # Top netlist with the lanes as their model or their netlist
    read_verilog $top_netlist
    if {$view eq "model"} {
        read_liberty $lane_lib
        link_design rdec_top
    } else {
        read_verilog $lane_netlist
        link_design -no_black_boxes rdec_top
    }

    set instances [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == rdec_lane" *] {get_full_name $cell}]]
    set expected {}
    for {set index 0} {$index < $lanes} {incr index} {
        lappend expected u_lane$index
    }
    set linked 0
    foreach instance $instances {
        set cell [get_cells $instance]
        if {[get_property $cell ref_name] eq "rdec_lane"
            && [get_property $cell is_hierarchical] == ($view eq "flat")} {
            incr linked
        }
    }
    if {$instances ne $expected || $linked != $lanes} {
        error "$linked of [llength $instances] lane instances linked as the $view view, $lanes expected"
    }

    # Parasitics, the top's and, flat, one copy of the lane's for each instance
    read_spef $top_spef
    if {$view eq "flat"} {
        foreach instance $instances {
            read_spef -path $instance $lane_spef
        }
    }

    # Functional mode on the built tree
    set ::clock_tree_built 1
    read_sdc flow/sdc/rdec_top_func.sdc
    set_propagated_clock [all_clocks]

    # Lane test controls
    # The model holds them inside. Flat, each lane's static registers at its boundary are held as the lane's own
    # constraints hold them, since case analysis does not cross a register.
    if {$view eq "flat"} {
        foreach {control pattern} {test_mode u_static_test* bist_mode u_static_bist*} {
            set pins [get_pins -quiet [lmap instance $instances {format %s/%s/QN $instance $pattern}]]
            if {[llength $pins] != $lanes} {
                error "[llength $pins] static $control registers found in $lanes lanes"
            }
            if {[set ::$control] ne "free"} {
                set_case_analysis [expr {![set ::$control]}] $pins
            }
        }
    }

    # Slack of each lane port
    # An input port's paths end inside the lane, so they are judged at the leaf loads that it reaches there (the
    # model's own pin, or the cells behind the port). An output port's paths go on to the top, so they are judged at
    # its leaf loads outside the lane, the same pins in both views.
    set slacks {}
    foreach instance $instances {
        foreach port [get_pins $instance/*] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            if {$name eq "$instance/clk" || $direction ni {input output}} continue
            set input [expr {$direction eq "input"}]
            set loads {}
            set iterator [$port connected_pin_iterator]
            while {[$iterator has_next]} {
                set pin [$iterator next]
                if {![$pin is_leaf] || ![$pin is_load]} continue
                set inside [string match "$instance/*" [get_full_name $pin]]
                if {$inside == $input} {
                    lappend loads $pin
                }
            }
            $iterator finish
            dict set slacks $name [list [worst_slack $loads max] [worst_slack $loads min] [worst_slew $loads]]
        }
    }
    set timed 0
    dict for {name pair} $slacks {
        if {[lindex $pair 0] ne "" || [lindex $pair 1] ne ""} {
            incr timed
        }
    }
    puts "$view $corner: [dict size $slacks] lane port pins, $timed with a timed path"
    if {!$timed} {
        error "no lane port path is timed"
    }

    if {$view eq "model"} {
        set file [open $table w]
        dict for {name pair} $slacks {
            puts $file [list $name {*}$pair]
        }
        close $file
        exit 0
    }

    # Model against flat
    set file [open $model_table]
    set model {}
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 4} {
            error "unreadable line in $model_table: $line"
        }
        dict set model [lindex $line 0] [lrange $line 1 3]
    }
    close $file

    # Pins of one view only, such as the supply pins that the model lists as inputs, must carry no timed path
    set single {}
    foreach {names other} [list [dict keys $model] $slacks [dict keys $slacks] $model] {
        foreach name $names {
            if {[dict exists $other $name]} continue
            set pair [expr {[dict exists $model $name] ? [dict get $model $name] : [dict get $slacks $name]}]
            if {[join [lrange $pair 0 1] ""] ne ""} {
                error "$name is timed in one view and missing from the other"
            }
            lappend single [lindex [split $name /] end]
        }
    }
    if {[llength $single]} {
        puts "untimed pins of one view only: [llength $single] ([lsort -unique $single])"
    }

    # Differences by group of ports, model less flat: above zero, the model is optimistic
    set groups {link {^(in_|out_|rst_n)} bist {^bist_} scan {^scan_}}
    foreach {group pattern} $groups {
        foreach check {setup hold} index {0 1} {
            set differences {}
            set one_sided {}
            dict for {name pair} $slacks {
                if {![regexp $pattern [lindex [split $name /] end]] || ![dict exists $model $name]} continue
                set flat_slack [lindex $pair $index]
                set model_slack [lindex [dict get $model $name] $index]
                if {$flat_slack eq "" && $model_slack eq ""} continue
                if {$flat_slack eq "" || $model_slack eq ""} {
                    lappend one_sided $name
                    continue
                }
                lappend differences [list [expr {$model_slack - $flat_slack}] $name $model_slack $flat_slack \
                    [lindex $pair 2]]
            }
            set label model.$corner.$group.$check
            if {![llength $differences]} {
                puts "$label no pin timed in both views"
                continue
            }
            set differences [lsort -real -index 0 $differences]
            set close 0
            set optimistic 0
            foreach item $differences {
                set difference [lindex $item 0]
                incr close [expr {abs($difference) <= 5.0}]
                incr optimistic [expr {$difference > 5.0}]
            }
            puts [format "%s %d pins, %d within 5 ps, %d where the model is more than 5 ps optimistic" \
                $label [llength $differences] $close $optimistic]
            foreach {side item} [list optimistic [lindex $differences end] pessimistic [lindex $differences 0]] {
                lassign $item difference name model_slack flat_slack slew
                puts [format "  most %s %+.1f ps at %s (model %.1f, flat %.1f, slew %.0f ps)" \
                    $side $difference $name $model_slack $flat_slack $slew]
            }
            if {[llength $one_sided]} {
                puts "  timed in one view only: [llength $one_sided], first [lindex $one_sided 0]"
            }
        }
    }
} message]

if {$status} {
    puts "FAIL model.[expr {[info exists corner] ? "$corner." : ""}]check error \"$message\""
    exit 1
}
exit 0
