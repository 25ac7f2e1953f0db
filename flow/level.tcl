# LEVEL
# The one-lane block is laid out flat (level block). The two-lane
# derivative has two levels: the hardened lane (lane), and the top that
# places it twice (top2l). Each stage reads the level's module and
# constraints from here.
set ::design_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "block"}]
switch $::design_level {
    block {
        set ::design_top cooktown_lfs
        set ::func_sdc constraints/func.sdc
        set ::shift_sdc constraints/shift.sdc
    }
    lane {
        set ::design_top lfs_lane
        set ::func_sdc constraints/lane_func.sdc
        set ::shift_sdc constraints/lane_shift.sdc
    }
    top2l {
        set ::design_top cooktown_lfs
        set ::func_sdc constraints/derivative_func.sdc
        set ::shift_sdc constraints/derivative_shift.sdc
    }
    default {
        error "LEVEL is block, lane or top2l, not $::design_level"
    }
}

# The top of the derivative reads the lane's abstract and, at each corner,
# its timing model (LANE_VIEWS).
set ::lane_views [expr {$::design_level eq "top2l" ? $::env(LANE_VIEWS) : ""}]
