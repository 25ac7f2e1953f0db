source flow/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
source flow/design.tcl
read_sdc $::func_sdc

# Settings of the layout tool's own, kept apart with the tool.
# The settings may differ by stage: ::layout_stage names the one that
# sources them.
set ::layout_stage clock
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK GATES
# A gate with hundreds of registers sits high in its tree, up to 190 ps
# ahead of them, and its enable loses that time. Each gate is split into
# copies for groups of at most 64 registers by place, and every copy
# stands in the middle of its group, so that it sits near the leaves. A
# copy is one root buffer ahead of its registers whatever the group's
# size; groups of 32 gave twice the copies and roots, each toggling with
# the clock at its input (design review O17).
set group_size 64

proc split_group {pins} {
    global group_size
    if {[llength $pins] <= $group_size} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {
        list $pin [lindex [[$pin getInst] getLocation] $axis]
    }]]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 0 }]] \
        [split_group [lmap item [lrange $sorted $half end] { lindex $item 0 }]]
}

proc centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set copies 0
set copy_groups {}
set gate_copies {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [lmap pin [$output getITerms] {
        expr {[$pin isInputSignal] ? $pin : ""}
    }] {}]
    if {[llength $sinks] == 0} continue
    $gate swapMaster $gate_master
    set groups [split_group $sinks]
    $gate setLocation {*}[centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        set name [$gate getName]_copy_[incr index]
        set copy [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            $sink disconnect
            $sink connect $net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        lappend gate_copies $copy
        incr copies
    }
    if {$index > 0} {
        lappend copy_groups $gate_copies
    }
    set gate_copies {}
}
global_connect
puts "Clock gates: [llength $gates], copies added $copies"

# The copies' scan enables would overload the leaf of the scan enable tree
# that fed the gate, and no repair sees it, since scan_en is held constant
# in both modes. The copies of each gate get a buffer of their own.
set count 0
foreach group $copy_groups {
    set pins [lmap copy $group { $copy findITerm SE }]
    lassign [centre $pins] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
        -load_pins [lmap copy $group { get_pins [$copy getName]/SE }] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_enable_gate_$count -net_name scan_enable_gate_net_$count
    incr count
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net for the build and
# join the nearest leaf of the register tree afterwards.
set memory_pins {}
set lane_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$inst getMaster] getName] eq "lfs_lane"} {
        lappend lane_pins [list $pin [$pin getNet]]
    } else {
        lappend memory_pins [list $pin [$pin getNet]]
    }
    $pin disconnect
}

# TREE
# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's mean value, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 \
    -max_slew 50

# GATED BRANCHES
# The tree builder puts a root buffer of the root's own size (BUFx24)
# behind every gate copy, though a copy feeds at most 64 registers; in
# release 1.2 these buffers drew a ninth of the cell power (run power-1,
# design review O16). Each
# takes the smallest size that keeps the slew at its registers within
# 45 ps at the slow corner, nine tenths of the tree's aim, and brings them
# their clock no more than 3 ps earlier or 6 ps later than before, so that
# the balance that the tree builder struck holds: a smaller buffer loads
# its gate less, and a BUFx6f led its registers 4 ps ahead of the BUFx24.
set gated_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
proc sink_timing {sinks} {
    set slew 0.0
    set arrival 0.0
    foreach sink $sinks {
        set slew [expr {max($slew, [get_property $sink slew_max])}]
        set arrival [expr {max($arrival, [get_property $sink arrival_max_rise])}]
    }
    list $slew $arrival
}
estimate_parasitics -placement
set resized 0
set gated_roots 0
set shift_total 0.0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set loads [lsearch -all -inline -not -exact [lmap pin [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$pin isInputSignal] ? $pin : ""}
    }] {}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    set original [$buffer getMaster]
    if {![string match BUF* [$original getName]]} continue
    incr gated_roots
    set sinks [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
    lassign [sink_timing $sinks] slew_before arrival_before
    set chosen $original
    foreach size $gated_sizes {
        set master [[ord::get_db] findMaster $size]
        if {[$master getWidth] >= [$original getWidth]} break
        $buffer swapMaster $master
        lassign [sink_timing $sinks] slew arrival
        if {$slew <= 45.0 && $arrival >= $arrival_before - 3.0 && $arrival <= $arrival_before + 6.0} {
            set chosen $master
            break
        }
    }
    $buffer swapMaster $chosen
    if {$chosen ne $original} {
        incr resized
        set shift_total [expr {$shift_total + [lindex [sink_timing $sinks] 1] - $arrival_before}]
    }
}
puts [format "Gated branches: %d of %d root buffers resized, mean shift at their registers %+.1f ps" \
    $resized $gated_roots [expr {$resized > 0 ? $shift_total / $resized : 0.0}]]

