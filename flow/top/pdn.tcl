# Top power grid: rails and straps in the channels, M7 over everything, M8 and M9 meshes under the bumps

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# Each rail has a bump every 50 um both ways, and the VSS array is offset from the VDD array by half a pitch. The
# arrays are centred on the die, and each bump sits where its rail's M9 and M8 straps cross.
set bump_pitch 50.0
proc first_bump {length pitch} {
    set count [expr {int($length / ($pitch / 2))}]
    return [expr {($length - ($count - 1) * $pitch / 2) / 2}]
}
set bump_x [first_bump $die_width $bump_pitch]
set bump_y [first_bump $die_height $bump_pitch]

# Drop budget
# 3% per rail at 1.25 times the higher load is 2.4% at the measured load. The lane's own grid takes 0.6% from its
# M6 pins and this grid 1.8%, 12.6 mV of the 0.7 V typical supply. The straps follow the stock ASAP7 mesh that
# dropped under 2% at this bump pitch: 0.544 um on M7, 1.6 um on M8 and M9.
set mesh_width 1.6
set strap_width 0.544

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and channel straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M7 over channels and lanes, where it meets the lanes' M6 supply pins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing [expr {5.4 - $strap_width}] -pitch 10.8 -offset 1.0

# Meshes
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset [expr {$bump_y - $mesh_width / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset [expr {$bump_x - $mesh_width / 2}] -starts_with POWER

# Vias
# V6 and V8 arrays at the default pitch break the deck's cut spacing (45 nm on V6, and V8 in the GDS), so both
# get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lane supply pins
define_pdn_grid -name lanes -macro -cells rdec_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump list
set bumps [open $::env(TOP_BUILD)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
foreach {net offset} {VDD 0.0 VSS 0.5} {
    for {set x [expr {$bump_x + $offset * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_y + $offset * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $bumps [format "%s,M9,%.3f,%.3f" $net $x $y]
        }
    }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_pdn.odb
