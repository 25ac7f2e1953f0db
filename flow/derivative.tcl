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
# A third of the M7 tracks across the derivative's whole core width is the
# chip's, in bands of 14.976 um with equal gaps, as in the block. Both
# lanes stand at the same x, so the bands cross them at the same offsets.
proc derivative_m7_bands {} {
    global derivative_die derivative_margin
    set core_x $derivative_margin
    set core_width [expr {[lindex $derivative_die 0] - 2 * $derivative_margin}]
    set m7_pitch 0.064
    set band_count [expr {int(ceil($core_width / 3.0 / 14.976))}]
    set band_width [expr {ceil($core_width / 3.0 / $band_count / $m7_pitch) * $m7_pitch}]
    set band_gap [expr {($core_width - $band_count * $band_width) / ($band_count + 1)}]
    set bands {}
    for {set band 0} {$band < $band_count} {incr band} {
        set x [expr {$core_x + $band_gap + $band * ($band_gap + $band_width)}]
        set x [expr {round($x / $m7_pitch) * $m7_pitch}]
        lappend bands [list $x [expr {$x + $band_width}]]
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