# The parent must reach the clock port through buffers alone, never
# through a clock gate.
proc ungated {net root} {
    while {$net ne $root} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed by the
# parent of the nearest register leaf, so that it is clocked as that
# leaf's registers are. A parent feeds two SRAMs at most: band-store
# banks lie up to 100 um from any register, and five of their wires hung
# on one parent made its registers up to 60 ps late.
set count 0
set fed_parents {}
foreach entry $memory_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set parent ""
    set best_distance 0
    # With few ungated register leaves, the last SRAMs may find every
    # parent taken twice, and then a third feed is allowed.
    foreach feed_limit {2 3} {
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set sinks 0
            foreach load [$net getITerms] {
                incr sinks [string match SDFH* [[[$load getInst] getMaster] getName]]
            }
            if {$sinks == 0} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$parent ne "" && $distance >= $best_distance} continue
            set input [[$inst findITerm A] getNet]
            if {[llength [lsearch -all -exact $fed_parents [$input getName]]] >= $feed_limit} continue
            if {![ungated $input $root]} continue
            set parent $input
            set best_distance $distance
        }
        if {$parent ne ""} break
    }
    if {$parent eq ""} {
        error "no ungated register leaf can feed SRAM [[$pin getInst] getName]"
    }
    lappend fed_parents [$parent getName]
    $pin connect $parent
    set memory [[$pin getInst] getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $memory/clk] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name clkmem_$count -net_name clkmem_net_$count
    puts [format "SRAM %s clock from %s, leaf %.1f um away" $memory [$parent getName] \
        [ord::dbu_to_microns $best_distance]]
    incr count
}

# LANE CLOCKS
# Each lane builds its own tree, whose mean insertion its views record.
# The lanes' clock pins are fed from the clock port ahead of the top's
# tree, which is first delayed at its root until its registers' mean
# arrival reaches a lane pin's arrival plus that insertion, so that
# registers and SRAMs of both levels are clocked together.
if {[llength $lane_pins]} {
    set record [open $::lane_views/lfs_lane_clock_slow.txt]
    set lane_insertion [string trim [read $record]]
    close $record
    proc top_latency {} {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock clk -clock_pins] {
            if {[get_property [$pin instance] ref_name] eq "lfs_lane"} continue
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
        expr {$total / $count}
    }
    set port_net [[$block findBTerm clk] getNet]
    lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
    set feed_location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 3.0}]]

    # Lane feeds: a buffer beside the port and one beside each pin.
    set count 0
    foreach entry $lane_pins {
        lassign $entry pin root
        $pin connect $port_net
        lassign [$pin getAvgXY] found pin_x pin_y
        set lane [[$pin getInst] getName]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $lane/clk] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clklane_pin_$count -net_name clklane_pin_net_$count
        incr count
    }
    set feed_pins [get_pins -of_objects [get_cells clklane_pin_*] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $feed_pins -location $feed_location \
        -buffer_name clklane_root -net_name clklane_root_net

    # Top tree delay: root buffers between the port and the tree's own root.
    estimate_parasitics -placement
    proc lane_arrival {} {
        set latest 0.0
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lfs_lane"] -filter "name == clk"] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
        return $latest
    }
    set tree_loads [lsearch -all -inline -not -exact [lmap pin [$port_net getITerms] {
        expr {[string match clklane_root* [[$pin getInst] getName]] ? "" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}
    }] {}]
    set count 0
    while {$count < 40 && [top_latency] < [lane_arrival] + $lane_insertion - 3.0} {
        set tree_loads [lmap pin $tree_loads { get_pins $pin }]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tree_loads -location $feed_location \
            -buffer_name clkdelay_$count -net_name clkdelay_net_$count
        set tree_loads {}
        foreach pin [$port_net getITerms] {
            if {[string match clkdelay_${count}* [[$pin getInst] getName]]} {
                lappend tree_loads "[[$pin getInst] getName]/A"
            }
        }
        if {[llength $tree_loads] != 1} {
            error "root delay buffer $count not found on the clock port's net"
        }
        estimate_parasitics -placement
        incr count
    }
    puts [format "Lane clocks: insertion %.1f ps, pins at %.1f ps, top registers' mean %.1f ps after %d root delay buffers" \
        $lane_insertion [lane_arrival] [top_latency] $count]
}

