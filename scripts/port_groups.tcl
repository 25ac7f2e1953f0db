# Worst setup and hold slack of every crossing between the derivative's
# levels, grouped by lane pin name: from or to the lane's ports in the lane
# (CHECK_LEVEL=lane), or through the lane instances' pins in the top
# (CHECK_LEVEL=top2l). Environment: CHECK_DB, CHECK_SPEF (optional; the
# placement estimate without it), CHECK_OUT, LANE_VIEWS for the top.
source flow/corners.tcl
read_db $::env(CHECK_DB)
source flow/design.tcl
set ::clock_tree_built [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
read_sdc $::func_sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set out [open $::env(CHECK_OUT) w]
puts $out [format "%-16s %-4s %9s %9s %7s" group dir setup_ps hold_ps failing]
if {$::design_level eq "lane"} {
    set objects [get_ports *]
} else {
    set objects [get_pins -of_objects [get_cells -filter "ref_name == lfs_lane"]]
}
set groups [dict create]
foreach object $objects {
    set name [regsub {\[\d+\]$} [get_name $object] ""]
    if {$name in {clk VDD VSS}} continue
    dict lappend groups [list $name [get_property $object direction]] $object
}
set failures 0
foreach key [lsort [dict keys $groups]] {
    lassign $key name direction
    set members [dict get $groups $key]
    set results {}
    foreach {kind corner} {max slow min fast} {
        if {$::design_level eq "lane"} {
            set selector [expr {$direction eq "input" ? "-from" : "-to"}]
        } else {
            set selector -through
        }
        set ends [find_timing_paths $selector $members -path_delay $kind -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        set failing 0
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr failing
            }
        }
        lappend results [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $failing
    }
    lassign $results setup setup_failing hold hold_failing
    puts $out [format "%-16s %-4s %9s %9s %7d" $name [string range $direction 0 2] $setup $hold \
        [expr {$setup_failing + $hold_failing}]]
}
close $out
puts "PORT GROUPS DONE"
