# Hold buffers of a layout counted by what their chain protects: each
# buffer that hold repair inserted (named hold*) is followed downstream,
# through further hold buffers, to the pins it drives, and counted under the
# kind of those pins and the unit they lie in.
#
# Inputs (environment): CHECK_DB, CHECK_OUT.
proc fail {message} {
    puts "HOLD_CAUSES FAIL: $message"
    exit 1
}
foreach name {CHECK_DB CHECK_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(CHECK_DB)]} {
    fail "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc unit_of {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_\w+)} $name -> unit]} {
        return lane.$unit
    }
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# The pins that a net reaches past any hold buffers on it.
proc sinks {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_hold_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
                continue
            }
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

proc kind_of {sink} {
    lassign $sink inst pin
    if {$inst eq "port"} {
        return output_port
    }
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        return sram_input
    }
    if {[string match ICG* $master]} {
        return clock_gate_enable
    }
    if {[string match SDF* $master] || [string match DFF* $master]} {
        if {$pin eq "SI"} {
            return scan_in
        }
        if {$pin eq "SE"} {
            return scan_enable
        }
        return register_data
    }
    return logic
}

# Past a logic cell, the first registers, macros or ports within six
# levels tell what the path protects.
proc through_logic {inst depth} {
    set kinds {}
    set names {}
    if {$depth > 6} {
        return [list {logic_deep} {}]
    }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        foreach sink [sinks [$out getNet]] {
            set kind [kind_of $sink]
            if {$kind eq "logic"} {
                lassign [through_logic [lindex $sink 0] [expr {$depth + 1}]] more more_names
            } else {
                set more [list $kind]
                set more_names [list [expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 0] getName]}]]
            }
            foreach kind $more {
                if {$kind ni $kinds} {
                    lappend kinds $kind
                }
            }
            lappend names {*}$more_names
            if {[llength $names] > 64} {
                return [list $kinds $names]
            }
        }
    }
    return [list $kinds $names]
}

# A buffer is counted once, under the first hold buffer of its chain: the
# chain head is the hold buffer whose input is driven by something else.
set total 0
array set count {}
array set unit_count {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr total
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$output_net eq "" || $output_net eq "NULL"} {
        set kind unconnected
        set unit top
    } else {
        set kinds {}
        set units {}
        foreach sink [sinks $output_net] {
            set kind [kind_of $sink]
            if {$kind eq "logic"} {
                lassign [through_logic [lindex $sink 0] 1] reached names
                set reached [lmap item $reached { string cat $item _through_logic }]
            } else {
                set reached [list $kind]
                set names [list [expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 0] getName]}]]
            }
            foreach kind $reached {
                if {$kind ni $kinds} {
                    lappend kinds $kind
                }
            }
            foreach name $names {
                set unit [unit_of $name]
                if {$unit ni $units} {
                    lappend units $unit
                }
            }
        }
        set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : ([llength $kinds] == 0 ? "no_sink" : "mixed")}]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several"}]
    }
    if {![info exists count($kind)]} {
        set count($kind) 0
    }
    incr count($kind)
    if {![info exists unit_count($unit)]} {
        set unit_count($unit) 0
    }
    incr unit_count($unit)
}

set out [open $::env(CHECK_OUT) w]
puts $out "Hold buffers of $::env(CHECK_DB): $total"
puts $out ""
puts $out [format "%-22s %8s" cause buffers]
foreach kind [lsort [array names count]] {
    puts $out [format "%-22s %8d" $kind $count($kind)]
}
puts $out ""
puts $out [format "%-22s %8s" unit buffers]
foreach unit [lsort [array names unit_count]] {
    puts $out [format "%-22s %8d" $unit $unit_count($unit)]
}
close $out
if {$total == 0} {
    fail "no hold buffer in $::env(CHECK_DB)"
}
puts "HOLD_CAUSES done: $::env(CHECK_OUT)"
