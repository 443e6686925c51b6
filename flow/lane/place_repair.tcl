# Lane placement, second session: ties, repair, legal placement and placed timing

set lane_input 3_place_stitched
source flow/lane/setup.tcl
set block [ord::get_db_block]
read_sdc flow/sdc/rdec_lane_flow.sdc
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Macro channels, as the first session made them
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> unit]} {
        dict set macros $unit $inst
    }
}
set channels {}
foreach {west east} {u_bank0 u_bank1 u_program u_default u_row0 u_row1} {
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set box [list [$west_box xMax] [$west_box yMin] [$east_box xMin] \
        [expr {[$west_box yMax] + [ord::microns_to_dbu 6.0]}]]
    lappend channels [$block findGroup channel_$west] $box \
        [list [$west_box xMin] [lindex $box 1] [$east_box xMax] [$west_box yMax]]
}

# Tie cells, one for each load
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Port buffers
# A port whose net reaches more than one pin gets a buffer beside it, so that each port meets one
# cell (in_valid drives a clock gate and logic, each scan_out shares its last flop's net). A
# buffer on every port (buffer_ports) put 355 buffers in a column at the port edge, and detailed
# routing there kept about 1,600 markers after four iterations.
# The port keeps its net, whose name the netlist gives to the port, and the cells move to a new one.
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"
        || [llength [$net getITerms]] < 2} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $master port_buffer_$buffered]
    set inner [odb::dbNet_create $block port_buffer_${buffered}_net]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {[$box xMin] - [ord::microns_to_dbu 2.0]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer on $name"
    incr buffered
}
puts "$buffered port buffers"

# Electrical repair and legal placement
# The legalizer keeps other cells out of a channel, so the repair buffers that the placer left
# in a channel or over its macros join the channel's group. Cells in the 6 um above a channel stay
# free: joining them pulled band logic into the channel and overfilled its mouth.
estimate_parasitics -placement
repair_design

# Setup repair in the BIST mode
# The flow mode leaves bist_mode free and so times the BIST controller's at-speed compare too, but
# with the scan enable free. The BIST mode holds scan_en low and bist_mode high, and reading the
# flow mode again does not undo that, so it is undone first.
read_sdc flow/sdc/rdec_lane_bist.sdc
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports {scan_en bist_mode}]
unset_case_analysis [get_pins u_static_bist*/QN]
read_sdc flow/sdc/rdec_lane_flow.sdc

foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach {group box pair} $channels {
        foreach area [list $box $pair] {
            lassign $area x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
        }
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the buffers that placement and repair added
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $lane_build/3_place.odb

# Placed timing at SS, functional mode, with OCV and uncertainty
estimate_parasitics -placement
set report $lane_build/reports/3_place_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $lane_build/reports/3_place_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Congestion estimate by global routing; the routes are not kept
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $lane_build/reports/3_place_congestion.rpt
report_wire_length -net * -global_route -summary
