source scripts/timing_setup.tcl


# STALL AND BROADCAST REGISTERS
set lanes {}
set stall_registers {}
set broadcast_registers {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane] && $lane ni $lanes} {
        lappend lanes $lane
    }
    if {[regexp {^(g_lane\[\d+\]\.u_lane|u_sched|u_bcast)\.stall_q\$} $name]} {
        lappend stall_registers $cell
    }
    if {[regexp {^u_bcast\.bcast_(word|valid|index|lane)\[?\d*\]?\$} $name]} {
        lappend broadcast_registers $cell
    }
}
set expected [expr {[llength $lanes] + 2}]
check "stall_registers" [llength $stall_registers] $expected \
    [expr {[llength $lanes] > 0 && [llength $stall_registers] == $expected}]
check "broadcast_registers" [llength $broadcast_registers] ">=129" [expr {[llength $broadcast_registers] >= 129}]

# PATHS
# Every path must be an ordinary single-cycle check between clk edges: an
# unconstrained end means a false path, a path delay a max or min delay, and
# a capture edge other than the next (setup) or the same (hold) a multicycle.
set exceptions {}
proc worst_slack {group kind args} {
    global exceptions reached
    set worst ""
    set count 0
    set min_max [expr {$kind eq "setup" ? "max" : "min"}]
    foreach path_end [find_timing_paths {*}$args -path_delay $min_max -unconstrained \
            -group_path_count 200000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path_end pin]]
        if {[regexp {^g_lane\[(\d+)\]} $endpoint -> lane]} {
            dict set reached $group $lane 1
        } elseif {$group eq "broadcast"} {
            continue
        }
        incr count
        if {[$path_end is_unconstrained]} {
            lappend exceptions "$group $kind: no constraint at $endpoint"
            continue
        }

        # Both clocks rise together at 0, so the single-cycle capture of a
        # path launched on clk is one period of the capturing clock later.
        set target [$path_end target_clk]
        set capture [expr {$kind eq "setup" ? [get_property $target period] * 1e-12 : 0.0}]
        if {[$path_end is_path_delay]} {
            lappend exceptions "$group $kind: path delay to $endpoint"
        } elseif {abs([$path_end target_clk_time] - $capture) > 1e-14} {
            lappend exceptions [format "%s %s: capture at %.1f ps on %s at %s" $group $kind \
                [expr {[$path_end target_clk_time] * 1e12}] [get_name [$path_end target_clk]] $endpoint]
        }
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $count]
}

set reached [dict create]
set stall_d_pins [lmap cell $stall_registers { get_pins [get_full_name $cell]/D }]

foreach kind {setup hold} {
    lassign [worst_slack request $kind -to $stall_d_pins] request request_count
    lassign [worst_slack fanout $kind -from $stall_registers] fanout fanout_count
    lassign [worst_slack broadcast $kind -from $broadcast_registers] broadcast broadcast_count

    set stall ""
    foreach value [list $request $fanout] {
        if {$value ne "" && ($stall eq "" || $value < $stall)} {
            set stall $value
        }
    }
    set stall_found [expr {$request ne "" && $fanout ne ""}]
    check "stall_${kind}_${corner}_ps" [expr {$stall_found ? [format %.1f $stall] : "none"}] ">=0" \
        [expr {$stall_found && $stall >= 0}]
    puts [format "  request %s ps over %d ends, fan-out %s ps over %d ends" \
        [expr {$request eq "" ? "none" : [format %.1f $request]}] $request_count \
        [expr {$fanout eq "" ? "none" : [format %.1f $fanout]}] $fanout_count]
    check "broadcast_${kind}_${corner}_ps" [expr {$broadcast eq "" ? "none" : [format %.1f $broadcast]}] ">=0" \
        [expr {$broadcast ne "" && $broadcast >= 0}]
    puts "  over $broadcast_count ends"
}

# Each lane's record capture and stall fan-out must be among the ends.
set missing {}
foreach lane $lanes {
    foreach group {fanout broadcast} {
        if {![dict exists $reached $group $lane]} {
            lappend missing "$group lane $lane"
        }
    }
}
check "lanes_unreached_$corner" [llength $missing] 0 [expr {[llength $missing] == 0}]
foreach item $missing {
    puts "  no path to $item"
}

check "stall_broadcast_exceptions_$corner" [llength $exceptions] 0 [expr {[llength $exceptions] == 0}]
foreach item [lrange $exceptions 0 9] {
    puts "  $item"
}

exit $failed
