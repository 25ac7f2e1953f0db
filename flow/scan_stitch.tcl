# SCAN CHAINS
# Sixteen chains, stitched by placed location. Chains 0 to 14 take the clk
# flops in equal shares, chain 15 the axil_clk flops, so no chain crosses
# clocks. A chain starts and ends at the south edge, where its ports are:
# it runs north through the west half of its slice and back south through
# the east half, row by row. The hardened lane of the two-lane derivative
# has seven chains, all on clk, whose ports are on its west edge.
set core_chains [expr {$::design_level eq "lane" ? 7 : 15}]
set scan_enable [$block findNet scan_en]
set row_step [ord::microns_to_dbu 1.35]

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

# ORDER
set by_x {}
foreach flop $core_flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    set slice [lrange $by_x $first $last]
    set middle [expr {[llength $slice] / 2}]
    lappend chains [concat [serpentine [lrange $slice 0 $middle-1] 1] [serpentine [lrange $slice $middle end] 0]]
}
if {[llength $axil_flops]} {
    lappend chains [serpentine $axil_flops 1]
}

foreach chain $chains {
    if {[llength $chain] < 3} {
        error "A scan chain has fewer than three flops"
    }
}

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
# scan_out is tied low in the netlist: each port leaves its tie net for the
# QN net of the last flop, and a tie cell left without loads goes.
set tie_nets {}
set number 0
foreach chain $ordered {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set from [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $from
        set from [[$flop findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $from
        }
    }
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        lappend tie_nets $tie_net
        $scan_out disconnect
    }
    $scan_out connect $from
    puts [format "Scan chain %2d: %5d flops from %s to %s" $number [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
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
