# Flat timing of the top with every lane's netlist and parasitics, one mode (FLAT_MODE) at one corner (FLAT_CORNER)

set failures 0

proc result {name pass value limit} {
    global failures
    if {$pass} {
        puts "PASS $name $value"
    } else {
        puts "FAIL $name $value $limit"
        incr failures
    }
}

proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    if {![file isfile $::env($variable)]} {
        error "no file $::env($variable) ($variable)"
    }
    return $::env($variable)
}

set status [catch {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    if {$mode ni {func shift bist} || $corner ni {ss ff}} {
        error "FLAT_MODE must be func, shift or bist and FLAT_CORNER ss or ff"
    }
    set name $mode.$corner
    set lanes [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) : 8}]
    set top_netlist [input_file FLAT_TOP_NETLIST]
    set top_spef [input_file FLAT_TOP_SPEF]
    set lane_netlist [input_file FLAT_LANE_NETLIST]
    set lane_spef [input_file FLAT_LANE_SPEF]
    puts "flat $mode $corner: $top_netlist $top_spef, $lanes x $lane_netlist $lane_spef"

    # Libraries of the corner
    # The first library read sets the session's units, so the standard cells (ps) come first. The SRAMs ship one
    # typical view, which serves both corners.
    set kit $::env(FLOW_HOME)/platforms/asap7
    set tag [dict get {ss SS ff FF} $corner]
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

    # Both netlists
    # No lane view is read, so every lane instance must link to the lane's netlist.
    read_verilog $top_netlist
    read_verilog $lane_netlist
    link_design -no_black_boxes rdec_top

    # The lanes by their cell, since the scan stage's tie cells for a lane's pins take the lane's name as a prefix
    set instances [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == rdec_lane" *] {get_full_name $cell}]]
    set expected {}
    for {set index 0} {$index < $lanes} {incr index} {
        lappend expected u_lane$index
    }
    set flat 0
    foreach instance $instances {
        if {[get_property [get_cells $instance] is_hierarchical]} {
            incr flat
        }
    }
    result flat.$name.lanes [expr {$instances eq $expected && $flat == $lanes}] "$flat/[llength $instances]" "$lanes/$lanes"
    if {$flat != $lanes} {
        error "the lanes are not all linked to the lane netlist"
    }

    # Parasitics, the top's and one copy of the lane's for each instance
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $lane_spef
    }

    # Lane clocks cut while the constraints are read
    # The SDC places its port budgets at the register nearest the mean clock arrival. Sign-off reads each lane as its
    # Liberty view, whose clock pin that mean leaves out, so its budgets count from the top's own registers. Here the
    # lanes' registers and SRAMs would join the mean and move the reference: on the first final top it moved from
    # 368.4 to 356.1 ps at FF, and hold at scan_in[32] read 12 ps worse than sign-off's. So each lane's clock is cut
    # at the top cell that drives it until the SDC has placed its budgets.
    set lane_drivers {}
    foreach instance $instances {
        set net [get_nets -of_objects [get_pins $instance/clk]]
        foreach pin [get_pins -of_objects $net] {
            set pin_name [get_full_name $pin]
            if {[get_property $pin direction] eq "output"} {
                lappend lane_drivers [get_full_name [get_cells -of_objects $pin]]
            } elseif {![regexp {^u_lane\d+/clk$} $pin_name]} {
                error "the clock net of $instance also reaches $pin_name"
            }
        }
    }
    set lane_drivers [lsort -unique $lane_drivers]
    if {![llength $lane_drivers]} {
        error "no driver of the lanes' clock pins"
    }
    set_disable_timing [get_cells $lane_drivers]

    # Modes and clocks
    set ::clock_tree_built 1
    read_sdc flow/sdc/rdec_top_$mode.sdc
    set_propagated_clock [all_clocks]
    foreach label [lsort [array names ::clock_arrival::chosen]] {
        puts "  port budgets of [lindex [split $label ,] 0] count from [lindex [split $label ,] 1]"
    }
    unset_disable_timing [get_cells $lane_drivers]

    # Lane test controls
    # Each lane passes test_mode and bist_mode through a static register at its boundary, which case analysis does
    # not cross. The register's output (QN, inverted) is held as the lane's own constraints hold it, and left free
    # where the mode leaves the control free.
    foreach {control pattern} {test_mode u_static_test* bist_mode u_static_bist*} {
        set value [set ::$control]
        set pins [get_pins -quiet [lmap instance $instances {format %s/%s/QN $instance $pattern}]]
        if {[llength $pins] != $lanes} {
            error "[llength $pins] static $control registers found in $lanes lanes"
        }
        if {$value ne "free"} {
            set_case_analysis [expr {!$value}] $pins
        }
    }

    # Annotation: every net with a load, in both levels, must carry parasitics
    # Outputs that drive nothing (the tree's dummy loads, ports left open) have no parasitics and are passed over.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set section ""
    set unannotated {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partial"}]
            continue
        }
        if {$section eq "" || ![regexp {^ (\S+)$} $line -> driver]} continue
        if {$section eq "none"} {
            set pin [get_pins -quiet $driver]
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
            if {![llength $net] || ![llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]]} continue
        }
        lappend unannotated "$driver ($section)"
    }
    if {$section eq ""} {
        error "unreadable parasitic annotation report"
    }
    result flat.$name.parasitics [expr {![llength $unannotated]}] "[llength $unannotated] nets without" "0 nets without"
    foreach driver [lrange $unannotated 0 7] {
        puts "  $driver"
    }

    # Slack
    set setup [sta::worst_slack -max]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::worst_slack -min]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    result flat.$name.setup [expr {$setup >= 0}] [format "wns %.1f tns %.1f ps" $setup $setup_total] ">=0"
    result flat.$name.hold [expr {$hold >= 0}] [format "wns %.1f tns %.1f ps" $hold $hold_total] ">=0"

    set report $::env(FLAT_REPORT)
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
    report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report

    # bist_mode's paths, where the mode leaves it free: from the top's synchronizer to the units' resets, the
    # handshakes and the lanes' pins, and inside each lane from its static register to the functional flops. The slack
    # results above cover them; this names their own worst setup and hold.
    if {$::bist_mode eq "free"} {
        set bist_from [get_cells -quiet {u_test_sync.u_sync_bist_mode.q*}]
        set lane_bist [get_cells -quiet [lmap instance $instances {format %s/u_static_bist* $instance}]]
        if {[llength $bist_from] != 1 || [llength $lane_bist] != $lanes} {
            error "bist_mode registers: [llength $bist_from] synchronizer outputs and [llength $lane_bist] lane\
                registers found"
        }
        foreach {delay label} {max setup min hold} {
            foreach {from name} [list $bist_from synchronizer $lane_bist lanes] {
                set paths [find_timing_paths -from $from -path_delay $delay -group_path_count 1]
                if {![llength $paths]} {
                    error "no timed $label path from the bist_mode $name registers"
                }
                puts [format "  bist_mode paths from the %s: worst %s slack %.1f ps" $name $label \
                    [get_property [lindex $paths 0] slack]]
            }
        }
        report_checks -from [concat $bist_from $lane_bist] -path_delay max -digits 1 >> $report
        report_checks -from [concat $bist_from $lane_bist] -path_delay min -digits 1 >> $report
    }

    # Clock tree, in the same session
    if {$mode eq "func"} {
        source flow/check/flat_clock.tcl
    }
} message]

if {$status} {
    puts "FAIL flat.[expr {[info exists name] ? "$name." : ""}]check error \"$message\""
    exit 1
}
puts "flat $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
