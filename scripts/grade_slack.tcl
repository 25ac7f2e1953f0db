# Setup slack of every timed endpoint at the slow corner, at the period that
# CLK_PERIOD_PS gives, binned by unit and by path class. With SLVT_BOUND=1 it
# then swaps every cell on a failing path to its SLVT twin of the same size,
# round after round, and reports the share of SLVT cells and the slack that
# this sizing alone reaches.
#
# Inputs (environment): CHECK_DB, CHECK_PROPAGATED (0 before the clock tree), CHECK_SPEF (the slow corner's parasitics;
# without it the placement estimate is used), CHECK_SDC, CLK_PERIOD_PS,
# CHECK_OUT (a text report), SLVT_BOUND.
set platform $::env(PLATFORM_DIR)
foreach vt {R L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

proc fail {message} {
    puts "GRADE_SLACK FAIL: $message"
    exit 1
}
foreach name {CHECK_DB CHECK_SDC CLK_PERIOD_PS CHECK_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(CHECK_DB)]} {
    fail "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
source flow/design.tcl
# A placed layout has no clock tree yet: CHECK_PROPAGATED=0 keeps the
# clocks ideal.
set ::clock_tree_built [expr {[info exists ::env(CHECK_PROPAGATED)] ? $::env(CHECK_PROPAGATED) : 1}]
read_sdc $::env(CHECK_SDC)
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLK_PERIOD_PS)) > 0.01} {
    fail "clk period $period, not $::env(CLK_PERIOD_PS)"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        fail "no parasitics $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# UNITS AND CLASSES
# The unit is the endpoint's finest named block: a filter unit, the
# direction search, the tap selects or a pixel unit inside a lane, else the
# lane part, else the top-level unit.
proc unit_of {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_\w+\.\S*?u_(unit|dir|taps|pixel))} $name -> unit]} {
        regsub -all {\[\d+\]} $unit {[]} unit
        return lane.$unit
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_(load|ctrl|luma|chroma|cdef))\.} $name -> unit]} {
        return lane.$unit
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
        return lane
    }
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc is_memory {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [string match fakeram* [get_property [$pin instance] ref_name]]
}

# The stall registers and the parameter broadcast (requirements items 13
# and 14), as scripts/stall_broadcast.tcl names them.
proc is_stall_or_broadcast {name} {
    return [expr {[regexp {^(g_lane\[\d+\]\.u_lane|u_sched|u_bcast)\.stall_q\$} $name]
                  || [regexp {^u_bcast\.bcast_(word|valid|index|lane)\[?\d*\]?\$} $name]}]
}

proc path_class {path_end} {
    set start_pin [get_property $path_end startpoint]
    set end_pin [$path_end pin]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {[$path_end is_path_delay]} {
        return reset_max_delay
    }
    set start_clock [$path_end source_clk]
    set end_clock [$path_end target_clk]
    if {($start_clock ne "NULL" && [get_name $start_clock] eq "axil_clk")
        || ($end_clock ne "NULL" && [get_name $end_clock] eq "axil_clk")} {
        return axi4_lite
    }
    if {[$start_pin is_top_level_port]} {
        return input_port
    }
    if {[$end_pin is_top_level_port]} {
        return output_port
    }
    if {[is_memory $start_pin]} {
        return sram_output
    }
    if {[is_memory $end_pin]} {
        return sram_input
    }
    if {[is_stall_or_broadcast $start] || [is_stall_or_broadcast $end]} {
        return stall_broadcast
    }
    return register_to_register
}

set classes {input_port output_port sram_output sram_input register_to_register stall_broadcast axi4_lite reset_max_delay}
set bins {-1e9 -80 -60 -40 -20 0 20 40 60 1e9}
proc bin_of {slack} {
    global bins
    for {set i 1} {$i < [llength $bins]} {incr i} {
        if {$slack < [lindex $bins $i]} {
            return [expr {$i - 1}]
        }
    }
    return [expr {[llength $bins] - 2}]
}
proc bin_label {i} {
    global bins
    set low [lindex $bins $i]
    set high [lindex $bins [expr {$i + 1}]]
    if {$low < -1e8} {
        return "<$high"
    }
    if {$high > 1e8} {
        return ">=$low"
    }
    return "$low..$high"
}

# Every endpoint's worst setup path. Endpoints with more than 100 ps of
# slack at the grade are counted but not classed.
proc collect {} {
    global endpoints
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 100] {
        set slack [expr {[$path_end slack] * 1e12}]
        set end [get_full_name [$path_end pin]]
        lappend endpoints [list $slack [unit_of $end] [path_class $path_end] $end \
            [get_full_name [get_property $path_end startpoint]]]
    }
}

