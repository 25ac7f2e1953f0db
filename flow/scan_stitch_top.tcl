# SCAN CHAINS
# Sixteen chains through both levels. Each lane carries seven chains of
# its own between its scan pins. Chains 0 to 13 each run from their port
# through one top flop into one lane chain (chains 0 to 6 into the lower
# lane, 7 to 13 into the upper one), then through the rest of a segment of
# the top's clk flops out to their port, so that a top flop launches and
# captures at each lane pin; chain 14 holds the rest of the top's clk flops, sized so
# that every clk chain is equally long; chain 15 holds the axil_clk flops,
# so no chain crosses clocks.
set scan_enable [$block findNet scan_en]
set row_step [ord::microns_to_dbu 1.35]
set lane_chains 7

# The clock port that reaches a pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Flops in rows of 1.35 um from south to north, or north to south, each row
# taken in the other direction from the one before.
proc serpentine {flops northwards} {
    global row_step
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend rows [expr {$y / $row_step}] [list $x $flop]
    }
    set order {}
    set eastwards 1
    foreach row [lsort -integer [expr {$northwards ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
        foreach item [lsort -integer -index 0 [expr {$eastwards ? "-increasing" : "-decreasing"}] [dict get $rows $row]] {
            lappend order [lindex $item 1]
        }
        set eastwards [expr {!$eastwards}]
    }
    return $order
}

# The reset synchronisers' asynchronous flops stay out of the chains, and
# no chain begins or ends on a flop of a synchroniser.
set synchronisers {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend synchronisers [string range [$inst getName] 0 [string last . [$inst getName]]]
    }
}
proc in_synchroniser {flop} {
    global synchronisers
    foreach prefix $synchronisers {
        if {[string first $prefix [$flop getName]] == 0} {
            return 1
        }
    }
    return 0
}

set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops $inst }
        axil_clk { lappend axil_flops $inst }
        default { error "Scan flop [$inst getName] has no clock from clk or axil_clk" }
    }
}

# LANE CHAIN LENGTH
# The lane's netlist in its views gives the flops of each of its chains.
set netlist [open $::lane_views/lfs_lane.v]
set lane_flops [regexp -all -line {^\s*SDFH\w+\s} [read $netlist]]
close $netlist
set lane_chain [expr {$lane_flops / double($lane_chains)}]
set lanes [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "lfs_lane" ? [$inst getName] : ""}
}]]
set lanes [lsearch -all -inline -not -exact $lanes {}]
if {[llength $lanes] != 2} {
    error "expected two lanes, found [llength $lanes]"
}
set segment [expr {int(round(([llength $core_flops] - $lane_chain) / 15.0))}]
if {$segment < 3} {
    error "top segments of $segment flops are too short"
}
puts [format "Scan: %d top clk flops, lane chains of %.1f flops, top segments of %d" \
    [llength $core_flops] $lane_chain $segment]

# ORDER
# The top's clk flops in rows from south to north: the lower lane's
# segments from the south, the upper lane's from the north, chain 14 in
# between. Each clk chain ends on one of the fifteen flops nearest the
# south edge, where its port is, taken in the order of the ports.
set by_y [lsort -integer -index 0 [lmap flop $core_flops {
    list [lindex [$flop getLocation] 1] $flop
}]]
set tails {}
foreach item $by_y {
    set flop [lindex $item 1]
    if {[in_synchroniser $flop]} continue
    lappend tails $flop
    if {[llength $tails] == 15} break
}
set tails [lmap item [lsort -integer -index 0 [lmap flop $tails {
    list [lindex [$flop getLocation] 0] $flop
}]] { lindex $item 1 }]
set port_order [lmap item [lsort -integer -index 0 [lmap number [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} 0 end] {
    list [lindex [[$block findBTerm "scan_out\[$number\]"] getFirstPinLocation] 1] $number
}]] { lindex $item 1 }]
foreach number $port_order flop $tails {
    dict set tail_of $number $flop
}
set rest [lsearch -all -inline -not -exact [lmap flop $core_flops { expr {$flop in $tails ? "" : $flop} }] {}]
set order [serpentine $rest 1]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $segment}] [expr {($chain + 1) * $segment - 1}]]
}
set north_start [expr {[llength $order] - 7 * $segment}]
set upper {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend upper [lrange $order [expr {$north_start + $chain * $segment}] [expr {$north_start + ($chain + 1) * $segment - 1}]]
}
set middle [lrange $order [expr {7 * $segment}] [expr {$north_start - 1}]]
set chains [concat $chains $upper [list $middle]]
set number 0
set chains [lmap chain $chains {
    set chain [concat $chain [list [dict get $tail_of $number]]]
    incr number
    set chain
}]
lappend chains [serpentine $axil_flops 1]

foreach chain $chains {
    if {[llength $chain] < 3} {
        error "A scan chain has fewer than three flops"
    }
}
# Each chain's flops after the lane run back southwards, so that the
# chain ends near its port on the south edge.
set chains [lmap chain $chains {
    if {[llength $chain] < 3} {
        set chain
    } else {
        concat [lrange $chain 0 0] [serpentine [lrange $chain 1 end-1] 0] [lrange $chain end end]
    }
}]
set ordered {}
foreach chain $chains {
    if {[in_synchroniser [lindex $chain 0]]} {
        set chain [lreplace $chain 0 1 [lindex $chain 1] [lindex $chain 0]]
    }
    if {[in_synchroniser [lindex $chain end]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend ordered $chain
}

# STITCH
# scan_out and the lanes' scan inputs are tied low in the netlist: each
# leaves its tie net, and a tie cell left without loads goes.
proc link_pin {pin from} {
    global tie_nets
    set old [$pin getNet]
    if {$old ne "NULL"} {
        lappend tie_nets $old
        $pin disconnect
    }
    $pin connect $from
}
proc driven_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set tie_nets {}
set number 0
foreach chain $ordered {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set from [$scan_in getNet]
    set through ""
    set position 0
    foreach flop $chain {
        [$flop findITerm SI] connect $from
        set from [driven_net [$flop findITerm QN] "[$flop getName]_scan"]
        incr position
        if {$position == 1 && $number < 2 * $lane_chains} {
            set lane [$block findInst [lindex $lanes [expr {$number / $lane_chains}]]]
            set pin [expr {$number % $lane_chains}]
            link_pin [$lane findITerm "scan_in\[$pin\]"] $from
            set from [driven_net [$lane findITerm "scan_out\[$pin\]"] "[$lane getName]_scan_out_$pin"]
            set through " through [$lane getName] chain $pin"
        }
    }
    link_pin $scan_out $from
    puts [format "Scan chain %2d: %5d top flops%s" $number [llength $chain] $through]
    incr number
}
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$pin getInst]
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through three levels of
# buffers: one for the loads in each 12 um tile, one for those buffers in
# each 60 um tile, each at the middle of what it drives, and a root buffer
# that stands for the port.
proc buffer_by_tiles {net tile cell prefix} {
    set tile [ord::microns_to_dbu $tile]
    set groups {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" $pin
    }
    set count 0
    dict for {key pins} $groups {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
        set loads [lmap pin $pins { get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }]
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    return $count
}

set leaves [buffer_by_tiles $scan_enable 12 BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_by_tiles $scan_enable 60 BUFx12f_ASAP7_75t_R scan_enable_branch]
buffer_by_tiles $scan_enable 1000 BUFx12f_ASAP7_75t_R scan_enable_root
puts "Scan enable tree: 1 root, $branches branch and $leaves leaf buffers"