# BALANCE
# The AXI4-Lite tree is far smaller than the core tree, and both clocks
# arrive in phase at the pins, so buffers at its root bring it to the core
# tree's mean latency.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq "lfs_lane"} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

estimate_parasitics -placement
set core_latency [mean_latency clk]
if {[llength [get_ports -quiet axil_clk]]} {
    lassign [[[ord::get_db_block] findBTerm axil_clk] getFirstPinLocation] found port_x port_y
    set location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 3.0}]]
    set count 0
    while {$count < 20 && [mean_latency axil_clk] < $core_latency - 10.0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports axil_clk]] \
            -location $location -buffer_name clkaxil_$count -net_name clkaxil_net_$count
        estimate_parasitics -placement
        incr count
    }
    puts [format "Mean latency: clk %.1f ps, axil_clk %.1f ps after %d root buffers" \
        $core_latency [mean_latency axil_clk] $count]
}

# SRAM ARRIVALS
# An SRAM takes its inputs from registers and needs 50 ps of hold there,
# so each SRAM is clocked with the earliest registers: the hold buffers at
# its inputs shrink, and its read paths, which start with 218 ps of access
# time, gain as much. An SRAM may be fed from its parent, from up to
# three levels above it, or from the output of any of the twelve clock
# buffers nearest its pin that reach the clock port through buffers alone,
# by a buffer of one of four sizes, and takes the choice whose arrival on
# placement wires lies nearest to 4 ps after the earliest register, with
# an arrival ahead of that priced three times, since it widens the skew
# (design review O18). A net other than the SRAM's own parent takes at
# most two SRAM feeds. With the parent's line alone, a placement whose
# register leaves lay far from the band-store banks fed them at 288 to
# 333 ps against a target of 281 ps, six of them from one net, and the
# routed skew read 72.1 ps at FF (run signoff-8, design review O23). The
# own skew check judges the routed result, SRAMs included.
set core_earliest 1e9
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    if {[get_property [$pin instance] ref_name] eq "lfs_lane"} continue
    set core_earliest [expr {min($core_earliest, [get_property $pin arrival_max_rise])}]
}
set memory_target [expr {$core_earliest + 4.0}]
puts [format "Register clock arrivals from %.1f ps, mean %.1f ps; SRAM target %.1f ps" \
    $core_earliest $core_latency $memory_target]
set memory_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

set clock_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkmem_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_buffers $inst
    }
}

proc memory_feeds {net buffer} {
    set count 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $buffer && [string match clkmem_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

foreach entry $memory_pins {
    lassign $entry pin root
    set memory [[$pin getInst] getName]
    set clock_pin [get_pins $memory/clk]
    set buffer [net_driver [$pin getNet]]
    set input [$buffer findITerm A]

    set levels [list [$input getNet]]
    set net [$input getNet]
    for {set level 0} {$level < 3} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set higher [[$driver findITerm A] getNet]
        if {$higher eq $root || ![ungated $higher $root]} break
        lappend levels $higher
        set net $higher
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set near {}
    foreach candidate $clock_buffers {
        lassign [$candidate getLocation] x y
        lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $candidate]
    }
    set added 0
    foreach item [lsort -integer -index 0 $near] {
        if {$added >= 12} break
        set net [[[lindex $item 1] findITerm Y] getNet]
        if {$net in $levels || ![ungated $net $root]} continue
        lappend levels $net
        incr added
    }

    set best {}
    set best_cost 1e9
    foreach net $levels {
        if {$net ne [lindex $levels 0] && [memory_feeds $net $buffer] >= 2} continue
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        foreach size $memory_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            if {[get_property $clock_pin slew_max] > 45.0} continue
            set arrival [get_property $clock_pin arrival_max_rise]
            set cost [expr {$arrival >= $memory_target ? $arrival - $memory_target : 3.0 * ($memory_target - $arrival)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $size $arrival]
            }
        }
    }
    if {$best eq ""} {
        error "SRAM $memory: no feed keeps its clock slew within 45 ps"
    }
    lassign $best net size arrival
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "SRAM %s: fed from %s (candidate %d of %d) by %s, clock at %.1f ps" $memory [$net getName] \
        [lsearch -exact $levels $net] [llength $levels] $size [get_property $clock_pin arrival_max_rise]]
}

