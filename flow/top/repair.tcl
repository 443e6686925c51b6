# Timing repair in every mode, for the clock tree and routing stages

# A mode's constraints
# Reading a mode's SDC over another's keeps the earlier one's exceptions and holds, so those that differ between
# modes (the reset's bound, the ten cycles on scan_out and from scan_en, the hold on scan_en) are lifted first. The
# clock keeps its name, so each port keeps its reference pin.
proc read_mode {mode} {
    unset_path_exceptions -from [get_ports {rst_n scan_en}]
    unset_path_exceptions -to [get_ports scan_out[*]]
    unset_case_analysis [get_ports scan_en]
    read_sdc flow/sdc/rdec_top_$mode.sdc
}

# Repair in every mode
# Both corners are loaded, so hold repair keeps setup at SS in the mode at hand. Shift times the scan paths and the
# scan_en net at 10 ns. The layout flow's mode (functional, scan_en free) comes last, and its setup repair keeps
# every hold buffer.
proc repair_modes {hold_margin} {
    foreach mode {shift bist flow} {
        read_mode $mode
        repair_design
    }
    repair_timing -setup -verbose

    read_mode shift
    repair_timing -hold -hold_margin $hold_margin -verbose

    read_mode bist
    repair_timing -setup -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose

    read_mode flow
    repair_timing -setup -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# Worst slack of each mode at each corner, into a report
proc report_modes {file} {
    set report [open $file w]
    foreach mode {func shift bist} {
        read_mode $mode
        foreach corner {ss ff} {
            set scene [sta::find_scene $corner]
            puts $report [format "%-6s %s  setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $mode $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        }
    }
    close $report
}