proc table {out title key_index {keys {}}} {
    global endpoints bins
    set nbins [expr {[llength $bins] - 1}]
    array set count {}
    array set worst {}
    array set tns {}
    foreach endpoint $endpoints {
        set slack [lindex $endpoint 0]
        set key [lindex $endpoint $key_index]
        set bin [bin_of $slack]
        if {![info exists count($key,$bin)]} {
            set count($key,$bin) 0
        }
        incr count($key,$bin)
        if {![info exists worst($key)] || $slack < $worst($key)} {
            set worst($key) $slack
        }
        if {![info exists tns($key)]} {
            set tns($key) 0.0
        }
        if {$slack < 0} {
            set tns($key) [expr {$tns($key) + $slack}]
        }
    }
    puts $out ""
    puts $out $title
    set header [format "%-34s %8s %10s" key worst_ps tns_ps]
    for {set i 0} {$i < $nbins} {incr i} {
        append header [format " %8s" [bin_label $i]]
    }
    puts $out $header
    foreach key $keys {
        if {![info exists worst($key)]} {
            set worst($key) [expr {1e9}]
            set tns($key) 0.0
        }
    }
    foreach key [lsort [array names worst]] {
        if {$worst($key) > 1e8} {
            set line [format "%-34s %8s %10.1f" $key none $tns($key)]
        } else {
            set line [format "%-34s %8.1f %10.1f" $key $worst($key) $tns($key)]
        }
        for {set i 0} {$i < $nbins} {incr i} {
            set n [expr {[info exists count($key,$i)] ? $count($key,$i) : 0}]
            append line [format " %8d" $n]
        }
        puts $out $line
    }
}

proc summary {out label} {
    global endpoints
    set failing 0
    set worst ""
    foreach endpoint $endpoints {
        set slack [lindex $endpoint 0]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $out [format "%s: worst %.1f ps, %d endpoints below 0, %d within 100 ps" \
        $label $worst $failing [llength $endpoints]]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

set out [open $::env(CHECK_OUT) w]
puts $out "Setup slack at the slow corner, clk at $period ps"
puts $out "layout: $::env(CHECK_DB)"
puts $out "parasitics: $parasitics"
puts $out "constraints: $::env(CHECK_SDC)"
collect
if {[llength $endpoints] == 0} {
    puts $out "no endpoint within 100 ps"
}
summary $out "as built"
puts $out [format "SLVT share as built: %.2f%% of standard cells" [slvt_share]]
table $out "By unit (endpoint's unit), endpoints per slack bin in ps" 1
table $out "By path class, endpoints per slack bin in ps" 2 $classes

puts $out ""
puts $out "Worst 40 endpoints"
foreach endpoint [lrange [lsort -real -index 0 $endpoints] 0 39] {
    lassign $endpoint slack unit class end start
    puts $out [format "%8.1f %-16s %-28s %s <- %s" $slack $class $unit $end $start]
}

# The launch clock path is part of a path's pins; the tree keeps its cells.
proc on_clock_tree {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# SIZING BOUND
# Each round swaps every cell of every failing path to the SLVT cell of the
# same function and size, which is what a threshold swap alone can give
# without new logic or buffers.
if {[info exists ::env(SLVT_BOUND)] && $::env(SLVT_BOUND)} {
    set db [ord::get_db]
    for {set round 1} {$round <= 6} {incr round} {
        set swapped 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0] {
            foreach ref [[$path_end path] pins] {
                set inst [$ref instance]
                if {$inst eq "NULL"} {
                    continue
                }
                set name [get_full_name $inst]
                set db_inst [[ord::get_db_block] findInst $name]
                if {$db_inst eq "NULL" || [on_clock_tree $db_inst]} {
                    continue
                }
                set master [[$db_inst getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                    continue
                }
                set twin [$db findMaster ${stem}SL]
                if {$twin eq "NULL"} {
                    continue
                }
                $db_inst swapMaster $twin
                incr swapped
            }
        }
        collect
        summary $out "SLVT round $round ($swapped cells swapped)"
        puts $out [format "  SLVT share %.2f%%" [slvt_share]]
        if {$swapped == 0} {
            break
        }
    }
    table $out "After the SLVT rounds, by path class" 2 $classes
}
close $out
puts "GRADE_SLACK done: $::env(CHECK_OUT)"
