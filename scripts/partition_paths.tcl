# Partition plan of the two-lane derivative: for every group of lane pins,
# the worst setup path through them in one session that holds both levels
# (the top's netlist linked with the lane's), and where along it the path
# crosses the lane edge. Points inside g_lane[k].u_lane count for the
# lane, the rest for the top.
#
# Environment: PLATFORM_DIR, THREADS, PART_TOP (top netlist), PART_LANE
# (lane netlist), PART_SDC (top constraints), PART_SPEF (optional: a list
# of "instance file" pairs, top first with "-"), PART_OUT (table).
# Each line of the table: pin group, direction, start, end, slack, the
# period share of the top and of the lane, and the boundary time. A group
# with no path through it is written as such and fails the run, and so
# does a report line that cannot be read.
source flow/setup.tcl
read_verilog $::env(PART_TOP)
read_verilog $::env(PART_LANE)
link_design -hier cooktown_lfs
source flow/design.tcl
read_sdc $::env(PART_SDC)
if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
    foreach {instance file} $::env(PART_SPEF) {
        if {$instance eq "-"} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
}

set period [get_property [get_clocks clk] period]
set groups {
    in  rst                 in  stall_req           in  sharpness
    in  damping_minus_3     in  issue_valid         in  issue_slot
    in  issue_present       in  bcast_valid         in  bcast_lane
    in  bcast_index         in  bcast_word          in  rd_gnt
    in  rd_valid            in  rd_data             out ready
    out empty               out rd_req              out rd_slot
    out out_valid           out out_index           out out_data
    out out_last
}

set out [open $::env(PART_OUT) w]
puts $out [format "%-16s %-3s %8s %7s %7s %8s  %-48s %s" group dir slack_ps top lane edge_ps start end]
set failures 0
foreach {dir name} $groups {
    set pins [get_pins -quiet "g_lane*/$name g_lane*/$name\\\[*\\\]"]
    if {![llength $pins]} {
        puts $out [format "%-16s %-3s no such pins" $name $dir]
        incr failures
        continue
    }
    set report_file [file join [file dirname $::env(PART_OUT)] paths.$name.rpt]
    report_checks -through $pins -path_delay max -format full -digits 2 > $report_file
    set channel [open $report_file]
    set text [read $channel]
    close $channel
    # The crossings are judged on the core clock; a path of the same pins
    # into the AXI4-Lite registers is a group of its own and left out here.
    set report ""
    foreach block [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
        if {[string match "*Path Group: clk\n*" $block]} {
            set report "Startpoint:[string range $block 11 end]"
            break
        }
    }
    if {$report eq ""} {
        puts $out [format "%-16s %-3s no path" $name $dir]
        incr failures
        continue
    }
    set start ""
    set end ""
    set slack ""
    set arrival ""
    set points {}
    foreach line [split $report "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} continue
        if {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} continue
        if {$arrival eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \(} $line -> time point]} {
            lappend points $time [string match "g_lane*" $point]
        }
    }
    if {$slack eq "" || $arrival eq "" || $start eq "" || ![llength $points]} {
        puts $out [format "%-16s %-3s unread report" $name $dir]
        incr failures
        continue
    }
    # An input crosses at the path's last step from the top into a lane,
    # an output at its first step from a lane out to the top; the edge time
    # is that of the last point before the step.
    set edge ""
    set previous_time 0.0
    set previous_side [expr {[string match "g_lane*" $start] ? 1 : 0}]
    foreach {time side} $points {
        if {$dir eq "in" && $previous_side == 0 && $side == 1} {
            set edge $previous_time
        }
        if {$dir eq "out" && $previous_side == 1 && $side == 0 && $edge eq ""} {
            set edge $previous_time
        }
        set previous_time $time
        set previous_side $side
    }
    if {$edge eq ""} {
        puts $out [format "%-16s %-3s path does not cross the lane edge" $name $dir]
        incr failures
        continue
    }
    if {$dir eq "in"} {
        set top_share [expr {$edge / $period}]
        set lane_share [expr {($period - $slack - $edge) / $period}]
    } else {
        set lane_share [expr {$edge / $period}]
        set top_share [expr {($period - $slack - $edge) / $period}]
    }
    puts $out [format "%-16s %-3s %8.1f %7.3f %7.3f %8.1f  %-48s %s" $name $dir $slack $top_share $lane_share $edge $start $end]
}
close $out
if {$failures} {
    puts "PARTITION FAIL: $failures groups without a path or a readable report"
    exit 1
}
puts "PARTITION DONE"
