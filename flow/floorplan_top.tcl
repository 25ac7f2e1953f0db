source flow/setup.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::design_top
source flow/design.tcl
read_sdc $::func_sdc
source flow/derivative.tcl

# OUTLINE
# Fixed at the derivative's RTL freeze (flow/derivative.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $derivative_die die_width die_height
set margin $derivative_margin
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
puts [format "Instance area %.0f um2 with the lanes at their outlines, utilisation %.1f%%" \
    $instance_area [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

# LANES
# Both stand at the east side, one above the other, the upper one mirrored
# so that both put their results on the channel between them.
foreach {name place} $lane_places {
    lassign $place x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no lane instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# BAND STORE
# Two rows of four banks, one against the south and one against the north
# edge of the west part, each row as two facing pairs around a pin
# channel. The ingest keeps a strip along the west edge with the input
# pins. Between the rows, level with the channel between the lanes, stand
# the parameter store, the scheduler, the broadcast, the read arbiter and
# the landing register, whose crossings reach the lanes at the channel.
set macro_width 16.72
set macro_step_y 2.16
set site_width 0.054
set ingest_width 6.0
set channel_width 10.0
set pair_width [expr {2 * $macro_width + $channel_width + 1.08}]
set upper_y [expr {floor(($core_y + $core_height - 84.0) / $macro_step_y) * $macro_step_y}]
set lower_y $core_y

proc on_grid {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}
proc place_memory {inst x y orientation} {
    global core_x site_width macro_step_y
    place_macro -macro_name [$inst getName] \
        -location [list [on_grid $x $core_x $site_width] [on_grid $y 0 $macro_step_y]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank
    set y [expr {$bank < 4 ? $upper_y : $lower_y}]
    set column [expr {$bank % 4}]
    set x [expr {$core_x + $ingest_width + ($column / 2) * $pair_width}]
    if {$column % 2 == 0} {
        place_memory $inst $x $y MY
    } else {
        place_memory $inst [expr {$x + $macro_width + $channel_width}] $y R0
    }
}

# PARAMETER STORE
# Both banks face each other in the middle of the gap between the rows,
# towards its west end.
set middle_y [expr {($lower_y + 84.0 + $upper_y) / 2}]
set parameter_x [expr {$core_x + $ingest_width + 4.0}]
set parameter_y [expr {$middle_y - 10.8}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    regexp {u_par_(\d)} [string map {\\ {}} [$inst getName]] -> bank
    if {$bank == 0} {
        place_memory $inst $parameter_x $parameter_y MY
    } else {
        place_memory $inst [expr {$parameter_x + $macro_width + $channel_width}] $parameter_y R0
    }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "Macro %-44s %-16s %3s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
        [[$inst getMaster] getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

lassign [dict get $lane_places g_lane\[0\].u_lane] lane_x lane_y
set channel_south [expr {$lane_y + [lindex $lane_die 1]}]
set channel_north [lindex [dict get $lane_places g_lane\[1\].u_lane] 1]

# CHANNEL ENTRANCE
# Every crossing turns into the channel between the lanes or onto the
# lanes' west edges at the channel's west end, where global routing found
# a third more horizontal wires than tracks. Cells there are held to a
# third of the area, so that their own wires leave room. The blockage is
# soft, so that the taps already there stay legal.
set entrance [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$lane_x - 18.0}]] [ord::microns_to_dbu [expr {$channel_south - 12.0}]] \
    [ord::microns_to_dbu [expr {$lane_x + 26.0}]] [ord::microns_to_dbu [expr {$channel_north + 12.0}]]]
$entrance setMaxDensity 33.0
$entrance setSoft

# PINS
# Input streams on the west edge. The output stream leaves on the east edge
# where the channel between the lanes meets it, beside the packer. Registers,
# clocks, resets and scan sit on the south edge under the west part, with
# the clocks nearest the lanes.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region left:* -pin_names [port_names {s_smp_* s_par_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$channel_south + 0.3}] [expr {$channel_north - 0.3}]] \
    -pin_names [port_names m_out_*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 10.0 [expr {$lane_x - 8.0}]] \
    -pin_names [port_names {s_axil_* rst_n axil_rst_n scan_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$lane_x - 8.0}] [expr {$lane_x - 1.0}]] \
    -pin_names [port_names {clk axil_clk}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# M7 BANDS
set m7 [[ord::get_db_tech] findLayer M7]
set bands [derivative_m7_bands]
foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x0] 0 \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $die_height]
}
lassign [m7_band_tracks $bands] tracks_reserved tracks_total
puts [format "M7 reserved: %d bands of %.3f um, %d of the die's %d tracks (%.1f%%)" [llength $bands] \
    [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}] \
    $tracks_reserved $tracks_total [expr {100.0 * $tracks_reserved / $tracks_total}]]

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

source flow/power_top.tcl

write_def $::env(RESULTS_DIR)/floorplan_start.def

source flow/scan_swap.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
