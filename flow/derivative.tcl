# TWO-LANE DERIVATIVE OUTLINES
# Frozen at the derivative's RTL freeze. The die holds every instance of
# both levels at 63%, three wide by two high; the lane's outline leaves the
# west part to the band store and the channel between the lanes to the
# packer (specification, "Two-lane derivative", floorplan).
set derivative_die {318.33 212.22}
set derivative_margin 2.16

# The lane's height is a whole number of 2.16 um macro steps and its width
# of 1.728 um, on the site, M5 and M7 grids alike, so that the mirrored
# copy lands on the same tracks.
set lane_die {216.0 92.88}
set lane_margin 1.08

# Lower left corners of the placed outlines. The upper lane is mirrored
# about x, so that both lanes put their result pins on the channel.
set lane_places {
    g_lane[0].u_lane {98.496 2.16 R0}
    g_lane[1].u_lane {98.496 116.64 MX}
}

# M7 BANDS
# A third of the M7 tracks across the derivative's whole die is the
# chip's, in bands of at most 15 um spread over its core with equal gaps,
# as in the block. Each level lays the same M7 grid from its own lower left
# corner and the lanes stand on whole pitches, so the derivative's tracks
# follow from the grid of whichever level is open, and the bands cross both
# lanes on the same tracks.
proc derivative_m7_bands {} {
    global derivative_die derivative_margin
    set layer [[ord::get_db_tech] findLayer M7]
    lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternX 0] offset count step
    set die_width [ord::microns_to_dbu [lindex $derivative_die 0]]
    set core_x [ord::microns_to_dbu $derivative_margin]
    set core_width [expr {$die_width - 2 * $core_x}]
    set die_tracks [expr {($die_width - $offset) / $step + 1}]
    set tracks_wanted [expr {($die_tracks + 2) / 3}]
    set band_tracks_max [expr {[ord::microns_to_dbu 15.0] / $step}]
    set band_count [expr {($tracks_wanted + $band_tracks_max - 1) / $band_tracks_max}]
    set band_tracks [expr {($tracks_wanted + $band_count - 1) / $band_count}]
    set band_width [expr {$band_tracks * $step}]
    set band_gap [expr {double($core_width - $band_count * $band_width) / ($band_count + 1)}]
    set bands {}
    for {set band 0} {$band < $band_count} {incr band} {
        set x [expr {round(($core_x + $band_gap + $band * ($band_gap + $band_width)) / $step) * $step}]
        lappend bands [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$x + $band_width}]]]
    }
    return $bands
}

# The bands as the lane sees them, in its own coordinates and cut to its
# outline.
proc lane_m7_bands {} {
    global lane_places lane_die
    set lane_x [lindex [dict get $lane_places g_lane\[0\].u_lane] 0]
    set bands {}
    foreach band [derivative_m7_bands] {
        lassign $band x0 x1
        set x0 [expr {max($x0 - $lane_x, 0.0)}]
        set x1 [expr {min($x1 - $lane_x, [lindex $lane_die 0])}]
        if {$x1 > $x0} {
            lappend bands [list $x0 $x1]
        }
    }
    return $bands
}

# Tracks of the open level's M7 grid whose wires lie wholly in the bands,
# and that level's whole count. Each level must reserve a third.
proc m7_band_tracks {bands} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set half_width [expr {[$layer getWidth] / 2}]
    set reserved 0
    foreach track $tracks {
        foreach band $bands {
            lassign $band x0 x1
            if {$track - $half_width >= [ord::microns_to_dbu $x0] && $track + $half_width <= [ord::microns_to_dbu $x1]} {
                incr reserved
                break
            }
        }
    }
    if {3 * $reserved < [llength $tracks]} {
        error "M7 bands hold $reserved of the [llength $tracks] tracks, under a third"
    }
    return [list $reserved [llength $tracks]]
}
