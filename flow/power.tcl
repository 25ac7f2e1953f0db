# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine mesh on M5 and M6, and M8 and M9 covered
# nearly whole, because the block draws about 3 W/mm2 and M8 and M9 have
# about 0.4 ohm a square. M7 straps stand only in the gaps between the
# reserved M7 bands, five pairs a gap, and under a band the M6 straps carry
# the supply across from the gaps on both sides. M8 and M9 straps keep the
# 1.0 um spacing that the kit asks between wide parallel wires.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set stack_pitch [expr {$band_gap + $band_width}]
foreach shift {-7.2 -3.6 0.0 3.6 7.2} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $stack_pitch \
        -offset [expr {$band_gap / 2 - 0.816 + $shift}] -number_of_straps [expr {$band_count + 1}]
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.55
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.55

# Vias between M6 and M7 keep a cut pitch of 78 nm and between M8 and M9
# of 114 nm, because pdngen's default arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The core's M5 straps cross the SRAMs and reach their M4 supply pins.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
