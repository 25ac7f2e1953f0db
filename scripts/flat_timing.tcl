# Flat timing of the two-lane derivative: the top's routed netlist linked
# with the lane's, each lane instance with its own extraction, at one
# corner and in one mode a session. Reports setup or hold by path class
# (inside the top, inside a lane, across a lane edge), and the stall loop:
# the six stall copies and the worst paths into and out of them. A failing
# endpoint, a class without paths or a stall copy too many or too few
# fails the run.
# Environment: FLAT_TOP_VIEWS, FLAT_LANE_VIEWS, CHECK_CORNER (slow|fast),
# CHECK_MODE (func|shift), CHECK_OUT, PLATFORM_DIR, THREADS.
set ::env(CORNER) $::env(CHECK_CORNER)
source flow/corners.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top $::env(FLAT_TOP_VIEWS)
set lane $::env(FLAT_LANE_VIEWS)
foreach file [list $top/cooktown_lfs.v $lane/lfs_lane.v $top/cooktown_lfs_$corner.spef $lane/lfs_lane_$corner.spef] {
    if {![file exists $file]} {
        puts "FLAT FAIL: no $file"
        exit 1
    }
}
read_verilog $lane/lfs_lane.v
read_verilog $top/cooktown_lfs.v
link_design -hier cooktown_lfs
source flow/design.tcl
set ::clock_tree_built 1
read_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
read_spef $top/cooktown_lfs_$corner.spef
set lanes [lsort [lmap cell [get_cells g_lane*] { get_full_name $cell }]]
foreach instance $lanes {
    read_spef -path $instance $lane/lfs_lane_$corner.spef
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(CHECK_OUT) w]
puts $out "flat timing, $mode mode, $corner corner, [llength $lanes] lanes: $lanes"

# PATH CLASSES
set classes [dict create top {} lane {} across {}]
foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e30] {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set in_start [string match g_lane* $start]
    set in_end [string match g_lane* $end]
    set class [expr {$in_start && $in_end && [lindex [split $start /] 0] eq [lindex [split $end /] 0] ? "lane" :
        (!$in_start && !$in_end ? "top" : "across")}]
    dict lappend classes $class [expr {[$path_end slack] * 1e12}]
}
set failures 0
dict for {class slacks} $classes {
    if {![llength $slacks]} {
        puts $out [format "%-7s no path" $class]
        incr failures
        continue
    }
    set sorted [lsort -real $slacks]
    set failing [llength [lsearch -all -inline -regexp $sorted {^-}]]
    puts $out [format "%-7s %s worst %8.1f ps, %d of %d endpoints failing" $class \
        [expr {$kind eq "max" ? "setup" : "hold"}] [lindex $sorted 0] $failing [llength $sorted]]
    if {$failing} {
        incr failures
    }
}

# STALL LOOP
# The copies that gate the lanes, the scheduler, the broadcast, and under
# SPLIT_STALL the packer's valids and the arbiter's requests; the packer's
# stall counter loads its own register, which gates nothing.
set copies {}
foreach cell [get_cells -hierarchical *stall_q*] {
    set name [get_full_name $cell]
    if {[regexp {^(g_lane\[\d+\]\.u_lane/stall_q|u_sched\.stall_q|u_bcast\.stall_q|u_packer\.g_valid_stall\.stall_q|u_band\.g_read_stall\.stall_q)\$} $name]} {
        lappend copies $name
    }
}
puts $out "stall copies: [llength $copies]: [lsort $copies]"
if {[llength $copies] != 6} {
    incr failures
}
set pins [lmap copy $copies { get_pins $copy/D }]
set worst_in [lindex [find_timing_paths -path_delay $kind -to $pins -group_path_count 1] 0]
set worst_out [lindex [find_timing_paths -path_delay $kind -from [get_cells $copies] -group_path_count 1] 0]
foreach {label path_end} [list "into a stall copy" $worst_in "out of a stall copy" $worst_out] {
    if {$path_end eq ""} {
        puts $out "stall: no path $label"
        incr failures
        continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    puts $out [format "stall %-20s %8.1f ps  %s -> %s" $label $slack \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    if {$slack < 0} {
        incr failures
    }
}
close $out
if {$failures} {
    puts "FLAT FAIL: $failures failing or missing items"
    exit 1
}
puts "FLAT DONE"
