source flow/setup.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::design_top
source flow/design.tcl
read_sdc $::func_sdc

# OUTLINE
# The core holds every instance, macros included, at 63%, and the die is
# three wide by two high, with a margin between core and die for the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set margin 2.16
set row_height 0.27
set site_width 0.054
set core_height [expr {(sqrt($margin * $margin + 6.0 * $instance_area / 0.63) - $margin) / 3.0}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round((1.5 * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Sized die %.3f x %.3f um" $die_width $die_height]

# The outline is fixed from RTL freeze on, so a later netlist changes the
# utilisation and not the die.
source flow/outline.tcl
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_x $margin
set core_y $margin

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um (%.0f um2)" \
    $die_width $die_height [expr {$die_width * $die_height}] \
    $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "Instance area %.0f um2, utilisation %.1f%%" \
    $instance_area [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

source flow/macros.tcl
source flow/pins.tcl

# M7 RESERVATION
# A third of the M7 tracks across the die are left to the top level for
# the bus that crosses the block north to south. Our own wires keep out of
# vertical bands no wider than 15 um, spread evenly over the core with
# equal gaps, and the supply stacks stand in the gaps. The pin margins hold
# M7 tracks but no band, so the bands are sized on the die's tracks, not on
# the core width.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_step [lindex [$m7_grid getGridPatternX 0] 2]
set m7_pitch [ord::dbu_to_microns $m7_step]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set tracks_wanted [expr {([llength $m7_tracks] + 2) / 3}]
set band_tracks_max [expr {[ord::microns_to_dbu 15.0] / $m7_step}]
set band_count [expr {($tracks_wanted + $band_tracks_max - 1) / $band_tracks_max}]
set band_tracks [expr {($tracks_wanted + $band_count - 1) / $band_count}]
set band_width [expr {$band_tracks * $m7_pitch}]
set band_gap [expr {($core_width - $band_count * $band_width) / ($band_count + 1)}]

set tracks_reserved 0
for {set band 0} {$band < $band_count} {incr band} {
    set x [expr {$core_x + $band_gap + $band * ($band_gap + $band_width)}]
    set x0 [expr {round($x / $m7_pitch) * $m7_step}]
    set x1 [expr {$x0 + $band_tracks * $m7_step}]
    odb::dbObstruction_create $block $m7 $x0 0 $x1 [ord::microns_to_dbu $die_height]
    foreach track $m7_tracks {
        if {$track - $m7_half_width >= $x0 && $track + $m7_half_width <= $x1} {
            incr tracks_reserved
        }
    }
}
puts [format "M7 reserved: %d bands of %.3f um, %d of the die's %d tracks (%.1f%%)" \
    $band_count $band_width $tracks_reserved [llength $m7_tracks] \
    [expr {100.0 * $tracks_reserved / [llength $m7_tracks]}]]

# Band edges stand on whole pitches from the die edge. A grid offset under
# half a wire width would leave a track half inside every band, so the
# floorplan stops unless the tracks counted on the grid reach a third.
if {$tracks_reserved < $tracks_wanted} {
    error "M7 bands hold $tracks_reserved tracks, $tracks_wanted wanted"
}

# TAPS
# ASAP7 wants every cell within 30 um of a tap. Rows are cut 2 um clear of
# the macros, and endcaps are taps here, so even a short row is tapped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

source flow/power.tcl

# The starting utilisation is judged on this view, as sized above. The scan
# swap that follows adds about 5% of cell area.
write_def $::env(RESULTS_DIR)/floorplan_start.def

source flow/scan_swap.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