# SCAN ORDER BY CLOCK LEAF
# Chain neighbours on different leaves of the tree see the skew between
# them on a path with no logic, and were 4,000 of the hold buffers. Each
# chain keeps its flops, but takes them leaf by leaf now that the leaves
# are known: the leaves in the order in which the placed chain first met
# them, and the flops of a leaf in the placed order.
# The derivative's top leaves its chains as stitched, since each of them
# runs through a lane.
if {$::design_level ne "top2l"} {
    proc scan_source {iterm} {
        set net [$iterm getNet]
        while {1} {
            if {[llength [$net getBTerms]] > 0} {
                return [lindex [$net getBTerms] 0]
            }
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver $pin
                }
            }
            if {$driver eq ""} {
                error "Scan pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
            set net [[$inst findITerm A] getNet]
        }
    }

    set next_flop {}
    set first_flop {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [scan_source [$inst findITerm SI]]
        if {[string match *dbBTerm* $source]} {
            dict set first_flop [$source getName] $inst
        } else {
            dict set next_flop $source $inst
        }
    }

    set synchroniser_prefixes {}
    foreach inst [$block getInsts] {
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
            lappend synchroniser_prefixes [string range [$inst getName] 0 [string last . [$inst getName]]]
        }
    }
    proc in_synchroniser {flop} {
        global synchroniser_prefixes
        foreach prefix $synchroniser_prefixes {
            if {[string first $prefix [$flop getName]] == 0} {
                return 1
            }
        }
        return 0
    }

    set links_before 0
    set links_after 0
    set chain_count [llength [get_ports scan_out*]]
    for {set number 0} {$number < $chain_count} {incr number} {
        set flop [dict get $first_flop "scan_in\[$number\]"]
        set chain {}
        while {$flop ne ""} {
            lappend chain $flop
            set flop [expr {[dict exists $next_flop $flop] ? [dict get $next_flop $flop] : ""}]
        }

        set leaves {}
        set previous ""
        foreach flop $chain {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $flop
            incr links_before [expr {$previous ne "" && $leaf ne $previous}]
            set previous $leaf
        }
        set order [concat {*}[dict values $leaves]]
        if {[in_synchroniser [lindex $order 0]]} {
            set order [lreplace $order 0 1 [lindex $order 1] [lindex $order 0]]
        }
        if {[in_synchroniser [lindex $order end]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        # The port buffers stay: the chain starts on the net that the first
        # flop had, and ends on the input of the buffer before scan_out.
        set from [[[lindex $chain 0] findITerm SI] getNet]
        set end_pin [$block findBTerm "scan_out\[$number\]"]
        foreach pin [[$end_pin getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set end_pin [[$pin getInst] findITerm A]
            }
        }
        set previous ""
        foreach flop $order {
            set pin [$flop findITerm SI]
            $pin disconnect
            $pin connect $from
            set from [[$flop findITerm QN] getNet]
            set leaf [[[$flop findITerm CLK] getNet] getName]
            incr links_after [expr {$previous ne "" && $leaf ne $previous}]
            set previous $leaf
        }
        $end_pin disconnect
        $end_pin connect $from
        puts [format "Scan chain %2d: %5d flops on %d leaves" $number [llength $order] [dict size $leaves]]
    }

    # Buffers that fed only the old links are left without loads.
    set removed 1
    set buffers_removed 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
            if {[$net getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr buffers_removed
            set removed 1
        }
    }
    puts "Scan links between leaves: $links_before before, $links_after after; $buffers_removed unloaded buffers removed"
    detailed_placement
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::func_sdc
estimate_parasitics -placement
report_clock_skew -digits 1
with_scan_enable_free { repair_design }
repair_timing -setup
# HOLD MARGIN
# Every stage repairs hold to 6 ps past the check. Sign-off's hold check
# already counts 8 ps of uncertainty and 5% OCV, and 6 ps covers the 4 to
# 6 ps that a top level's flat timing may lose inside the block. The
# 10 ps of earlier releases was paid again on each stage's new parasitics
# and took about 600 more hold buffers at 1.6335 GHz (run area-1).
repair_timing -hold -hold_margin 6

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_clock_skew -digits 1 > $reports/clock_skew.txt
report_clock_latency -digits 1 > $reports/clock_latency.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/clock_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/clock_hold_paths.txt
with_scan_enable_free { report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_drv.txt }

global_connect
write_db $::env(RESULTS_DIR)/clock.odb
write_def $::env(RESULTS_DIR)/clock.def
