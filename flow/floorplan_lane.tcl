source flow/setup.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::design_top
source flow/design.tcl
read_sdc $::func_sdc
source flow/derivative.tcl

# OUTLINE
# Fixed at the derivative's RTL freeze (flow/derivative.tcl). The rows stop
# 1.08 um inside the outline, where the pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $lane_die die_width die_height
set margin $lane_margin
set core_x $margin
set core_y $margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
    $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "Instance area %.0f um2, utilisation %.1f%%" \
    $instance_area [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

# DEBLOCK STORES
# The pair faces a common pin channel against the south edge, in the
# middle of the lane, under the CDEF logic that uses it.
set macro_width 16.72
set macro_step_y 2.16
set site_width 0.054
set store_channel 12.0
# The pair stands 1.62 um east of the middle, so that no M5 supply strap
# falls on the edge of a store's halo, where the grid loses its vias to
# the rails.
set store_x [expr {$core_x + ($core_width - 2 * $macro_width - $store_channel) / 2 + 1.62}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    regexp {u_dbs_(\d)} [string map {\\ {}} [$inst getName]] -> store
    set x [expr {$store_x + $store * ($macro_width + $store_channel)}]
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] \
        -orientation [expr {$store == 0 ? "MY" : "R0"}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-10s %3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# PINS
# The lane faces the channel between the lanes with its north edge, which
# the mirrored upper lane turns south. The scheduler, the broadcast, the
# read arbiter, the landing register and the stall copies stand at the
# channel's west end, so the crossings, the clock and half of the read
# data leave on the west part of that edge, and the results on its east
# part, towards the packer. The other half of the read data leaves on the
# west edge next to the channel, on M6 alone: mirrored about x, M4 and M6 pins cannot both
# land on the top's tracks, whose offsets differ on the two layers.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set results [port_names {out_valid out_index* out_data* out_last}]
set west_data {}
foreach port [get_ports {rd_data* rd_valid}] {
    set name [get_full_name $port]
    if {$name eq "rd_valid" || ([regexp {\[(\d+)\]} $name -> bit] && $bit < 480)} {
        lappend west_data $name
    }
}
set north {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $results && $name ni $west_data} {
        lappend north $name
    }
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$die_height - 44.0}] [expr {$die_height - 1.0}]] \
    -pin_names $west_data
set_io_pin_constraint -region [format "top:%.2f-%.2f" 1.0 [expr {$die_width * 0.6}]] -pin_names $north
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_width * 0.64}] [expr {$die_width - 4.0}]] \
    -pin_names $results
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 1 -min_distance 1 -min_distance_in_tracks

# M7 BANDS
# The chip's M7 bands cross the lane where the derivative puts them. Our
# own wires keep out; the supply straps stand in the gaps.
set m7 [[ord::get_db_tech] findLayer M7]
set bands [lane_m7_bands]
foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x0] 0 \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_height]
}
lassign [m7_band_tracks $bands] tracks_reserved tracks_total
puts [format "M7 reserved: %d bands, %d of the lane's %d tracks (%.1f%%)" [llength $bands] \
    $tracks_reserved $tracks_total [expr {100.0 * $tracks_reserved / $tracks_total}]]

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

source flow/power_lane.tcl

write_def $::env(RESULTS_DIR)/floorplan_start.def

source flow/scan_swap.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
