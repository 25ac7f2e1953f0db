# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# As the block's grid up to M8, whose straps are the lane's supply pins:
# the top's M9 straps cross them and drop onto them. M7 straps stand only
# in the gaps between the chip's M7 bands, five pairs to a gap where it is
# wide enough, centred in it.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set gaps {}
set previous 0.0
foreach band $bands {
    lappend gaps [list $previous [lindex $band 0]]
    set previous [lindex $band 1]
}
lappend gaps [list $previous $die_width]
set pair_width 1.632
set pair_pitch 3.6
foreach gap $gaps {
    lassign $gap x0 x1
    set x0 [expr {max($x0, $core_x) + 1.0}]
    set x1 [expr {min($x1, $core_x + $core_width) - 1.0}]
    set pairs [expr {min(5, int(floor(($x1 - $x0 - $pair_width) / $pair_pitch)) + 1)}]
    if {$pairs < 1} continue
    set start [expr {($x0 + $x1) / 2 - (($pairs - 1) * $pair_pitch + $pair_width) / 2}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pair_pitch \
        -offset [expr {$start - $core_x}] -number_of_straps $pairs
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.55

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# MACRO GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
