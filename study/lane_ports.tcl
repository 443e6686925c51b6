# Worst setup at SS and hold at FF on the paths into and out of the lanes, func, after a tree stage
source flow/top/corners.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/4_cts.odb ""
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
set lanes [get_cells -filter "ref_name == rdec_lane" *]
set inputs [get_pins -of_objects $lanes -filter "direction == input && name != clk"]
set outputs [get_pins -of_objects $lanes -filter "direction == output"]
foreach {label side corner} {into -to ss out -from ss into -to ff out -from ff} {
    set type [expr {$corner eq "ss" ? "max" : "min"}]
    set pins [expr {$side eq "-to" ? $inputs : $outputs}]
    set path [lindex [find_timing_paths $side $pins -path_delay $type -corner $corner -group_path_count 1] 0]
    puts [format "lane ports %s %s %s: slack %.1f ps, %s -> %s" $label $corner $type \
        [expr {[get_property $path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
